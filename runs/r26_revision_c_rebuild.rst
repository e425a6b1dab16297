=======================================
R26 Revision C rebuilt on a new machine
=======================================

The machine of release 1.3 was replaced before this session, and with it
every build folder, release 1.3's clone among them. Run R26 rebuilds
revision C's chain at commit 8b8e49d, the last commit before revision D,
in a clean clone (``/var/cache/maltase_rect/r26_revc``, ``make revc
REVC_THREADS=7``), to give the hand-off views a routed database to be tried
on and to repeat release 1.3's chain on the new machine. It began on 27
December at 12:33 and ran beside revision D's chain (run R27) from 14:53.

1 Results
=========

Revision C's synthesized netlist of R26 hashes as release 1.3's
(``166e88c7...`` in ``runs/r25_manifest.txt``). The chain reached the load
stage (``6_9_loads``) by the end of the session, so its final DEF and
netlist, which the manifest would compare with release 1.3's, were not
written. The flow's figures on the way match R25's (run record R25,
section 2):

.. list-table:: Revision C's chain in R26
   :header-rows: 1
   :widths: 50 50

   * - Stage
     - Flow's figures (setup slow, hold fast, ns)
   * - Placement
     - 700 spare cells in 50 groups, 52.67% over the L
   * - Tree stage, after the hold stages (estimate)
     - +0.294, +0.080; decap 2,608 cells, 75.6 pF
   * - Global route (estimate)
     - +0.128, +0.080
   * - ``6_3_eco_shift`` (extraction)
     - +0.411, +0.078
   * - ``6_7_eco_last`` (extraction)
     - +0.472, +0.078

The views and their check were tried on a copy of its ``6_5_eco_final``
database: one SPEF a corner at 1.12, 1.0 and 0.88 PF, each model from its
own corner's SPEF, and ``scripts/check_views.tcl`` in every corner against
a sign-off parasitics run of the same database (``signoff run
signoff/maltase_rect_revd.toml --only parasitics``, whose SPEFs carry the
same three units). All three corners and the functional mode passed; a copy
with the slow SPEF as the fast one and one with the slow model under the
fast name each failed.

Revision C's synthesized netlist built again by ``make reference`` from
release 1.3's commit c9eb5f1 in a clone of its own hashes the same.
