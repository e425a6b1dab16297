===================================
R23 Revision C chain, working build
===================================

Run R23 is revision C's first chain in the working build
(``build/maltase_rect_revc``), at 7 threads (``make revc REVC_THREADS=7``).
R23a ran at commit fdcb9c9 with the files of that commit and was stopped at
global route. R23b ran at commit afeb1eb from synthesis on.

R23a, first chain
-----------------

Revision C's synthesis kept the three ``f_valid`` registers apart and gave
33,558 instances (revision B 33,677). Placement with the spare groups came
to 52.997% over the L with 44 of the 49 groups asked (616 cells), the tree
stage met its measures on the balanced and repaired tree
(``check-clock-stage-revc`` on ``4_6_decap``, on a global route: skew and
insertion 0.296 and 2.669 ns slow, 0.199 and 1.238 ns fast), and the decap
stage placed 2,516 cells, 72.9 pF, within 12 um of 285 targets.

At global route the route stage's repair left setup at -0.099 ns
(``5_1_global_route.paths.rpt``)::

    u_spline_left.u_horizontal.g_component[0].delta1[30]_reg/D  11.08  11.18  -0.10 (VIOLATED)
    u_spline_left.u_horizontal.g_component[0].delta1[29]_reg/D  11.08  11.11  -0.04 (VIOLATED)
    u_spline_left.u_horizontal.g_component[0].delta1[28]_reg/D  11.13  10.93   0.20 (MET)

The path is the first-difference accumulator of the horizontal spline
(``delta1 <= delta1 + delta2``, 31 bits). Synthesis mapped its carry as a
ripple of 30 ``sg13g2_nand3_1``, which took 7.9 ns of the 9.43 ns period at
the slow corner. The kit has no stronger NAND3, so repair could only buffer
it. The same path was release 1.2's second worst at global route (+0.01 ns
in R20), so it was thin in every revision, and revision C's placement and
tree moved it under zero. The chain was stopped there.

The placement also showed where the area went. ``repair_tie_fanout`` had
given each of 6,827 tied reset pins its own ``sg13g2_tiehi``, 49,600 um2
or 0.86% of the L, which left room for 44 spare groups only.

Fixes
-----

Synthesis maps the four ``delta1 + delta2`` adders (both eyes, both
components) with Han-Carlson prefix carries ahead of the generic mapping,
and asserts that it found exactly four. The netlist grew to 34,867
instances and 580,435 um2 (+8,600 um2). Mapping every adder of the
horizontal spline units that way cost 10,100 um2 and was not taken.

After ``repair_tie_fanout``, tie cells that drive one pin each are shared,
up to the Liberty fanout limit of 8 pins within 20 um squares: 6,827
tie-high cells fell to 2,802 and 272 tie-low cells to 250. The spare goal
is now 2% of the synthesized instances in whole groups (50 groups, 700
cells, 2.01% of 34,867), and all 50 fit at 52.66% over the L.

.. list-table:: R23a against R23b at placement
   :header-rows: 1

   * - Figure
     - R23a
     - R23b
   * - Synthesized instances
     - 33,558
     - 34,867
   * - Tie-high cells after placement repair
     - 6,827
     - 2,802
   * - Spare groups (cells)
     - 44 (616)
     - 50 (700)
   * - Utilization over the L at placement, with the spares
     - 52.997%
     - 52.66%

R23b, second chain
------------------

The chain ran at 7 threads in the working build, from commit afeb1eb,
with the load stage of commit b63172b added after the first sign-off. The tree stage was measured on the balanced and repaired
tree before routing (``make check-clock-stage-revc``, on a global route),
and the clock network's power by the tree trials' power report (run R21,
which reads revision B's database 1.41 mW above sign-off's breakdown).

