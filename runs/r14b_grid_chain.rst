=================================================================
R14b, R14c and R14d The whole grid ECO chain on R13b
=================================================================

Run R14b is the grid ECO's whole chain, stages 9_1 to 9_8 and the GDS, run
on R13b's final database with the scripts of commit c3c418a at 8 threads,
outside make but with the stages, scripts and environment of make's grid
recipe (build folder ``build/r13b_grid2``). R13b's database is the one that
the clean-checkout run R15 rebuilt bit for bit (same ``final.def``), so
R14b is what make's grid recipe gives at that commit. It was judged by
``signoff run signoff/maltase_rect_grid.toml -D build=build/r13b_grid2
-D frozen=build/r13b`` with the configuration of commit 0a8f572 (the
exception list of the 61 moved cells). Run R14c repeats its last rounds
with the two fixes that R14b called for.

Stages of R14b
==============

.. list-table:: Flow figures after each stage (flow extraction, func unless named)
   :header-rows: 1

   * - Stage
     - Minutes
     - Nets routed
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - 9_1 grid (102 straps, 24,349 vias, 60 clock buffers moved)
     - 14.6
     - 2702
     - not timed
     - not timed
   * - 9_2 repair
     - 21.1
     - 8 and 36 with jogs
     - +0.089
     - +0.053
   * - 9_3 hold, scan_capture constraints
     - 14.3
     - 12 and 36
     - +0.450 (capture)
     - +0.037 (capture)
   * - 9_4 hold, scan_shift constraints
     - 19.3
     - 4 and 36
     - +0.451 (shift)
     - +0.041 (shift)
   * - 9_5 repair
     - 2.3
     - 0
     - +0.036 before, +0.186 after
     - +0.053
   * - 9_6 slew
     - 2.0
     - 0
     - +0.186
     - +0.053
   * - 9_7 repair
     - 2.1
     - 0
     - +0.186
     - +0.053
   * - 9_8 finish
     - 2.3
     -
     - +0.186
     - +0.053

The whole chain took 78 minutes.

Sign-off of R14b
================

SIGNOFF FAIL: 26 checks passed; routing, drc, lvs and parasitics failed
(and record, since the configuration had no recorded run).

* Passed, among others: frozen (the 61 listed cells, 8 cells added, 2
  resized), slack (57 of 57), clocks, electrical, antenna, grid, power
  (139.14 mW), ir (8.38 mV), goals, equiv, gatesim, crossings.
* ``scripts/ir_rails.py`` on its voltages: VSS 8.38 mV at (2689, 427), VDD
  7.76 mV at (2569, 809), both under the goal of 8.69 mV.
* routing: two signal nets open, ``u_issue.f_valid`` and ``net2881``, at
  gate ``_33412_`` (1336, 592); 16,265 Metal2, 2,492 Metal3 and 907 Metal4
  minimum-area violations, 5 Metal2 spacing, 1 Metal2 NS_Metal.
* drc (kit's deck): 35,659 M2.d and 5,212 M3.d (minimum area), 2 M2.a,
  2 M2.b.
* lvs and parasitics: the same two nets open.
* The setup figure (+0.186 ns func slow) and hold (+0.035 ns func fast)
  come from the damaged wires and do not stand.

Own checks on R14b's database and netlist: ``scripts/check_clock_tree.tcl``
slow skew 0.437 ns and insertion 2.437 ns, fast 0.202 / 1.120 ns (PASS);
``scripts/check_bist.sh`` 10 of 10 (PASS); ``scripts/check_scan_shift.sh``
failed at first because the grid build holds no chain report, and passed
(8 chains over 893 cycles) with the frozen build's report, which
``make check-scan-shift-grid`` now passes to it (commit 0a8f572). The views
built from R14b's database failed ``scripts/check_views.tcl`` in func mode:
the SPEF has no parasitics for the drivers of the two open nets.

Finding the cause
=================

Sign-off's routing check alone (``--only routing``, each stage's database
given as the final one) passed on 9_1, 9_2 and 9_4 and failed on 9_5, 9_6
and 9_7 with the same figures. So round 9_5 did the damage. It routed no
net, and its log shows ``Swapped pins on 1 instances``.

