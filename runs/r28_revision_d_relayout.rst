=====================================================
R28 Revision D with the ended-overrun repair
=====================================================

Run R28 lays out revision D again, now with the repair of its frame control
for an overrun frame that is ended short (design review D12, specification
6.4), with revision D's flow. It began on 28 December at 01:10 in a clean
clone at commit 5187aee (``/var/cache/maltase_rect/r28``, build folder
empty at the start), with ``make finish FLOW_THREADS=10`` and ``make
reference`` beside it.

1 The fault and its repair
==========================

A frame stopped by an overrun leaves its later rows unwritten, so its eyes
can run more than twelve rows ahead of its output, and every slot is
protected while it waits or is issued with more than six rows left. When a
start-of-frame ended such a frame short, release 1.4's RTL kept every slot
protected until the output ran empty (or, for a frame that waited, through
the frame ahead of it). The next frame's rows in its open window were
dropped, the drop was charged to that frame when its pair formed, and it
ran out with undefined pixels; the pair after it formed while it was on the
link and was ignored.

.. list-table:: Bench cases on release 1.4's RTL and on R28's
   :header-rows: 1
   :widths: 40 30 30

   * - Case (overrun run)
     - Release 1.4's RTL (0c8e742)
     - R28's RTL (5187aee and later)
   * - ``overrun_ended_while_issued``: frame ended at its output row 9
     - next frame 25,595 of 25,600 pixels wrong, the one after it missing,
       STATUS 0x018, FRAME_COUNT 3
     - pass (STATUS 0x010, FRAME_COUNT 4)
   * - ``overrun_ended_while_waiting``: waiting frame ended before any row
     - next frame 10,236 of 10,240 pixels wrong, the one after it missing,
       STATUS 0x018, FRAME_COUNT 2
     - pass (STATUS 0x010, FRAME_COUNT 3)
   * - ``overrun_ended_on_read_slot``: next frame's row 0 on a slot that
       row 7 still reads
     - pass (every slot is protected there, so the row is dropped too)
     - pass (row dropped, STATUS 0x018, FRAME_COUNT 3)

Once the stopped frame is ended, the RTL now protects only the slots that
the output can still read: from the oldest protected slot to the last row
of the frame ahead of it while that frame is in the queue, or to the last
row read by the row in the issue stage or in flight after it. Releasing
the all-slot protection at the end alone would let a new window's row 0
land on a slot that the ended frame's last row still reads; on a copy of
the RTL without the range, ``overrun_ended_on_read_slot`` trips the RTL's
assertion that no slot being written is read, and with assertions off it
shows 10,240 pixel misses and a stray frame. Two cases in the frames run,
``overrun_ended_right_window`` and ``overrun_ended_pixel_held``, check the
right eye's range while the ended frame waits behind another and the range
of a last pixel held in front of edge 0 by a stall; without them the
sign-off's mutants check left two survivors in the range logic (the wrap of
the waiting frame's top in the right eye, and bit 2 of the held row's
span). With them it catches 29 of 30 and 19 of 20 control mutants, the
survivors being release 1.4's two (README, open items).

2 Synthesis and placement
=========================

