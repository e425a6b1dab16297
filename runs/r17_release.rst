================================================
R17 Release 1.0 from a clean checkout at 5da2513
================================================

Run R17 is release 1.0: a clone of commit 5da2513 with an empty build
folder, ``make -j2 signoff THREADS=8``, then ``signoff run --release`` on
each configuration, all in that clone. Make started at 22:35 and rebuilt
the frozen database to GDS in 2 h 39 min, then ran the frozen sign-off and
own checks beside the grid ECO's chain (1 h 47 min for rounds 9_1 to 9_8
and the GDS), the grid sign-off, its own checks, and the views of the grid
database with ``make views-check``.

What ran, and what did not
==========================

* ``make -j2 signoff THREADS=8``: every stage, both ``signoff run
  --record`` runs and every own check of both configurations, and the
  views and ``views-check``. Make ended without an error at 03:46, 5 h
  11 min after it started.
* ``signoff run signoff/maltase_rect.toml -D build=build/maltase_rect
  --release --out build/release_full``, started once the frozen record run
  had ended, and ``signoff run signoff/maltase_rect_grid.toml -D
  build=build/maltase_rect_grid -D frozen=build/maltase_rect --release
  --out build/release_grid``, started once the grid record run had ended.
  These are ``make release``'s two commands; they were started by hand so
  that the frozen one could run beside the grid chain.
* The record runs left ``runs/signoff.csv`` unchanged: every recorded
  figure of both configurations equals the committed one (R15's for the
  frozen database, R14d's for the grid ECO's).
* Not run in R17: ``make check-clock-stage`` (the tree before routing,
  last measured in R09) and CI, which runs on the repository's own
  landing.

Rebuilt layouts
===============

The frozen chain gave R15's layout: ``4_cts.odb`` and ``5_route.odb`` are
byte for byte R15's, and the DEF of round 6_1, ``final.def`` and
``final.v`` are identical to R15's, although the 6_1 database differs from
R15's in its bytes (the other rounds were not compared). So the flow
library's change since R15 (commit 0ad0b44) left the frozen chain as its
logs had indicated. The grid chain gave R14b's rounds 9_1 and 9_4 (same
DEF) and R14d's final database (same ``final.def`` and ``final.v``); rounds
9_2, 9_3 and 9_5 to 9_7 were not compared one by one.

Sign-off
========

.. list-table:: Sign-off of R17
   :header-rows: 1

   * - Configuration and run
     - Verdict
   * - ``maltase_rect``, ``--record``
     - SIGNOFF PASS, 29 passed; frozen, rebuilt, levels, faults and record
       not applicable
   * - ``maltase_rect``, ``--release``
     - SIGNOFF PASS, 30 passed (record: 26 of 26 figures equal);
       frozen, rebuilt, levels and faults not applicable
   * - ``maltase_rect_grid``, ``--record``
     - SIGNOFF PASS, 30 passed (frozen: 0 changes outside the listed
       cells); rebuilt, levels, faults and record not applicable
   * - ``maltase_rect_grid``, ``--release``
     - SIGNOFF PASS, 31 passed (record: 26 of 26 figures equal);
       rebuilt, levels and faults not applicable

.. list-table:: Figures of R17
   :header-rows: 1

   * - Figure
     - Frozen
     - Grid ECO
     - Goal or limit
   * - Setup, worst (func slow)
     - +0.103 ns
     - +0.092 ns
     - +0.05 ns
   * - Setup, scan modes (slow)
     - +0.447 ns
     - +0.452 ns
     - +0.05 ns
   * - Hold, worst (func and scan capture fast)
     - +0.034 ns
     - +0.024 ns
     - +0.02 ns
   * - Hold, scan shift (fast)
     - +0.068 ns
     - +0.068 ns
     - +0.02 ns
   * - Port skew, clk, slow
     - 0.269 ns
     - 0.272 ns
     - 0.5 ns
   * - Clock-pin slew (typical)
     - 104 ps
     - 101 ps
     - 150 ps
   * - Power at the virus load
     - 139.05 mW (clock 19.89 mW)
     - 139.13 mW (clock 19.92 mW)
     -
   * - Static IR drop, worse rail
     - 11.59 mV (0.966%)
     - 8.38 mV (0.698%)
     - 1.6%
   * - DRC (kit's deck, extra rules), LVS, routing, antenna
     - clean
     - clean
     - clean

Own checks
==========

.. list-table:: Own checks of R17
   :header-rows: 1

   * - Check
     - Frozen
     - Grid ECO
   * - ``scripts/check_clock_tree.tcl``
     - slow 0.425 / 2.426 ns, fast 0.191 / 1.110 ns (skew / insertion),
       6,273 sinks, PASS
     - slow 0.437 / 2.433 ns, fast 0.202 / 1.117 ns, 6,273 sinks,
       PASS
   * - ``scripts/check_scan_shift.sh``
     - 8 of 8 chains over 893 cycles, PASS
     - 8 of 8 chains over 893 cycles (the frozen build's chain report),
       PASS
   * - ``scripts/check_bist.sh``
     - 10 of 10 macros (41,022 to 41,706 clk cycles), PASS
     - 10 of 10 macros, PASS
   * - ``scripts/ir_rails.py``
     - not in make's frozen checks; run by hand afterwards on R17's
       frozen sign-off voltages, with no bar: VSS 11.59 mV at (1261, 1501),
       VDD 9.98 mV at (1235, 1482)
     - VSS 8.38 mV at (2689, 427), VDD 7.76 mV at (2569, 809), each
       at most 8.69 mV, PASS
   * - ``scripts/check_floorplan.tcl``
     - 88 ports, 8 chains, 52.8% over the L, PASS
     - the same placement
   * - ``scripts/check_four_state.sh``, ``scripts/check_latency.sh``
     - PASS, latency 7 cycles (RTL)
     - the same RTL
   * - ``make views-check`` (grid database's views)
     - not built
     - VIEWS CHECK PASS in func, scan_shift and scan_capture

Grid ECO tables
===============

Since the grid database is R14d's, the record of the grid work (hot spots by
rail with their currents and the clock buffers' share, the straps and vias,
the 392 Metal5 tracks taken and the nets rerouted, and timing, skew and
insertion before and after) stands in ``r14b_grid_chain.rst``; its
figures are those above. ``scripts/ir_taps.py`` on R17's grid sign-off gives
each tap's current (the integration notes' table): 115.9 mA on VDD and
116.0 mA on VSS in all, largest 31.0 mA at the south leg's middle VSS tap.

IR maps and layout
==================

``runs/r17_ir_vss.png`` and ``runs/r17_ir_vdd.png`` are drawn by
``scripts/ir_map.py --red-mv 11.59`` from the grid sign-off's voltages, on
the scale of the frozen maps ``runs/r13b_ir_vss.png`` and
``runs/r13b_ir_vdd.png`` (whose layout R17 rebuilt). ``runs/r17_layout.png``
is the grid database, drawn by ``scripts/layout_picture.tcl``.

Left over
=========

Incremental global routing left eight congestion files with binary names
in the clone's working folder (listed among the README's open
items).
