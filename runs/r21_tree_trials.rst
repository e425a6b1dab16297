==========================================
R21 Revision C clock tree trials
==========================================

Run R21 tried revision C's clock tree stage (``flow/maltase_rect_revc``,
``clock.tcl`` and ``balance.tcl`` with their procedures in the revision's
own ``lib/clocks.tcl``) on run R20's placed database of revision A, which
holds revision A's netlist. Revision C's own placed database, with its two
kept registers and its spare groups, did not exist yet, so no trial ran
on it. Every session ran with 4 threads, from a
trial folder outside the repository. The trunk, the taps, the clock gate
copies and the macro clock pins are revision A's in every trial. Only the
tree below the taps, and the balance of the groups, change.

The trials were judged at the tree stage (``4_1_tree``), on a global route,
by ``scripts/check_clock_tree.tcl`` (the specification's measures: skew at
nominal delay, insertion with the 5% late derate) and by a power report of
the same kind as the sign-off's. That report reads the typical corner, the
kit's estimate of the wires from a global route with the flow's 12% margin
on capacitance, and the activity of every pin from revision B's sign-off
workload (``clk`` at 2.12e8 transitions/s, the spline clock gates' outputs
at 3.55e6, since the gates stand open for under 1% of the virus window).
A cell on a tree added by a trial takes the activity of its driver. The
clock network's figure is the sum of the clock cells' own power, the
registers' clock pins left out, as in the power breakdown's clock rows.

Power report against the sign-off
---------------------------------

The same report on revision B's final database (its routed wires dropped
in the session and a global route made in their place) was compared once
with the sign-off's breakdown of that database (Power breakdown, clock
rows of R20).

.. list-table:: Power report on revision B's final database against the sign-off
   :header-rows: 1

   * - Figure
     - Sign-off, R20 (mW)
     - Trial report (mW)
     - Offset (mW)
   * - Clock network without the register clock pins
     - 19.920
     - 21.333
     - +1.413 (7.1%)
   * - Tree buffers of all three clocks
     - 17.292
     - 18.527
     - +1.235
   * - Dummy loads
     - 1.511
     - 1.512
     - +0.001
   * - Total, with the 50.0 mW of SRAM write power
     - 139.137
     - 140.800
     - +1.663

The trial report reads the clock network 1.4 mW high, nearly all of it in
the tree buffers' switching power, so the global route's wire estimate with
its margin lies above the sign-off's extraction. The trial figures below
are the report's own, and the sign-off estimate in the last table takes
the offset off.

Trials
------

