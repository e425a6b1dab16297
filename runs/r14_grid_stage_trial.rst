==================================================
R14 Grid ECO stage on R13b's database (first stage)
==================================================

Run R14 is the grid ECO's first stage (``flow/maltase_rect/grid_eco.tcl`` at
commit c23d10f, 5 threads, a trial outside make) on R13b's final database,
in ``build/r13b_grid``, judged only for IR drop by
``signoff run signoff/maltase_rect_grid.toml -D build=build/r13b_grid
-D frozen=build/r13b --only ir --out build/signoff_r13b_grid_ir`` (a partial
run, so no sign-off) with ``9_1_grid.odb`` given as the build's final
database. The repair rounds that re-close timing, skew and insertion
(9_2 to 9_7) were not run, so this is no closed grid database.

The stage placed 102 straps (TopMetal1 twins 20 um east of each strap and
Metal5 twins 15.12 um north, in the west-leg and south-leg boxes) with 24,349
vias, took 392 Metal5 tracks, moved the 60 clock buffers (53 sg13g2_buf_16,
3 buf_8, 4 buf_4, one of them the tap buffer ``clk_tap_west_1``) of the
west-band hot spot 25 um away from its worst point at (1261, 1501), routed
2702 nets again (the nets in the way of the new shapes, the moved buffers'
nets and the 31 trunk nets), and needed one antenna round. It took 18.8
minutes.

.. list-table:: Worst static drop at the virus load (``scripts/ir_rails.py``)
   :header-rows: 1

   * - Rail
     - R13b (frozen)
     - R14 (grid stage)
     - Ratio
     - Goal (0.75 x 11.59 mV)
   * - VSS
     - 11.59 mV at (1261, 1501)
     - 8.38 mV at (2618, 427)
     - 72.3%
     - 8.69 mV, met
   * - VDD
     - 9.98 mV at (1235, 1482)
     - 7.76 mV at (2569, 809)
     - 77.8%
     - 8.69 mV, met

The worst points left the west band and now lie in the south leg east of
the strap box (x = 560 to 1920 um), between the taps at x = 1865 / 1905 and
3105 / 3145 um. The maps, drawn by ``scripts/ir_map.py --red-mv 11.59`` so
that all four share one scale, are ``r13b_ir_vss.png``, ``r13b_ir_vdd.png``
(before) and ``r13b_grid_ir_vss.png``, ``r13b_grid_ir_vdd.png`` (after).

The first repair round (``eco.tcl``, ECO_MODE=repair, 9_2_grid_repair,
5 threads, 26.7 minutes) then ran on the stage's database. Its extraction
before the repair read setup +0.030 ns at the slow corner (func, one
endpoint under the +0.08 ns aim); after it, in the flow's own extraction:

.. list-table:: After the grid stage and one repair round (func)
   :header-rows: 1

   * - Figure
     - R13b (sign-off)
     - R14, 9_2_grid_repair (flow)
   * - Setup, slow
     - +0.103 ns
     - +0.089 ns
   * - Hold, fast
     - +0.034 ns
     - +0.053 ns
   * - clk skew, slow / fast (``check_clock_tree.tcl``)
     - 0.425 / 0.191 ns
     - 0.433 / 0.196 ns
   * - clk insertion, slow / fast
     - 2.426 / 1.110 ns
     - 2.432 / 1.115 ns

Moving the hot spot's 60 clock buffers cost 8 ps of skew and 6 ps of
insertion at the slow corner. The scan modes' hold rounds, the slew stage,
the last repair, the GDS and the sign-off of the grid configuration were
not run.

Open: the remaining rounds (9_3 to 9_7), the grid configuration's frozen
exception list (still R08's trial; it must list the 60 moved buffers of
``reports/9_1_grid_moved.txt`` and the cells that the rounds resize), and
its full sign-off.
