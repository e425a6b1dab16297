# Maltase-RECT

Maltase-RECT is the stereo rectifier of the depth-camera ASIC. It resamples
the left and right 1280 x 800, 8-bit sensor streams through per-eye
calibration grids (23 x 16 points, uniform Catmull-Rom expansion, bilinear
taps from a 12-row line buffer) and hands aligned pixel pairs to the stereo
matcher, one pair a cycle at 106 MHz. It is one flat hardened level,
`maltase_rect`, in IHP SG13G2 with eight 1024 x 32 two-port and two 512 x 32
single-port SRAMs, an L-shaped outline, a byte-wide register ring, memory BIST
and an IEEE 1149.1 test access port.

![Routed layout of release 1.0](runs/r17_layout.png)

The picture is the database handed on, the grid ECO's final database of
release 1.0 (run R17; cells and macros, wires hidden): the left eye's banks
in the west leg, the right eye's along the south edge, the grid stores and
the logic in the corner square, and the notch (dark red) left to the D-PHY
receivers. `runs/r12_clock.png` shows the routed clock nets, and
`runs/r17_ir_vss.png` and `runs/r17_ir_vdd.png` the static drop at the
virus load.

## Releases

Only the main branch is kept, so each release is named by its commits: the
commit that the release run built, and the commit whose records document
it.

| Release | Database handed on | Commit built | Commit documented | Run | Record |
|---|---|---|---|---|---|
| 1.0 | grid ECO (`build/maltase_rect_grid`) | 5da2513 | c74cc21 | R17 | `runs/r17_release.rst` |
| 1.1 | spare stage (`build/maltase_rect_spare`) | in progress (run R18) | | R18 | |

Release 1.0 is rebuilt from its commit in a clean clone with an empty build
folder: `git checkout 5da2513`, then `make -j2 signoff THREADS=8` and
`make release`. At that commit `make signoff` covers the frozen and grid
configurations, and the views come from the grid ECO's database.

Release 1.1 adds the spare stage (spare groups and decap on the grid ECO's
final database), a metal-only ECO rehearsal on a copy of it, a sign-off
configuration for each, one included file of modes, crossings and power
shared by every configuration, path excerpts of the database handed on and
a check that the runs leave no untracked file. Its run, R18, is not
complete at this commit: the frozen database has passed with `--record`
(29 checks) and `--release` (30 checks, record 26 of 26 equal), and the
grid ECO's, the spare stage's and the rehearsal's sign-off runs are under
way.

## Release 1.0

Run R17 built it from a clean checkout: a clone of commit 5da2513 with an
empty build folder, where `make -j2 signoff THREADS=8` rebuilt both
configurations to GDS, the grid ECO included, ran `signoff run --record` on
each and every own check, and built the hand-off views of the grid ECO's
database and read each back (`make views-check`). `signoff run --release`
then ran on each configuration in the same clone, as `make release` does.
Record: `runs/r17_release.rst`.

| Configuration | `--record` | `--release` |
|---|---|---|
| `maltase_rect` (frozen database) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (record: 26 of 26 figures equal) |
| `maltase_rect_grid` (grid ECO, handed on) | SIGNOFF PASS, 30 checks (the `[frozen]` table included) | SIGNOFF PASS, 31 checks (record: 26 of 26 figures equal) |

Every own check of both configurations passed in that make run: scan shift
through all eight chains and memory BIST through the TAP on all ten macros,
each on the final netlist, the clk tree at both corners, each rail's drop
against the grid ECO's goal, the floorplan, four-state and latency checks,
and the grid database's views read back in all three modes.
`signoff/pending` is empty. The stages rebuilt the frozen database as runs R13b
and R15 made it (same `final.def`), and the grid ECO's rounds 9_1 and 9_4 as
trial R14b made them (same DEF; the rounds between were not compared) and
its final database as trial R14d (same `final.def` and `final.v`).

Closed: every target of the specification on both configurations, the grid
ECO's IR goal (each rail's worst drop at most three quarters of the frozen
database's), the hand-off views and integration notes. What stays open is
listed under Open items and weaknesses below; none of it is a miss against
a target.

## RTL freeze

