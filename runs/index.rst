==========
Run table
==========

Each run of the flow that decided something is listed below with its record.
Timing is at the slow corner (1.08 V, 125 C) for setup and the worse of slow
and fast for hold, on clk, with the flow's own parasitics (placement estimate
or global-route estimate). Run R04 is the first judged by the sign-off command.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Utilization over the L
     - Record
   * - R01
     - 191b085
     - synthesis at WEIGHT_BITS 5, 6, 7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - r01_trial_synthesis.rst
   * - R02
     - 7f10f8a
     - detailed placement
     - -4.971
     - -336.7
     - -0.380 (ideal clocks)
     - 0 (trial)
     - not run
     - 52.8%
     - r02_first_placement.rst
   * - R02, continued
     - 7f10f8a
     - GDS
     - -1.258
     - -13.2
     - -0.056
     - 0
     - 0 router markers, 0 antennas
     - 54.3%
     - r02_first_placement.rst
   * - R03
     - b7204bd
     - global route (detailed route stopped in favour of R04)
     - +0.004
     - 0
     - +0.052
     - 0
     - not run
     - 53.2% placed, 54.5% after the tree
     - r03_timing_fix.rst
   * - R04
     - 9d1ab7f
     - GDS, sign-off timing, layout and logic
     - -1.947 (sign-off)
     - -15.6 (sign-off)
     - -1.914 (sign-off, scan modes)
     - 0
     - 0 router markers, 0 antennas
     - 52.9% placed, 54.2% final
     - r04_first_full_pass.rst
   * - R04, rebuilt
     - 37fa720
     - full sign-off, every check
     - -1.947 (sign-off)
     - -15.6 (sign-off)
     - -1.914 (sign-off, scan modes)
     - 0
     - DRC and LVS clean
     - 54.2% final
     - r05_tree_balance.rst
   * - R05
     - 8e9221e
     - detailed route; ECO route stopped at 798 violations
     - -1.462 (extracted, 12% margin)
     - -6.2
     - -0.187 (fast)
     - 0
     - not judged
     - 54.6%
     - r05_tree_balance.rst
   * - R06
     - 02ed0fa
     - detailed route; ECO stopped at the first SPEF (escaped names)
     - n/a
     - n/a
     - n/a
     - 0
     - not judged
     - 54.6%
     - r07_full_signoff.rst
   * - R07
     - d4c2646
     - GDS, full sign-off (SIGNOFF OPEN)
     - -0.045 (sign-off)
     - -0.045 (sign-off)
     - -0.094 (sign-off, scan modes)
     - 0
     - DRC and LVS clean
     - 53.1% placed, 54.8% final
     - r07_full_signoff.rst
   * - R08
     - 8a4d1b2
     - GDS, full sign-off
     - +0.011 (sign-off)
     - 0
     - -0.077 (sign-off, func fast)
     - 0
     - DRC and LVS clean
     - 53.2% placed, 54.7% final
     - r08_routed_skew.rst
   * - R09
     - d64e3b4
     - GDS, full sign-off (SIGNOFF FAIL: setup and the margin goals)
     - -0.187 (sign-off)
     - -0.195 (sign-off)
     - +0.022 (sign-off, func fast)
     - 0
     - DRC and LVS clean
     - 52.8% placed, 54.5% final
     - r09_designed_tree.rst
   * - R10
     - f6fb7fd
     - last repair on R09's ECO database; sign-off stopped in DRC
     - +0.119 (extracted)
     - 0
     - +0.050 (extracted, fast)
     - 0
     - not judged
     - 54.5% final
     - r10_last_repairs.rst
   * - R11
     - a07bd68
     - slew buffers on R10, GDS, sign-off to LVS (stopped in DRC)
     - +0.049 (sign-off)
     - 0
     - +0.032 (sign-off, func fast)
     - 0
     - not judged
     - 54.5% final
     - r10_last_repairs.rst
   * - R12
     - 2daba48
     - last repair on R11, GDS, full sign-off
     - +0.102 (sign-off)
     - 0
     - +0.034 (sign-off, func fast)
     - 0
     - DRC and LVS clean; 1 antenna net
     - 54.5% final
     - r10_last_repairs.rst
   * - R13
     - (uncommitted stage, first form of sinks.tcl)
     - clock sink ECO on R12, GDS, full sign-off
     - +0.152 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0 antenna nets; 10 clk trunk nets open (DRC, LVS, routing fail)
     - 54.5% final
     - r13_clock_sink_eco.rst
   * - R13b
     - c23d10f
     - clock sink ECO on R12 with the trunk nets routed whole, GDS, full sign-off (SIGNOFF PASS at 8c01090)
     - +0.103 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - DRC and LVS clean, 0 antenna nets, 0 opens
     - 54.5% final
     - r13_clock_sink_eco.rst
   * - R14
     - c23d10f
     - grid ECO's first stage on R13b (trial, IR only)
     - not timed
     - not timed
     - not timed
     - 0
     - not judged; IR 8.38 mV VSS, 7.76 mV VDD
     - 54.5% final
     - r14_grid_stage_trial.rst
   * - R14b
     - c3c418a
     - whole grid ECO chain on R13b (trial outside make, make's stages), GDS, sign-off of the grid configuration at 0a8f572
     - +0.186 (sign-off, on damaged wires)
     - 0
     - +0.035 (sign-off)
     - 0
     - FAIL: 2 opens, 16,265 Metal2 minimum-area violations (IR 8.38 / 7.76 mV met)
     - 54.5% final
     - r14b_grid_chain.rst
   * - R14c
     - working tree after 0a8f572
     - grid rounds 9_5 to 9_7 on R14b's 9_4 with extraction in its own session and the pin-swap net fix
     - -0.035 (flow)
     - -0.035
     - +0.041 (flow)
     - 0
     - stopped in 9_7 (RSZ-0074)
     - 54.5% final
     - r14b_grid_chain.rst
   * - R15
     - c3c418a
     - clean checkout, make to GDS, frozen sign-off (SIGNOFF PASS), own checks
     - +0.103 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - DRC and LVS clean; same layout as R13b
     - 54.5% final
     - r15_clean_checkout.rst
   * - R16
     - working tree after 0a8f572
     - frozen ECO chain from R15's 5_route with extraction in its own session (trial)
     - n/a
     - n/a
     - n/a
     - 0
     - stopped in 6_2: DRT-0206 on clk_tap_south_0
     - n/a
     - r14b_grid_chain.rst
   * - R14d
     - 0ad0b44 (rounds 9_5 to 9_8)
     - grid rounds 9_5 to 9_8 on R14b's 9_4 with the kept fixes, GDS, grid sign-off (SIGNOFF PASS)
     - +0.092 (sign-off)
     - 0
     - +0.024 (sign-off)
     - 0
     - DRC and LVS clean; IR 8.38 mV VSS, 7.76 mV VDD
     - 54.5% final
     - r14b_grid_chain.rst
   * - R17
     - 5da2513
     - release 1.0: clean checkout, make to GDS for both configurations, sign-off with --record and --release on each (SIGNOFF PASS), own checks, views
     - +0.092 grid, +0.103 frozen (sign-off)
     - 0
     - +0.024 grid, +0.034 frozen (sign-off)
     - 0
     - DRC and LVS clean on both; IR 8.38 mV VSS, 7.76 mV VDD (grid)
     - 54.5% final
     - r17_release.rst
   * - R18
     - 27abea6 (frozen and grid chains), 24c69a5 (the rest)
     - release 1.1: clean clone, make to GDS for the frozen, grid and spare configurations and the metal-only rehearsal, sign-off with --record on each and --release on the three handed-on configurations, own checks, views
     - +0.084 spare, +0.092 grid, +0.103 frozen (sign-off)
     - 0
     - +0.024 spare and grid, +0.034 frozen (sign-off)
     - 0
     - DRC and LVS clean on every configuration; IR 8.37 mV VSS, 7.79 mV VDD (spare)
     - 54.6% final (spare)
     - r18_release.rst
   * - R19
     - b7a04ef (scripts), on R18's spare database
     - revision B by the metal-only ECO (4 registers, 10 spare cells, 27 nets, Metal1 to Metal3), plain sign-off (SIGNOFF FAIL: fanout and three Metal2 spacings)
     - +0.084 (sign-off)
     - 0
     - +0.024 (sign-off)
     - 0
     - 3 Metal2 spacing violations (M2.b); LVS clean
     - 54.6% final
     - r19_revision_b.rst
   * - R19b
     - 4b9b488 (scripts), on R18's spare database
     - revision B with the fanout budget and the finish session's spacing check (10 spare cells, 29 nets, 3 route rounds, Metal1 to Metal4), plain sign-off
     - +0.084 (sign-off)
     - 0
     - +0.024 (sign-off)
     - 0
     - DRC with extra rules, LVS and routing clean; 30 checks pass, record check without a row
     - 54.6% final
     - r19_revision_b.rst
   * - R20
     - b7a04ef, then 4b9b488 (from 00:39 on the first session)
     - release 1.2: clean clone across two sessions, revision A's chain to the spare database (byte for byte release 1.1's) and revision B (byte for byte R19b's), sign-off with --record and --release on every configuration, own checks, views, manifest
     - +0.084 revision B and spare, +0.092 grid, +0.103 frozen (sign-off)
     - 0
     - +0.024 revision B, spare and grid, +0.034 frozen (sign-off)
     - 0
     - DRC with extra rules and LVS clean on every configuration; IR 8.37 mV VSS, 7.79 mV VDD (revision B)
     - 54.6% final (revision B)
     - r20_release.rst
   * - R21
     - e6c8e36 (scripts), on R20's placement of revision A
     - revision C's tree stage and balance, four trials (R21a to R21d), judged on a global route
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 52.8% (R20's placement)
     - r21_tree_trials.rst
   * - R22
     - 7ee7da6, on R20's balanced tree of revision A
     - revision C's repair, hold, route and first ECO round
     - -0.072 after the first ECO round (+0.152 at global route)
     - -0.089
     - +0.080 at global route
     - 0
     - 0 (detailed route)
     - 54.6% after routing
     - r22_margin_trial.rst
   * - R23a
     - fdcb9c9
     - revision C's chain to global route, stopped there
     - -0.099 at global route
     - -0.134
     - +0.065 at global route
     - 0
     - n/a
     - 53.0% at placement, 53.9% at global route
     - r23_revision_c_chain.rst
   * - R23b
     - afeb1eb
     - revision C's chain in the working build to GDS, a plain sign-off (SIGNOFF FAIL: one SRAM output's capacitance, the hold goal, the record), then the load stage
     - +0.307 (sign-off)
     - 0
     - +0.025 (sign-off; goal +0.04)
     - 0
     - DRC with extra rules and LVS clean; IR 7.40 mV VSS, 6.47 mV VDD; 128.24 mW
     - 52.66% at placement, 53.6% final
     - r23_revision_c_chain.rst
   * - R24
     - 5bc8884 with ``scripts/time_hold_path.tcl``, on R23b's final database
     - one hold path timed with the flow's, sign-off's and revision C's new parasitics; cause of R23b's hold miss (the fast corner's capacitance scale) and its fix in f3d36df
     - n/a
     - n/a
     - +0.0882 (flow, 1.12), +0.0205 (sign-off, 0.88), +0.0205 (new, 0.88)
     - n/a
     - n/a
     - n/a
     - r24_hold_parasitics.rst
   * - R25
     - f3d36df, then c9eb5f1 (clean clone)
     - release 1.3: revision A's and C's chains side by side; revision C's load stage fixed; record runs of all five configurations SIGNOFF PASS; release runs of all five SIGNOFF PASS; MANIFEST EQUAL on release 1.2's 16 files; revision C's clk tree check failed inside make signoff on a shared log name and passed alone
     - +0.391 (revision C)
     - 0
     - +0.0789 (revision C)
     - 0
     - DRC with extra rules and LVS clean; IR 7.34 mV VSS, 6.48 mV VDD; 128.27 mW; clock network 8.765 mW
     - 52.67% at placement, 53.7% final
     - r25_release.rst
   * - R26
     - 8b8e49d (clean clone)
     - revision C's chain rebuilt on a replaced machine, beside R27; views of its ``6_5_eco_final`` database and a sign-off parasitics run on them tried the per-corner views and their check
     - +0.472 (flow extraction, ``6_7_eco_last``)
     - 0
     - +0.078 (same)
     - 0
     - not signed off; synthesis equal to R25 by hash; reached the load stage
     - 52.67% at placement
     - r26_revision_c_rebuild.rst
   * - R27
     - fc39e98, finished at 38d7bd7 (clean clone, stage inputs equal)
     - revision D's first chain to GDS; record run SIGNOFF PASS (30 checks, lock compared); every own check passes; views built and read back in three modes and three corners
     - +0.411
     - 0
     - +0.0807
     - 0
     - DRC with extra rules and LVS clean; IR 7.49 mV VSS, 6.49 mV VDD; 130.31 mW; clock network 8.940 mW
     - 52.79% at placement, 53.8% final
     - r27_revision_d_chain.rst
   * - R28
     - 5187aee, moved to 809b747 (the balance stage's fix), 25e4b76 and 25a1086 (the fanout stage) and 45607e5, clean clone
     - release 1.5: revision D with the ended-overrun repair at 10 threads; a first record run failed electrical (one clock buffer at fanout 16 of 8), a second on the first fanout stage's database failed parasitics, routing and LVS (10 clk trunk nets open); after the fanout stage's fix, record run SIGNOFF PASS (30 checks, lock compared), every own check and the views pass, release run SIGNOFF PASS (31 checks, record 26 of 26 equal)
     - +0.161
     - 0
     - +0.0854
     - 0
     - DRC with extra rules and LVS clean; IR 7.36 mV VSS, 6.46 mV VDD; 129.95 mW; clock network 8.963 mW
     - 52.72% at placement, 53.7% final
     - r28_revision_d_relayout.rst
