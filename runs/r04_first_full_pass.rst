================================================
R04 Outline reset, routed to GDS, first sign-off
================================================

Commit 9d1ab7f (outline from the placed cell area, 3763 x 2352 um) went from
synthesis to GDS on 8 threads (build folder ``build/p4``): placement 52.9%
over the L with setup met (+0.029 ns), clock tree in 104 s, routing in 20 min
41 s with no router markers and no antenna violations. The flow's final
report read setup +0.005 ns and hold +0.034 ns with its own parasitics.

The sign-off command then judged the routed database in three parallel runs:
``--only timing,layout,project``, ``--only logic`` and ``--only decks``, each
with ``-D build=build/p4``. The function group passes in CI on the same RTL.

.. list-table:: Sign-off verdicts
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - placement, antenna, grid, macros, routing, parasitics, corners
     - pass
     - 0 router violations, 2.91 m of wire
   * - sdc, constrained, exceptions
     - pass
     - 20 exceptions
   * - power, ir
     - pass
     - 140.5 mW, static drop 1.127% (13.5 mV) against 1.6%
   * - size, structure, equiv, rtl
     - pass
     - 33,668 cells synthesized
   * - slack
     - fail
     - setup -1.947 ns func slow (``ready_q`` to ``left_src_x``, 26
       endpoints); hold -0.116 ns func fast (BIST read registers, 8
       endpoints); hold -1.914 ns scan modes (``scan_in`` to first chain
       registers)
   * - clocks
     - fail
     - clock-pin slew 815 ps at the typical corner on the line-buffer read
       registers, 437 of 6,597 pins over 150 ps
   * - electrical
     - fail
     - slew 4.02 ns on 39 pins, capacitance up to 798 fF, ``clkbuf_0_tck_regs``
       fanout 16
   * - crossings
     - fail
     - the configuration's names miss 32 crossings of the MBIST and TAP
       handshakes and the ring's reset level
   * - goals, record
     - fail
     - the fill goal needs the bench in the same run; no recorded figures yet
   * - drc, lvs
     - not finished
     - the decks run was still going when this record was written
   * - gatesim
     - not run
     - left out for time

The setup miss comes from the flow's own estimate being kinder than
extracted parasitics on ``ready_q``, which fans out to every stage before
edge 0. The scan-mode hold misses are inputs with no hold repair because the
flow times ``scan_in`` against ``clk_core`` with no outside delay. The
project's own checks on this run: clock tree pass at slow (skew 0.544 ns,
insertion 2.245 ns) and fast (0.236 ns, 0.980 ns); scan shift fail, chain 7
shifts in 824 cycles against 825 in the chain report, because the TAP's two
falling-edge registers sit in mid-chain.
