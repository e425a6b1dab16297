=====================================
R25 Release 1.3 from a clean checkout
=====================================

Run R25 is release 1.3. It ran in one clone,
``/var/cache/maltase_rect/r25``, with its build folder beside it
(``/var/cache/maltase_rect/r25_build``, empty when the run began), across
two sessions split at make target boundaries: the chains in the first
(26 December, 16:00 to 21:29 UTC), the record runs, the compare and the
release runs in the second (26 December 21:40 to 27 December).

The clone was made at commit f3d36df and moved once, to c9eb5f1, at 19:40,
after revision C's load stage had stopped the first make run (section 3).
Every step from then on ran at c9eb5f1, revision A's and B's at
``THREADS=8`` and revision C's at ``REVC_THREADS=7`` (the default).

1 What ran
==========

.. list-table:: Steps of R25's first session, in the clone (26 December, UTC)
   :header-rows: 1
   :widths: 46 20 34

   * - Command
     - Time
     - Result
   * - ``make -j2 THREADS=8 revb revc`` (at f3d36df)
     - 16:00 to 19:39
     - both chains side by side; revision A's frozen chain to GDS at
       19:00, its grid chain to ``9_2_grid_repair``; revision C's chain to
       ``6_8_sinks``, then ``6_9_loads`` failed (``FLOW FAIL: limits still
       broken after the load buffers``); make waited for ``9_2`` and
       stopped, exit 2
   * - ``git pull --ff-only`` to c9eb5f1, ``make check-build``
     - 19:40
     - ``check_build: 20 steps finished, 0 cut short``
   * - ``make -j2 THREADS=8 revb revc`` (at c9eb5f1)
     - 19:40 to 21:27
     - no error: revision C's ``6_9_loads`` and finish again (the only
       revision C stages whose stamps changed), GDS at 20:00; revision A's
       grid chain from ``9_3_grid_capture`` to GDS at 21:06, spare stage to
       GDS at 21:19, revision B's ECO (three route rounds, as in R20) to
       GDS at 21:27
   * - ``make check-build``
     - 21:27
     - ``check_build: 30 steps finished, 0 cut short``
   * - ``make compare-release-1.2``
     - 21:28
     - stopped: ``manifest: revb: synth file
       build/maltase_rect_revb/synth.v not found``; revision B's
       synthesized netlist is built by its sign-off target, so the compare
       runs after ``make signoff``
   * - A plain sign-off of revision C's final database (trial, outside
       make, section 4)
     - 20:01 to 20:48
     - SIGNOFF FAIL on the record alone (no row for revision C until a
       ``--record`` run); 30 checks pass, goals 8 of 8

.. list-table:: Steps of R25's second session, in the clone (26 and 27 December, UTC)
   :header-rows: 1
   :widths: 46 20 34

   * - Command
     - Time
     - Result
   * - ``make check-build``
     - 21:40
     - ``check_build: 30 steps finished, 0 cut short``
   * - ``make -j2 signoff THREADS=8`` (five ``--record`` runs, the own
       checks, the views and ``check-worktree``)
     - 21:40 to 00:36
     - SIGNOFF PASS on all five record runs (section 6); every stage kept
       (section 7); views built from revision C's database and read back
       in all three modes; every own check passes but
       ``check-clock-tree-revc``, which found no result line (section 8);
       ``check-worktree``: no untracked file; make exit 2
   * - ``make compare-release-1.2``
     - 23:56
     - ``MANIFEST EQUAL: 16 files`` (section 9)
   * - ``make check-clock-stage-revc``, then ``make
       check-clock-tree-revc``, one after the other
     - 00:37 to 00:42
     - ``CLOCK TREE PASS`` each (section 8)
   * - ``make power-breakdown-revc``, ``make spare-table-revc RUN=R25``,
       ``make ir-maps-revc``
     - 00:44
     - ``power_breakdown: PASS clock network of revision C 8.765 mW,
       within the bar of 11.0 mW``; the notes' power breakdown, clock tree
       tables and spare table, and ``runs/r25_ir_vss.png`` and
       ``runs/r25_ir_vdd.png``, copied into the repository
   * - ``make -j2 release THREADS=8`` (five ``--release`` runs, then the
       manifest)
     - 00:42 to 01:40
     - SIGNOFF PASS on all five (section 10); manifest written; make
       exit 0