The RTL is frozen at commit 1e3e3c0: nothing under `rtl/` has changed since,
and none of the runs since called for an RTL change. A later RTL change needs
a reason from a report, a review or a failing test. The outline at freeze is
3781 x 2363 um with the notch from (1521, 961), sized for 783,000 um2 of
placed cells, and the placed design fills 52.8% of the L (run R09 and CI).
The locked limits hold its bounding box (8,935,000 um2) and the chip's six
landing points of each rail on TopMetal1: VDD at x = 784.8 um and VSS at
x = 744.8 um for y = 390, 1170 and 1951 um on the west leg, and VDD at
(624.8, 480), (1904.8, 480), (3104.8, 480) and VSS at (584.8, 480),
(1864.8, 480), (3144.8, 480) um on the south leg.

## Clock tree

The `clk` pin stands on the south edge at x = 953 um, beside the right banks,
with the test clock mux and the root buffer fixed at it. A trunk of
`sg13g2_buf_16` repeaters, one every 400 um at most on a double-width,
double-spacing rule, runs to a hub in the corner square, to one hub in each
part of the L, and to 26 taps: 14 groups of at most 400 registers and 12
copies of the four spline clock gates. The tree builder builds only below the
taps, and the early taps are delayed before routing. No clock buffer is added
after routing. The specification's clock tree section defines the measures
(skew at nominal delay, insertion with the 5% late derate), and
`scripts/check_clock_tree.tcl` reports them at both corners.

## Targets and results

Every figure below comes from run R17, the clean-checkout build of commit
5da2513 (release 1.0), unless the row names another run. "Sign-off" is the
`signoff` command's own figure from that run's `--record` runs, which its
`--release` runs repeated; the own checks ran in the same make run.
Records: `runs/r17_release.rst`, run table `runs/index.rst`, recorded
figures `runs/signoff.csv`.

