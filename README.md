# Maltase-RECT

Maltase-RECT is the stereo rectifier of the depth-camera ASIC. It resamples
the left and right 1280 x 800, 8-bit sensor streams through per-eye
calibration grids (23 x 16 points, uniform Catmull-Rom expansion, bilinear
taps from a 12-row line buffer) and hands aligned pixel pairs to the stereo
matcher, one pair a cycle at 106 MHz. It is one flat hardened level,
`maltase_rect`, in IHP SG13G2 with eight 1024 x 32 two-port and two 512 x 32
single-port SRAMs, an L-shaped outline, a byte-wide register ring, memory BIST
and an IEEE 1149.1 test access port.

![Routed layout](runs/r08_layout.png)

The picture is the routed design of run R08 (cells and macros, wires hidden):
the left eye's banks in the west leg, the right eye's along the south edge,
the grid stores and the logic in the corner square, and the notch (dark red)
left to the D-PHY receivers.

## Status

The design is **not signed off**. Run R08 (commit 8a4d1b2) took the
full-size design to GDS, and the whole sign-off ran on it in every mode and
at every corner, DRC and LVS included, with the verdict SIGNOFF OPEN: 26 checks pass, and slack, clocks and
electrical stay open. Setup
is met. One hold endpoint in the functional mode and one in the scan modes,
four clock pins over the slew limit, two pins over the slew limit and the
clk skew at the slow corner (0.793 ns against 0.6 ns, the project's own
check) remain. Every miss stands in `signoff/pending` with its figure. RTL
freeze is declared below.

## RTL freeze

The RTL is frozen at commit 1e3e3c0: nothing under `rtl/` has changed
since, and none of the runs since called for an RTL change. A later RTL change
needs a reason from a report, a review or a failing test. The outline at the freeze
is 3781 x 2363 um with the notch from (1521, 961), sized by commit ea07c00 for
783,000 um2 of placed cells, which CI places at 52.8% over the L. Runs R04 to
R08 used the earlier 3763 x 2352 um, which R07 and R08 filled to 53.1% and
53.2%. The supply taps are the plan's six a
rail, at (760, 390), (760, 1170), (760, 1951), (624, 480), (1873, 480) and
(3122, 480) um, each taken on the nearest TopMetal1 strap of its net.

## Targets and results