R21a is R20's own tree stage of revision A, measured with the same scripts.
R21b builds the tree with the tree builder's options alone. R21c adds a
sizing step that takes every tree buffer, branches included, to the
smallest of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` that keeps 0.18 ns at its
loads at the slow corner. R21d, the one taken, sizes the leaves only and
gives the registers that hang on a branch a leaf of their own.

.. list-table:: Tree options of each trial
   :header-rows: 1

   * - Trial
     - Tree builder options below the taps
     - Step after the tree
   * - R21a
     - buffers ``buf_4 buf_8 buf_16``, root ``buf_16``, cap derate 0.01
       (default), dummy loads
     - none
   * - R21b
     - buffers ``buf_4 buf_8``, root and tree buffer ``buf_8``, sink
       buffer ``buf_4``, ``-dont_use_dummy_load``
     - none
   * - R21c
     - as R21b
     - every tree buffer sized to 0.18 ns at the slow corner
   * - R21d
     - as R21b
     - a leaf for the registers on each branch (30), leaves sized to
       0.18 ns at the slow corner

The buffers of the ``clk`` tree below the taps are listed below by level,
the tap's first buffer being level 1. Every trial keeps the 30
``sg13g2_buf_16`` of the trunk and taps.

.. list-table:: clk tree buffers by level and master
   :header-rows: 1

   * - Trial
     - Level 1
     - Level 2
     - Level 3
     - Total
   * - R21a
     - 24 ``buf_16``
     - 172 ``buf_16`` branches, 124 ``buf_16`` leaves
     - 890 ``buf_16`` leaves
     - 1,210 ``buf_16``
   * - R21b
     - 24 ``buf_8``
     - 170 ``buf_8`` branches, 126 ``buf_8`` leaves
     - 858 ``buf_4``, 32 ``buf_8`` leaves
     - 858 ``buf_4``, 352 ``buf_8``
   * - R21c
     - 22 ``buf_4``, 2 ``buf_8``
     - 168 ``buf_4`` and 2 ``buf_8`` branches, 124 ``buf_4`` and 2
       ``buf_8`` leaves
     - 888 ``buf_4``, 2 ``buf_8`` leaves
     - 1,202 ``buf_4``, 8 ``buf_8``
   * - R21d
     - 24 ``buf_8``
     - 200 ``buf_8`` branches, 95 ``buf_4`` and 1 ``buf_8`` leaves
     - 918 ``buf_4``, 2 ``buf_8`` leaves
     - 1,013 ``buf_4``, 227 ``buf_8``

The leaves of the ``clk`` tree (the buffers that drive register or macro
clock pins) are given below as minimum, mean and maximum. Loads are the
nets' whole capacitance in the global route's estimate, and slews are the
worst at a clock pin of the leaf, rise or fall.

.. list-table:: clk leaves
   :header-rows: 1

   * - Trial
     - Leaves
     - Load (fF)
     - Typical slew (ps)
     - Slow slew (ps)
   * - R21a
     - 1,014 ``buf_16``
     - 15.6 / 48.6 / 294.4
     - 19.9 / 28.3 / 106.0
     - 30.5 / 42.3 / 142.5
   * - R21b
     - 858 ``buf_4``
     - 8.9 / 42.6 / 64.9
     - 28.0 / 58.4 / 79.9
     - 42.4 / 88.2 / 120.6
   * - R21b
     - 158 ``buf_8``
     - 17.8 / 43.2 / 126.7
     - 23.1 / 42.1 / 107.9
     - 35.4 / 63.3 / 137.7
   * - R21c
     - 1,012 ``buf_4``, 4 ``buf_8``
     - 8.9 / 42.4 / 126.7
     - 29.7 / 59.8 / 121.3
     - 45.6 / 90.5 / 185.0
   * - R21d
     - 1,013 ``buf_4``
     - 3.8 / 40.7 / 71.8
     - 23.1 / 57.0 / 93.0
     - 35.6 / 86.2 / 139.1
   * - R21d
     - 3 ``buf_8``
     - 102.2 / 104.0 / 106.5
     - 103.0 / 104.7 / 107.1
     - 128.2 / 131.2 / 136.4

The tree stage's figures are given below. Skew and insertion are those of
``scripts/check_clock_tree.tcl`` before the balance stage, so the skew
holds the spread between the groups, which the balance stage takes out.

.. list-table:: clk tree at the tree stage, global route
   :header-rows: 1

   * - Trial
     - Slow skew (ns)
     - Slow insertion (ns)
     - Fast skew (ns)
     - Fast insertion (ns)
     - Clock network (mW)
     - Dummy loads
   * - R21a
     - 0.826
     - 2.516
     - 0.489
     - 1.216
     - 20.750
     - 461
   * - R21b
     - 0.867
     - 2.711
     - 0.449
     - 1.259
     - 9.620
     - 0
   * - R21c
     - 1.215
     - 3.136
     - 0.593
     - 1.416
     - 8.953
     - 0
   * - R21d
     - 0.807
     - 2.701
     - 0.439
     - 1.253
     - 9.711
     - 0

Every trial keeps the Liberty bars on the tree's leaves and branches. The
tree stage's only clock misses are those of revision A's tree stage: the
fanout of the tree roots of the smaller groups (16 and 32 against 8), which
the balance stage splits, and the slew on the enable inputs of six clock
gate copies, which timing repair mends.

Causes and fixes
----------------

Revision B's tree is ``sg13g2_buf_16`` from the taps to the leaves because
the tree builder sizes its sink buffers to 1% of each master's Liberty
capacitance limit by default, so only ``sg13g2_buf_16`` (4.8 pF, 48 fF
derated) could take a leaf of 36 fF. Naming ``sg13g2_buf_4`` as the sink
buffer and ``sg13g2_buf_8`` as the root and tree buffer, with
``sg13g2_buf_16`` left out of the list (R21b), cut the tree's power from
17.6 to 8.3 mW. Its 461 dummy loads (1.3 mW) went with
``-dont_use_dummy_load``. R21a's heaviest leaves (276 and 294 fF, both in
group ``clk_tap_west_0``) are gone in R21b, whose leaves stay under
127 fF.

Sizing the branches down as well (R21c) saved another 0.7 mW but put the
slowest group 0.43 ns later. Its branches are long wires between the tap's
root and its leaves, which ``sg13g2_buf_4`` drives at up to 0.2 ns per
stage more than ``sg13g2_buf_8``. The path to the latest clock pin of R21b
(``right_pixel[4]_reg``, group ``clk_tap_south_2``) reads, at the slow
corner:

::

    clk_tap_south_2/X (sg13g2_buf_16)                 slew 0.033  1.423
    clkbuf_0_clk_tap_south_2/X (sg13g2_buf_8)   8  0.237 pF  0.198  1.636
    clkbuf_3_6__f_clk_tap_south_2/X (sg13g2_buf_8)  7  0.070 pF  0.078  1.852
    clkbuf_leaf_24_clk_tap_south_2/X (sg13g2_buf_4) 8  0.046 pF  0.094  2.047

The branches stay ``sg13g2_buf_8``, and only the leaves are sized. Each
leaf takes ``sg13g2_buf_4`` unless its clock pins then see more than
0.18 ns at the slow corner. Three leaves took ``sg13g2_buf_8`` in R21d,
and none needed splitting.

The earliest clock pins of R21b hang on a branch buffer beside its leaves,
one buffer stage ahead of their group (``u_spline_left.bank_head[148]_reg``
on ``clkbuf_3_5__f_u_spline_left_g_bank1_u_gate_u_gate_copy1``). Without
dummy loads the tree builder leaves 30 branches with registers. R21d gives
those registers a ``sg13g2_buf_4`` leaf of their own, which took the
spread within the widest group (``clk_tap_west_0``, scan shift mode, as
the balance stage reads it) from 0.33 to 0.17 ns. No leaf sat a level above
its tree's deepest, so no leaf needed a buffer in front.

Revision B's balance stage rounded each group's buffer count to the nearest
whole one, and once rounded a group up from 4.52 to 5 buffers, 0.142 ns
above its target. Revision C's balance counts whole buffers that fit under
the target: the first round with a stage of 0.2 ns, which lies above a
``sg13g2_buf_4``'s delay at a tap, and each later round with the larger of
the group's own measured stage and the mean over all groups. A group that
ends above the target gives buffers back. The first version, with each
group's own stage alone, overshot on R21b: one gate copy moved by 0.035 ns
for its first buffer, counted six more, and ended 0.51 ns above the target.
That session was stopped, and its result is not used.

Balance of R21d
---------------

Revision C's balance stage ran on R21d's tree under the scan shift
constraints, as in the flow (9 min 40 s). It put 67 ``sg13g2_buf_4`` in
front of 22 of the 24 group entries in three rounds (a mean stage of
0.121 ns after the first), took one back from ``clk_tap_south_1``, which
had come to 3.054 ns against the target of 3.040 ns, and left every
group's middle under the target, by 0.008 to 0.132 ns. The TAP tree got
17 buffers at its root and the ring tree 7. The lines of the last group
and of the target read:

::

    clock: group clk_tap_south_3    2.983 to 3.081 ns, middle 3.032 ns under the target by 0.009, 0 buffers
    clock: groups balanced to 3.040 ns

.. list-table:: clk tree of R21d after the balance stage, global route
   :header-rows: 1

   * - Stage
     - Slow skew (ns)
     - Slow insertion (ns)
     - Fast skew (ns)
     - Fast insertion (ns)
   * - R21d, balance stage (``4_2_balance``)
     - 0.274
     - 2.717
     - 0.175
     - 1.261
   * - R20, tree stage after balance and repair (``4_cts``)
     - 0.355
     - 2.653
     - 0.184
     - 1.218

Before and after
----------------

The table compares revision B with the taken tree, R21d. The sign-off
estimate takes the trial report's offset on revision B (1.41 mW on the
clock network, 1.66 mW on the total) off R21d's report. Revision B's skew
and insertion are the sign-off's on its final database.

.. list-table:: Revision B against R21d
   :header-rows: 1

   * - Figure
     - Revision B
     - R21d
   * - Tree buffers on clk below the taps
     - 1,232 ``buf_16``
     - 1,013 ``buf_4``, 227 ``buf_8``
   * - Dummy loads on clk
     - 460
     - 0
   * - Clock network without the clock pins, trial report (mW)
     - 21.333
     - 9.711
   * - Clock network without the clock pins, sign-off (mW)
     - 19.920
     - 8.3 (estimate)
   * - Registers with their clock pins, trial report (mW)
     - 17.8
     - 17.7
   * - Total at the virus load, sign-off (mW)
     - 139.137
     - 126.9 (estimate)
   * - Leaf slew, typical (ps, maximum)
     - 106.0 (R21a)
     - 107.1
   * - Slow skew / insertion (ns)
     - 0.443 / 2.446 (final), 0.355 / 2.653 (``4_cts``)
     - 0.274 / 2.717 (``4_2_balance``)
   * - Fast skew / insertion (ns)
     - 0.207 / 1.130 (final), 0.184 / 1.218 (``4_cts``)
     - 0.175 / 1.261 (``4_2_balance``)

The slower clock pin slews left the registers' own power as it was
(17.7 mW against 17.9 mW in R21a).

What was not run
----------------

No trial ran on revision C's own placed database, with its spare cells,
so the exclusion of the spare flip-flops from the tree lists and their
dont_touch at the end of the stage were not exercised. The power report
was not run on the balanced database, whose 84 balance and pad buffers drew
0.34 mW in revision B. Timing repair, routing and sign-off were not run on
any trial tree, so the sign-off figures above are estimates from the trial
report and its offset. The
-sink_buffer_max_cap_derate option was not tried on its own, since naming
the sink buffer settles the leaves' master.