| Target (specification) | Limit | Grid ECO, handed on | Frozen database | Commit, run |
|---|---|---|---|---|
| Function, all bench runs | pass | 11 of 11 pass | 11 of 11 pass | 5da2513, R17 sign-off (bench) and CI |
| Gate-level simulation | pass | pass | pass | 5da2513, R17 sign-off (gatesim) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control (2 survivors) | same | 5da2513, R17 sign-off and CI |
| Coverage, lines and branches | 90% | 97.5%, 95.5% | same | 5da2513, R17 sign-off and CI |
| Fill of a frame pair (cycles) | 12,800 | 7,697 (H = 12) | same | 5da2513, R17 sign-off (goals) |
| Latency, edge 0 to port (cycles) | 7 | 7 | same | 5da2513, R17 `scripts/check_latency.sh` and CI |
| Pairs after a fall of `match_ready` | 8 | 8 | 8 | 5da2513, R17 sign-off (bench) |
| Instances after synthesis, WEIGHT_BITS = 5 | about 31,000 | 33,668 | 33,668 | 5da2513, R17 sign-off (size) |
| Outline, bounding box | 8,935,000 um2 | 8,934,503 um2 | same | 5da2513, R17 sign-off (goals) |
| Utilization over the L after placement | 53% | 52.8% (the placement is the frozen one) | 52.8% | 5da2513, R17 `scripts/check_floorplan.tcl`, and CI |
| Setup, every mode and corner, 5% OCV | +0.05 ns | +0.092 ns (func slow) | +0.103 ns (func slow) | 5da2513, R17 sign-off |
| Hold, every mode and corner | +0.02 ns | +0.024 ns (func and scan capture fast) | +0.034 ns (func and scan capture fast) | 5da2513, R17 sign-off |
| Port skew at the port registers | sign-off bars (clk 0.5 ns) | 0.272 ns, clk, slow | 0.269 ns, clk, slow | 5da2513, R17 sign-off |
| clk skew, every sink (nominal) | 0.6 ns (0.5 ns aimed) | 0.437 ns slow, 0.202 ns fast | 0.425 ns slow, 0.191 ns fast | 5da2513, R17 `scripts/check_clock_tree.tcl` |
| clk insertion delay (late derate) | 3.0 ns (2.8 ns aimed) | 2.433 ns slow, 1.117 ns fast | 2.426 ns slow, 1.110 ns fast | 5da2513, R17 `scripts/check_clock_tree.tcl` |
| clk tree before routing (tree stage, global route) | 0.6 ns, 3.0 ns | the tree is the frozen one | skew 0.355 ns, insertion 2.653 ns slow | d64e3b4, R09 `make check-clock-stage` (not run in R17) |
| Clock-pin slew, typical | 150 ps | 101 ps | 104 ps | 5da2513, R17 sign-off |
| Slew, capacitance, fanout | Liberty limits | met | met | 5da2513, R17 sign-off |
| Static IR drop at the virus run's power | 1.6% | 0.698% (8.38 mV) on VSS, 0.646% (7.76 mV) on VDD | 0.966% (11.59 mV) on VSS, 0.832% (9.98 mV) on VDD | 5da2513, R17 sign-off and `scripts/ir_rails.py` |
| Grid ECO goal: each rail's worst drop at most 3/4 of the frozen figure | 8.69 mV | VSS 8.38 mV, VDD 7.76 mV | (reference) | 5da2513, R17 `scripts/ir_rails.py` (`make check-ir-rails-grid`) |
| Hand-off views read back | pass | pass in all three modes | not built in R17 (R15: pass) | 5da2513, R17 `make views-check` |
| Power at the virus load | | 139.13 mW | 139.05 mW | 5da2513, R17 sign-off |
| Routing violations, antennas | 0 | 0, 0 | 0, 0 | 5da2513, R17 sign-off |
| Global-route overflow | 0 | the routes are the frozen ones, mended by ECO | 0 | 5da2513, R17 flow (5_route) |
| DRC, LVS | clean | clean (DRC with the kit's extra rules) | clean | 5da2513, R17 sign-off |
| Crossings | every one listed | all matched | all matched | 5da2513, R17 sign-off |
| Scan shift through every chain | pass | 8 of 8 chains | 8 of 8 chains | 5da2513, R17 `scripts/check_scan_shift.sh` |
| Memory BIST on the final netlist | every macro passes | 10 of 10 | 10 of 10 | 5da2513, R17 `scripts/check_bist.sh` |

The IR figures rest on the kit's single-value SRAM power and the write power
added for a write in every cycle of each line-buffer bank, so they are
estimates in that part. The IR maps of the virus run, on one colour scale,
are `runs/r17_ir_vss.png` and `runs/r17_ir_vdd.png` (grid ECO) and
`runs/r13b_ir_vss.png` and `runs/r13b_ir_vdd.png` (frozen database, which
R17 rebuilt), drawn by `scripts/ir_map.py` from the sign-off voltages.

## Grid ECO

The requirements' grid work (straps, vias and spread clock buffers at the
virus hot spots, then timing, skew and insertion closed again on the same
database) is the scripted stage `make grid-eco` on the frozen final
database, judged by `make signoff-grid` with `signoff/maltase_rect_grid.toml`
(the same locked limits, and a `[frozen]` table on the start database whose
`except` list names the 61 moved cells), its own checks (each rail's drop by
`scripts/ir_rails.py`, the clk tree, scan shift and BIST on its netlist) and
the views of its database; `make signoff` runs both configurations. The hot
spots (`scripts/ir_hotspots.py --power` on the frozen database) are the west
band north-west of the inside corner (VSS 11.59 mV, 5.16 mW of cells, 34% of
it in clock buffers) and the west half of the south leg (11.28 mV,
10.82 mW, 50% clock buffers). The goal is 8.69 mV on each rail, three
quarters of the frozen database's 11.59 mV. The stage adds 102 TopMetal1
and Metal5 straps with 24,349 vias, which take 392 Metal5 tracks, moves 60
clock buffers 14 to 42 um out of the west band, and closes timing again in
six ECO rounds (record `runs/r14b_grid_chain.rst`).

| Figure | Frozen (R17) | Grid ECO (R17) | Goal or limit |
|---|---|---|---|
| Worst static drop, VSS | 11.59 mV at (1261, 1501) | 8.38 mV at (2689, 427) | 8.69 mV |
| Worst static drop, VDD | 9.98 mV at (1235, 1482) | 7.76 mV at (2569, 809) | 8.69 mV |
| Setup, worst (func slow) | +0.103 ns | +0.092 ns | +0.05 ns |
| Hold, worst (func and scan capture fast) | +0.034 ns | +0.024 ns | +0.02 ns |
| clk skew / insertion, slow | 0.425 / 2.426 ns | 0.437 / 2.433 ns | 0.6 / 3.0 ns |
| clk skew / insertion, fast | 0.191 / 1.110 ns | 0.202 / 1.117 ns | |
| Clock-pin slew, typical | 104 ps | 101 ps | 150 ps |
| Power at the virus load | 139.05 mW | 139.13 mW | |
| Sign-off, `--record` and `--release` | SIGNOFF PASS | SIGNOFF PASS | |

