===========================================
R05 Full sign-off of R04, balanced clock trees
===========================================

The R04 layout was rebuilt at commit 37fa720 (same flow scripts as 9d1ab7f,
build folder ``build/base``, 27 minutes on 8 threads) and the sign-off
command ran on it in full for the first time, with every check, mode and
corner, decks included. Its crossing entries were then renamed, and commit
8e9221e took the design through the flow again with the clock trees balanced
for the scan modes (build folder ``build/maltase_rect``).

Full sign-off of the R04 layout
-------------------------------

The run took 45 minutes, most of it the DRC deck with the kit's extra rules
(2,707 s). The table gives its verdicts.

.. list-table:: Sign-off of the R04 layout rebuilt at 37fa720
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - drc, lvs
     - pass
     - no marker; every instance pin matches
   * - gatesim, bench, coverage, mutants, goals
     - pass
     - fill 7,697 cycles
   * - equiv, rtl, structure, size
     - pass
     - 33,668 cells
   * - power, ir, grid, routing, antenna, placement
     - pass
     - 140.5 mW, 1.127% drop
   * - slack
     - fail
     - setup -1.947 ns func slow; hold -0.116 ns func fast; hold -1.914 ns
       scan modes
   * - clocks
     - fail
     - clock-pin slew 815 ps typical
   * - electrical
     - fail
     - slew 4.02 ns, capacitance 798 fF, fanout 16 on the TAP tree root
   * - crossings
     - fail, then pass
     - the names of 32 crossings; with the entries renamed after the
       flattened netlist the check passes on the same layout

Causes found
------------

- The tree builder pushes buffers that would land on a macro to the nearest
  free edge. 124 of 925 leaf buffers ended 100 to 680 um from their sinks,
  most at the notch's lower edge, and drove the west leg's read registers
  through long wires (815 ps of clock slew).
- The TAP tree reached its registers about 2 ns ahead of the clk tree in the
  scan modes, and the ring tree 1.5 ns ahead. ``scan_in``, timed against
  tck, then missed hold at every chain head by up to 1.914 ns.
- The flow's estimate matches the kit's extraction on average, but sign-off
  extracts with 12% more capacitance (its SPEF's capacitance unit is 1.12
  pF), and nets that detour around the macros route at two to three times
  their estimate. Fanout trees of ``sg13g2_buf_1`` on the reset and
  ``ready_q`` nets then took 2 to 4 ns of slew. The flow's final report had
  used the placement estimate and read +0.005 ns.
- The clock tree check extracted without a SPEF, so the clock nets had no
  wires in the timer. With the sign-off SPEF the R04 tree reads 3.554 ns of
  insertion and 1.099 ns of skew at the slow corner, not 2.245 and 0.544.

Run R05
-------

Commit 8e9221e moves each leaf buffer to the centre of its sinks (130 moved),
splits the TAP root's sixteen branches into two, and adds buffer chains at
the TAP and ring tree roots (15 and 12 ``sg13g2_buf_4``) until their mean
arrival in scan shift matches the clk tree's from a global route (2.789 and
2.790 ns against 2.818 ns). Falling-edge registers now lead chain 0, and a
routed ECO stage repairs from extracted parasitics.

.. list-table:: Slow corner, clk, R05
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization over the L
   * - Detailed placement
     - +0.037
     - -0.496 (ideal clocks)
     - 53.1%
   * - Clock tree and repair
     - +0.008
     - +0.034
     - 54.4%
   * - Global route and repair
     - -0.105
     - +0.051
     - 54.6%
   * - Detailed route, extracted with the 12% margin
     - -1.462
     - -0.187 (fast)
     - 54.6%

The clk tree read 3.04 ns mean and 3.565 ns latest arrival from a global
route, with 0.76 ns between the earliest and latest register, against the
3.0 ns and 0.6 ns limits. Repeaters every 200 um put fifteen buffers between
the mux and a leaf, and the west leg's read registers came last.

The ECO inserted 102 repair and 39 hold buffers and routed 329 nets again.
Its detailed route fell from 3,369 violations to 798 over six iterations in
25 minutes and was stopped, so R05 has no final database and was not judged
by sign-off. Run R06 spaces the trunk repeaters 500 um apart and delays the
early branches of the clk tree; run R07 also gives the flow's estimate the
12% margin, so that less is left to the ECO.