* The two opens: repair_timing swapped the inputs of ``_33412_``. The
  instance kept its master and place, so the ECO's list of nets to route
  again (new, resized and moved instances) missed both nets, and their
  wires still ran to the old pins (review R26).
* The minimum-area violations: the net ``_00001_`` had a Metal2 patch
  ``RECT ( -100 -570 100 0 )`` in 9_4 and none in 9_5, and the block's wire
  data fell from 3,613,865 to 1,680,905 entries. A probe on 9_4 that only
  opened the database and extracted it showed the same fall right after
  ``extract_parasitics``: OpenRCX reorders every routed net's wire in the
  database that it reads and drops the patches (a known fault of the tool:
  the re-encoding is not geometry-preserving). Every ECO round extracted in
  its working session. A round that routed something ran the router after
  it, which mended the block (and rerouted the same 36 nets whose jogs it
  could not read); 9_5 routed nothing, so it saved the damaged wires
  (review R25). The frozen chain's rounds all routed something, which is
  why R09 to R15 signed off.
* Setup rose from +0.036 to +0.186 ns in 9_5 only because the path ran
  through the two open nets.

Run R14c: the fixes on R14b's round 9_4
=======================================

The working tree's flow then extracted in an OpenROAD session of its own on
the saved database (``flow/maltase_rect/extract.tcl``, called by
``extract_routed``), and the ECO's net list took in every net that joined
or left a pin of an unchanged instance. R14c ran rounds 9_5 onward on a
copy of R14b's clean 9_4 database (``build/r14c``, 8 threads).

* 9_5: the extraction in its own session gave the same figures as before
  (+0.036 ns setup before the repair); the swap was seen and both nets were
  routed again (2 nets, no net with unreadable jogs). The routed swap left
  setup at -0.035 ns on ``left_src_x[4]_reg/D``. 11.6 minutes.
* 9_6: slew stage, 2.2 minutes.
* 9_7: repair_timing stopped with RSZ-0074 (``Failed to build tree from
  global routes for pin 'fanout1581/X' and net 'net1581' ... found route to
  1 pins, expected 6``) while repairing that path. The same round without
  buffering moves (a copy of eco.tcl with ``-skip_buffering``, not in the
  flow) stopped the same way. A probe on R14b's 9_4 with the old flow and
  the pin swap disabled also stopped there, so the incomplete global route
  of ``net1581`` was already in the grid database and is not caused by the
  fixes. Its cause is not found (review R27).

So the grid ECO is not closed. R14c proves the two fixes on the rounds that
R14b failed in and leaves the RSZ-0074 stop open.

Run R16: extraction in a session of its own, on the frozen chain
=================================================================

