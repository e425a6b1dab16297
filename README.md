# Maltase-RECT

Maltase-RECT is the stereo rectifier of the depth-camera ASIC. It resamples
the left and right 1280 x 800, 8-bit sensor streams through per-eye
calibration grids (23 x 16 points, uniform Catmull-Rom expansion, bilinear
taps from a 12-row line buffer) and hands aligned pixel pairs to the stereo
matcher, one pair a cycle at 106 MHz. It is one flat hardened level,
`maltase_rect`, in IHP SG13G2 with eight 1024 x 32 two-port and two 512 x 32
single-port SRAMs, an L-shaped outline, a byte-wide register ring, memory BIST
and an IEEE 1149.1 test access port.

![Routed layout](runs/r04_layout.png)

The picture is the routed design of run R04 (cells and macros, wires hidden): the left eye's banks in the west
leg, the right eye's along the south edge, the grid stores and the logic in
the corner square, and the notch (dark red) left to the D-PHY receivers.

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow to
GDS exist, the function groups of sign-off pass in CI, and run R04 took the
full-size design to a routed GDS that the sign-off command judged in its
timing, layout and logic groups. Setup at the slow corner, hold in the scan
modes, clock-pin slew, electrical limits and the crossing list still fail, DRC
and LVS did not finish, and gate-level simulation was not run. Every miss
stands in `signoff/pending` with its figure. RTL freeze is not declared.

## Targets and results

Each figure names the commit and the run it comes from. Runs are recorded in
`runs/` (table in `runs/index.rst`). "Sign-off" means the `signoff` command's
own figure.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Function, all bench runs | pass | 11 of 11 pass | 9d1ab7f, CI (`signoff --only design,bench`) |
| Mutants | 26 of 30, 14 of 20 control | 96.7% caught, 95% control (2 survivors) | 9d1ab7f, CI |
| Coverage, lines and branches | 90% | 97.5%, 95.5% | 9d1ab7f, CI |
| Fill of a frame pair (cycles) | 12,800 | 7,697 (H = 12) | 9d1ab7f, bench workload |
| Latency, edge 0 to port (cycles) | 7 | 7 | 9d1ab7f, `scripts/check_latency.sh` |
| Pairs after a fall of `match_ready` | 8 | 8 | 9d1ab7f, bench stalls |
| Instances after synthesis, WEIGHT_BITS = 5 | about 31,000 | 33,668 | 9d1ab7f, R04 sign-off size |
| Utilization over the L after placement | 53% | 52.9% | 9d1ab7f, R04 |
| Setup, slow corner, 5% OCV | 0 ns | -1.947 ns (open) | 9d1ab7f, R04 sign-off |
| Hold, every mode and corner | 0 ns | -0.116 ns func, -1.914 ns scan modes (open) | 9d1ab7f, R04 sign-off |
| clk skew, every sink | 0.6 ns | 0.544 ns slow, 0.236 ns fast | 9d1ab7f, R04 `scripts/check_clock_tree.tcl` |
| clk insertion delay | 3.0 ns | 2.245 ns slow | 9d1ab7f, R04 `scripts/check_clock_tree.tcl` |
| Clock-pin slew, typical | 150 ps | 815 ps (open) | 9d1ab7f, R04 sign-off |
| Static IR drop at the virus run's power | 1.6% | 1.127% (13.5 mV) | 9d1ab7f, R04 sign-off |
| Power at the virus load | | 140.5 mW | 9d1ab7f, R04 sign-off |
| Routing violations, antennas | 0 | 0, 0 | 9d1ab7f, R04 sign-off |
| Global-route overflow | 0 | 0 | 9d1ab7f, R04 |
| Scan shift through every chain | pass | 7 of 8 chains (open) | 9d1ab7f, R04 `scripts/check_scan_shift.sh` |
| DRC, LVS | clean | not finished | 9d1ab7f, R04 |

The IR figure rests on the kit's single-value SRAM power and the write power
added for a write in every cycle of each line-buffer bank, so it is an
estimate in that part.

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
