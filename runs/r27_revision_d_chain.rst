==================================
R27 Revision D's first chain
==================================

Run R27 lays out revision D, the RTL with the frame-control, crossing and
ring read repairs (README, section Revision D), with revision C's flow. It
began on 27 December at 14:53 in a clean clone at commit fc39e98
(``/var/cache/maltase_rect/r27``, build folder empty at the start), with
``make finish FLOW_THREADS=7`` and ``make reference`` beside it. The
machine of the earlier sessions had been replaced, so no build folder of
release 1.3 was left; run R26 rebuilt revision C at commit 8b8e49d beside
this run, on 7 threads too.

1 Synthesis and placement
=========================

Revision D's synthesis gives 35,334 instances (revision C's in R25:
34,857), 477 more from the input units' window state, the partial-word
write and the later drop check. The placement stage placed 51 spare groups
of 14 cells (714 cells, 2.02% of the synthesized instances) and reached
52.79% over the L. The placement's trial route read a worst setup slack of
-1.18 ns at the slow corner on the path from ``u_input_left.beat_valid_reg``
through the format event logic to ``u_ring.g_event_sync[4].u_sync.d_reg``,
against -1.07 ns on revision C's output pixel registers in R26; the tree
stage's repair cleared both.

.. list-table:: Tree stage and decap, revision D (R27) against revision C (R26)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R27, revision D
     - R26, revision C
   * - Setup slow, hold fast after the hold stages (flow estimate, ns)
     - +0.313, +0.080
     - +0.294, +0.080
   * - Decap before routing
     - 2,584 cells, 75.7 pF
     - 2,608 cells, 75.6 pF (R25: the same)
   * - Balance stage time
     - 1,141 s
     - 821 s

2 Routed database
=================

The chain's detailed route took 48 minutes and left 0 violations and 0
antenna violations. The rounds on the routed database read the flow's
extraction as below; each reroutes the whole block in the router's repair
passes (30 to 37 minutes a round). The load stage put a buffer at three
SRAM ``B_DOUT`` pins (two of ``u_line_right.g_bank[1]``, one of
``u_line_left.g_bank[1]``) judged over the 64 fF limit with the stage's
10% margin, and the sinks stage found no clock pin over the antenna ratio.

.. list-table:: Flow figures, revision D (R27) against revision C (R26)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R27, revision D
     - R26, revision C
   * - Global route, setup slow and hold fast (flow estimate, ns)
     - +0.097, +0.053
     - +0.128, +0.080
   * - After ``6_1_eco_repair``, setup slow and hold fast (flow extraction, ns)
     - +0.267, +0.077
     - +0.480, +0.023
   * - After ``6_2_eco_capture``
     - +0.494, +0.076
     -
   * - After ``6_7_eco_last``
     - +0.368, +0.080
     - +0.472, +0.078
   * - After ``6_9_loads`` (the final database)
     - +0.411, +0.081
     - not reached
   * - Detailed route time, violations
     - 2,897 s, 0
     - 2,229 s, 0

The first session stopped in ``6_6_slew``. The second session (27
December, from 20:03) moved the clone fast-forward to b41f322 (no stage
input differs from fc39e98), where ``make check-build`` found that one
step cut short and removed its database, and ``make finish
FLOW_THREADS=7`` ran ``6_6_slew`` (1,901 s), ``6_7_eco_last`` (2,007 s),
``6_8_sinks`` (589 s), ``6_9_loads`` (2,146 s) and the finish and stream
(175 s), GDS at 22:02. The clone then moved fast-forward to 38d7bd7 (the
clk tree check's parasitics, no stage input) and ``make check-build``
read 20 steps finished, 0 cut short.

3 Sign-off
==========

``make -j3 signoff THREADS=8`` ran from 22:05 to 23:52, with ``make views
THREADS=4`` beside it (done by 22:25). A first start at 22:03 found no
locked copy to compare from the clone's folder (lock N/A) and was stopped
after a minute; the run was started again with the locked copy reachable,
so that its lock check compares. The record run
(``--record``) gave SIGNOFF PASS with 30 checks, lock compared (2 of 2
items), DRC with the kit's extra rules (862 rules, no marker; 92 minutes,
most of the run), LVS (238,926 instances, 48,206 nets, 90 ports), goals 9
of 9, and 24 figures written to ``runs/signoff.csv``. Every own check
passed, and ``check-worktree`` found no untracked file.