The grid ECO's first make runs failed sign-off: trial R14b (make's chain at
commit c3c418a) met the IR goal but left 2 opens and 16,265 Metal2
minimum-area violations. The ECO rounds extracted in their working session,
where OpenRCX reorders the routed wires and drops the router's minimum-area
patches, and a round that routed nothing saved them so; a pin swap by
repair also left two nets with wires to the old pins. The flow library
routes after every in-session extraction and routes again every net whose
pins changed (commit 0ad0b44, design review R25 and R26); trial R14d showed
the fix on R14b's fourth round, and R17 is the same chain by make from a
clean checkout.

## Open items and weaknesses

None of these is a miss against a target of the specification; each is
written down with its reason.

- The grid ECO's hold slack, +0.024 ns against +0.02 ns, leaves little margin
  for the chip's own clocking.
- A repair round on the grid database can stop with RSZ-0074 (no complete
  global route for one fanout net near a swapped gate) when it must rebuffer
  that path (design review R27). R17's rounds had no violation there and did
  not meet it; its cause is not found. Loaded for an ECO, 126 nets of the
  frozen database and 129 of the grid's lack a global route to one pin,
  so their estimates in a repair round are short; their routed wires are
  whole (sign-off routing and LVS).
- Every ECO round reroutes the same 36 nets whose short jogs at macro and
  port pins the router can not read back (DRT-1010), and incremental global
  routing writes congestion files with binary names into the working folder
  (`git clean` removes them).
- Two registers at the foot of the gap between the lower left banks hang on
  a leaf 416 um away; the clock sink stage moves their clock pins to a near
  leaf (design review R23).
- The earlier ECO stages (`eco.tcl`, `slew.tcl`) do not route the trunk nets
  whole, which a partial mend can leave open (design review R24); the clock
  sink stage and the grid ECO do, and sign-off's routing, LVS and parasitics
  checks pass on both databases.
- One of thirty mutants and one of twenty control mutants survive the
  bench, above the bars, and no test is written for them. Bench traces of
  every output port on copies of the RTL with each mutant made by hand,
  against the clean RTL, showed why. With `bist_read_pending` of the right
  grid store stuck at 1, the read data register loads in every cycle, but
  the kit's SRAM model changes its output only on a read, and every read
  already loads that register, so no port changes (11 bench runs and a
  probe of ring reads during frames, BIST and resets). With the frame
  height's request inverted in the clk copy, a new height takes effect about
  two cycles sooner, inside the 9 ring cycles after byte 7 that the
  interface document leaves order free (section 8.2), and a pair can differ only when it
  forms while `ring_rst_n` is asserted and the grids count as lost, where
  the specification requires neither outcome. That last case is a gap in
  the specification: it does not say how soon after a reset the lost grids
  stop new frames.
- The testbenches share one file of clock, reset and TAP drivers, but each
  still carries its own port map of the block.
- The clock tree before routing was last measured in run R09; R17 did not
  run `make check-clock-stage`.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make and Tcl, with the IHP SG13G2 PDK under
`$PDK_ROOT` and the OpenROAD flow platform files under `$FLOW_HOME` (read, not
copied). `.ci/run` installs the distribution packages and checks the rest.

## Use

The test command is

    make ci

