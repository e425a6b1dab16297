=====================================
R20 Release 1.2 from a clean checkout
=====================================

Run R20 is release 1.2. It ran in one clone,
``/var/cache/maltase_rect/r20`` with its build folder beside it, whose build
folder was empty when it began, across two sessions split at make target
boundaries. The clone was made at commit b7a04ef and moved once, to
4b9b488, at 00:39 on the first session, while revision A's frozen chain ran
its last ECO stage and before any sign-off or revision B step (section 6).
Every step after that ran at 4b9b488, at ``THREADS=8``.

1 What ran
==========

.. list-table:: Steps of R20, in the clone
   :header-rows: 1
   :widths: 46 20 34

   * - Command
     - Time (UTC)
     - Result
   * - ``make spares THREADS=8`` (started at b7a04ef; make read that
       commit's Makefile, whose revision A part is 4b9b488's)
     - 25 Dec 22:12 to 26 Dec 03:03
     - no error: frozen chain to GDS at 00:45, grid chain at 02:50, spare
       stage at 03:03
   * - ``make signoff-frozen THREADS=8`` (record run and own checks)
     - 00:46 to 01:42
     - SIGNOFF PASS, 29 checks; ``runs/signoff.csv`` unchanged; every own
       check passes
   * - ``make signoff-grid THREADS=8``
     - 02:51 to the end of the first session (about 03:05)
     - cut in its ``ir`` check; no pass marker, so it ran again
   * - ``make check-build`` (second session)
     - 03:15
     - no step cut short
   * - ``make compare-release-1.1``
     - 03:16
     - ``MANIFEST EQUAL: 12 files`` (section 3)
   * - ``make revb THREADS=8``
     - 03:17 to 03:31
     - no error (section 4)
   * - ``make -j3 signoff THREADS=8``
     - 03:33 to 04:44
     - grid and spare record runs SIGNOFF PASS, 30 checks each, with their
       own checks and the views check passing; the frozen run kept by its
       marker and its own checks passing again; revision B's record run
       killed by the kernel at 04:11 for want of memory (section 6); make
       exit 2
   * - ``make -j2 signoff THREADS=8``
     - 04:44 to 06:00
     - frozen, grid and spare runs kept by their markers, all their own
       checks run again and passing; revision B's record run (04:57 to
       05:52) SIGNOFF PASS, 30 checks; its own checks, the path excerpts
       and the views check pass; ``check-worktree``: no untracked file;
       make exit 0
   * - ``make -j2 release THREADS=8`` (four ``--release`` runs, then the
       manifest)
     - 06:01 to 06:42
     - SIGNOFF PASS on all four: frozen 30 checks, grid, spare and
       revision B 31 checks each, record 26 of 26 equal in each; manifest
       written; make exit 0
   * - ``make power-breakdown``, ``make picture-revb``, ``make spare-table
       RUN=R20``
     - 06:01
     - the power breakdown and spare table of the integration notes, and
       the picture ``runs/r20_revb_layout.png``
   * - ``scripts/ir_map.py --red-mv 11.59`` on revision B's record run's
       VSS and VDD voltages, and ``scripts/ir_taps.py`` on its ir folder
       (commands, no make target)
     - 06:05
     - ``runs/r20_ir_vss.png`` and ``runs/r20_ir_vdd.png`` (worst 8.37 and
       7.79 mV); tap currents equal to R18's spare database's

``signoff run --release`` leaves out the kit's extra DRC rules on a block
of over 10,000 cells, so they ran in the four ``--record`` runs of ``make
signoff`` above (862 KLayout rules each, no marker; the release runs ran
590), in this clone. Every DRC run notes that density was not checked: the
block has no metal or Activ fill. Not run
in R20: the metal-only rehearsal (``make metal-eco``, outside the release),
and CI, which runs on the landing.

2 Stages
========

.. list-table:: Stage times of R20 (make's logs, THREADS=8, summed session times)
   :header-rows: 1
   :widths: 50 25 25

   * - Stages
     - Time
     - Peak memory
   * - Frozen chain, synthesis to ``7_finish``
     - 9,126 s (2 h 32 min)
     - 5.8 GB (6_7)
   * - Grid chain, 9_1 to 9_8
     - 7,537 s (2 h 6 min)
     - 5.6 GB (9_4)
   * - Spare stage 10_1 and its finish 10_2
     - 640 s and 188 s
     - 5.3 GB
   * - Revision B, ``make revb``: sources, generic netlists, patch, edit,
       three route rounds, two finish sessions and the stream
     - 863 s (14.4 min); revision B's synthesis (43 s) ran with its
       sign-off
     - 2.9 GB (route round 2)

The frozen chain took 21 minutes and the grid chain 30 minutes less than
R18's, whose chains ran beside trial sessions; in R20 only the frozen
record run (from 00:46) and trial sign-off runs in the working build ran
beside them.

3 Revision A against release 1.1
================================

``make compare-release-1.1`` hashed revision A's files against release
1.1's manifest (``runs/r18_manifest.txt``, run R18):

::

    scripts/manifest.py frozen=build/maltase_rect grid=build/maltase_rect_grid spare=build/maltase_rect_spare \
      --synth grid=build/maltase_rect/synth.v --synth spare=build/maltase_rect/synth.v --root . --compare runs/r18_manifest.txt
    MANIFEST EQUAL: 12 files

That is the synthesized netlist, final DEF, final netlist and GDS (time
stamps cleared) of the frozen, grid and spare configurations, byte for
byte. The three record runs of revision A left their rows of
``runs/signoff.csv`` as they were: ``git diff ec275ad -- runs/signoff.csv``
after R20 adds the 24 rows of ``maltase_rect_revb`` and changes no other
line. Their figures equal R18's (setup +0.103, +0.092 and +0.084 ns; hold
+0.034, +0.024 and +0.024 ns; drop 11.59, 8.38 and 8.37 mV on VSS for the
frozen, grid and spare databases).

