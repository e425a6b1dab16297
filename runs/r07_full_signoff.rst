==============================================
R06 and R07 Skew balance, estimate margin, ECO
==============================================

Run R06 (commit 02ed0fa, build folder ``build/r06``) spaced the trunk
repeaters 500 um apart and delayed the early branches of the clk tree; its
ECO stopped at the first SPEF, because buffers named after escaped instances
kept a backslash in their names (STA-1670). Run R07 (commits af1b7d5 to
8399d6e, build folder ``build/r07``, 8 threads) repeats it with the names
mended, with the flow's estimate carrying the sign-off extraction's 12%
capacitance margin, and with the ECO left to slew, capacitance, fanout,
setup and hold. Commit d4c2646 renames the nets that share a name with an
instance at the finish stage (537 of them), since Yosys and Verilator
reject such netlists, and the finish stage of R07 was run again with it.

Flow
----

The table gives the flow's own figures at each stage, at the slow corner
for setup and the worse corner for hold, with the 12% margin from commit
ed18e1e on.

.. list-table:: R07 by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization over the L
     - Time (s)
   * - Detailed placement
     - -0.070
     - -0.464 (ideal clocks)
     - 53.1%
     - 238
   * - Clock tree, balance and repair
     - -0.232
     - +0.031
     - 54.6%
     - 424
   * - Global route and repair
     - -0.135
     - +0.030
     - 54.7%
     - 1,058 with detailed route
   * - Detailed route, extracted
     - -0.251
     - -0.270 (fast)
     - 54.7%
     -
   * - ECO, extracted
     - -0.042
     - +0.028 (fast)
     - 54.8%
     - 1,004

Global route had no overflow (15.7% of the capacity used). The ECO added 6
repair and 46 hold buffers and routed 110 nets again, plus 38 whose jogs at
macro and port pins the router could not read back (DRT-1010). Its detailed
route went from 11,660 violations to none in seven iterations, with no
antenna violation after it. R05's ECO, with 329 nets, had not converged in
six.

Clock trees
-----------

In the scan shift constraints the balance stage reads the TAP tree at 2.830
ns and the ring tree at 2.779 ns against 2.829 ns for the clk tree, from a
global route, after 15 and 12 root buffers. 510 buffers went in front of
early branches and registers of the clk tree, from a global-route estimate
that gave 3.118 ns as the latest arrival.

The routed tree does not follow that estimate. With the extracted
parasitics the registers' mid arrivals spread from 2.366 to 3.250 ns at the
slow corner, most of them between 2.8 and 3.0 ns. The west leg's read
registers, latest in the estimate, came out earliest, and the left spline
bank 0 registers, delayed by up to five inserted buffers, came out latest.
One skew buffer sits at the far end of a 0.48 pF branch wire and adds
0.80 ns there. The clock tree check, which takes the early arrival of the
earliest sink against the late arrival of the latest, reads:

.. code-block:: text

   slow  min  2.246  max  3.408  skew  1.162  insertion  3.408  FAIL
   fast  min  1.059  max  1.768  skew  0.709  insertion  1.768  FAIL

Before any delay the clk path already spends 1.01 ns from the port to the
test clock mux, which the placer put at the centre of its loads, 2.2 mm from
the ``clk`` pin. Skew has to be balanced on extracted parasitics, in the
routed ECO, and insertion needs the mux and the tree root near the pin or
the pin near the tree's centre.

Sign-off
--------

``make signoff BUILD=build/r07`` at commit d4c2646 ran every check in the
three modes at the three corners and ended with SIGNOFF OPEN: 26 checks
pass, and slack, clocks and electrical stay open. DRC took 2,486 s with the
kit's extra rules and LVS 711 s. The table gives the verdicts, and
``runs/signoff.csv`` holds the recorded figures.

.. list-table:: Sign-off of R07
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - drc, lvs, routing, antenna
     - pass
     - no marker, every pin matches, 0 router violations
   * - bench, gatesim, coverage, mutants, goals
     - pass
     - fill 7,697 cycles; 97.5% lines, 95.5% branches
   * - equiv, rtl, structure, size, crossings
     - pass
     - 33,668 cells; 1,137 crossings matched
   * - power, ir, grid, placement, macros, parasitics, corners
     - pass
     - 140.3 mW; drop 1.021% (12.25 mV) on VSS, 0.852% on VDD
   * - sdc, constrained, exceptions
     - pass
     - 20 exceptions
   * - slack
     - open
     - setup -0.045 ns func slow (``ready_q`` to ``left_src_x[3]``, one
       endpoint); hold -0.094 ns scan modes, typical (``scan_in[4]`` to
       the head of chain 4, up to four endpoints); func hold met
   * - clocks
     - open
     - clock-pin slew 657 ps typical on 2 of 6,597 pins; port skew met;
       clk skew 0.883 ns by the command's own figure
   * - electrical
     - open
     - up to 341 fF on the scan_out gates in the scan modes; the eight
       ``scan_out`` ports have no port buffer

The IR maps of this run are ``r07_ir_vss.png`` and ``r07_ir_vdd.png`` (worst
drop in each 10 um square, blue to red), and the layout picture is
``r07_layout.png``.

In the scan modes the mean arrivals at the port registers are 2.813 ns (TAP
tree), 3.138 ns (clk tree) and 3.048 ns (ring tree) at the slow corner, so
the three trees lie within 0.325 ns of each other.

Own checks on the final netlist and database:

.. list-table:: Own checks of R07
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, eight chains
     - pass; chain 0 leads with the two falling-edge TAP registers and
       shifts in one cycle fewer than it has registers
   * - Memory BIST through the TAP
     - pass on all ten macros
   * - clk skew and insertion
     - fail, 1.162 and 3.408 ns slow, 0.709 and 1.768 ns fast
   * - Utilization over the L
     - fail, 53.1% against 53% in the flow's placement report and in CI on
       the same scripts, from the extra repair at the 12% margin
   * - Four-state reset, latency
     - pass (RTL, unchanged)

After the sign-off, ``make signoff`` started the own checks, whose targets
saw the changed flow constraints of commit 8a4d1b2 and began to rebuild
``build/r07`` from the floorplan. It was stopped at the tree stage. The
final database, netlist and GDS of R07 were not touched, and the own check
figures above were taken on them before.