Before keeping the first fix, the frozen ECO chain was run with it from
R15's ``5_route.odb`` (``build/r16``, 8 threads, outside make). Round 6_1
passed; round 6_2 stopped in detailed routing with DRT-0206
(checkConnectivity) on the clk tap net ``clk_tap_south_0``. The router
could not read that net's wire as the previous round had written it, which
the in-session reordering had so far hidden. That form of the fix was
dropped. The flow keeps the in-session extraction and instead runs the
router after it even when no net is to be routed again, which leaves every
round of the frozen chain as it was (each routed some nets: R15's logs), and
mends the rounds of the grid chain that route none.

Run R14d: the kept fixes, to sign-off
=====================================

R14d ran rounds 9_5 to 9_8 and the GDS on a copy of R14b's clean 9_4
database (``build/r14d``, 8 threads, outside make) with the flow library of
commit 0ad0b44: extraction stays in the session, the router runs after it
even with no net to route, and nets that changed pins on an unchanged
instance are routed again. Rounds 9_1 to 9_4 are R14b's, which that library
leaves as they were (each routed nets, and none swapped pins), so R14d is
the chain that make's grid recipe gives at 0ad0b44 on R13b's database, the
one R15 rebuilt.

* 9_5 (16 minutes): the swap at ``_33412_`` was seen and both nets routed
  again with the 36 nets with unreadable jogs; setup +0.092 ns, hold
  +0.052 ns (flow).
* 9_6 and 9_7 (16 minutes each): no net to route; the router ran to mend
  the reordered wires. 9_7 found setup above its +0.08 ns aim and repaired
  nothing, so RSZ-0074 (review R27) was not met here.
* 9_8 finish and GDS: 3 minutes.

``signoff run signoff/maltase_rect_grid.toml -D build=build/r14d
-D frozen=build/r13b --record`` (configuration of commit 0a8f572):
**SIGNOFF PASS maltase_rect_grid**, 30 checks passed (rebuilt, levels,
faults not applicable; record written to runs/signoff.csv, first row set of
this configuration).

.. list-table:: R14d against the frozen database (R15 = R13b)
   :header-rows: 1

   * - Figure
     - Frozen (R15)
     - Grid ECO (R14d)
     - Goal or limit
   * - Worst static drop, VSS (``scripts/ir_rails.py``)
     - 11.59 mV at (1261, 1501)
     - 8.38 mV at (2689, 427)
     - 8.69 mV
   * - Worst static drop, VDD
     - 9.98 mV at (1235, 1482)
     - 7.76 mV at (2569, 809)
     - 8.69 mV
   * - West band hot spot, VSS / VDD peak
     - 11.59 / 9.98 mV
     - under 7.3 mV (VDD box peak 7.23 mV)
     -
   * - Setup, worst (func, slow)
     - +0.103 ns
     - +0.092 ns
     - +0.05 ns
   * - Setup, scan modes (slow)
     - +0.447 ns
     - +0.452 ns
     - +0.05 ns
   * - Hold, worst (fast)
     - +0.034 ns
     - +0.024 ns
     - +0.02 ns
   * - Hold, scan shift (fast)
     - +0.068 ns
     - +0.068 ns
     - +0.02 ns
   * - clk skew / insertion, slow (``check_clock_tree.tcl``)
     - 0.425 / 2.426 ns
     - 0.437 / 2.433 ns
     - 0.6 / 3.0 ns
   * - clk skew / insertion, fast
     - 0.191 / 1.110 ns
     - 0.202 / 1.117 ns
     -
   * - Clock-pin slew (typical)
     - 104 ps
     - 101 ps
     - 150 ps
   * - Power at the virus load
     - 139.05 mW
     - 139.13 mW
     -
   * - Cells added, resized, moved (sign-off)
     -
     - 8, 2, 61 (the 61 listed under except)
     -
   * - Metal5 tracks taken by straps
     -
     - 392
     -

Own checks on R14d: clock tree PASS (above), scan shift 8 of 8 chains
(``SCAN_CHAINS`` = the frozen build's report) PASS, BIST 10 of 10 PASS, and
the views of its database (``make views-check BUILD=build/r13b
VIEW_BUILD=build/r14d THREADS=4``) PASS in all three modes. The IR maps
``runs/r14d_ir_vss.png`` and ``runs/r14d_ir_vdd.png`` share the scale of
``runs/r13b_ir_*.png`` (red at 11.59 mV). ``scripts/ir_hotspots.py --power``
puts the new worst VDD box at 2200 to 3000 x 300 to 1000 um in the south
leg (7.76 mV, 6.83 mW of cells, 36% in clock buffers), east of the strap
box, and the west band at 7.23 mV.

The layout picture of R14d's database is ``runs/r14d_layout.png`` (drawn
by ``scripts/layout_picture.tcl``; cells and macros, wires hidden).

After R14d, ``touched_nets`` was restructured to read every instance's pins
through ``instance_pin_nets`` once. On a copy of R14b's 9_4 database with a
pin swap at ``_33412_``, ``fanout2554`` moved one site and ``hold13362``
removed, the old and the new procedure returned the same six nets
(a test session outside the flow).

Limits of this result: R14d is a trial outside make. Its first four rounds
ran with the library of c3c418a and its last four with that of 0ad0b44;
the argument that the library change leaves the first four as they were
rests on their logs, not on a rerun. RSZ-0074 (R27) is not fixed, only not
met. Release 1.0 needs ``make signoff`` and ``make release`` from a clean
checkout.