The repaired RTL synthesizes to 34,264 instances without the ten SRAMs
(R27: 35,324). The range check adds twelve registers (the f stage's tail
and span, which only the RTL's assertions read before) and a few dozen
gates, but ABC's delay-driven mapping chose another structure throughout
the block: 1,049 fewer two-input NANDs, 392 fewer inverters and 330 more
XOR gates, for 0.7% less cell area. The placement stage placed 49 spare
groups of 14 cells (686 cells, 2.0% of the synthesized instances) and
reached 52.72% over the L; its trial route had no overflow.

3 Balance stage
===============

The first start of the balance stage stopped in its first round with
GRT-0116 (global routing finished with congestion). The stage splits clock
nets over the fanout limit and puts each new buffer at the middle of its
loads; the split of ``clknet_0_clk_tap_corner_1`` put its buffer at
(621.9, 752.2) um, over the SRAM of ``u_grid_left``, and the route found 21
gcells of zero capacity around it (Metal2 to Metal4). The same route on the
tree stage's database without the split had no overflow. Commit 809b747
legalizes the split buffers before any route of the stage (the buffer moved
to (622.1, 684.2) um, below the macro, and the route at 10 threads had no
overflow); the clone moved fast-forward to 809b747, ``make check-build``
removed the cut stage, and ``make finish FLOW_THREADS=10`` resumed at the
balance stage at 01:33. Only the balance stage and those after it take
that commit; no earlier stage input differs.

.. list-table:: Flow figures, R28 against R27
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R28
     - R27
   * - Tree stage, setup slow and hold fast after the hold stages (flow estimate, ns)
     - +0.384, +0.080
     - +0.313, +0.080
   * - Decap before routing
     - 2,364 cells, 74.0 pF
     - 2,584 cells, 75.7 pF
   * - Global route, setup slow and hold fast (flow estimate, ns)
     - +0.051, +0.078
     - +0.097, +0.053
   * - Detailed route time, violations, antennas left for the ECO rounds
     - 2,158 s, 0, 1 net
     - 2,897 s, 0, 0
   * - After ``6_1_eco_repair`` (flow extraction, ns)
     - +0.103, +0.075
     - +0.267, +0.077
   * - After ``6_2_eco_capture``
     - +0.406, +0.078
     - +0.494, +0.076
   * - After ``6_5_eco_final``, ``6_6_slew``, ``6_7_eco_last``
     - +0.191, -0.001, +0.206 (hold +0.086, +0.088, +0.084)
     - after ``6_7_eco_last`` +0.368, +0.080
   * - After ``6_9_loads`` and the finish (the final database)
     - +0.160, +0.085
     - +0.411, +0.081
   * - Utilization over the L, final
     - 53.7%
     - 53.8%

4 Routed database
=================

The detailed route took 36 minutes and left 0 violations and one net over
the antenna ratio (``u_spline_left.column_value[14]`` at a D pin, Metal2,
cumulative ratio 374.5 against 200) after its two antenna rounds; the first
ECO round's route cleared it, and no later round left one. The ECO rounds
took 1,502, 1,933, 2,121 and 1,989 s, the slew stage 1,102 s, the last ECO
round 1,291 s, the sinks stage 575 s (no clock pin over the antenna ratio,
32 trunk nets routed again on the non-default rule) and the load stage
1,645 s. The load stage put a buffer at three SRAM ``B_DOUT`` pins (two of
``u_line_right.g_bank[1]``, one of ``u_line_left.g_bank[1]``), as in R27.
The finish and stream wrote the GDS at 05:46. The thread count (10, where
R27 used 7) is part of every stage's stamp.

The slew stage (revision A's, which extracts at 1.12 at both corners) read
-0.001 ns at the slow corner on the flow's extraction, and the last ECO
round brought it to +0.206 ns. The final database's worst setup path in
the flow's reading is the recovery path of ``u_ring.g_level_sync[2]`` from
``u_clocks.u_rst_sync.stage2_reg`` through the test-mode reset mux and a
chain of ``sg13g2_buf_1`` fanout buffers (slews up to 0.75 ns); R27's
worst was a data path of the MBIST compare.

A power and IR run of the sign-off command on the ``6_4_names`` database
(``--only power,ir``, output outside the clone) read 129.95 mW, VSS
7.36 mV and VDD 6.46 mV at the virus load. The same run on the
``6_2_eco_capture`` database stopped in its netlist read, because that
database still holds the instance name ``clk_tap_corner_0`` beside a net
of the same name, which the names stage resolves.

5 Sign-off
==========

The first ``make -j3 signoff THREADS=8`` at 05:48 was given no
``FLOW_THREADS``, so the stamps took the default of 7, synthesis and the
floorplan stage ran again and the power grid stage began; it was stopped
within a minute, before the grid stage wrote its database. The synthesized
netlist came out byte-equal to the chain's (SHA-256 3ac692db...). ``make
build/maltase_rect_revd/2_1_floorplan.odb FLOW_THREADS=10`` rebuilt the
floorplan database that the stop removed, and the power grid stage run on
it outside the build folder wrote a database byte-equal to the chain's
``2_floorplan.odb`` (SHA-256 119b48d4...). The grid stage's stamp, which
the stopped make had rewritten with a new date, was set back before that
database's date, and ``make finish FLOW_THREADS=10`` then found every
stage up to date. ``make -j3 signoff THREADS=8 FLOW_THREADS=10`` started
at 05:51, with ``make views THREADS=4 FLOW_THREADS=10`` beside it.

The record run (``--record``) passed lock (compared), design, size,
structure, equivalence, bench (17 of 17), placement, antenna, grid,
crossings, frozen (4 of 4), parasitics, slack (57 of 57) and corners (15
of 15) in its first 11 minutes, and failed electrical with 19 of 28 items:
the fanout items of all three modes at all three corners, each with one
pin over.

.. code-block:: text

   FAIL  electrical   19 of 28 items passed, 646 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_spline_left.g_bank[0].gated_clk/X 16 (at most 8)

The pin drives the root net of the clock tree below the left spline unit's
bank 0 gate, the one gate whose tree the clock tree synthesis named with
brackets (``clknet_0_u_spline_left.g_bank\[0\].gated_clk``). The balance
stage splits every clock net over the kit's fanout limit of 8, and its log
reads that this net was split into 2 groups. It was not: ``get_pins`` found
none of the 16 load pins by the names that ``split_clock_net`` built from
the instances (STA-0363 for each, then RSZ-3015, no loads given to
``insert_buffer``), and the procedure reports a split without checking that
a buffer was inserted. In R27 no bracketed net of the tree was over the
limit. The miss stands in ``signoff/pending`` with its figure.

The record run was stopped at 06:06, in its DRC, LVS, power, IR and
gate-level simulation, since it could no longer pass. Commit 25e4b76 adds
a stage on the routed database, ``6_10_fanout`` between the load stage and
the finish, which splits each clock net over the limit into groups behind
buffers of the driver's cell at equal depth, names the load pins without
escapes as the load stage does, fails when a group's pins are not all
found or a net stays over the limit, and routes the edit with the ECO
route. On R28's load-stage database it found the one net and split its 16
loads into two groups of 8. Only that stage and the finish take the
change. The split procedure itself, shared with revision A's flow, is to
take its pins from the database and fail when it inserts nothing, a change
to every stage's inputs that is left for the next full layout.

The clone moved fast-forward to 25e4b76. ``make check-build`` found the
power grid stage of the accidental start cut short and removed its
database, so ``make finish FLOW_THREADS=10`` ran that stage again (41 s,
byte-equal to the chain's, SHA-256 119b48d4...), found every later stage
up to date, and began ``6_10_fanout`` at 06:09.

The fanout stage took 988 s: it split the net into two groups of 8 behind
two ``sg13g2_buf_8``, routed 3 nets again, left 0 routing violations, and
cleared two antenna violations of the new nets with two diodes; its
extraction read +0.160 ns of setup at the slow corner and +0.085 ns of
hold at the fast one, the load stage's figures. The finish wrote the GDS at
06:28, and ``make check-build`` read 28 steps finished, 0 cut short.

The record run on that database (commit bbf4415, started at 06:49 with
``make -j3 signoff THREADS=8 FLOW_THREADS=10``, views beside it) passed
electrical but for the pending row itself (nothing failed under it), and
failed parasitics: 10 of 46,556 nets had partial parasitics at all three
corners, all of them nets of the clk trunk on the non-default rule
(``clk_trunk_south_1_net``, ``clk_trunk_west_net`` and eight more). Its
routing check found the same 10 nets open and 28 Metal2 and Metal3
minimum-area violations on them, and LVS the same 10 opens
(``clk_trunk_west_net`` in 3 pieces, and so on); bench 17 of 17,
gate-level simulation 24 of 24, IR, power, slack 57 of 57 and corners 15
of 15 passed. The fanout stage had routed only the 3 nets of the split,
and the router, mending their neighbourhood, rewrote parts of the trunk
nets near them and left them open, the fault of run R13; the stage's own
reports showed 0 violations. OpenSTA's ``report_parasitic_annotation`` on
the stage's own extraction counts 10 partly annotated drivers on the
fanout database and 0 on the load stage's. The run was stopped at 07:25 in
its DRC.

Commit 25a1086 gives the trunk's nets to the stage's ECO route, which
routes them from scratch as the spare and sinks stages do, and makes the
stage fail when ``report_parasitic_annotation`` counts a partly annotated
driver (seen to fail on the first fanout database with 10). Commit
45607e5 empties ``signoff/pending``. The clone moved fast-forward, and
``make build/maltase_rect_revd/6_10_fanout.odb FLOW_THREADS=10`` ran the
fanout stage again (735 s): the same split, 35 nets routed again, 0
violations, no antenna, every driven net extracted whole, +0.161 ns of
setup at the slow corner and +0.085 ns of hold at the fast one. The finish
wrote the GDS at 07:29, and ``make check-build`` read 28 steps finished,
0 cut short. ``runs/r28_revd_layout.png`` is this final database with
its 49 spare groups ringed (``make picture``).

6 Sign-off of the final database
================================

``make -j3 signoff THREADS=8 FLOW_THREADS=10`` ran in the clone at commit
45607e5 from 07:34, with ``make views THREADS=4 FLOW_THREADS=10`` beside
it (done by 07:42); no stage ran again. The record run (``--record``) gave
SIGNOFF PASS with 30 checks, lock compared (2 of 2 items): parasitics 3 of
3, electrical 28 of 28 (worst fanout 6 of 8, worst capacitance 54.88 fF of
64 at an SRAM ``B_DOUT``, worst slew 0.518 ns of 0.595 at an SRAM
``A_DIN``), routing 6 of 6, LVS (236,978 instances, 47,244 nets, 90
ports, 0 opens), DRC with the kit's extra rules (862 rules, no marker;
4,733 s, most of the run), bench 17 of 17, gate-level simulation 24 of 24,
coverage 98.1% of lines and 96.2% of branches, mutants 29 of 30 and 19 of
20 control (the survivors of release 1.4), goals 9 of 9, and 24 figures
written to ``runs/signoff.csv``. Every own check passed, and
``check-worktree`` found no untracked file.

.. list-table:: Sign-off of revision D's final database (R28)
   :header-rows: 1
   :widths: 46 22 32

   * - Figure
     - Limit or goal
     - R28
   * - Setup, worst of every mode and corner (func, slow)
     - +0.10 ns
     - +0.161 ns
   * - Hold, worst of every mode and corner (fast)
     - +0.04 ns
     - +0.0854 ns
   * - Power at the virus load
     - 131.0 mW
     - 129.95 mW
   * - Clock network without register clock pins
     - 11.0 mW
     - 8.963 mW
   * - Static IR drop, VSS and VDD
     - 8.37 mV
     - 7.36 mV at (1355.5, 1591.4) um, 6.46 mV at (230.4, 1587.6) um
   * - Line-buffer banks read in the virus window
     - 99.5%
     - 100%
   * - clk skew, insertion at the slow corner (final database)
     - 0.6 ns, 3.0 ns
     - 0.449, 2.665 ns
   * - clk skew, insertion at the fast corner (final database)
     - 0.6 ns, 3.0 ns
     - 0.198, 1.127 ns
   * - clk skew, insertion at the tree stage (``4_6_decap``), slow and fast
     - 0.6 ns, 3.0 ns
     - 0.288, 2.737 ns; 0.180, 1.188 ns
   * - Clock-pin slew, typical
     - 150 ps
     - 97.5 ps
   * - Port register skew, ``clk`` at the slow corner
     - 0.5 ns
     - 0.135 ns
   * - Synthesized cells (sign-off's count, without the ten SRAMs)
     - about 31,000
     - 34,264
   * - Utilization over the L, placement and final
     - 53%
     - 52.72%, 53.7%
   * - Spare cells, decap
     - 2%, 70.6 pF
     - 686 in 49 groups (2.00%), 2,364 cells, 74.0 pF
   * - Footprint against revision C's floorplan (``[frozen]``)
     - kept
     - ports, pins, pin order, outline: 0 changes

The own checks: scan shift 8 of 8 chains; BIST 10 of 10 macros done and
passing on the patched copy's bench (IDCODE 32'h4B5EC0C3, ID 0x4D520400),
``STATUS`` 32'h00000201; four-state and latency (7 cycles, 7,680 pairs) on
the patched copy and on ``rtl/``; floorplan (88 ports, 8 chains); IR
rails as above; clk tree at both corners, on the final and the tree
stage's database; path excerpts (``runs/r28_paths``) equal to sign-off's
nine worst slacks to 0.000 ps; views in three modes, and at each corner
the SPEF's capacitance unit (1.12, 1.0, 0.88 PF) equal to sign-off's and
the model equal to one written from that SPEF (largest difference
0.00000). The views' netlist holds 686 spare cells in 49 groups, all free
on their own tie nets.

The worst setup path runs, as in R27, from ``u_mbist.compare_expected[64]_reg``
to a byte-mismatch register of the second line-buffer compare. The worst
hold path runs from ``right_wr_addr[5]_reg`` to ``A_ADDR[5]`` of the right
eye's bank 0 SRAM at the fast corner. The tap currents (largest 28.2 mA,
VSS south middle, as in R27) and the power breakdown are in the
integration notes, sections 4 and 4.1; the IR maps are
``runs/r28_ir_vss.png`` and ``runs/r28_ir_vdd.png``.

7 Release 1.5
=============

``make release THREADS=8 FLOW_THREADS=10`` ran from 09:22 to 09:50, beside
the documents' generators (``make power-breakdown``, ``spare-table
RUN=R28``, ``clock-gating``, ``ir-maps``, ``picture``, which read the
record run and the final database). The release run (``--release``) gave
SIGNOFF PASS with 31 checks: the 30 of the record run with the same
figures, and the record compared (26 of 26 items equal to
``runs/signoff.csv``). Its DRC took 1,679 s. The manifest
(``runs/r28_manifest.txt``, ``scripts/manifest.py``) holds the SHA-256 of
the synthesized netlist, the final DEF, the final netlist and the GDS with
its time stamps cleared; the synthesized netlist hashes as the chain's
(3ac692db...).