.. list-table:: Sign-off of revision D's final database (R27)
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Limit or goal
     - R27
   * - Setup, worst of every mode and corner (func, slow)
     - +0.10 ns
     - +0.411 ns
   * - Hold, worst of every mode and corner (fast)
     - +0.04 ns
     - +0.0807 ns
   * - Power at the virus load
     - 131.0 mW
     - 130.31 mW
   * - Clock network without register clock pins
     - 11.0 mW
     - 8.940 mW
   * - Static IR drop, VSS and VDD
     - 8.37 mV
     - 7.49 mV at (1124, 1500) um, 6.49 mV at (1170, 1588) um
   * - Line-buffer banks read in the virus window
     - 99.5%
     - 100%
   * - clk skew, insertion at the slow corner (final database)
     - 0.6 ns, 3.0 ns
     - 0.431, 2.636 ns
   * - clk skew, insertion at the fast corner (final database)
     - 0.6 ns, 3.0 ns
     - 0.178, 1.118 ns
   * - clk skew, insertion at the tree stage (``4_6_decap``), slow and fast
     - 0.6 ns, 3.0 ns
     - 0.409, 2.863 ns; 0.169, 1.178 ns
   * - Clock-pin slew, typical
     - 150 ps
     - 91.6 ps
   * - Port register skew, ``clk`` at the slow corner
     - 0.5 ns
     - 0.153 ns
   * - Electrical (slew, capacitance, fanout in every mode and corner)
     - 0 pins over
     - 28 of 28 items; worst capacitance 57.25 fF of 64 at an SRAM ``B_DOUT``
   * - Synthesized cells (sign-off's count, without the ten SRAMs)
     - about 31,000
     - 35,324
   * - Utilization over the L, placement and final
     - 53%
     - 52.79%, 53.8%
   * - Spare cells, decap
     - 2%, 70.6 pF
     - 714 in 51 groups (2.02%), 2,584 cells, 75.7 pF
   * - Footprint against revision C's floorplan (``[frozen]``)
     - kept
     - ports, pins, pin order, outline: 0 changes

The own checks: scan shift 8 of 8 chains over 900 cycles; BIST 10 of 10
macros done and passing, IDCODE 32'h4B5EC0C3 through the TAP and ID
0x4D520400 through the ring, ``STATUS`` 32'h00000201; four-state and
latency (7 cycles, 7,680 pairs) on the patched copy and on ``rtl/``;
floorplan (88 ports, 8 chains); IR rails as above; clk tree at both
corners, on the final and the tree stage's database; path excerpts
(``runs/r27_paths``) equal to sign-off's nine worst slacks to 0.000 ps;
views in three modes, and at each corner the SPEF's capacitance unit
(1.12, 1.0, 0.88 PF) equal to sign-off's and the model equal to one
written from that SPEF (largest difference 0.00000). The views' netlist
holds 714 spare cells in 51 groups, all free on their own tie nets.

The worst setup path runs from ``u_mbist.compare_expected[64]_reg`` to a
byte-mismatch register of the second line-buffer compare (32 cell arcs,
28 of them buffers, delay cells or inverters). The worst hold path ends at
the scan data pin of ``u_spline_left.bank_head[211]_reg`` at the fast
corner. The tap currents and the power breakdown are in the integration
notes, sections 4 and 4.1; the IR maps are ``runs/r27_ir_vss.png`` and
``runs/r27_ir_vdd.png``; ``runs/r27_revd_layout.png`` is the final
database with its 51 spare groups ringed (``make picture``).

4 Release 1.4
=============

``make release THREADS=8`` ran from 23:49 to 00:08, beside the record
run's own checks. The release run (``--release``) gave SIGNOFF PASS with
31 checks: the 30 of the record run with the same figures, and the record
compared (26 of 26 items equal to ``runs/signoff.csv``). Its DRC took 20
minutes, against 92 in the record run, which ran beside ``make views``.
The manifest (``runs/r27_manifest.txt``, ``scripts/manifest.py``) holds
the SHA-256 of the synthesized netlist, the final DEF, the final netlist
and the GDS with its time stamps cleared.

CI (``.ci/run`` on a clean clone, empty ``HOME``, ``THREADS=6``) passed
7 of 7 on commit 4b11c93, which holds the record run's figures.
