=========================
R02 First placement
=========================

The netlist of commit 7f10f8a (``WEIGHT_BITS`` = 5) went through floorplan,
power grid, scan insertion, global placement, design repair and detailed
placement with the flow of commit 3af5cc5, on 8 threads. Placement took 226 s.

Scan gave 6,404 registers in eight chains of 796 to 805, with two lockup
latches in the chain that ends in the ring_clk and tck domains. Tie insertion
added 6,957 tie cells for the reset pins of registers that have no reset, so
the placed design holds 43,693 instances.

.. list-table:: Stage figures, slow corner unless stated
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Utilization over the L
   * - Global placement, before repair
     - -550.5
     - -1,459,690
     - -0.438
     - 51.3%
   * - Detailed placement
     - -4.971
     - -336.7
     - -0.380
     - 52.8%
   * - Trial global route
     - -6.194
     - -600.7
     - -0.368
     - 52.8%

The trial global route had no overflow on any layer (Metal2 23.8%, Metal3
25.4%, Metal4 5.6%, Metal5 9.8% of the resources) and 3.19 m of wire. Hold is
shown with ideal clocks and is repaired after the clock tree. The fast corner
met setup (+0.640 ns).

Diagnosis
---------

The worst endpoints, grouped by unit (clk, slow corner, placement parasitics):

.. code-block:: text

   u_spline_*.u_vertical      -4.971   coefficient[34], 36 x 6 multiply-accumulate in one cycle
   u_spline_*.u_horizontal    -1.977   segment loader arithmetic into the cubic coefficient
   left/right_src_x           -0.799   stage F position add and clamp into edge 0
   issue_slot, issue_row_*    -0.619   issue-stage row parameters
   left_pixel                 -0.137   bilinear sum at edge 5

The worst path runs from ``u_vertical.component_reg`` through four fanout
buffers into the Horner product and a 36-bit carry chain of 20 gates, 13.7 ns
in all. The vertical pass uses about 420 of the 1,280 cycles of a row, so it can
take more cycles per column. The other paths sit in stages before edge 0,
which all stall on the same enable, so they can gain a register without
changing the latency from edge 0 to the port. The fix goes into the RTL (R03).

Continued to GDS
----------------

The same database went on through the clock tree, routing and finishing
(about 31 minutes on 8 threads) to see what the later stages do before the
RTL was changed. The tree inserted 319 hold buffers and held hold at both
corners. Detailed routing took 1,226 s and ended with no router markers and,
after two rounds of diodes, no antenna violations. The final report reads
setup -1.258 ns (TNS -13.2 ns) at the slow corner, hold +0.153 ns slow and
-0.056 ns fast, and 54.3% utilization over the L. The clock tree of clk_core
had about 1.7 ns of skew and about 5 ns of insertion delay. This database
predates the RTL fixes of R03, so no sign-off run was made on it.
