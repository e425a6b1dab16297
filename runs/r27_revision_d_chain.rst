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

@@STATE@@