4 Revision B
============

``make revb`` wrote the sources of revision B from the two patches in
``eco/``, both revisions' generic netlists, the patch, and the ECO on a
copy of the spare stage's final database.

::

    revision_copy: build/maltase_rect_revb/source from 2 patches
    ECO PATCH: 4 registers
    [12_2_revb_route] round 1
    [12_2_revb_route] round 2
    splice_def: 27 nets spliced from build/maltase_rect_revb/12_2_route.def into build/maltase_rect_revb/final.def
    [12_3_revb_finish] round 2
    [12_2_revb_route] round 3
    splice_def: 30 nets spliced from build/maltase_rect_revb/12_2_route.def into build/maltase_rect_revb/final.def
    [12_3_revb_finish] round 3
    [gds] build/maltase_rect_revb/final.gds

Round 1's route ended with 6 violations and freed the four held nets in
them (``net1511``, ``net3856``, ``u_tap.data_shift[2]``, ``_19641_``), so
nothing was spliced; round 2's finish session found spacings to held
wiring and freed three more (``net7455``, ``_20653_``, ``_13147_``); round
3's route ended with no violation and its finish session found none.
``_20653_`` came back on wiring equal to its old, so 29 nets changed. The patch (``runs/r20_revb_patch.txt``)
equals trial R19b's line for line, and the final DEF and final netlist are
byte for byte R19b's (that trial ran at four threads in the working build).
The ECO report is ``runs/r20_revb_eco.rpt``; from it:

