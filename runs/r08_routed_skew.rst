=====================================
R08 Clock skew balanced after routing
=====================================

Run R08 (commit 8a4d1b2, build folder ``build/r08``, 8 threads) drops the
skew balance on a global-route estimate and balances the clk tree in the ECO
instead, from the extracted arrivals. The scan_out gates and new port
buffers stand at their pins, and the flow repairs ``scan_in`` hold with
0.3 ns to spare. The make run was stopped once during detailed routing and
restarted after it (no stage was repeated). The placement used the outline
of R04 to R07 (3763 x 2352 um).

Flow
----

The table gives the flow's own figures at each stage, slow corner for setup
and the worse corner for hold, with the 12% capacitance margin.

.. list-table:: R08 by stage
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Utilization over the L
     - Time (s)
   * - Detailed placement
     - -0.070
     - -0.464 (ideal clocks)
     - 53.2%
     - 314
   * - Clock tree, balance and repair
     - -0.201
     - +0.037
     - 54.5%
     - 339
   * - Global route and repair
     - -0.132
     - +0.050
     - 54.6%
     - 1,306 with detailed route
   * - Detailed route, extracted
     - -0.324
     - -0.220 (fast)
     - 54.6%
     -
   * - ECO, extracted
     - +0.011
     - -0.123 (fast)
     - 54.7%
     - 999

The balance stage put 11 buffers at the TAP tree's root and 8 at the ring
tree's (2.349 and 2.287 ns against 2.308 ns for the clk tree in scan shift,
from a global route). Without the estimate's skew buffers, the routed clk
tree's latest mid arrival fell from 3.250 ns (R07) to 2.568 ns. The ECO put
244 buffers in front of 188 early branches for a spread of 0.3 ns, added 8
repair and 50 hold buffers, and routed 461 nets again (41 more for
unreadable jogs); its detailed route reached no violation in twelve
iterations, with no antenna violation.

Clock tree check
----------------

.. code-block:: text

   slow  min  2.190  max  2.983  skew  0.793  insertion  2.983  FAIL
   fast  min  1.006  max  1.569  skew  0.563  insertion  1.569  pass

Insertion now meets 3.0 ns at both corners, and skew meets 0.6 ns at the fast
corner. At the slow corner the check takes the early arrival of the earliest
sink against the late arrival of the latest, so the 5% derates add about
0.28 ns to the 0.3 ns the ECO aimed at, and the inserted buffers came out
slower than the 0.1 ns a stage that the ECO assumes. The earliest sinks are
again the west leg's read registers. Aiming the ECO at the check's own
measure, with each stage's delay measured, is the next step.

Sign-off
--------

The full run, ``signoff run signoff/maltase_rect.toml -D build=build/r08
--record`` at commit ea07c00 (whose flow scripts differ from 8a4d1b2 only in
the outline, which the run reads from the database), ended with SIGNOFF OPEN:
26 checks pass, among them DRC (2,349 s with the extra rules), LVS,
gatesim, crossings, power (139.7 mW) and IR (1.038%, 12.45 mV on VSS), and
slack, clocks and electrical stay open. The command's own clk skew figure is
0.534 ns. In the scan modes the mean arrivals at the port registers are
2.341 ns (TAP tree), 2.792 ns (clk tree) and 2.556 ns (ring tree) at the
slow corner, 0.452 ns apart, inside the plan's 0.5 ns. Own checks: scan shift
passes on all eight chains, the BIST simulation on all ten macros, the clock
tree check fails on slow-corner skew as above, and the floorplan check fails
on the earlier outline (53.2%); the outline of commit ea07c00 places at 52.8%
in CI. The hand-off views (abstract, Liberty at each corner in a session of
its own, SPEF, SDC, netlist) were written from the final database by
``flow/maltase_rect/views.tcl``. The IR maps are ``r08_ir_vss.png`` and
``r08_ir_vdd.png``.

The table compares the timing items with R07.

.. list-table:: Sign-off of R07 and R08, timing
   :header-rows: 1

   * - Check
     - R07
     - R08
   * - Setup, func slow
     - -0.045 ns
     - +0.011 ns
   * - Hold, func fast
     - +0.009 ns
     - -0.077 ns (one scan input between two BIST read registers)
   * - Hold, scan modes
     - -0.094 ns (``scan_in[4]``)
     - -0.064 ns (``bist_request_reg`` to the BIST request synchronizer)
   * - Clock-pin slew, typical
     - 657 ps on 2 pins
     - 167 ps on 4 pins
   * - Slew, slow
     - met
     - 2.895 ns against 2.507 ns on 2 pins
   * - scan_out capacitance, port buffers
     - 341 fF, no port buffers
     - met

Still open
----------

- The hold miss at ``bist_request_reg`` is a crossing from tck to clk that
  the functional constraints cut for hold, so the flow never repairs it,
  while the scan modes time it on one clock. The flow needs a hold pass
  under the scan constraints.
- The func hold miss lies between two BIST read registers whose clocks the
  ECO's skew buffers moved after the hold repair had costed their nets as
  wire loads; a second ECO round on a fresh extraction should close it, the
  two slew pins and the four clock pins.
- clk skew at the slow corner, as above.
