==================================================
R15 Clean-checkout build and sign-off at c3c418a
==================================================

Run R15 is the first build of the level from a clean checkout: a clone of
commit c3c418a with an empty build folder, ``make -j2 signoff THREADS=8``,
an empty HOME, started 17:02 and at GDS 19:42 (2 h 40 min of stages at 8
threads). It rebuilt R13b bit for bit: ``4_cts.odb`` and ``5_route.odb``
have R09's checksums and ``final.def`` has R13b's, so the layout signed
off as R13b is made by make from committed files.

What ran, and what did not
==========================

* ``make -j2 signoff SIGNOFF_FLAGS="--record --release"``, as the Makefile's
  comment then advised, built the level to GDS. Its sign-off line stopped
  at once: the command refuses ``--record`` and ``--release`` in one run
  ("CI and releases compare figures with the record; write it in a run of
  your own"). The own checks of that make run passed (below).
* The grid ECO chain of that make run was stopped in its first stage: run
  R14b, the same chain at the same commit on the same database, had shown
  by then that its sign-off fails (record ``r14b_grid_chain.rst``).
  So ``make signoff`` as a whole was not completed at c3c418a, and the grid
  configuration has no sign-off here.
* In the same clone, ``make signoff-frozen THREADS=8`` (``--record``) then
  ran the frozen sign-off and all own checks; every stage was up to date by
  content.
* ``signoff run signoff/maltase_rect.toml -D build=<R15 build> --release``
  ran from the repository (where the lock is compared) on the same build:
  SIGNOFF PASS with the release bars, 30 checks passed (lock, and record
  with all 26 figures equal to runs/signoff.csv, among them).
* ``make views-check VIEW_BUILD=build/maltase_rect THREADS=8`` in the clone
  built the views of R15's database and read each back: VIEWS CHECK PASS in
  func, scan_shift and scan_capture. (A first try at THREADS=4 began to
  rebuild the level, since the thread count is part of every stage's
  inputs; it was stopped during synthesis, whose output came out identical,
  and the synthesis stamp was set back.)

The Makefile now records in ``make signoff`` and applies the release bars in
a target of its own, ``make release``.

Sign-off (frozen configuration)
===============================

``SIGNOFF PASS maltase_rect``: 28 checks passed; lock (no lock beside the
clone), frozen, rebuilt, levels, faults and record not applicable. The 24
recorded figures equal those of runs/signoff.csv from R13b, which is why
that file did not change.

.. list-table:: Sign-off figures of R15
   :header-rows: 1

   * - Figure
     - R15
     - Goal or limit
   * - Setup, worst (func, slow)
     - +0.103 ns
     - +0.05 ns
   * - Setup, scan capture and shift (slow)
     - +0.447 ns
     - +0.05 ns
   * - Hold, worst (func and scan capture, fast)
     - +0.034 ns
     - +0.02 ns
   * - Hold, scan shift (fast)
     - +0.068 ns
     - +0.02 ns
   * - Clock-pin slew (typical)
     - 104 ps
     - 150 ps
   * - Power at the virus load
     - 139.05 mW (clock 19.89 mW)
     -
   * - Static IR drop (worse rail)
     - 11.59 mV, 0.966%
     - 1.6%
   * - DRC (kit's deck with extra rules), LVS, routing, antenna
     - clean
     - clean

Own checks on R15's final netlist and database (same make run)
==============================================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/check_clock_tree.tcl``
     - slow: skew 0.425 ns, insertion 2.426 ns; fast: 0.191 / 1.110 ns;
       6,273 sinks; PASS
   * - ``scripts/check_scan_shift.sh``
     - 8 of 8 chains over 893 cycles, PASS
   * - ``scripts/check_bist.sh``
     - 10 of 10 macros done and passing (41,022 to 41,706 clk cycles), PASS
   * - ``scripts/check_floorplan.tcl``
     - 88 ports, 8 chains, PASS
   * - ``scripts/check_four_state.sh``, ``scripts/check_latency.sh``
     - PASS, latency 7 cycles
   * - ``scripts/ir_rails.py``
     - VSS 11.59 mV at (1261, 1501), VDD 9.98 mV at (1235, 1482)

IR hot spots and tap currents
=============================

``scripts/ir_hotspots.py`` with ``--power`` (100 um tiles, tiles at 85% of
the rail's worst drop or more, cell power from the sign-off's
``power/instances.tsv``):

.. list-table:: Hot spots of R15 at the virus load
   :header-rows: 1

   * - Rail, box (um)
     - Peak
     - Current into the rails
     - Cell power, clock buffers' share
     - Nearest taps
   * - VSS, 800 to 1600 x 1300 to 1600 (west band, north-west of the
       inside corner)
     - 11.59 mV
     - 3.44 mA
     - 5.16 mW, 1.75 mW (34%) in 137 clock buffers of 4,151 cells
     - the west leg's middle tap (y = 1170, 11.3 mA), about 330 um south
   * - VSS, 700 to 1700 x 400 to 1000 (south leg, west half)
     - 11.28 mV
     - 11.94 mA
     - 10.82 mW, 5.39 mW (50%) in 579 clock buffers of 13,576 cells
     - the south leg's west and middle taps (x = 584.8 and 1864.8,
       19.2 and 31.4 mA)
   * - VDD, 800 to 1600 x 1100 to 1700
     - 9.98 mV
     - 3.04 mA
     - 4.92 mW, 1.70 mW (35%)
     - as VSS
   * - VDD, 1000 to 1700 x 300 to 1000
     - 9.54 mV
     - 6.33 mA
     - 7.30 mW, 3.55 mW (49%)
     - as VSS

Tiles over the SRAM banks (boxes with no cells) reach 10.5 to 11.1 mV on
VSS; their current goes into the macros' pins, which the script leaves out.
``scripts/ir_taps.py`` gives each tap's current, 115.9 mA a rail in total,
largest at the south leg's middle taps (VDD 28.3 mA, VSS 31.4 mA); the
integration notes carry the table.