.. list-table:: Revision B's ECO in R20
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - Spare cells used (name, group, distance to the register's D pin)
     - ``spare_g010_nor2_1_0`` 133.1 um, ``spare_g010_nand2_1_0`` 130.3,
       ``spare_g010_nand2_1_1`` 117.9, ``spare_g010_inv_1_1`` 117.7 (all to
       ``u_ring.read_data[8]``), ``spare_g010_a21o_1_0`` 136.4
       (``read_data[9]``); ``spare_g007_nor2_1_0`` 67.1,
       ``spare_g007_inv_1_1`` 83.5, ``spare_g007_nand2_1_1`` 81.8,
       ``spare_g007_inv_1_0`` 78.2 (all to ``u_tap.data_shift[28]``),
       ``spare_g007_a21o_1_0`` 69.7 (``data_shift[29]``)
   * - Connections changed
     - 33, listed in the report: 29 pins of the ten cells and the four
       D pins (for example ``u_ring.read_data\[8\]_reg/D ->
       eco_u_ring_read_data_8_reg_d (was _00862_)``)
   * - Nets rerouted
     - 29, named in the report; sign-off's frozen table counts 29
   * - Masks changed
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; Via4 and up, the
       base layers and every cell as before
   * - Slack at the patched D pins (flow extraction, setup slow, hold fast)
     - ``read_data[8]`` 3.354 to 2.607 ns and 0.276 to 0.459 ns;
       ``read_data[9]`` 3.392 to 2.568 and 0.260 to 0.407;
       ``data_shift[28]`` 46.193 to 45.751 and 0.271 to 0.366;
       ``data_shift[29]`` 46.131 to 45.762 and 0.272 to 0.390
   * - Worst slack of the block (flow extraction)
     - unchanged: setup +0.084 ns slow, hold +0.052 ns fast
   * - Time of the patch
     - 14.4 min: 54 s for the generic netlists and the patch, 70 s edit,
       179, 178 and 153 s in three route rounds, 88 and 125 s in two finish
       sessions, 8 s for the stream

The spare table of the integration notes (``doc/spare_groups.rst``,
``make spare-table RUN=R20``) gives used and free cells by group: 5 used
and 9 free in ``spare_g010`` and in ``spare_g007``, 14 free in each other
group, 578 free in all.

5 Sign-off
==========

.. list-table:: Sign-off of R20, in the clone
   :header-rows: 1
   :widths: 34 33 33

   * - Configuration
     - ``--record``
     - ``--release``
   * - ``maltase_rect`` (frozen database)
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (record 26 of 26 equal)
   * - ``maltase_rect_grid`` (grid ECO)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (record 26 of 26 equal)
   * - ``maltase_rect_spare`` (spare stage, revision A)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (record 26 of 26 equal)
   * - ``maltase_rect_revb`` (revision B, handed on)
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (record 26 of 26 equal)

Revision B's record run: frozen on the spare stage's final database, 9 of
9 items (base layers, ports, pins, pin order, outline, TopVia1, TopMetal1,
TopVia2, TopMetal2: 0 changes), 0 cells added, removed, resized or moved,
29 nets rerouted; equiv 6,595 of 6,595 registers and 30 of 30 outputs
proved equal to revision B's synthesized netlist; rtl against revision B's
RTL; DRC (862 rules, no marker), LVS (237,020 instances, 50,247 nets, no
open or short), antennas and routing clean. Its figures:

.. list-table:: Targets on revision B's database, R20
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Figure
     - Source
   * - Setup, every mode and corner (+0.05 ns)
     - +0.084 ns (func slow)
     - sign-off
   * - Hold, every mode and corner (+0.02 ns)
     - +0.024 ns (func and scan capture fast)
     - sign-off
   * - clk skew / insertion, slow (0.6 / 3.0 ns)
     - 0.443 / 2.446 ns
     - ``check-clock-tree-revb``
   * - clk skew / insertion, fast
     - 0.207 / 1.130 ns
     - ``check-clock-tree-revb``
   * - Drop at the virus load, each rail (8.69 mV)
     - VSS 8.37 mV, VDD 7.79 mV
     - ``check-ir-rails-revb``
   * - Clock-pin slew, typical (150 ps)
     - 101 ps
     - sign-off
   * - Power at the virus load
     - 139.14 mW (leakage 19.4 uW)
     - sign-off
   * - Scan shift
     - 8 of 8 chains over 893 cycles
     - ``check-scan-shift-revb``
   * - Memory BIST, with IDCODE 32'h2B5EC0C3 through the TAP and ID
       0x4D520200 through the ring
     - 10 of 10 macros, both values read
     - ``check-bist-revb``
   * - Views from revision B's database
     - read back in func, scan shift and scan capture; 578 free spare
       cells on their ties and the 10 used ones wired as the patch lists
     - ``make views-check``

The path excerpts (``runs/r20_paths/``, ``make report-paths`` in the same
make run) read this record run's per-corner parasitics, and each of the
nine worst slacks equals sign-off's to 0.000 ps; they equal R19b's
excerpts but for the header lines. The power breakdown of the integration
notes (``doc/power_breakdown.rst``) is written from this run's power
folder.

``make release`` ran the four ``--release`` runs two at a time (frozen and
grid 06:01 to 06:21, spare and revision B 06:21 to 06:42) and then wrote
``build/manifest.txt``, committed as ``runs/r20_manifest.txt`` with a
header line. Its twelve revision A lines equal ``runs/r18_manifest.txt``;
revision B's synthesized netlist, final DEF and final netlist hash as
R19b's files in the working build.

6 Departures and misses
=======================

- The clone moved once, from b7a04ef to 4b9b488 at 00:39, because
  revision B's trial sign-off (R19) failed after the chain had begun and
  the fix changes revision B's scripts and configuration alone. ``git diff
  b7a04ef 4b9b488`` on ``flow/synth.tcl``, ``flow/lib/``, the base stages'
  scripts, ``constraints/``, ``rtl/``, ``design.json`` and
  ``scripts/stream_gds.py`` is empty, and the Makefile's diff touches only
  revision B's stamps and recipe. The frozen chain's files came out equal
  to R18's (section 3), which shows that nothing of revision A moved.
- The frozen record run's first start, minutes before 00:46, was stopped:
  the clone's folder did not see the specification's locked limits, which
  the lock check compares. It started again at 00:46 once they were
  visible.
- ``make -j3 signoff`` ran three full sign-off runs side by side; with
  their DRC processes they needed more than the machine's 47 GB, and the
  kernel killed revision B's run (7.3 GB) at 04:11. The next make ran at
  ``-j2``, as the README gives it. No result of a killed run was kept: its
  folder was emptied by the run that followed.
- ``make signoff``'s own checks carry no marker, so the second make ran
  every own check of the frozen, grid and spare databases again (all
  passed again).
- ``make check-build`` printed ``0 steps finished, 0 cut short``: the stray
  mover deletes a finished step's start marker, so the count of finished
  steps reads zero. A cut step keeps its marker and is found, as its own
  check showed. The script counts done markers from 3d55250 on; on R20's
  frozen log folder it then reads 47 steps finished, 0 cut short.
- Two code commits, a97445d and 18d1ea3, were made on the main branch
  during the first session, after the clone's move; the clone did not take
  them and stayed at 4b9b488. They move shared procedures of the
  rehearsal and revision B into one file and tidy three scripts; rerun in
  the working build, revision B's final DEF and the rehearsal's DEF and
  netlist came out byte for byte as before. The one commit made between
  the two sessions, a7d807b, changes only the README.
