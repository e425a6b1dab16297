==================================
R27 Revision D's first chain
==================================

Run R27 lays out revision D, the RTL with the frame-control, crossing and
ring read repairs (README, section Revision D), with revision C's flow. It
began on 27 December at 14:53 in a clean clone at commit fc39e98
(``/var/cache/maltase_rect/r27``, build folder empty at the start), with
``make finish FLOW_THREADS=7`` and ``make reference`` beside it. The
machine of the earlier sessions had been replaced, so no build folder of
release 1.3 was left; run R26 rebuilt revision C at commit 8b8e49d beside
this run, on 7 threads too.

1 Synthesis and placement
=========================

Revision D's synthesis gives 35,334 instances (revision C's in R25:
34,857), 477 more from the input units' window state, the partial-word
write and the later drop check. The placement stage placed 51 spare groups
of 14 cells (714 cells, 2.02% of the synthesized instances) and reached
52.79% over the L. The placement's trial route read a worst setup slack of
-1.18 ns at the slow corner on the path from ``u_input_left.beat_valid_reg``
through the format event logic to ``u_ring.g_event_sync[4].u_sync.d_reg``,
against -1.07 ns on revision C's output pixel registers in R26; the tree
stage's repair cleared both.

.. list-table:: Tree stage and decap, revision D (R27) against revision C (R26)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R27, revision D
     - R26, revision C
   * - Setup slow, hold fast after the hold stages (flow estimate, ns)
     - +0.313, +0.080
     - +0.294, +0.080
   * - Decap before routing
     - 2,584 cells, 75.7 pF
     - 2,608 cells, 75.6 pF (R25: the same)
   * - Balance stage time
     - 1,141 s
     - 821 s

2 State at the end of the session
=================================

The chain's detailed route took 48 minutes and left 0 violations and 0
antenna violations. The first repair round on the routed database
(``6_1_eco_repair``, 39 minutes) read the flow's extraction at +0.267 ns of
setup at the slow corner and +0.077 ns of hold at the fast one, against
+0.480 and +0.023 ns for revision C at the same stage in R26 (whose hold
rounds came next). The second round (``6_2_eco_capture``, 26 minutes)
read +0.494 and +0.076 ns. The third round, the names stage and the last
functional repair (``6_5_eco_final``) followed, and at the end of the
session the chain was in the slew stage (``6_6_slew``).
``runs/r27_revd_layout.png`` is the ``6_5_eco_final`` database. Its finished stages stay in the clone's build
folder, each stamped on its inputs, and ``make check-build`` finds the
session that the stop cut. No stage input differs between fc39e98 and the
last commit of the session, so the clone can move to it and resume.

Not run yet: the stages from ``6_6_slew`` to GDS, the sign-off with
``--record`` and ``--release``, the own checks, the views and their check on
the final database.

.. list-table:: Flow figures, revision D (R27) against revision C (R26)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R27, revision D
     - R26, revision C
   * - Global route, setup slow and hold fast (flow estimate, ns)
     - +0.097, +0.053
     - +0.128, +0.080
   * - After ``6_1_eco_repair``, setup slow and hold fast (flow extraction, ns)
     - +0.267, +0.077
     - +0.480, +0.023
   * - Detailed route time, violations
     - 2,897 s, 0
     - 2,229 s, 0

