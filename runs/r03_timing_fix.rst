=================================
R03 Long paths fixed in the RTL
=================================

Run R02 missed setup by 4.97 ns after placement, almost all of it in the
spline units. The RTL of commit b7204bd answers each failing group, and the
flow of that commit adds setup repair to the placement stage. The design then
went through placement, clock tree and global route on 8 threads (build
folder ``build/p3``). Detailed routing was stopped once the outline was reset
(R04), since that run supersedes this one.

Changes
-------

- Vertical pass: each Horner term takes three cycles (carry-save reduction,
  low half, high half), with no adder wider than 20 bits. The pass now takes
  about 736 of the 1,280 cycles of a row.
- Segment loader: the first cycle copies the four columns from the column
  store, the second forms the coefficients, so the bank select no longer
  feeds the adders.
- Stage F: the 36-bit position sum is a carry-select add. The edge-0 data
  registers load on ``advance`` and a valid pixel, without the BIST stop net.
- Issue stage: the row parameters follow the row counters and are held while
  a row is in the stage, so the row-start decision no longer gates them.
- BIST comparators register a mismatch bit a byte next to each macro.
- Placement runs ``repair_timing -setup`` after ``repair_design``. Without it
  the fanout trees of the column-store bank select were chains of
  ``sg13g2_buf_1`` and the loader path read -6.51 ns.

Synthesis gives 33,678 instances (was 32,869) and 572,147 um2 of cells.

Results
-------

.. list-table:: Slow corner, clk, before and after
   :header-rows: 1

   * - Stage
     - R02 setup WNS (ns)
     - R03 setup WNS (ns)
     - R03 hold WNS (ns)
     - R03 utilization over the L
   * - Detailed placement
     - -4.971
     - -0.149
     - -0.512 (ideal clocks)
     - 53.2%
   * - Trial global route
     - -6.194
     - -3.105
     - -0.493 (ideal clocks)
     - 53.2%
   * - Clock tree and repair
     - -1.390
     - -0.290
     - +0.099
     - 54.5%
   * - Global route and repair
     - -1.32
     - +0.004
     - +0.139
     - 54.5%

The fast corner meets setup at every stage (+0.952 ns after the tree). The
trial global route has no overflow (Metal2 25.4%, Metal3 27.2%, Metal4 5.8%,
Metal5 9.8%) and 3.35 m of wire. The worst placed paths are now the
vertical pass's coefficient registers at -0.15 ns, within the 5% of the
period that the placement target allows.

What is still open
------------------

The clock tree of ``clk_core`` reads 2.24 ns of skew and up to 5.3 ns of
latency, against 0.6 ns and 3.0 ns. The registers behind the spline units'
clock gates arrive at about 2.4 ns and the line-buffer address registers at
about 4.1 ns. The placer put the clock mux near the corner of the L, about
1.2 mm from the clk pin. Utilization over the L is 53.2% after placement,
above the 53% target, so the outline is reset from this run's cell area.