Each figure names the commit and the run it comes from. Runs are recorded in
`runs/` (table in `runs/index.rst`). "Sign-off" means the `signoff` command's
own figure, from `signoff run signoff/maltase_rect.toml -D build=build/r08
--record` at commit ea07c00 on the R08 layout, recorded in `runs/signoff.csv`.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Function, all bench runs | pass | 11 of 11 pass | ea07c00, R08 sign-off (bench) and CI |
| Gate-level simulation | pass | pass | 8a4d1b2, R08 sign-off (gatesim) |
| Mutants | 26 of 30, 14 of 20 control | 96.7% caught, 95% control (2 survivors) | ea07c00, R08 sign-off and CI |
| Coverage, lines and branches | 90% | 97.5%, 95.5% | ea07c00, R08 sign-off and CI |
| Fill of a frame pair (cycles) | 12,800 | 7,697 (H = 12) | ea07c00, R08 sign-off (goals) |
| Latency, edge 0 to port (cycles) | 7 | 7 | ea07c00, `scripts/check_latency.sh` in CI |
| Pairs after a fall of `match_ready` | 8 | 8 | ea07c00, R08 sign-off (bench) |
| Instances after synthesis, WEIGHT_BITS = 5 | about 31,000 | 33,668 | 8a4d1b2, R08 sign-off (size) |
| Utilization over the L after placement | 53% | 52.8%; 53.2% in R08 on the earlier outline | ea07c00, CI; 8a4d1b2, R08 |
| Setup, slow corner, 5% OCV | 0 ns | +0.011 ns | 8a4d1b2, R08 sign-off |
| Hold, every mode and corner | 0 ns | -0.077 ns func fast, -0.064 ns scan modes, one endpoint each (open) | 8a4d1b2, R08 sign-off |
| Port skew at the port registers | sign-off bars | met in every mode and corner | 8a4d1b2, R08 sign-off |
| Test-mode tree arrivals at the port registers (R9) | within 0.5 ns | 2.341 / 2.792 / 2.556 ns (tck / clk / ring_clk trees), 0.452 ns apart, slow | 8a4d1b2, R08 sign-off figures |
| clk skew, every sink | 0.6 ns | 0.793 ns slow (open), 0.563 ns fast | 8a4d1b2, R08 `scripts/check_clock_tree.tcl` |
| clk insertion delay | 3.0 ns | 2.983 ns slow, 1.569 ns fast | 8a4d1b2, R08 `scripts/check_clock_tree.tcl` |
| Clock-pin slew, typical | 150 ps | 167 ps on 4 of 6,597 pins (open) | 8a4d1b2, R08 sign-off |
| Slew, capacitance, fanout | Liberty limits | slew 2.895 ns against 2.507 ns on 2 pins (open) | 8a4d1b2, R08 sign-off |
| Static IR drop at the virus run's power | 1.6% | 1.038% (12.45 mV) | 8a4d1b2, R08 sign-off |
| Power at the virus load | | 139.7 mW | 8a4d1b2, R08 sign-off |
| Routing violations, antennas | 0 | 0, 0 | 8a4d1b2, R08 sign-off |
| Global-route overflow | 0 | 0 | 8a4d1b2, R08 flow |
| DRC, LVS | clean | clean (DRC with the kit's extra rules) | 8a4d1b2, R08 sign-off |
| Crossings | every one listed | all matched | 8a4d1b2, R08 sign-off |
| Scan shift through every chain | pass | 8 of 8 chains | 8a4d1b2, R08 `scripts/check_scan_shift.sh` |
| Memory BIST on the final netlist | every macro passes | 10 of 10 | 8a4d1b2, R08 `scripts/check_bist.sh` |

The IR figure rests on the kit's single-value SRAM power and the write power
added for a write in every cycle of each line-buffer bank, so it is an
estimate in that part. The IR maps of the virus run are
`runs/r08_ir_vss.png` and `runs/r08_ir_vdd.png`, drawn by `scripts/ir_map.py`
from the sign-off voltages.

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

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`
(GDS), `views` (LEF abstract, Liberty per corner, SPEF, SDC, netlist),
`picture`, and `make signoff`, which rebuilds the level to GDS and runs the
full sign-off and the project's own checks. Each stage saves a database in
`build/maltase_rect/` and reruns only when the content of its inputs changes.
`THREADS` pins the thread count (default 8), so runs repeat exactly.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rect_pkg.sv` holds `WEIGHT_BITS` |
| `tb/` | top-level testbench and its reference model; four-state and latency benches |
| `model/` | bit-exact Python reference model and its self-check |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC for `func`, `scan_shift` and `scan_capture` |
| `flow/` | synthesis script, flow library (`flow/lib`) and the block's stage scripts |
| `scripts/` | own checks, CI runner, picture and GDS streaming |
| `signoff/` | sign-off configuration and the specification's locked limits |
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
| clk skew and insertion over every sink, per corner | `scripts/check_clock_tree.tcl` | a missing database, and the R04 layout rebuilt at 37fa720 (skew 1.099 ns, insertion 3.554 ns at the slow corner) |
| Model self-check | `model/test_rect_model.py` | a wrong weight table (`--bad-weights`) |

The BIST check reads the kit's SRAM models, which ignore `A_DLY` and
`B_DLY`, so a monitor on every macro checks that both are tied high and counts
the BIST accesses of each port. It cannot see a stuck comparator of a macro
whose data is correct, nor faults on the functional SRAM pins, which the
BIST bypasses.

Until commit 02ed0fa the clock tree check extracted the routed wires without
writing a SPEF, which left the clock nets without parasitics in the timer.
It then read 2.245 ns of insertion for R04 where the same layout gives
3.554 ns, so the R04 clock tree figures in earlier records do not stand.
