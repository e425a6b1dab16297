# Maltase-RECT

Maltase-RECT is the stereo rectifier of the depth-camera ASIC. It resamples
the left and right 1280 x 800, 8-bit sensor streams through per-eye
calibration grids (23 x 16 points, uniform Catmull-Rom expansion, bilinear
taps from a 12-row line buffer) and hands aligned pixel pairs to the stereo
matcher, one pair a cycle at 106 MHz. It is one flat hardened level,
`maltase_rect`, in IHP SG13G2 with eight 1024 x 32 two-port and two 512 x 32
single-port SRAMs, an L-shaped outline, a byte-wide register ring, memory BIST
and an IEEE 1149.1 test access port.

![Routed layout](runs/r13b_layout.png)

The picture is the routed design of run R13b, which R15 rebuilt bit for bit from a clean checkout (cells and macros, wires hidden):
the left eye's banks in the west leg, the right eye's along the south edge,
the grid stores and the logic in the corner square, and the notch (dark red)
left to the D-PHY receivers. `runs/r12_clock.png` shows the routed clock nets.

## Status

The frozen design is **signed off and rebuilt from a clean checkout**. Run
R15 cloned commit c3c418a into an empty build folder and ran make at 8
threads: the stages rebuilt R13b's layout bit for bit (same `final.def`) in
2 h 40 min, and `make signoff-frozen` (`signoff run
signoff/maltase_rect.toml -D build=build/maltase_rect --record` and every own
check) gave **SIGNOFF PASS** for `maltase_rect` (28 checks passed; the lock
is not beside the clone). `signoff run signoff/maltase_rect.toml
--release` on the same build, run from the repository, gave **SIGNOFF PASS**
with the release bars: 30 checks passed, the lock and the record (all 26
figures equal) among them. The views of R15's database pass `make
views-check VIEW_BUILD=build/maltase_rect` in all three modes. Setup is
+0.103 ns and hold +0.034 ns against the specification's margins of +0.05 and
+0.02 ns; DRC with the kit's extra rules and LVS are clean; clk skew 0.425 ns
and insertion 2.426 ns at the slow corner, 0.191 / 1.110 ns fast; scan shift
on all eight chains and BIST on all ten macros pass on the final netlist
(record `runs/r15_clean_checkout.rst`). Since c3c418a the flow library's
ECO routing tail has changed (commit 0ad0b44, below); every ECO round of
R15's frozen chain routed nets and none swapped pins, so by its logs the
change leaves that chain as it was, but make has not rebuilt it at HEAD.

The grid ECO has **reached SIGNOFF PASS in a trial, not yet by make**, so
release 1.0 is not made. Its whole chain on the frozen database (trial R14b,
make's stages at c3c418a) met the IR goal but failed sign-off on routing,
DRC and LVS: the ECO rounds extract in their working session, OpenRCX
reorders the routed wires there and drops the router's minimum-area
patches, and a round that routed nothing saved them so; a repair round's
pin swap also left two nets with wires to the old pins. Both are fixed in
the flow library at commit 0ad0b44 (review R25, R26). Trial R14d ran the
chain's last four rounds again with that library on R14b's clean fourth
round: `signoff run signoff/maltase_rect_grid.toml --record` gave
**SIGNOFF PASS** for `maltase_rect_grid` (30 checks), with the worst drop at
8.38 mV on VSS and 7.76 mV on VDD against the goal of 8.69 mV, setup
+0.092 ns, hold +0.024 ns, clk skew 0.437 ns and insertion 2.433 ns slow,
and BIST, scan shift and views-check passing (section Grid ECO).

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

Each figure names the commit and the run it comes from. Runs are recorded in
`runs/` (table in `runs/index.rst`). "Sign-off" means the `signoff` command's
own figure, from `make signoff-frozen` in a clean clone of commit c3c418a
(run R15, SIGNOFF PASS), whose recorded figures equal those in
`runs/signoff.csv`; the own checks ran in the same make run.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Function, all bench runs | pass | 11 of 11 pass | c3c418a, R15 sign-off (bench) and CI |
| Gate-level simulation | pass | pass | c3c418a, R15 sign-off (gatesim) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control (2 survivors) | c3c418a, R15 sign-off and CI |
| Coverage, lines and branches | 90% | 97.5%, 95.5% | c3c418a, R15 sign-off and CI |
| Fill of a frame pair (cycles) | 12,800 | 7,697 (H = 12) | c3c418a, R15 sign-off (goals) |
| Latency, edge 0 to port (cycles) | 7 | 7 | 2daba48, `scripts/check_latency.sh` in CI |
| Pairs after a fall of `match_ready` | 8 | 8 | c3c418a, R15 sign-off (bench) |
| Instances after synthesis, WEIGHT_BITS = 5 | about 31,000 | 33,668 | c3c418a, R15 sign-off (size) |
| Outline, bounding box | 8,935,000 um2 | 8,934,503 um2 | c3c418a, R15 sign-off (goals) |
| Utilization over the L after placement | 53% | 52.8% | d64e3b4, R09 `scripts/check_floorplan.tcl`, and CI |
| Setup, every mode and corner, 5% OCV | +0.05 ns | +0.103 ns (func slow) | c3c418a, R15 sign-off |
| Hold, every mode and corner | +0.02 ns | +0.034 ns (func and scan capture fast) | c3c418a, R15 sign-off |
| Port skew at the port registers | sign-off bars | met in every mode and corner (0.268 ns) | c3c418a, R15 sign-off |
| clk skew, every sink (nominal) | 0.6 ns (0.5 ns aimed) | 0.425 ns slow, 0.191 ns fast | c3c418a, R15 `scripts/check_clock_tree.tcl` |
| clk insertion delay (late derate) | 3.0 ns (2.8 ns aimed) | 2.426 ns slow, 1.110 ns fast | c3c418a, R15 `scripts/check_clock_tree.tcl` |
| clk tree before routing (tree stage, global route) | 0.6 ns, 3.0 ns | skew 0.355 ns, insertion 2.653 ns slow | d64e3b4, R09 `make check-clock-stage` |
| Clock-pin slew, typical | 150 ps | 104 ps | c3c418a, R15 sign-off |
| Slew, capacitance, fanout | Liberty limits | met | c3c418a, R15 sign-off |
| Static IR drop at the virus run's power | 1.6% | 0.966% (11.59 mV) on VSS, 0.832% (9.98 mV) on VDD | c3c418a, R15 sign-off and `scripts/ir_rails.py` |
| Hand-off views read back | pass | pass in all three modes (frozen database) | c3c418a, R15 `make views-check VIEW_BUILD=build/maltase_rect` |
| Power at the virus load | | 139.0 mW | c3c418a, R15 sign-off |
| Routing violations, antennas | 0 | 0 routing violations, 0 nets over the antenna ratio | c3c418a, R15 sign-off |
| Global-route overflow | 0 | 0 | d64e3b4, R09 flow |
| DRC, LVS | clean | clean (DRC with the kit's extra rules) | c3c418a, R15 sign-off |
| Crossings | every one listed | all matched | c3c418a, R15 sign-off |
| Scan shift through every chain | pass | 8 of 8 chains | c3c418a, R15 `scripts/check_scan_shift.sh` |
| Memory BIST on the final netlist | every macro passes | 10 of 10 | c3c418a, R15 `scripts/check_bist.sh` |

The IR figure rests on the kit's single-value SRAM power and the write power
added for a write in every cycle of each line-buffer bank, so it is an
estimate in that part. The IR maps of the virus run are
`runs/r13b_ir_vss.png` and `runs/r13b_ir_vdd.png`, drawn by `scripts/ir_map.py`
from R13b's sign-off voltages, which R15 repeats.

## Grid ECO

The requirements' grid work (straps, vias and spread clock buffers at the
virus hot spots, then timing, skew and insertion closed again on the same
database) is the scripted stage `make grid-eco`, judged by
`make signoff-grid` with `signoff/maltase_rect_grid.toml`, its own checks
(each rail's drop by `scripts/ir_rails.py`, the clk tree, scan shift and BIST
on its netlist) and the views of its database; `make signoff` runs both
configurations. The hot spots (`scripts/ir_hotspots.py --power` on R15) are
the west band north-west of the inside corner (VSS 11.59 mV, 5.16 mW of
cells, 34% of it in clock buffers) and the west half of the south leg
(11.28 mV, 10.82 mW, 50% clock buffers). The goal is 8.69 mV on each rail,
three quarters of R15's 11.59 mV.

Trial R14b ran make's whole grid chain at c3c418a on R13b's database
(record `runs/r14b_grid_chain.rst`): 102 straps with 24,349 vias, 392
Metal5 tracks, 60 clock buffers moved 14 to 42 um out of the west band,
IR 8.38 mV on VSS and 7.76 mV on VDD. Its sign-off failed on routing, DRC,
LVS and parasitics for the two causes above; the sign-off's routing check
alone, run on each round's database, found the round that did it. A first
form of the extraction fix, in a session of its own, stopped the frozen
chain's second round (trial R16, DRT-0206) and one grid round (trial R14c,
RSZ-0074 on an incomplete global route, review R27, still open) and was
dropped.

Trial R14d, rounds 9_5 to 9_8 with the library of commit 0ad0b44 on R14b's
clean round 9_4, is the grid database on offer:

| Figure | Frozen (R15) | Grid ECO (R14d) | Goal or limit |
|---|---|---|---|
| Worst static drop, VSS | 11.59 mV at (1261, 1501) | 8.38 mV at (2689, 427) | 8.69 mV |
| Worst static drop, VDD | 9.98 mV at (1235, 1482) | 7.76 mV at (2569, 809) | 8.69 mV |
| Setup, worst (func slow) | +0.103 ns | +0.092 ns | +0.05 ns |
| Hold, worst (func and scan capture fast) | +0.034 ns | +0.024 ns | +0.02 ns |
| clk skew / insertion, slow | 0.425 / 2.426 ns | 0.437 / 2.433 ns | 0.6 / 3.0 ns |
| clk skew / insertion, fast | 0.191 / 1.110 ns | 0.202 / 1.117 ns | |
| Clock-pin slew, typical | 104 ps | 101 ps | 150 ps |
| Power at the virus load | 139.05 mW | 139.13 mW | |
| Sign-off | SIGNOFF PASS (R15, make) | SIGNOFF PASS (R14d, trial) | |

IR maps on one scale: `runs/r13b_ir_*.png` (frozen) and
`runs/r14d_ir_*.png` (grid ECO); the grid database's layout picture is
`runs/r14d_layout.png`. Not done: the grid chain by make from a
clean checkout, `make release` on both configurations, and release 1.0.
R14d's first four rounds ran with the library of c3c418a; that the new
library leaves them as they were rests on their logs (each routed nets and
none swapped pins), not on a rerun.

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
`finish` (GDS), `views` (LEF abstract, Liberty per corner, SPEF, SDC per mode,
netlist), `views-check` (reads every view back), `check-clock-stage
TREE_STAGE=4_cts` (the clk tree before routing, on a global route),
`picture`, `grid-eco` and `signoff-grid`, and `make signoff`, which rebuilds
the level to GDS and runs the full sign-off of both configurations with
`--record` and the project's own checks; `make release` then applies the
release bars to both in runs of their own (the command refuses `--record`
and `--release` in one run).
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