.. list-table:: R23a against R23b to global route
   :header-rows: 1

   * - Figure
     - R23a
     - R23b
   * - Setup, slow, after the tree stage's repair (``4_3_repair``, ns)
     - +0.275
     - +0.267
   * - Hold, fast, at ``4_cts`` (ns)
     - +0.083
     - +0.081
   * - clk skew and insertion before routing, slow (ns)
     - 0.296, 2.669
     - 0.316, 2.697
   * - clk skew and insertion before routing, fast (ns)
     - 0.199, 1.238
     - 0.279, 1.324
   * - Clock network by the flow's report, typical (mW)
     - 10.03
     - 9.94
   * - Design by the flow's report, with 50 mW of SRAM write power (mW)
     - 130.0
     - 129.8
   * - Decap cells (pF)
     - 2,516 (72.9)
     - 2,604 (75.4)
   * - Setup, slow, at global route (ns)
     - -0.099
     - +0.125
   * - Hold, fast, at global route (ns)
     - +0.065
     - +0.035
   * - Utilization over the L at global route
     - 53.9%
     - 53.6%

At global route the worst setup endpoint of R23b is ``right_pixel[7]_reg/D``
(+0.13 ns) and the ``delta1`` accumulators stand at +0.15 ns and above. In
the tree, 996 leaves are ``sg13g2_buf_4`` and one is ``sg13g2_buf_8``; the
``sg13g2_buf_4`` leaves carry 3.8 to 105.9 fF (mean 42.1), at clock-pin
slews of up to 119 ps typical and 181 ps slow.

The chain then ran to the end (10:47 to 13:45, 2 h 58 min). On the routed
database the ECO rounds ended at +0.313 ns of setup and +0.073 ns of hold
by the flow's extraction, and the final database fills 53.6% of the L
(revision A's final database 54.5%, revision B's 54.6%).

First sign-off
--------------

A plain sign-off run (``signoff run signoff/maltase_rect_revc.toml -j 8``,
no ``--record``, 13:45 to 14:31) on that database passed 28 checks, DRC
with the kit's extra rules and LVS among them, and failed three::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_line_right.g_bank[0].u_sram.u_macro/B_DOUT[24] 67.53 fF (at most 64)
    fail hold_slack_ns: 0.02486 (at least 0.04)
    error run: runs/signoff.csv has no row for maltase_rect_revc: run once with --record, and commit it

The record check fails on every plain run until a ``--record`` run writes
the row, which release 1.3's run does.

The SRAM output drives 230 um of wire to its BIST register. The flow's
extraction put it over the limit from the routed database on
(``6_1_eco_repair_routed``), and every ECO round's ``repair_design``
reported it and left it, as it does on a routed database with no estimate.
The load stage (``6_9_loads``, ``flow/maltase_rect_revc/loads.tcl``) now
gives such a driver a buffer at its pin. On this database it buffered that
one net, and its check after routing found no pin over a Liberty slew or
capacitance limit.

The hold miss is the fast corner's SRAM data input,
``left_wr_data[29]_reg/Q`` to ``u_line_left.g_bank[1].u_sram.u_macro/A_DIN[29]``,
the same kind of path as release 1.2's +0.024 ns. The flow read +0.073 ns
on its own extraction. The flow's last rounds stopped at +0.073 ns, under
their 0.08 ns margin.

This record first put the gap down to sign-off's 5% on-chip variation
derate, read from 5% of the fast corner's 1.1 ns of clock insertion and
not timed path by path. That reading was wrong: the mode constraints, which
the flow reads, carry the same derates. Run R24 timed the path both ways
on the second database: the cause is the fast corner's wire capacitance,
which sign-off scales by 0.88 and the flow by 1.12 (``runs/r24_hold_parasitics.rst``).