It runs the model self-check, the four-state and latency simulations,
`signoff run signoff/maltase_rect.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan check, and
`signoff run --early` on the placed database, and closes with a line
`N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish` (GDS), `grid-eco` and `signoff-grid`, `spares` and `signoff-spare`,
`views` (LEF abstract, Liberty per corner, SPEF, SDC per mode, netlist, from
the spare stage's database), `views-check` (reads every view back),
`check-clock-stage TREE_STAGE=4_cts` (the clk tree before routing, on a
global route), `report-paths` (path excerpts of the database handed on),
`picture`, and `metal-eco` (the metal-only rehearsal and its sign-off,
outside CI). `make signoff` rebuilds every configuration to GDS, runs the
full sign-off of each with `--record` and the project's own checks, builds
and reads back the views, and ends by checking that no untracked file
stands in the working tree (`make check-worktree`); `make release` then
applies the release bars to each in runs of their own (the command refuses
`--record` and `--release` in one run).
Each stage saves a database in `build/maltase_rect/` and reruns only when the
content of its inputs changes. `THREADS` pins the thread count (default 8),
so runs repeat exactly; it is part of every stage's inputs, so a make run at
another thread count rebuilds the level, and so does any target, even a
check, that make reaches through the stages at another count.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rect_pkg.sv` holds `WEIGHT_BITS` |
| `tb/` | top-level testbench and its reference model, the four-state, latency, scan shift and BIST benches, and the shared clock, reset and TAP drivers |
| `model/` | bit-exact Python reference model and its self-check |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC for `func`, `scan_shift` and `scan_capture`, and the timing models' constraints |
| `flow/` | synthesis script, flow library (`flow/lib`) and the block's stage scripts |
| `scripts/` | own checks, CI runner, pictures, IR maps and GDS streaming |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | run table, run records and pictures |

## Own checks

These stand beside `signoff`, for targets it does not measure. Each was seen
to fail once on a bad input.

| Check | Script | Seen to fail on |
|---|---|---|
| Scan shift through every chain, on the final netlist | `scripts/check_scan_shift.sh` | a chain rewired to the wrong scan input, and chain 7 of R04, whose falling-edge TAP registers sat behind rising-edge ones |
| Memory BIST through the TAP, on the final netlist | `scripts/check_bist.sh` | netlist copies with an SRAM data output bit cut, a BIST data input bit tied low, or a `B_DLY` pin tied low (`BIST_BREAK=dout`, `din`, `dly`) |
| Four-state reset check (Icarus) | `scripts/check_four_state.sh` | a copy of the RTL with `tdo_enable` left unconnected |
| Latency, edge 0 to the port | `scripts/check_latency.sh` | a copy of the RTL with one more filter stage (8 cycles) |
| Floorplan and scan targets on the placed database | `scripts/check_floorplan.tcl` | a database with one bank moved 50 um, and the first outline at 53.2% |
| clk skew and insertion over every sink, per corner, by the specification's measures | `scripts/check_clock_tree.tcl` | a missing database, the R04 layout rebuilt at 37fa720, and R10's final database against a skew limit set to 0.3 ns (`CLOCK_SKEW_LIMIT`, a trial that does not count for sign-off) |
| Every hand-off view read back | `scripts/check_views.tcl` (`make views-check`) | truncated copies of each view, and R08's views (28 misses) |
| Static drop of each rail | `scripts/ir_rails.py` | truncated, empty and mismatched voltage files, and R08 against a 9.3 mV bar |
| Model self-check | `model/test_rect_model.py` | a wrong weight table (`--bad-weights`) |
| Spare cells in the hand-off netlist, each input on its group's tie nets | `scripts/check_views.tcl` | a netlist copy with one spare XOR removed (601 of 602 cells) |
| Only the changed nets rewired, no cell changed, in the metal-only rehearsal | `flow/maltase_rect/metal_eco.tcl` (last session) | a DEF copy with one routing point of another net moved by one site |
| Worst paths and endpoints of the database handed on | `scripts/report_paths.tcl` (`make report-paths`) | a missing database or SPEF, a SPEF with foreign names, and a SPEF cut to one net |
| No untracked file in the working tree after `make signoff` | `make check-worktree` | an untracked file in the repository's root |

The BIST check reads the kit's SRAM models, which ignore `A_DLY` and
`B_DLY`, so a monitor on every macro checks that both are tied high and counts
the BIST accesses of each port. It cannot see a stuck comparator of a macro
whose data is correct, nor faults on the functional SRAM pins, which the
BIST bypasses.

Until commit 02ed0fa the clock tree check extracted the routed wires without
writing a SPEF, which left the clock nets without parasitics in the timer.
It then read 2.245 ns of insertion for R04 where the same layout gives
3.554 ns, so the R04 clock tree figures in earlier records do not stand. Up
to commit d64e3b4 its skew took the early arrival of the earliest sink
against the late arrival of the latest, with the derates; R08's 0.793 ns was
read that way.
