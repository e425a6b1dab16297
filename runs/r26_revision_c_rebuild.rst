=====================================
R26 Revision C rebuilt on a new machine
=====================================

The machine of release 1.3 was replaced before this session, and with it
every build folder, release 1.3's clone among them. Run R26 rebuilds
revision C's chain at commit 8b8e49d, the last commit before revision D,
in a clean clone (``/var/cache/maltase_rect/r26_revc``, ``make revc
REVC_THREADS=7``), to give the hand-off views a routed database to be tried
on and to repeat release 1.3's chain on the new machine. It began on 27
December at 12:33 and ran beside revision D's chain (run R27) from 14:53.

1 Results
=========

@@RESULTS@@

The synthesized netlist of revision C, built again by ``make reference``
from release 1.3's commit c9eb5f1 in a clone of its own, hashes as release
1.3's (``166e88c7...``, ``runs/r25_manifest.txt``).