2 Revision C's chain
====================

.. list-table:: Revision C in R25 against R23b (flow's figures unless named)
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R23b (working build)
     - R25
   * - Spare groups, cells, utilization over the L at placement
     - 50, 700, 52.66%
     - 50, 700, 52.67%
   * - Decap before routing
     - 75.4 pF
     - 75.6 pF (2,608 cells)
   * - Setup slow and hold fast at global route (ns)
     - +0.125, +0.035
     - +0.128, +0.080
   * - Setup slow and hold fast after the load stage (ns)
     - +0.424 (sign-off), +0.073 (flow, 1.12 at the fast corner)
     - +0.391, +0.079
   * - Utilization over the L, final
     - 53.6%
     - 53.7%
   * - Chain time at 7 threads
     - 2 h 58 min
     - 3 h 21 min (12,033 s of stage sessions, the load stage's second
       run counted; its first, stopped, took 28 min more)

The hold figures of R25 come from revision C's new parasitics, scaled by
corner as sign-off's (run R24): the hold repair rounds now reach their
0.08 ns margin as sign-off counts it. The hold rounds on the routed
database left +0.023 ns after the first round and +0.082 ns after the
second, since each route after a repair moves some nets; the later rounds
held +0.078 to +0.083 ns.

Revision A's chains ran at 8 threads beside revision C's at 7, so that
15 threads were busy while both ran:

.. list-table:: Revision A's and B's stage times in R25 against R20 (make's logs, summed session times)
   :header-rows: 1
   :widths: 50 25 25

   * - Stages
     - R25
     - R20
   * - Frozen chain, synthesis to ``7_finish``
     - 10,774 s (3 h 0 min)
     - 9,126 s (2 h 32 min)
   * - Grid chain, 9_1 to 9_8
     - 7,442 s (2 h 4 min)
     - 7,537 s (2 h 6 min)
   * - Spare stage 10_1 and its finish 10_2
     - 443 s and 158 s
     - 640 s and 188 s
   * - Revision B's edit, three route rounds and two finish sessions
     - 740 s
     - 863 s with the sources, generic netlists and patch

The frozen chain, which ran wholly beside revision C's, took 27 minutes
longer than in R20.

3 The load stage
================

The load stage buffers every driver that the routed database leaves over a
Liberty slew or capacitance limit, then routes and checks again. At
f3d36df its first check found no net over a limit, and its check after its
own route found ``u_line_right.g_bank[0].u_sram.u_macro/B_DOUT[24]`` over
its 64 fF limit: the router's pass after the stage's extraction had moved
that net, which drives about 230 um to its BIST register and stood just
under the limit. The stage failed, as it must. Commit c9eb5f1 judges the
first check with 10% more wire capacitance than each corner's scale (the
ECO rounds' ``repair_design`` margin), and keeps the final check at the
limits. At c9eb5f1 the stage buffered ``B_DOUT[25]`` and ``B_DOUT[24]`` of
that SRAM, and its final check found no pin over a limit.

``git diff f3d36df c9eb5f1`` changes ``flow/maltase_rect_revc/loads.tcl``,
the README, the run records and the design notes, and adds
``scripts/time_hold_path.tcl``, which no stage reads. No input of revision
A's or B's stages differs, and of revision C's stamps only the load stage's
and the finish's (its input database) changed.

4 Trial sign-off of revision C
==============================

Revision C's sign-off needs revision B's final database for its
``[frozen]`` table, which the clone builds last. A plain run (no
``--record``, no ``--release``) judged the clone's revision C database as
soon as it was streamed, with revision B's database of the working build
(its final DEF and netlist byte for byte R20's) in its place:

::

    signoff run signoff/maltase_rect_revc.toml -j 7 --out /var/cache/maltase_rect/r25_trial/signoff_revc \
      -D revb=/var/cache/maltase_rect/build/maltase_rect_revb

Its output folder lies outside the clone, and it wrote nothing into the
clone's working tree. The release's own sign-off of revision C is the
``--record`` run of ``make signoff``.

It ran 2,798 s at 7 cores (7.9 GB peak process) beside revision A's grid
chain, and passed 30 checks, among them DRC with the kit's extra rules,
LVS, electrical (28 of 28), antennas, routing, frozen (4 of 4 against
revision B's ports, pins, pin order and outline), IR, the bench, gate-level
simulation, mutants and the goals (8 of 8). It failed only the record
check (``runs/signoff.csv has no row for maltase_rect_revc``), which every
run before the first ``--record`` run fails.

.. list-table:: Revision C's targets in R25's trial sign-off
   :header-rows: 1
   :widths: 44 18 19 19

   * - Target
     - Limit or goal
     - R25, revision C (trial)
     - R23b, revision C (second)
   * - Clock network without the register clock pins
       (``scripts/power_breakdown.py`` on this run's and revision B's power
       folders, not written into the notes)
     - 11.0 mW
     - 8.765 mW
     - 8.747 mW
   * - Total power at the virus load (``power_mw``)
     - 131.0 mW
     - 128.27 mW
     - 128.24 mW
   * - Setup, every mode and corner
     - +0.10 ns
     - +0.391 ns (func, slow)
     - +0.424 ns
   * - Hold, every mode and corner
     - +0.04 ns
     - +0.0789 ns (func and scan_capture, fast)
     - +0.020 ns (missed)
   * - Each rail's worst static drop (``scripts/ir_rails.py``)
     - 8.37 mV
     - VSS 7.34, VDD 6.48 mV
     - VSS 7.40, VDD 6.46 mV

The flow's own last figures (``6_9_loads``: setup +0.391 ns, hold +0.079
ns) equal sign-off's to the picosecond, where R23b's flow read hold
0.053 ns above sign-off. The record run of ``make signoff`` (section 6)
judged the same database again and gave the same figures.

``make picture-revc`` in the clone (21:29) drew revision C's final
database with its 50 spare groups ringed: ``runs/r25_revc_layout.png``.
The load stage's first extraction, ``6_9_loads_routed.slow.spef`` and
``.fast.spef``, carries the check's 10% margin in its capacitance unit, so
it is not the database's parasitics.

5 Revisions A and B, first look
===============================

In the first session, before the compare could run, ``sha256sum`` of nine of its sixteen files in
the clone against ``runs/r20_manifest.txt`` (by hand, not the manifest
script): revision A's synthesized netlist, and the final DEF and final
netlist of the frozen, grid, spare and revision B databases, are equal to
release 1.2's. The compare itself (section 9) covers all sixteen.

6 Sign-off
==========

.. list-table:: Sign-off of R25, in the clone (``make -j2 signoff THREADS=8``, then ``make -j2 release THREADS=8``)
   :header-rows: 1
   :widths: 30 14 28 28

   * - Configuration
     - Cores
     - ``--record``
     - ``--release``
   * - ``maltase_rect`` (frozen database)
     - 8
     - SIGNOFF PASS, 29 checks (21:40 to 22:26)
     - SIGNOFF PASS, 30 checks (00:42 to 01:00)
   * - ``maltase_rect_grid`` (grid ECO)
     - 8
     - SIGNOFF PASS, 30 checks (21:46 to 22:33)
     - SIGNOFF PASS, 31 checks (00:42 to 01:02)
   * - ``maltase_rect_spare`` (spare stage, revision A)
     - 8
     - SIGNOFF PASS, 30 checks (22:36 to 23:25)
     - SIGNOFF PASS, 31 checks (01:00 to 01:20)
   * - ``maltase_rect_revb`` (revision B)
     - 8
     - SIGNOFF PASS, 30 checks (22:39 to 23:29)
     - SIGNOFF PASS, 31 checks (01:02 to 01:20)
   * - ``maltase_rect_revc`` (revision C, handed on)
     - 7
     - SIGNOFF PASS, 30 checks (23:34 to 00:25)
     - SIGNOFF PASS, 31 checks (01:20 to 01:40)

Each record run's ``record`` check wrote its 24 figures into the clone's
``runs/signoff.csv``. Against commit 4c4f04c, the commit that documents
release 1.2, ``git diff 4c4f04c -- runs/signoff.csv`` in the clone adds
the 24 rows of ``maltase_rect_revc`` and changes no other line: the
frozen, grid, spare and revision B runs recorded release 1.2's figures
again, to the last digit. The file is committed with those rows.

Revision C's record run: frozen against revision B's final database, 4 of
4 items (ports, pins, pin order, outline: 0 changes); equiv 6,598 of 6,598
registers and 30 of 30 outputs proved equal to revision C's synthesized
netlist; the bench (11 of 11), gate-level simulation and the rtl check on
revision C's patched copy; mutants 29 of 30 and 19 of 20 control (the two
survivors of revision A, at the same lines of the patched copy); coverage
97.5% of lines and 95.5% of branches; DRC with the kit's 862 rules, no
marker; LVS (238,234 instances, 47,626 nets, 90 ports, no open or short);
electrical 28 of 28; antennas and routing clean; crossings all listed;
goals 8 of 8. Its figures and the own checks on the same database:

.. list-table:: Revision C's targets in R25 (record run and own checks of ``make signoff``)
   :header-rows: 1
   :widths: 42 18 22 18

   * - Target
     - Limit or goal
     - R25
     - Source
   * - Clock network without the register clock pins
     - 11.0 mW
     - 8.765 mW (revision B 19.92 mW)
     - ``make power-breakdown-revc``
   * - Total power at the virus load
     - 131.0 mW
     - 128.27 mW (leakage 18.1 uW)
     - sign-off (goals)
   * - clk skew, slow and fast, final database
     - 0.6 ns
     - 0.364, 0.157 ns
     - ``check-clock-tree-revc``
   * - clk insertion, slow and fast, final database
     - 3.0 ns
     - 2.555, 1.116 ns
     - ``check-clock-tree-revc``
   * - clk skew and insertion at the tree stage (``4_6_decap``, on a
       global route)
     - 0.6 ns, 3.0 ns
     - 0.311, 2.722 ns slow; 0.214, 1.275 ns fast
     - ``check-clock-stage-revc``
   * - Clock-pin slew, typical
     - 150 ps
     - 103.5 ps
     - sign-off
   * - Setup, every mode and corner
     - +0.10 ns
     - +0.391 ns (func, slow)
     - sign-off (goals)
   * - Hold, every mode and corner
     - +0.04 ns
     - +0.0789 ns (func and scan capture, fast)
     - sign-off (goals)
   * - Each rail's worst static drop at the virus load
     - 8.37 mV
     - VSS 7.34 mV, VDD 6.48 mV
     - sign-off (goals), ``check-ir-rails-revc``
   * - Capacitance, slew, fanout
     - Liberty limits
     - met, 28 of 28 (worst SRAM output 56.65 fF of 64 fF, slow)
     - sign-off (electrical)
   * - Spare cells
     - 2% of the synthesized instances
     - 700 in 50 groups, 2.01% of 34,857
     - ``doc/spare_groups_revc.rst``
   * - Decap
     - 70.6 pF
     - 75.6 pF (2,608 cells)
     - the decap stage's report
   * - Utilization over the L at placement
     - 53%
     - 52.67%
     - ``check-floorplan-revc`` (FLOORPLAN CHECK PASS)
   * - Scan shift
     - every chain
     - 8 of 8 chains over 898 cycles
     - ``check-scan-shift-revc``
   * - Memory BIST with IDCODE 32'h3B5EC0C3 through the TAP and ID
       0x4D520300 through the ring
     - every macro
     - 10 of 10 macros; the patched bench stops with an error on any
       other IDCODE or ID
     - ``check-bist-revc``
   * - Four-state and latency on revision C's RTL
     - pass, 7 cycles
     - pass (1,280 pairs), 7 cycles (7,680 pairs)
     - ``check-four-state-revc``, ``check-latency-revc``
   * - Views of revision C's database read back
     - pass
     - pass in func, scan shift and scan capture
     - ``make views-check``

The path excerpts (``runs/r25_paths/``, ``make report-paths-revc`` in the
same make run) read this record run's per-corner parasitics; each of the
nine worst slacks equals sign-off's to 0.000 ps. The worst setup path
runs from ``B_DOUT[24]`` of the right eye's bank 0 through the load
stage's buffer (``load_buffer_113983``, ``sg13g2_buf_4``) to
``right_bist_b_dout[24]_reg/D`` (+0.391 ns, 7.843 ns of it the SRAM's
clock to output); the worst hold path runs from ``left_wr_addr[2]_reg/Q``
straight to the scan input of ``u_spline_left.g_bank[0].entry[2][196]_reg``
(+0.079 ns). The power breakdown and clock tree tables of the integration
notes (``doc/power_breakdown_revc.rst``, ``doc/clock_tree.rst``) are
written from this run's and revision B's record run's power folders and
from the clock tree checks above.

7 make signoff kept revision C's stages
=======================================

Before ``make -j2 signoff THREADS=8`` the clone's build folder held 74
stage databases, GDS files, DEF files and netlists; their list with
modification times (``find -printf``) was taken again after the make.
The two lists are equal but for one added file,
``maltase_rect_revb/synth.v`` (21:41), revision B's synthesized netlist,
which revision B's sign-off target builds. No stage database of revision
C was written again: ``final.odb`` and ``final.gds`` keep 19:59, the
stages ``2_1_floorplan`` to ``6_9_loads`` keep 16:01 to 19:56. Revision
C's record run and its own checks ran on 7 cores (``-j 7`` and
``-threads 7`` in the log), stamped with ``REVC_THREADS=7``, while
revision A's and B's ran on 8.

8 The clk tree check of revision C
==================================

``make signoff`` runs each configuration's own checks with ``make -k``
under its ``-j2``. Revision C's list holds two checks of the clk tree,
one on the tree stage's database (``check-clock-stage-revc``) and one on
the final database (``check-clock-tree-revc``), in one build folder. At
c9eb5f1 ``scripts/check_clock_tree.tcl`` names its per-corner logs
``reports/clock_tree_slow.log`` and ``clock_tree_fast.log`` in that
folder, whatever the database. The two checks ran side by side; the
stage check read its result lines first and passed, and the final check
then found two result lines in each log, its own and the stage check's,
and failed with ``no result at the slow corner`` and ``at the fast
corner``, as it must on a log it can not read as one result. Revision A's
two clk tree checks of the frozen database share names in the same way;
in this make run the tree stage's ended before the final one began.
Revision B's list has one clk tree check.

Run again one after the other, at c9eb5f1 and on the same databases, both
checks pass:

::

    clk_core in build/maltase_rect_revc/4_6_decap.odb, limits 0.60 ns skew and 3.00 ns insertion
    slow  min  2.281  max  2.592  skew  0.311  insertion  2.722  pass  6276 sinks
    fast  min  1.000  max  1.214  skew  0.214  insertion  1.275  pass  6276 sinks
    CLOCK TREE PASS
    clk_core in build/maltase_rect_revc/final.odb, limits 0.60 ns skew and 3.00 ns insertion
    slow  min  2.069  max  2.433  skew  0.364  insertion  2.555  pass  6276 sinks
    fast  min  0.906  max  1.063  skew  0.157  insertion  1.116  pass  6276 sinks
    CLOCK TREE PASS

The stage check's figures equal those it printed inside ``make signoff``,
and the final check's slow line equals the one left in the shared log.
The check now names its logs and SPEFs after the database
(``clock_tree_final_slow.log``, ``clock_tree_4_6_decap_slow.log``);
the two checks, run side by side on R23b's databases in the working build
with that change, both passed. The script is no stage input, so the
change rebuilds nothing, but it is not in the commit that release 1.3
was built at.

9 Revisions A and B against release 1.2
=======================================

``make compare-release-1.2`` hashed revision A's and B's files against
release 1.2's manifest (``runs/r20_manifest.txt``, run R20):

::

    scripts/manifest.py frozen=build/maltase_rect grid=build/maltase_rect_grid spare=build/maltase_rect_spare \
      revb=build/maltase_rect_revb --synth grid=build/maltase_rect/synth.v --synth spare=build/maltase_rect/synth.v \
      --synth revb=build/maltase_rect_revb/synth.v --root . --compare runs/r20_manifest.txt
    MANIFEST EQUAL: 16 files

That is the synthesized netlist, final DEF, final netlist and GDS (time
stamps cleared) of the frozen, grid, spare and revision B configurations,
byte for byte, with revision C's chain built beside them in the same
make run. Together with the unchanged rows of ``runs/signoff.csv``
(section 6), this shows that revision C's settings and stage scripts
changed nothing of revisions A and B.

10 Release runs and manifest
============================

``make -j2 release THREADS=8`` ran the five ``--release`` runs two at a
time (frozen and grid, spare and revision B, then revision C at 7 cores),
each in a folder of its own. Every one passed, its record check comparing
26 of 26 figures with ``runs/signoff.csv`` as the record runs wrote it:

::

    SIGNOFF PASS maltase_rect: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS maltase_rect_grid: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS maltase_rect_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS maltase_rect_revb: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS maltase_rect_revc: 31 passed; not applicable: rebuilt, levels, faults

The make then wrote ``build/manifest.txt`` (``scripts/manifest.py``, 20
files: the synthesized netlist, final DEF, final netlist and GDS of each
configuration), committed as ``runs/r25_manifest.txt`` with a header
line. Its sixteen lines of revisions A and B equal
``runs/r20_manifest.txt``; the four of revision C are new.

11 Revision C's bench patch
===========================

``diff eco/revision_b_bench.patch eco/revision_c_bench.patch`` at c9eb5f1:

::

    2c2
    < # revision_b_bench.patch    Revision B identification values in the benches
    ---
    > # revision_c_bench.patch    Revision C identification values in the benches
    14,15c14,15
    < +  localparam logic [31:0] ID_VALUE     = 32'h4D52_0200;
    < +  localparam logic [31:0] IDCODE_VALUE = 32'h2B5E_C0C3;
    ---
    > +  localparam logic [31:0] ID_VALUE     = 32'h4D52_0300;
    > +  localparam logic [31:0] IDCODE_VALUE = 32'h3B5E_C0C3;
    53,54c53,54
    < +  localparam logic [31:0] ID_VALUE     = 32'h4D520200;
    < +  localparam logic [31:0] IDCODE_VALUE = 32'h2B5EC0C3;
    ---
    > +  localparam logic [31:0] ID_VALUE     = 32'h4D520300;
    > +  localparam logic [31:0] IDCODE_VALUE = 32'h3B5EC0C3;

The title line and the four values differ; the read of ID through the
ring that revision B's patch adds to the BIST bench stands unchanged in
revision C's, and ``check-bist-revc`` ran it on revision C's final
netlist (section 6).

12 Departures and misses
========================

- The clone moved once, from f3d36df to c9eb5f1 at 19:40 of the first
  session, after revision C's load stage stopped (section 3). No input of
  a revision A or B stage differs between the two commits, and revision
  A's and B's files equal release 1.2's (section 9).
- ``make -j2 signoff`` ended with exit 2 on the clk tree check of revision
  C's final database, which collided with the tree stage's check in one
  report folder (section 8); both checks pass run one after the other at
  the same commit, and the script's fix came after the release commit.
- The clk tree check measures the fast corner with revision A's wire
  capacitance scale of 1.12, where sign-off scales by 0.88 there, so its
  fast skew and insertion are read on heavier wires than sign-off's; its
  figures compare with release 1.2's, which it measured in the same way.
- ``signoff run --release`` leaves out the kit's extra DRC rules on a block
  of over 10,000 cells; they ran in the five ``--record`` runs above (862
  rules each, no marker). Every DRC run notes that density was not
  checked: the block has no metal or Activ fill.