.. list-table:: Revision C's targets on R23b's first database
   :header-rows: 1

   * - Figure
     - Target
     - Revision B (R20)
     - R23b
   * - Clock network without the register clock pins (power breakdown)
     - 11.0 mW
     - 19.92 mW
     - 8.74 mW
   * - Total power (``power_mw``)
     - 131.0 mW
     - 139.14 mW
     - 128.24 mW
   * - clk skew, slow and fast (``check_clock_tree.tcl``)
     - 0.6 ns
     - 0.443, 0.207 ns
     - 0.358, 0.159 ns
   * - clk insertion, slow and fast
     - 3.0 ns
     - 2.446, 1.130 ns
     - 2.492, 1.106 ns
   * - Setup, every mode and corner
     - +0.10 ns
     - +0.084 ns
     - +0.307 ns
   * - Hold, every mode and corner
     - +0.04 ns
     - +0.024 ns
     - +0.025 ns (missed)
   * - Each rail's worst static drop (``ir_rails.py``)
     - 8.37 mV
     - VSS 8.37, VDD 7.79 mV
     - VSS 7.40, VDD 6.47 mV
   * - Spare cells (share of synthesized instances)
     - 2%
     - 588 (1.7%)
     - 700 (2.01%)
   * - Decap
     - 70.6 pF
     - 70.6 pF
     - 75.4 pF

The power breakdown was made by ``scripts/power_breakdown.py`` with
revision B's sign-off folder beside this run's, as ``make
power-breakdown-revc`` makes it. The clock network falls from 33.52 to
22.21 mW with the register clock pins, and the total by 10.90 mW.

Own checks on the first database, in the working build: the clk tree at
both corners (pass), scan shift through all eight chains, BIST on all ten
macros with revision C's bench (IDCODE and ID through the TAP and the
ring), the floorplan check on the placed database, and the four-state and
latency checks on revision C's RTL all passed; the views from this
database read back in all three modes, with 700 spare cells in 50 groups,
all free on their own ties.

Second sign-off
---------------

The load stage took 10 min and the finish session 2 min. A second plain
sign-off run (``-j 7``, into its own folder, 14:21 to 15:07) on the database
that they left passed 29 checks, electrical among them (28 of 28), and
failed two: the hold goal at +0.020 ns, on the same SRAM data input, and
the record. Setup rose to +0.424 ns, power stayed at 128.24 mW, and each
rail's drop at VSS 7.40 and VDD 6.46 mV. The own checks on that database
passed: the clk tree (0.366 and 2.509 ns slow, 0.156 and 1.110 ns fast),
scan shift through all eight chains, BIST on all ten macros with revision
C's bench, and the views read back in all three modes with the 700 spare
cells free on their ties. The power breakdown beside revision B's
(``doc/power_breakdown_revc.rst``, with the clock tree tables in
``doc/clock_tree.rst``, both generated from this run's folder) gives
8.747 mW of clock network without the register clock pins, against the bar
of 11.0 mW. The spare and decap tables are ``doc/spare_groups_revc.rst``.

The path excerpts of the second database (``scripts/report_paths.tcl`` on
that run's parasitics and constraints, one corner a session) equal its
worst slacks to 0.000 ps in all nine cases, and four of them are in
``runs/r23b_paths/``. The worst setup path runs from
``u_mbist.compare_expected[64]_reg`` to
``u_mbist.g_line_compare[2].u_compare.byte_mismatch[3]_reg`` (+0.425 ns).
In the worst hold path the SRAM's hold time is 0.341 ns, and its clock
pin hangs on tap ``clk_tap_west_1`` behind three balance buffers while the
launching register hangs on ``clk_tap_west_0``, so the two clock paths
part at ``clk_trunk_west`` and reconvergence pessimism returns only
0.047 ns of the derated difference::

    0.851  left_wr_data[29]_reg/CLK            (launch, early)
    1.326  u_line_left.g_bank[1].u_sram.u_macro/A_DIN[29]
    0.962  u_line_left.g_bank[1].u_sram.u_macro/A_CLK  (capture, late)
    0.050  clock uncertainty, -0.047 reconvergence pessimism, 0.341 library hold time
    0.020  slack (MET)

Not run in R23: a ``--record`` or ``--release`` sign-off of revision C, and
any repair with sign-off's corner capacitance (run R24).
