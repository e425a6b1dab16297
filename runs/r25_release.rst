=====================================
R25 Release 1.3 from a clean checkout
=====================================

Run R25 is release 1.3. It runs in one clone,
``/var/cache/maltase_rect/r25``, with its build folder beside it
(``/var/cache/maltase_rect/r25_build``, empty when the run began), across
sessions split at make target boundaries. This record covers the first
session; the sign-off, release and compare steps follow in the next.

The clone was made at commit f3d36df and moved once, to c9eb5f1, at 19:40,
after revision C's load stage had stopped the first make run (section 3).
Every step from then on runs at c9eb5f1, revision A's and B's at
``THREADS=8`` and revision C's at ``REVC_THREADS=7`` (the default).

1 What ran
==========

.. list-table:: Steps of R25, in the clone (26 December, UTC)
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
0.053 ns above sign-off. Not yet run on R25's revision C: the own checks
(clk tree at both corners at the tree stage and at the end, scan shift,
BIST, views, floorplan, four-state, latency, path excerpts), which
``make signoff`` runs after its record run.

``make picture-revc`` in the clone (21:29) drew revision C's final
database with its 50 spare groups ringed: ``runs/r25_revc_layout.png``.
The load stage's first extraction, ``6_9_loads_routed.slow.spef`` and
``.fast.spef``, carries the check's 10% margin in its capacitance unit, so
it is not the database's parasitics.

5 Revisions A and B, first look
===============================

Until the compare can run, ``sha256sum`` of nine of its sixteen files in
the clone against ``runs/r20_manifest.txt`` (by hand, not the manifest
script): revision A's synthesized netlist, and the final DEF and final
netlist of the frozen, grid, spare and revision B databases, are equal to
release 1.2's. The four GDS files (whose time stamps the manifest script
clears) and revision B's synthesized netlist wait for ``make
compare-release-1.2``.

6 Not yet run
=============

At the end of the first session: every ``--record`` sign-off run
(``make -j2 signoff THREADS=8``), the ``--release`` runs (``make -j2
release THREADS=8``), ``make compare-release-1.2``, and the power
breakdown, spare table, picture and IR maps of the notes.
