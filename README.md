# Maltase-RECT

Maltase-RECT is the stereo rectifier of the depth-camera ASIC. It resamples
the left and right 1280 x 800, 8-bit sensor streams through per-eye
calibration grids (23 x 16 points, uniform Catmull-Rom expansion, bilinear
taps from a 12-row line buffer) and hands aligned pixel pairs to the stereo
matcher, one pair a cycle at 106 MHz. It is one flat hardened level,
`maltase_rect`, in IHP SG13G2 with eight 1024 x 32 two-port and two 512 x 32
single-port SRAMs, an L-shaped outline, a byte-wide register ring, memory BIST
and an IEEE 1149.1 test access port.

![Routed layout](runs/r07_layout.png)

The picture is the routed design of run R07 (cells and macros, wires hidden):
the left eye's banks in the west leg, the right eye's along the south edge,
the grid stores and the logic in the corner square, and the notch (dark red)
left to the D-PHY receivers.

## Status

The design is **not signed off**. Run R07 (commit d4c2646) took the full-size
design to GDS, and the whole sign-off ran on it in every mode and at every
corner, DRC and LVS included, with the verdict SIGNOFF OPEN: 26 checks pass,
and slack, clocks and electrical stay open with small misses. The clk tree
misses its skew and insertion limits in the project's own check. Every miss
stands in `signoff/pending` with its figure. RTL freeze is declared below.

## RTL freeze

The RTL is frozen at commit 1e3e3c0: nothing under `rtl/` has changed
since, and none of the runs since called for an RTL change. A later RTL change
needs a reason from a report, a review or a failing test. The outline that
gives 53% utilization over the L is 3763 x 2352 um with the notch from
(1521, 961) for 765,000 um2 of placed cells (runs R04 and R07, 53.1% in R07);
commit 2 after d4c2646 sizes it for 773,000 um2, the cell area once repair
works to the sign-off capacitance margin. The supply taps are the plan's six
a rail, at (760, 390), (760, 1170), (760, 1951), (624, 480), (1873, 480) and
(3122, 480) um, each taken on the nearest TopMetal1 strap of its net.

## Targets and results

Each figure names the commit and the run it comes from. Runs are recorded in
`runs/` (table in `runs/index.rst`). "Sign-off" means the `signoff` command's
own figure, from `make signoff BUILD=build/r07`, recorded in
`runs/signoff.csv`.

| Target (specification) | Limit | Measured | Commit, run |
|---|---|---|---|
| Function, all bench runs | pass | 11 of 11 pass | d4c2646, R07 sign-off (bench) |
| Gate-level simulation | pass | pass | d4c2646, R07 sign-off (gatesim) |
| Mutants | 26 of 30, 14 of 20 control | 96.7% caught, 95% control (2 survivors) | d4c2646, R07 sign-off |
| Coverage, lines and branches | 90% | 97.5%, 95.5% | d4c2646, R07 sign-off and CI |
| Fill of a frame pair (cycles) | 12,800 | 7,697 (H = 12) | d4c2646, R07 sign-off (goals) |
| Latency, edge 0 to port (cycles) | 7 | 7 | d4c2646, `scripts/check_latency.sh` |
| Pairs after a fall of `match_ready` | 8 | 8 | d4c2646, R07 sign-off (bench) |
| Instances after synthesis, WEIGHT_BITS = 5 | about 31,000 | 33,668 | d4c2646, R07 sign-off (size) |
| Utilization over the L after placement | 53% | 53.1% (open, outline reset after R07) | ed18e1e, R07 flow |
| Setup, slow corner, 5% OCV | 0 ns | -0.045 ns, one endpoint (open) | d4c2646, R07 sign-off |
| Hold, every mode and corner | 0 ns | func met (+0.009 ns fast); -0.094 ns scan modes (open) | d4c2646, R07 sign-off |
| Port skew at the port registers | sign-off bars | met in every mode and corner | d4c2646, R07 sign-off |
| Test-mode tree arrivals at the port registers (R9) | within 0.5 ns | 2.813 / 3.138 / 3.048 ns (tck / clk / ring_clk trees), 0.325 ns apart, slow | d4c2646, R07 sign-off figures |
| clk skew, every sink | 0.6 ns | 1.162 ns slow, 0.709 ns fast (open) | d4c2646, R07 `scripts/check_clock_tree.tcl` |
| clk insertion delay | 3.0 ns | 3.408 ns slow, 1.768 ns fast (open) | d4c2646, R07 `scripts/check_clock_tree.tcl` |
| Clock-pin slew, typical | 150 ps | 657 ps on 2 of 6,597 pins (open) | d4c2646, R07 sign-off |
| Slew, capacitance, fanout | Liberty limits | 341 fF on the scan_out gates, no scan_out port buffers (open) | d4c2646, R07 sign-off |
| Static IR drop at the virus run's power | 1.6% | 1.021% (12.25 mV) | d4c2646, R07 sign-off |
| Power at the virus load | | 140.3 mW | d4c2646, R07 sign-off |
| Routing violations, antennas | 0 | 0, 0 | d4c2646, R07 sign-off |
| Global-route overflow | 0 | 0 | ed18e1e, R07 flow |
| DRC, LVS | clean | clean | d4c2646, R07 sign-off |
| Crossings | every one listed | 1,137 crossings, all matched | d4c2646, R07 sign-off |
| Scan shift through every chain | pass | 8 of 8 chains | d4c2646, R07 `scripts/check_scan_shift.sh` |
| Memory BIST on the final netlist | every macro passes | 10 of 10 | d4c2646, R07 `scripts/check_bist.sh` |

The IR figure rests on the kit's single-value SRAM power and the write power
added for a write in every cycle of each line-buffer bank, so it is an
estimate in that part. The IR maps of the virus run are
`runs/r07_ir_vss.png` and `runs/r07_ir_vdd.png`, drawn by `scripts/ir_map.py`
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
