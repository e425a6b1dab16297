=======================================
R22 Revision C repair margins, trial
=======================================

Run R22 ran revision C's repair stages (``clock_repair.tcl``, ``hold.tcl``
in both scan modes, ``route.tcl`` and the first ECO round of ``eco.tcl``,
all in ``flow/maltase_rect_revc``, at commit 7ee7da6) on run R20's balanced
tree of revision A (``4_2_balance``), in a trial folder with 4 threads.
The decap stage was left out (its input copied as ``4_6_decap``). The trial
tests the new margins (setup 0.25 ns after the tree and at global route,
0.15 ns in the ECO rounds, hold 0.08 ns) and the repair transition limit of
1.0 ns, against R20's own stages with the old ones (0.10, 0.08 and 0.05 ns,
Liberty limits only). Its netlist and tree are revision A's, so its figures
judge the settings, not revision C's database.

Cause and fix
-------------

The transition limit made ``repair_design`` after the tree find 207 slew
misses where R20's stage found 5, and it inserted 352 buffers (110 in
R20). Setup after the tree rose from +0.087 to +0.274 ns and hold at the
fast corner from +0.038 to +0.071 ns, for 0.1 point of utilization over
the L. At global route the stage kept +0.152 ns of setup (R20 +0.015 ns,
whose route stage repaired with ideal clocks; revision C's propagates them)
and +0.080 ns of hold.

The first ECO round's extraction read +0.076 ns of setup and -0.036 ns of
hold, and the round ended at -0.072 ns of setup, on
``u_spline_right.u_horizontal.g_component[0].held0[2]_reg/D``, after its
hold repair. R20's round ended at -0.136 ns in the same way, and its later
rounds closed it. The routed database showed one net over the 1.0 ns limit
(1.11 ns at ``_33954_/Y``), which the later rounds repair. The trial was
stopped after this round, since revision C's own chain (run R23) judges
the rest.

.. list-table:: Stage figures against R20, func mode (ns)
   :header-rows: 1

   * - Stage
     - R20 setup slow
     - R20 hold fast
     - R22 setup slow
     - R22 hold fast
   * - ``4_3_repair``
     - +0.087
     - +0.038
     - +0.274
     - +0.071
   * - ``5_1_global_route``
     - +0.015
     - +0.051
     - +0.152
     - +0.080
   * - ``6_1`` extraction, before repair
     - +0.212
     - -0.039
     - +0.076
     - -0.036
   * - ``6_1_eco_repair``
     - -0.136
     - +0.032
     - -0.072
     - +0.084

The detailed route ended with 0 violations. Not run: the later ECO rounds,
the sinks and finish stages, and sign-off. The route stage took 37 min at
4 threads beside other runs.
