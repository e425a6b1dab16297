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

The stages to global route ran at 7 threads in the working build, from
commit afeb1eb. The tree stage was measured on the balanced and repaired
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
