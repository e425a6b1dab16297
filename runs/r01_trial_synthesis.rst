================================
R01 Trial synthesis, WEIGHT_BITS
================================

The full RTL at commit 191b085 was synthesized with ``flow/synth.tcl`` (Yosys,
slow Liberty, ABC mapped for delay at 9.434 ns, ABC buffers removed) at each
legal value of ``WEIGHT_BITS``. The counts include the ten macros and are taken
before scan insertion.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - WEIGHT_BITS
     - Instances
     - Cell area (um2)
     - Flip-flops
   * - 5
     - 32,869
     - 558,040
     - 6,404
   * - 6
     - 34,299
     - 584,105
     - 6,672
   * - 7
     - 36,133
     - 611,902
     - 6,942

The two spline units are about 9,100 to 9,700 cells each, of which about 1,560
flip-flops an eye are the double-buffered column store, so the weight width
moves the total by only 4% a step. The value 5 comes nearest the planned 31,000
instances and was set in commit 7f10f8a. All eleven testbench runs pass at 5.
The first count at 6 lies 11% above the estimate. No logic was added or
removed to approach it.
