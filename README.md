# Maltase-RECT

Maltase-RECT is the stereo rectifier of the depth-camera ASIC. It resamples
the left and right 1280 x 800, 8-bit sensor streams through per-eye
calibration grids (23 x 16 points, uniform Catmull-Rom expansion, bilinear
taps from a 12-row line buffer) and hands aligned pixel pairs to the stereo
matcher, one pair a cycle at 106 MHz. It is one flat hardened level,
`maltase_rect`, in IHP SG13G2 with eight 1024 x 32 two-port and two 512 x 32
single-port SRAMs, an L-shaped outline, a byte-wide register ring, memory BIST
and an IEEE 1149.1 test access port.

![Revision C, spare groups ringed in yellow](runs/r25_revc_layout.png)

The picture is revision C, the database that release 1.3 hands on (run
R25, commit c9eb5f1, `make picture-revc`; cells and macros, wires hidden,
fill in grey), with its 50 spare groups ringed in yellow: the left eye's
banks in the west leg, the right eye's along the south edge, the grid
stores and the logic in the corner square, and the notch (dark red) left
to the D-PHY receivers. `runs/r20_revb_layout.png` is revision B (release
1.2, its two used spare groups ringed in red), `runs/r18_layout.png`
release 1.1's layout, `runs/r12_clock.png` shows the routed clock nets,
and `runs/r25_ir_vss.png` and `runs/r25_ir_vdd.png` revision C's static
drop at the virus load.

## Releases

Only the main branch is kept, so each release is named by its commits: the
commit that the release run built, and the commit whose records document
it.

| Release | Database handed on | Commit built | Commit documented | Run | Record |
|---|---|---|---|---|---|
| 1.0 | grid ECO (`build/maltase_rect_grid`) | 5da2513 | c74cc21 | R17 | `runs/r17_release.rst` |
| 1.1 | spare stage (`build/maltase_rect_spare`), revision A | 24c69a5 | ec275ad | R18 | `runs/r18_release.rst` |
| 1.2 | revision B (`build/maltase_rect_revb`) | 4b9b488 (revision A's chain begun at b7a04ef) | 4c4f04c | R20 | `runs/r20_release.rst` |
| 1.3 | revision C (`build/maltase_rect_revc`) | c9eb5f1 (both chains begun at f3d36df) | b03445d | R25 | `runs/r25_release.rst` |

Each release is rebuilt from its commit in a clean clone with an empty build
folder. Release 1.0: `git checkout 5da2513`, then `make -j2 signoff
THREADS=8` and `make release`; at that commit `make signoff` covers the
frozen and grid configurations, and the views come from the grid ECO's
database. Release 1.1: `git checkout 24c69a5`, then `make grid-eco
THREADS=8`, `make signoff THREADS=8` and `make release THREADS=8`; the
views come from the spare stage's database. Release 1.2: `git checkout
4b9b488`, then `make spares THREADS=8`, `make -j2 signoff THREADS=8`,
`make -j2 release THREADS=8` and `make compare-release-1.1` (no more than
two sign-off runs side by side: three with their DRC did not fit in 47 GB
in R20). Release 1.3: `git checkout c9eb5f1`, then `make -j2 THREADS=8
revb revc` (revision A's chains at 8 threads and revision C's at
`REVC_THREADS=7` side by side), `make -j2 signoff THREADS=8`, `make
compare-release-1.2` and `make -j2 release THREADS=8`; at that commit the
two clk tree checks of revision C can collide under `make -j2 signoff`
(section Revision C), so run `make check-clock-tree-revc` again alone if
it reports no result. Every stage and sign-off run stamps its inputs
and settings (the thread count among them), so a make stopped part-way
resumes after `make check-build` with the same command.

## Revision C (release 1.3)

Revision C is the next base revision. Its function is revision B's, with
its own identification (ID 0x4D520300 through the ring, IDCODE
32'h3B5EC0C3 through the TAP), and every layer is laid out anew, with the
outline, ports, pins, pin order and supply taps of revision B, so that the
chip takes it in revision B's place. It aims at the clock power and the
margins that a metal-only revision cannot change. Release 1.3 (run R25)
hands it on (section Releases).

Revision C's RTL and bench changes are the patches
`eco/revision_c_rtl.patch` and `eco/revision_c_bench.patch` (revision B's
with the values changed; `diff eco/revision_b_bench.patch
eco/revision_c_bench.patch` shows only the title line and the four
values), applied by `make revc-source` to a copy with its own design JSON
in `build/maltase_rect_revc/source`. `rtl/`, `tb/`, `model/` and
`design.json` stay as they are. Its settings and stage scripts are in
`flow/maltase_rect_revc/`, which no stage of revision A or B reads; its
settings file reads revision A's and changes only the repair margins, the
repair transition limit and the wire capacitance scale of each corner. Its
chain runs in `build/maltase_rect_revc` on `REVC_THREADS` cores (default
7), stamped like `THREADS`, so that it can run beside revision A's chain
at 8. It shares the mode SDCs, revision A's floorplan script and the
names, slew, sinks and finish stages, none of which it changes. Its
sign-off configuration is `signoff/maltase_rect_revc.toml`, with
revision C's synthesis as the reference, `[frozen]` on revision B's final
database keeping ports, pins, pin order and outline, and goals of at most
131.0 mW and 8.37 mV and at least +0.10 ns of setup and +0.04 ns of hold
in every mode and corner.

| Stage | Revision C against revisions A and B |
|---|---|
| Synthesis (`flow/maltase_rect_revc/synth.tcl`) | revision A's, with the three `f_valid` registers of `u_issue` and both spline units kept apart, so that each eye's position load enable is built from its own register, and Han-Carlson carries for the four `delta1 + delta2` adders of the horizontal spline units |
| Grid (`pdn.tcl`) | the grid ECO's TopMetal1 and Metal5 twin straps built in at the floorplan as special wiring, with the south box extended east to the last supply taps, and the TopMetal1 pins of revision B |
| Placement (`place.tcl`) | tie cells shared by up to 8 pins within 20 um, and spare groups on a 225 um lattice after global placement and repair, locked, at 2% of the synthesized instances in whole groups |
| Tree (`clock.tcl`, `balance.tcl`) | `sg13g2_buf_4` leaves and `sg13g2_buf_8` branches below the taps, leaves sized to 0.18 ns at the slow corner and no dummy loads, with a balance stage that never rounds a group above its target |
| Repair (`clock_repair.tcl`, `hold.tcl`, `route.tcl`, `eco.tcl`) | setup margins 0.25 ns after the tree and at global route and 0.15 ns on the routed database, hold 0.08 ns, and a transition limit of 1.0 ns for repair alone (`repair_limits.sdc`); wire capacitance scaled by corner as sign-off scales it, 1.12 slow and 0.88 fast (`lib/parasitics.tcl`, from commit f3d36df) |
| Decap (`decap.tcl`) | placed before routing beside the clock buffers and in the hot areas of revision B's IR maps, at least 70.6 pF |

Trials so far, each in `runs/`:

- R21 (`runs/r21_tree_trials.rst`): tree trials on release 1.2's
  placement. The taken tree (R21d) reads 9.7 mW of clock network by the
  flow's power report, which reads revision B's database 1.4 mW above
  sign-off's breakdown (21.3 against 19.9 mW), so about 8.3 mW at
  sign-off; skew and insertion after balance 0.274 and 2.717 ns slow,
  0.175 and 1.261 ns fast.
- R22 (`runs/r22_margin_trial.rst`): revision C's repair stages on release
  1.2's balanced tree. The transition limit made the tree stage's repair
  buffer 207 nets; setup at global route +0.152 ns against R20's +0.015.
- R23 (`runs/r23_revision_c_chain.rst`): revision C's chain in the working
  build. Its first version (R23a) met the tree stage's measures (0.296 and
  2.669 ns slow, 0.199 and 1.238 ns fast, before routing) and 72.9 pF of
  decap, but left -0.099 ns of setup at global route on the ripple carry
  of `delta1`, and its tie cells left room for 44 spare groups only. The
  fixes above are in R23b, which reached global route at +0.125 ns of
  setup and +0.035 ns of hold, with the tree before routing at 0.316 and
  2.697 ns slow and 0.279 and 1.324 ns fast and 9.94 mW of clock network
  by the flow's report, and ran to GDS in 2 h 58 min at 7 threads.

R23b's first database was signed off once, in a plain run without
`--record` (the figures below, from that run and the own checks on the
same database). It met every target of revision C but hold, and failed
three checks: hold at +0.025 ns against revision C's goal of +0.04 ns, one
SRAM output at 67.53 fF against its 64 fF limit, and the record, which has
no row for revision C until release 1.3's `--record` run. The load stage
(`6_9_loads`) then buffered that SRAM output, and the chain's database
now ends behind it. A second plain sign-off on that database passed
electrical (28 of 28) and 28 other checks, and failed only the hold goal
(+0.020 ns) and the record; it read setup at +0.424 ns, 128.24 mW,
8.747 mW of clock network and VSS 7.40, VDD 6.46 mV, and the own checks
on it passed (run record R23). Its power breakdown beside revision B's is
`doc/power_breakdown_revc.rst`, with the clock tree tables in
`doc/clock_tree.rst` and the spare table in `doc/spare_groups_revc.rst`,
all generated.

| Target | Limit or goal | Revision C, R25 (release 1.3, c9eb5f1) | Revision C, R23b (first database) | Revision B, R20 |
|---|---|---|---|---|
| Clock network without the register clock pins (power breakdown) | 11.0 mW | 8.765 mW | 8.74 mW | 19.92 mW |
| Total power at the virus load (`power_mw`) | 131.0 mW | 128.27 mW | 128.24 mW | 139.14 mW |
| clk skew, slow and fast (`check_clock_tree.tcl`) | 0.6 ns | 0.364, 0.157 ns | 0.358, 0.159 ns | 0.443, 0.207 ns |
| clk insertion, slow and fast | 3.0 ns | 2.555, 1.116 ns | 2.492, 1.106 ns | 2.446, 1.130 ns |
| clk tree at the tree stage, skew and insertion, slow; fast | 0.6 ns, 3.0 ns | 0.311, 2.722 ns; 0.214, 1.275 ns | 0.316, 2.697 ns; 0.279, 1.324 ns | the tree is release 1.0's |
| Setup, every mode and corner | +0.10 ns | +0.391 ns | +0.307 ns | +0.084 ns |
| Hold, every mode and corner | +0.04 ns | +0.0789 ns | +0.025 ns, missed (SRAM data input, fast) | +0.024 ns |
| Each rail's worst static drop (`ir_rails.py`) | 8.37 mV | VSS 7.34, VDD 6.48 mV | VSS 7.40, VDD 6.47 mV | VSS 8.37, VDD 7.79 mV |
| Capacitance, slew, fanout | Liberty limits | met (electrical 28 of 28) | one SRAM output at 67.53 fF against 64 fF, buffered since by the load stage | met |
| Spare cells | 2% of the synthesized instances | 700 in 50 groups, 2.01% | 700 in 50 groups, 2.01% | 588, 1.7% |
| Decap | 70.6 pF | 75.6 pF | 75.4 pF | 70.6 pF |
| Utilization over the L, placed and final | 53% placed | 52.67% placed, 53.7% final | 52.66% placed, 53.6% final | 52.8%, 54.6% |
| DRC with the kit's extra rules, LVS, antennas, routing | clean | clean | clean | clean |
| Scan shift, BIST with IDCODE and ID, views read back | pass | pass (8 chains, 10 macros, 3 modes) | pass (8 chains, 10 macros, 3 modes) | pass |
| Sign-off | SIGNOFF PASS with `--record` and `--release` | SIGNOFF PASS with `--record` (30 checks) and `--release` (31) | plain runs only | R20: both |

Every R25 figure comes from release 1.3's record run of revision C and
the own checks of the same `make signoff` (`runs/r25_release.rst`,
sections 6 and 8); the clock network figure from `make
power-breakdown-revc` on that run's power folder, and the spare, decap
and utilization figures from revision C's chain in the same clone.

`runs/r25_revc_layout.png`, the opening picture, is revision C's final
database in release 1.3's clone (run R25, commit c9eb5f1, `make
picture-revc` there), and `runs/r25_ir_vss.png` and `runs/r25_ir_vdd.png`
are its record run's static drop on revision B's colour scale (red at
11.59 mV, `make ir-maps-revc`, `scripts/ir_map.py`). The worst points lie
at (1352, 1380) um on VSS, in the west leg's band north-west of the
inside corner, and at (84, 1588) um on VDD, at the west leg's west edge,
where R23b's lay too (`runs/r23b_ir_vss.png`, `runs/r23b_ir_vdd.png`,
`runs/r23b_revc_layout.png`). Revision B's lay in the south leg, east of
the grid ECO's straps.

The hold miss is the same kind of path as release 1.2's: the flow read it
at +0.073 ns. Sign-off scales the extracted wire capacitance by 0.88 at the
fast corner and the flow scaled it by 1.12 at every corner; on the same
path of R23b's database the flow read +0.088 ns and sign-off +0.0205 ns
(run record R24; R23's first reading, sign-off's derates, was wrong, since
the flow reads the same derates). Revision C's flow now scales by corner
as sign-off does (`flow/maltase_rect_revc/lib/parasitics.tcl`), and read
+0.0205 ns on that path, sign-off's figure.

Release 1.3's run (R25, `runs/r25_release.rst`) built every
configuration in one clean clone: revision A's chains at 8 threads and
revision C's at 7 side by side in one make run. Revision C's chain there
is the first with the parasitics fix; its load stage stopped the first
make on an SRAM output that its own route put over the limit, so the
stage now judges with 10% of margin (c9eb5f1, to which the clone moved
once; no stage input of revision A or B differs). `make -j2 signoff
THREADS=8` then passed the record runs of all five configurations and
kept every stage that the chains had built; `make compare-release-1.2`
read `MANIFEST EQUAL: 16 files`, and the record runs of revisions A and B
wrote their rows of `runs/signoff.csv` unchanged, so revision C's
settings changed nothing of release 1.2. `make -j2 release THREADS=8`
then passed the `--release` runs of all five configurations and wrote the
manifest (`runs/r25_manifest.txt`), whose lines of revisions A and B equal
release 1.2's.

One own check failed inside that make run and passed when run again
alone at the same commit: revision C's clk tree check of the final
database shared its per-corner log names with the tree stage's check of
the same build folder, and under `make -j2` the two ran side by side, so
the final check found two result lines and reported no result. The
check now names its logs after the database (after the release commit;
the script is no stage input).

### Worst setup and hold paths of revision C

From the path excerpts of release 1.3 (`runs/r25_paths/`, `make
report-paths-revc`), which time revision C's final database with the
per-corner parasitics, Liberty and constraints of its record run, one
mode and corner a session; all nine worst slacks equal sign-off's to
0.000 ps.

- Setup, func, slow corner, +0.391 ns: from
  `u_line_right.g_bank[0].u_sram.u_macro/B_DOUT[24]` through the load
  stage's `load_buffer_113983` (`sg13g2_buf_4`, 0.207 ns) to
  `right_bist_b_dout[24]_reg/D`. The SRAM's clock to output takes
  7.843 ns of the 8.058 ns path; its clock arrives at 2.464 ns and the
  register's at 2.035 ns, 0.43 ns earlier. The path is the BIST
  read-back of port B of one line-buffer bank.
- Hold, func and scan capture, fast corner, +0.079 ns: from
  `left_wr_addr[2]_reg/Q` straight into the scan input of
  `u_spline_left.g_bank[0].entry[2][196]_reg` (0.150 ns of data path, no
  cell between them), with the capture clock 0.160 ns after the launch.
  Scan shift reads the same path at +0.079 ns on `tck`.

Clock gating in the RTL is the next power step, outside revision C. At
release 1.2's virus load the register clock pins draw an estimated
13.6 mW of 139.1 mW. Gating the load enables that synthesis left as hold
logic could save an estimated 4.7 mW of it, with 58 gates on 1,443
registers (`make clock-gating`, `doc/clock_gating.rst`, from run R20's
revision B sign-off). The largest groups are the horizontal spline
registers of each eye (112 registers, 0.40 mW each). The virus load is
the worst case for this estimate, so the saving at a typical load is
larger.

## Release 1.2

Release 1.2 hands on revision B, a functional metal-only revision of
release 1.1's database that changes the block's identification (section
Revision B), with its own sign-off configuration
(`signoff/maltase_rect_revb.toml`). Revision A's frozen, grid and spare
configurations are rebuilt and signed off again beside it. It also brings
path excerpts timed on each sign-off run's own parasitics, a power
breakdown at the virus load in the integration notes, a manifest of the
built files for a byte-level compare, and a build that survives a stop.

Run R20 built it in one clone (`/var/cache/maltase_rect/r20`, build folder
beside it), whose build folder was empty at the start, across two sessions
split at make target boundaries, at `THREADS=8` throughout. Record:
`runs/r20_release.rst`.

- First session (25 December, from 22:12): `make spares THREADS=8`,
  revision A's chain to the spare database (frozen chain to 00:45, grid
  chain to 02:50, spare stage to 03:03), and `make signoff-frozen` from
  00:46 (SIGNOFF PASS with `--record`, 29 checks, every own check
  passing). The grid record run started at 02:51 was cut by the session's
  end; having no pass marker, it ran again.
- Second session (26 December, from 03:15): `make check-build` (no step
  cut short), `make compare-release-1.1`, `make revb` (03:17 to 03:31),
  `make -j3 signoff`, which lost revision B's record run to the kernel's
  out-of-memory killer (three full sign-off runs with their DRC passed
  47 GB), then `make -j2 signoff` (04:44 to 06:00, exit 0) and `make -j2
  release` (06:01 to 06:42, exit 0).

The clone was made at commit b7a04ef. Revision B's first sign-off (trial
R19) then failed, and the fix, commit 4b9b488, changes only revision B's
scripts and configuration; the clone was moved to it at 00:39, during the
frozen chain's last ECO stage, before any sign-off or revision B step.
`git diff b7a04ef 4b9b488` on `flow/synth.tcl`, `flow/lib/`, the base
stages' scripts, `constraints/`, `rtl/`, `design.json` and
`scripts/stream_gds.py` is empty, so make's content stamps are those of
4b9b488 for every stage. This departs from building at one commit, and the
record lists it. The code commits made on the main branch during the first
session, a97445d and 18d1ea3, move shared procedures into
`flow/maltase_rect/metal_lib.tcl` and Makefile macros and tidy two
scripts; the clone did not take them. Rerun in the working build, revision
B's final DEF came out byte for byte as R19b's and the rehearsal's DEF and
netlist as R18's, and the path excerpts' summary as before. The one commit
made between the two sessions, a7d807b, changes only this README.

| Configuration | `--record` (`make signoff`) | `--release` (`make release`) |
|---|---|---|
| `maltase_rect` (frozen database) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (record 26 of 26 equal) |
| `maltase_rect_grid` (grid ECO) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (record 26 of 26 equal) |
| `maltase_rect_spare` (spare stage, revision A) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (record 26 of 26 equal) |
| `maltase_rect_revb` (revision B, handed on) | SIGNOFF PASS, 30 checks (`[frozen]` on the spare database: 0 cells changed, 29 nets rerouted, base layers and TopVia1 to TopMetal2 unchanged) | SIGNOFF PASS, 31 checks (record 26 of 26 equal) |

`signoff run --release` leaves out the kit's extra DRC rules on a block of
over 10,000 cells (its note), so they ran in the four `--record` runs of
`make signoff`, in the same clone (862 KLayout rules each, no marker); the
release bars add nothing to DRC. Every own check passed in the make runs:
scan shift through all eight chains and memory BIST on all ten macros on
each final netlist (revision B's bench reading IDCODE 32'h2B5EC0C3 through
the TAP and ID 0x4D520200 through the ring), the clk tree at both corners
on each database and at the tree stage, each rail's drop on the grid,
spare and revision B databases, the floorplan, four-state and latency
checks, the path excerpts on revision B, and revision B's views read back
in all three modes with the used spare cells checked against the patch.
`make check-worktree` found no untracked file.

Revision A equals release 1.1. `make compare-release-1.1` gave `MANIFEST
EQUAL: 12 files`: the synthesized netlist, final DEF, final netlist and
GDS (time stamps cleared) of the frozen, grid and spare configurations
hash as in `runs/r18_manifest.txt`. `git diff ec275ad -- runs/signoff.csv`
adds the 24 rows of `maltase_rect_revb` and changes no row of revision A.
Revision B came out byte for byte as trial R19b's (final DEF and netlist).
`make release` wrote the manifest of all four configurations, committed as
`runs/r20_manifest.txt`; its revision A lines are those of release 1.1's.

## Release 1.1

Release 1.1 adds the spare stage (spare groups and decap on the grid ECO's
final database, handed on), a metal-only ECO rehearsal on a copy of it, a
sign-off configuration for each, one included file of the modes, margins,
crossings, scan insertion and power that every configuration shares (which
gives the grid configuration the setup and hold goals that it lacked), path
excerpts of the database handed on, and a check that the runs leave no
untracked file.

Run R18 built it in a clone whose build folder started empty. The clone
was made at commit 27abea6, where `make grid-eco THREADS=8` rebuilt the
frozen database and the grid ECO to GDS (11:55 to 17:24). The spare stage,
the rehearsal and the checks were committed while that ran, and the clone
followed each commit; none of them changed an input of a stage that had
run, so make's content stamps kept every stage, and the rest ran at
24c69a5: `make signoff-frozen`, then `make -j4 -k signoff-grid
signoff-spare views-check metal-eco`, which are `make signoff`'s targets,
and `make release`'s three commands, each started when its record run had
ended. Record: `runs/r18_release.rst`.

| Configuration | `--record` | `--release` |
|---|---|---|
| `maltase_rect` (frozen database) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (record 26 of 26 equal) |
| `maltase_rect_grid` (grid ECO) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (record 26 of 26 equal) |
| `maltase_rect_spare` (spare stage, handed on) | SIGNOFF PASS, 30 checks (`[frozen]` on the grid ECO's database) | SIGNOFF PASS, 31 checks (record 26 of 26 equal) |
| `maltase_rect_metal_eco` (rehearsal, not handed on) | SIGNOFF PASS, 30 checks (a first plain run failed only the record check, for want of a row) | not run (outside the release bars) |

Every own check passed in those make runs: scan shift through all eight
chains and memory BIST on all ten macros on each final netlist, the clk
tree at both corners on each database and at the tree stage, each rail's
drop against the grid ECO's goal on the grid and spare databases, the
floorplan, four-state and latency checks, the path excerpts, and the
spare database's views read back in all three modes, spare cells included.
The grid ECO's figures equal R17's, and the record runs added rows only for
the spare and rehearsal configurations to `runs/signoff.csv`.
`signoff/pending` is empty.

## Release 1.0

Run R17 built release 1.0 from a clean checkout: a clone of commit 5da2513 with an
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
and none of the runs since called for an RTL change. Revision B's
identification values are not an edit of `rtl/`: they are the patch
`eco/revision_b_rtl.patch`, with `eco/revision_b_bench.patch` for the
benches, which make applies to a copy (`make revb-source`, in
`build/maltase_rect_revb/source`). `rtl/`, `tb/`, `model/` and
`design.json` stay revision A's. A later RTL change needs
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

The revision C column comes from run R25, the release 1.3 build in a
clean clone (section Revision C), built at commit c9eb5f1: its record run
of revision C and the own checks of the same make run (revision C's
targets, named `-revc`), by the sources that the last column names. Every
other figure comes from run R20, the release 1.2 build in a clean clone
(section Release 1.2), built at commit 4b9b488; R25 rebuilt those four
configurations byte for byte (`make compare-release-1.2`, 16 files) and
their R25 record runs wrote the same figures. "Sign-off" is the
`signoff` command's own figure from a `--record` run; the own checks ran
in the same make runs. Revision A's figures equal release 1.1's (run
R18), whose files R20 rebuilt byte for byte. Records:
`runs/r25_release.rst`, `runs/r20_release.rst`, run table
`runs/index.rst`, recorded figures `runs/signoff.csv`.

| Target (specification) | Limit | Revision C, handed on | Revision B | Spare stage (revision A) | Grid ECO | Frozen database | Run, source |
|---|---|---|---|---|---|---|---|
| Function, all bench runs | pass | 11 of 11 pass, with revision C's IDCODE and ID | 11 of 11 pass, with revision B's IDCODE and ID | 11 of 11 | same | same | R20 sign-off (bench) and CI |
| Gate-level simulation | pass | pass | pass | pass | pass | pass | R20 sign-off (gatesim) |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control (the same 2 survivors) | 29 of 30, 19 of 20 control (2 survivors) | same | same | same | R20 sign-off and CI |
| Coverage, lines and branches | 90% | 97.5%, 95.5% | 97.5%, 95.5% | same | same | same | R20 sign-off and CI |
| Fill of a frame pair (cycles) | 12,800 | 7,697 (H = 12) | 7,697 (H = 12) | same | same | same | R20 sign-off (goals) |
| Latency, edge 0 to port (cycles) | 7 | 7 | 7 | 7 | same | same | R20 `scripts/check_latency.sh` and CI |
| Pairs after a fall of `match_ready` | 8 | 8 | 8 | 8 | 8 | 8 | R20 sign-off (bench) |
| Instances after synthesis, WEIGHT_BITS = 5 | about 31,000 | 34,857 (its own synthesis) | 33,667 | 33,668 | 33,668 | 33,668 | R20 sign-off (size) |
| Outline, bounding box | 8,935,000 um2 | 8,934,503 um2 | 8,934,503 um2 | same | same | same | R20 sign-off (goals) |
| Utilization over the L after placement | 53% | 52.67% (50 spare groups placed) | 52.8% (the placement is the frozen one) | same | same | 52.8% | R20 `scripts/check_floorplan.tcl`, and CI |
| Setup, every mode and corner, 5% OCV | +0.05 ns | +0.391 ns (func slow; goal +0.10 ns) | +0.084 ns (func slow) | +0.084 ns | +0.092 ns | +0.103 ns | R20 sign-off |
| Hold, every mode and corner | +0.02 ns | +0.0789 ns (func and scan capture fast; goal +0.04 ns) | +0.024 ns (func and scan capture fast) | +0.024 ns | +0.024 ns | +0.034 ns | R20 sign-off |
| Port skew at the port registers | sign-off bars (clk 0.5 ns) | 0.178 ns | 0.272 ns, clk, slow | 0.272 ns | 0.272 ns | 0.269 ns | R20 sign-off |
| clk skew, every sink (nominal) | 0.6 ns (0.5 ns aimed) | 0.364 ns slow, 0.157 ns fast | 0.443 ns slow, 0.207 ns fast | 0.443, 0.207 ns | 0.437, 0.202 ns | 0.425, 0.191 ns | R20 `scripts/check_clock_tree.tcl` |
| clk insertion delay (late derate) | 3.0 ns (2.8 ns aimed) | 2.555 ns slow, 1.116 ns fast | 2.446 ns slow, 1.130 ns fast | 2.446, 1.130 ns | 2.433, 1.117 ns | 2.426, 1.110 ns | R20 `scripts/check_clock_tree.tcl` |
| clk tree before routing (tree stage, global route) | 0.6 ns, 3.0 ns | skew 0.311 ns, insertion 2.722 ns slow; 0.214, 1.275 ns fast (`4_6_decap`) | the tree is the frozen one | same | same | skew 0.355 ns, insertion 2.653 ns slow; 0.184, 1.218 ns fast | R20 `make check-clock-stage` |
| Clock-pin slew, typical | 150 ps | 104 ps | 101 ps | 101 ps | 101 ps | 104 ps | R20 sign-off |
| Slew, capacitance, fanout | Liberty limits | met | met | met | met | met | R20 sign-off |
| Static IR drop at the virus run's power | 1.6% | 0.612% (7.34 mV) on VSS, 0.540% (6.48 mV) on VDD | 0.697% (8.37 mV) on VSS, 0.649% (7.79 mV) on VDD | same | 0.698% (8.38 mV) VSS | 0.966% (11.59 mV) VSS | R20 sign-off and `scripts/ir_rails.py` |
| Grid ECO goal: each rail's worst drop at most 3/4 of the frozen figure | 8.69 mV | revision C's goal of 8.37 mV, grid built in: VSS 7.34 mV, VDD 6.48 mV | VSS 8.37 mV, VDD 7.79 mV | VSS 8.37 mV, VDD 7.79 mV | VSS 8.38 mV, VDD 7.76 mV | (reference) | R20 `scripts/ir_rails.py` |
| Hand-off views read back | pass | pass in all three modes, 700 free spare cells on their tie nets | pass in all three modes, used and free spare cells checked | not built in R20 (R18: pass) | not built (R17: pass) | not built | R20 `make views-check` |
| Power at the virus load | | 128.27 mW (leakage 18.1 uW; goal 131.0 mW) | 139.14 mW (leakage 19.4 uW) | 139.14 mW (19.4 uW) | 139.13 mW (17.8 uW) | 139.05 mW | R20 sign-off |
| Routing violations, antennas | 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | R20 sign-off |
| DRC, LVS | clean | clean (DRC with the kit's extra rules) | clean (DRC with the kit's extra rules) | clean (extra rules) | clean (extra rules) | clean (extra rules) | R20 sign-off |
| Crossings | every one listed | all matched | all matched | all matched | all matched | all matched | R20 sign-off |
| Scan shift through every chain | pass | 8 of 8 chains | 8 of 8 chains | 8 of 8 | 8 of 8 | 8 of 8 | R20 `scripts/check_scan_shift.sh` |
| Memory BIST on the final netlist | every macro passes | 10 of 10, IDCODE 32'h3B5EC0C3 and ID 0x4D520300 read | 10 of 10, IDCODE 32'h2B5EC0C3 and ID 0x4D520200 read | 10 of 10 | 10 of 10 | 10 of 10 | R20 `scripts/check_bist.sh` |
| Frozen against the start database | kept | revision B's final database: ports, pins, pin order and outline unchanged (4 of 4) | spare database's: no cell added, moved, resized or removed, 29 nets rerouted, base layers and masks from TopVia1 up unchanged | grid ECO's: 588 cells added (spares), none moved, resized or removed, 196 nets rerouted | frozen database's: 8 cells added, 2 resized, 61 moved (listed) | | R20 sign-off (frozen) |

The IR figures rest on the kit's single-value SRAM power and the write power
added for a write in every cycle of each line-buffer bank, so they are
estimates in that part. The IR maps of the virus run, on one colour scale
(red at 11.59 mV), are `runs/r25_ir_vss.png` and `runs/r25_ir_vdd.png`
(revision C, from R25's record run, `make ir-maps-revc`), `runs/r20_ir_vss.png` and `runs/r20_ir_vdd.png`
(revision B, from R20's record run, `scripts/ir_map.py --red-mv 11.59`),
`runs/r18_ir_vss.png` and `runs/r18_ir_vdd.png`
(spare stage), `runs/r17_ir_vss.png` and `runs/r17_ir_vdd.png` (grid ECO,
which R18 rebuilt with the same figures) and `runs/r13b_ir_vss.png` and
`runs/r13b_ir_vdd.png` (frozen database), drawn by `scripts/ir_map.py` from
the sign-off voltages. The path excerpts (`make report-paths`, `scripts/report_paths.tcl`) time
the database handed on with the parasitics, Liberty and constraints of its
own sign-off run, one mode and corner a session, and compare each worst
slack with the sign-off's figure. `runs/r25_paths/` holds them for
revision C, made by `make signoff` in run R25 from its revision C record
run (`make report-paths-revc`): all nine worst slacks equal sign-off's to
0.000 ps, setup +0.391 ns at slow and hold +0.079 ns at fast (section
Revision C). `runs/r20_paths/` holds them for
revision B, made by `make signoff` in run R20 from its revision B record
run: all nine worst slacks equal sign-off's to 0.000 ps, the hold slack at
fast +0.024 ns. `runs/r18_paths_signoff/` holds them for release 1.1's
spare database, made at commit b7a04ef from run R18's sign-off folder
(also equal to sign-off's). R18's own excerpts (`runs/r18_paths/`) read
the flow's single SPEF scaled by 1.12 and gave +0.052 ns there.

## Worst setup path of release 1.1

The worst setup path of release 1.1 (run R18, func mode, slow corner) runs
from `ready_q_reg` to `left_src_x[4]_reg/D` with +0.084 ns, in sign-off's
setup report and in the path excerpts alike (`runs/r18_paths/setup_func_slow.rpt`).
Revision B of release 1.2 keeps it with the same slack, as its excerpt from
run R20's sign-off parasitics shows (`runs/r20_paths/setup_func_slow.rpt`).
`ready_q` is the registered `match_ready` that advances `u_issue` and both
spline units. Synthesis merged the `f_valid` registers of the two spline units
with that of `u_issue`, so one NAND2 and one
inverter (`_33412_`, `_48131_`) build the position load enable of both eyes. The
enable reaches 70 gate inputs, 27 in the west leg, 15 in the corner square and
28 in the south leg, and its inverter is placed at (2360, 953) um, beside the
right eye's position registers. The path starts in the corner square at
(1285, 650) um, runs out to that inverter and back, and ends above the lower left banks at
(1309, 1436) um. It crosses the row of those banks five times and covers about
8,400 um from cell to cell, against 811 um in a straight line. Its 24 buffers
are all from `repair_design` (18 long-wire, 4 fanout and 2 maximum-length
buffers, none for hold), inserted 11 at placement, 5 at the tree stage and 8
at routing, and they take 5.7 ns of the 8.4 ns data path.

The last crossing is the register's own load mux. `_48228_`
(`sg13g2_nand3_1`) is placed with the left spline's arithmetic below the
banks and drives 443 um of Metal5 to the first long-wire buffer, 120 fF at
1.634 ns of slew for 1.377 ns. The kit has no stronger NAND3, so
`repair_timing` cannot size it up, and no cell of the path is dont_touch.
`repair_design` works to the Liberty limits less its 10% margins (2.257 ns and
270 fF for this cell), because the flow constraints set no transition limit of
their own, and the net meets them. Until the grid ECO the path kept +0.32 ns
or more, well above the setup margins of repair (0.10 ns after the tree,
0.08 ns in the ECO rounds). The grid ECO's straps and the reroute of the
2,631 nets that they blocked put `u_spline_left.bank_head[104]` beside the
nand3's wire with 20 fF of coupling, which raised the load from 103 to 123 fF
and cost the path 0.21 ns. Round 9_5 then
found this path as its only endpoint under 0.08 ns, gained 0.045 ns by a pin
swap on `_33412_` and stopped at +0.081 ns. Round 9_7 saw +0.092 ns and left
it, and the spare stage, which does not repair, lost 8 ps on the clk trunk.
The table below gives the nand3 and the path at each stage, timed again on
the stage databases of R18 with the flow's own parasitics (its estimate at
`3_place` and `4_cts`, its extraction from `5_route` on).

| Stage | Load of `_48228_` (fF) | Slew (ns) | Delay (ns) | Path slack (ns) | Worst of the block (ns) |
|---|---|---|---|---|---|
| `3_place` (ideal clocks) | 95.7 | 1.306 | 1.177 | +1.521 | -0.056 |
| `4_cts` | 95.8 | 1.307 | 1.179 | +1.134 | +0.052 |
| `5_route` | 103.2 | 1.406 | 1.206 | +0.377 | +0.212 |
| Frozen final | 103.0 | 1.405 | 1.199 | +0.438 | +0.103 |
| `9_1_grid` | 123.2 | 1.672 | 1.404 | +0.225 | +0.029 |
| `9_2_grid_repair` | 121.0 | 1.643 | 1.384 | +0.089 | +0.089 |
| `9_4_grid_shift` | 120.4 | 1.634 | 1.379 | +0.036 | +0.036 |
| `9_5_grid_final` | 120.3 | 1.634 | 1.377 | +0.092 | +0.092 |
| Spare stage, handed on | 120.3 | 1.634 | 1.377 | +0.084 | +0.084 |

At nominal delay the launch clock reaches `ready_q_reg` 0.103 ns after the
capture clock reaches `left_src_x[4]_reg` (2.292 ns against 2.189 ns). The 5%
derates widen this to 0.327 ns, and clock reconvergence pessimism removal
returns 0.066 ns of it at `clk_trunk_hub`, where the branches part. The launch
register hangs on tap `clk_tap_corner_3`, behind two corner repeaters, five
balance buffers and a tree one level deeper, because the balance stage split
the tap's root net behind an extra `sg13g2_buf_16`. The capture register hangs
on `clk_tap_west_1`, behind three west repeaters and four balance buffers. The
longer west trunk (0.144 ns) does not make up for the fifth balance buffer
(0.124 ns) and the extra level (0.118 ns). The balance stage rounds each
group's delay to whole buffers, and `clk_tap_corner_3` was rounded up from
4.52 to 5 buffers and ended as the latest of the 24 groups, 0.142 ns above
the 2.778 ns target (`build/maltase_rect/logs/4_2_balance.log`).

What-ifs on a copy of sign-off's slow session, with no database changed, give
these path slacks: +1.239 ns with an `sg13g2_buf_4` beside the nand3 taking
over its wire (+1.086 ns with an `sg13g2_buf_2`), +0.695 ns with the three
`sg13g2_buf_1` fanout buffers at `sg13g2_buf_4` (+0.535 ns at
`sg13g2_buf_2`), +1.849 ns with both, and +0.218 ns with one balance buffer
fewer on `clk_tap_corner_3`. With both sizing changes the worst setup of the
block becomes +0.208 ns (`u_mbist.g_line_compare[4].u_compare.byte_mismatch[3]_reg/D`),
and func hold stays at +0.151 ns slow in every case and at +0.024 ns fast in
the four cases timed there. The
scan modes and the tree's skew were not timed again.

Repair left the minimum-size gate there because nothing made it act: the
kit has no stronger NAND3, the net met the slew and capacitance limits that
repair works to, and the path stayed above the repair margins until the grid
ECO's reroute, whose last rounds stopped at the margin. The next base
revision can keep each eye's `f_valid` register and load enable apart in synthesis, so
that each enable is built beside its own registers. It can give
`repair_design` a transition limit for data nets in the flow constraints,
while sign-off keeps the Liberty limits (1.0 ns would flag 136 drivers of this
database, the nand3 among them). It can raise `eco_setup_margin` above
0.08 ns, so that the last rounds do not stop at the margin, and let the
balance stage round down where a group would end above its target. A
metal-only revision can resize none of these cells. It can only splice a
spare `sg13g2_buf_2` at the nand3, and the nearest, in `spare_g024` at
(1375, 875) um, stands about 150 um away, which was not timed.

## Spare cells and decap

The spare stage (`make spares`, `flow/maltase_rect/spares.tcl`) places spare
groups and decap in free sites of the grid ECO's final database without
moving any of its cells, routes the tie nets and the clk trunk's nets, and
fills. A group holds two flip-flops with asynchronous reset, two inverters,
two NAND2, two NOR2, an AND-OR, an XOR2, a MUX2 and a buffer, with one low
and one high tie cell (14 cells). Its inputs are tied to its own tie cells,
its outputs are open, its flip-flops sit in reset on a stopped clock and on
no scan chain, and every spare and decap cell is fixed and dont_touch. The
group centres stand on a 250 um lattice over both legs and the corner
square, clear of the macros, the die edge, the clk trunk and the mouths of
the gap between the lower left banks. The specification's floorplan section
gives the rules, and the integration notes list every group
(`doc/spare_groups.rst`, generated by `scripts/spare_table.py`) with a
picture of the groups over the layout (`runs/r18_spares.png`).

In run R18 (and again, byte for byte, in R20) the stage placed 42 groups (588 cells, 8,992 um2) and 2,260 decap cells (547 `sg13g2_decap_4` and 1,713
`sg13g2_decap_8`, 25,726 um2, 70.6 pF by the kit's transistor netlist and
typical models, 1.57 uW of leakage at the typical corner) beside the clk
trunk's buffers and taps, the clock gates and the clock buffers of the two
hot areas of the virus IR maps. 249 sites within Metal1 reach of a routed
signal net kept their filler (`runs/r18_decap_skipped.txt`). The 588 spare
cells are 1.2% of the placed cells before the stage and 1.7% of the
synthesized cells, below the 2% (some 700 cells) asked for: the pitch was
set from a trial on the placed database, where the 250 um lattice gave 47
groups, and on the routed database the trunk and the macros' clearance left
42. A 150 um lattice, the pitch first asked for, would have held some 160
groups, 6% of the instances, so the pitch was widened instead.

## Metal-only ECO rehearsal

`make metal-eco` (outside CI) replaces one data buffer by a spare inverter
pair on a copy of the spare stage's database, in metal alone, and judges it
with `signoff/maltase_rect_metal_eco.toml`, whose `[frozen]` table keeps the
base layers, logic, ports, pins, pin order and outline and holds every mask
above Metal3. The buffer's output is opened, the pair takes its input and
its load, and the router routes only the four changed nets, on Metal2 and
Metal3, while every other signal net is held as special wiring in a session
read from DEF (`flow/maltase_rect/metal_eco.tcl`, `scripts/splice_def.py`).

| Figure | Run R18 |
|---|---|
| Buffer replaced | `wire3064` (`sg13g2_buf_4`), driving `u_line_left.g_bank[2]` `A_ADDR[5]` |
| Spare pair | `spare_g034_inv_1_0` and `_1_1`, 24.7 um away |
| Nets rerouted | 4: `net3065` (input), `net3064` (output), `eco_wire3064_pair` (new), `spare_g034_low` (tie) |
| Masks changed | Metal1, Via1, Metal2, Via2, Metal3; every other wire and every cell as before |
| Slack through the changed path (flow extraction, func) | setup 7.069 to 6.576 ns, hold 0.526 to 0.681 ns |
| Worst slack of the block (flow extraction, func) | unchanged: setup +0.084 ns slow, hold +0.052 ns fast |
| Time of the patch | 9.0 min in three sessions (2.4 edit, 2.5 route, 4.1 check, save and extraction); the splice and the GDS not timed |
| Sign-off | SIGNOFF PASS, 30 checks with `--record`; frozen table: base layers, logic, ports, pins, pin order, outline and every mask from Via3 up kept, 4 nets rerouted |
| Rerun with the shared procedures of `metal_lib.tcl` (working build, four threads) | final DEF and netlist byte for byte equal to R18's |

## Revision B

Revision B changes the block's identification and nothing else, in metal
alone, with the spare groups: the ring's ID register (0x0000) reads
0x4D520200 and the TAP's IDCODE 32'h2B5EC0C3, where revision A reads
0x4D520100 and 32'h1B5EC0C3 (interface document, section 5.4). Its RTL and
bench changes are `eco/revision_b_rtl.patch` and `eco/revision_b_bench.patch`,
which `make revb-source` applies to a copy with its own design JSON. The
bench patch expects the new values in the top-level testbench and adds a
read of ID through the ring to the gate-level BIST bench, which already
reads IDCODE through the TAP.

`make revb` makes the patch by script, on a copy of the spare stage's final
database in `build/maltase_rect_revb`. `flow/generic.tcl` writes both
revisions' generic gate netlists, in which each register's next state is
the function of its D pin. `scripts/eco_patch.py` takes a register whose D
cone is built alike in both as unchanged and compares every other one
exactly, by decision diagrams over the registers' states and the inputs.
For each changed bit it finds the condition, the difference of the two next
states, as the AND of at most three nets of the layout netlist in the D
pin's fan-in, and it stops with an error where there is none. It takes no
net whose driver would pass the kit's fanout limit of 8 with the loads that
the patch adds, and prefers nets that the base layout wires on Metal3 and
below, since rerouting a higher net would change those masks. A bit from 0 to 1
takes old D OR condition through an `a21o`, one from 1 to 0 old D AND NOT
condition through NAND2 gates and an inverter, and a cell that two changes
would make alike is shared. `flow/maltase_rect/revision_eco.tcl` then wires
the nearest free spare cells within 200 um into each D net (it stops where
none is in reach), taking within a group the cells with the least wiring
above Metal3 beside them, and routes only the changed nets on Metal2 and
Metal3 with every other net held, as the rehearsal does. The router checks
spacing to held wiring by that wiring's rules, so the finish session runs
its checker again with every net as plain wiring. A held signal net in a
violation of either check is freed and routed with the changed nets in the
next round, and the next round keeps out of a violation's box on a supply
net; the make target allows ten rounds. A freed net that ran on Metal4 or
Metal5 is routed again on Metal2 and Metal3, so the configuration's frozen
table holds only the masks above Metal5, and the record names the masks
that changed.
No cell is added, moved or resized and no fill changes; the last session
checks both.

Run R19 made revision B on release 1.1's spare database (run R18's build)
in the working build, at four threads. Its sign-off failed on fanout (two
condition nets' drivers at 10 and 9 against 8) and on three Metal2 spacings
of 0.2 um to held nets (routing and DRC), and its patch freed only nets on
Metal3 and below (design review R39 and R40). Run R19b is the same with the
fanout budget, the finish session's check and the freed nets' rounds, at
the scripts of the commit that documents it. The table gives R19b. Record:
`runs/r19_revision_b.rst`, with the patch and the ECO report of each run.

Release 1.2's run R20 made revision B again by `make revb`, on the spare
database that it had rebuilt, at eight threads and commit 4b9b488. Its
patch, final DEF and final netlist are byte for byte R19b's, so every
layout figure of the table stands for R20. R20 differs in the time (14.4
min: 54 s for the sources, generic netlists and patch, 70 s edit, 510 s in
three route rounds, 213 s in two finish sessions, 8 s stream) and in the
sign-off: SIGNOFF PASS with `--record`, 30 checks, and SIGNOFF PASS with
`--release`, 31 checks (record 26 of 26 equal) (section Release 1.2). R20's patch and ECO report are
`runs/r20_revb_patch.txt` and `runs/r20_revb_eco.rpt`; record
`runs/r20_release.rst`.

| Figure | Run R19b |
|---|---|
| Registers compared | 6,633 points (6,595 registers and 38 outputs), 6,629 built alike, 4 compared exactly, 4 changed |
| `u_ring.read_data[8]`, 1 to 0 | condition `_13146_` and not `net247` and not `u_ring.address_low[3]` (a local read of 0x0000); `spare_g010` NOR2, two NAND2, inverter |
| `u_ring.read_data[9]`, 0 to 1 | the same condition, sharing the NOR2; `spare_g010` a21o |
| `u_tap.data_shift[28]`, 1 to 0 | condition not `_19621_` and not `net3673` (Capture-DR with IDCODE selected); `spare_g007` NOR2, two inverters, NAND2 |
| `u_tap.data_shift[29]`, 0 to 1 | the same condition, sharing the NOR2; `spare_g007` a21o |
| Spare cells used | 10 of 588, in 2 groups, 67 to 136 um from the register each one patches |
| Nets rerouted | 29: the 4 old D nets, 10 new nets, 5 condition nets, 4 tie nets and 6 held nets freed for rounds 2 and 3 (`net1511`, `net3856`, `u_tap.data_shift[2]`, `_19641_`, `net7455`, `_13147_`) |
| Masks changed | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 (`_19641_`, a freed net, ran on Metal4); Via4 and up as before, and every cell |
| Slack at the patched D pins (flow extraction, setup slow, hold fast) | `read_data[8]` 3.354 to 2.607 ns and 0.276 to 0.459 ns; `read_data[9]` 3.392 to 2.568 and 0.260 to 0.407; `data_shift[28]` 46.193 to 45.751 and 0.271 to 0.366; `data_shift[29]` 46.131 to 45.762 and 0.272 to 0.390 ns |
| Worst slack of the block (flow extraction) | unchanged: setup +0.084 ns slow, hold +0.052 ns fast |
| Time of the patch | about 16 min at four threads: about 1 min for the two generic netlists and the patch, 1.2 min edit, 10.3 min in three route rounds, 3.6 min in two finish sessions (the first found three spacings), and seconds for the splice and the stream |
| Sign-off, `maltase_rect_revb` (plain run, R19b) | 30 checks pass, SIGNOFF FAIL only on the record check, which has no row for the configuration until a `--record` run (R20); frozen: 0 cells added, removed, resized or moved, 29 nets rerouted, masks from TopVia1 up held; equiv with revision B's synthesis and rtl with its RTL pass |
| Targets on the revision B database (R19b) | setup +0.084 ns, hold +0.024 ns (sign-off, every mode and corner); clk skew 0.443 / 0.207 ns and insertion 2.446 / 1.130 ns slow / fast (`check-clock-tree-revb`); drop VSS 8.37 mV, VDD 7.79 mV against 8.69 mV (`check-ir-rails-revb`); DRC with the kit's extra rules, LVS, antennas and routing clean; power 139.14 mW |
| Own checks (R19b) | scan shift 8 of 8 chains; BIST 10 of 10 with revision B's bench, which reads IDCODE 32'h2B5EC0C3 through the TAP and ID 0x4D520200 through the ring; views read back in all three modes, 578 spare cells tied and the 10 used ones wired as the patch lists them |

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

- The hold slack of the grid ECO's, the spare stage's and revision B's
  databases, +0.024 ns against +0.02 ns, leaves little margin for the
  chip's own clocking. Revision C, which release 1.3 hands on, holds
  +0.0789 ns.
- Revision A's and B's spare groups come to 588 cells, 1.2% of the placed
  cells and 1.7% of the synthesized ones, short of the 2% (some 700 cells)
  asked for (revision C's come to 700, 2.01%), on a
  250 um lattice instead of the 150 um first asked for (section Spare cells
  and decap). Three of the six lattice points in the west leg's channel
  have no group: two fall in the keepouts of the gap's mouth and the clk
  trunk, and one, in the dense band at (1163, 1413) um, found no room within
  30 um.
- Release 1.2's clone moved once, from b7a04ef to 4b9b488, while revision
  A's frozen chain ran, because revision B's trial sign-off failed after the
  chain had begun (section Release 1.2); no input of a stage that had run
  changed, and revision A's files equal release 1.1's byte for byte. In
  R20, `make signoff` ran three times: in the first session its frozen
  target (`make signoff-frozen`) and a grid target cut by the session's
  end, in the second at `-j3`, which lost revision B's record run to the
  out-of-memory killer, and then at `-j2` to the end. The pass markers kept
  every finished sign-off run; the own checks have no marker and ran again
  each time. At 4b9b488 the Makefile passed no `-j` to `signoff run`, so
  each run took the command's default core count; from a33850f it passes
  `-j $(THREADS)` (design review R41). A full revision B
  run at `-j 8` in the working build, on a database byte for byte R20's,
  took 54 min with a 7.9 GB peak process and gave every figure of R20's
  record run but the simulation time, SIGNOFF PASS with 31 checks (record
  included).
- At 4b9b488, `make check-build` printed `0 steps finished` on a whole
  build: the stray mover removes a finished step's start marker, and the
  script counted finished steps by their start markers. It found and
  removed cut steps all the same. From 3d55250 it counts
  done markers (R20's frozen log folder: 47 steps finished, 0 cut short; a
  folder with one start marker and no done marker: 1 cut short, its target
  removed).
- Revision B's patch finds each condition as the AND of at most three nets
  of the D pin's fan-in (four registers and two conditions here); a change
  that needs a wider condition, a new register or a combinational output
  stops the script. The comparison of generic netlists takes a flip-flop
  that resets to 1 as the kit's reset-to-0 flip-flop between inverters, as
  `dfflibmap` maps it; the layout's D functions are checked against that
  reading for every patched register, and sign-off's equiv proves the
  whole netlist.
- Revision B's route freed six held nets (`net1511`, `net3856`,
  `u_tap.data_shift[2]`, `_19641_`, `net7455`, `_13147_`) that blocked it
  or stood too close, so their wiring changed although their connections
  did not. `_19641_` ran on Metal4, so revision B changes Metal1 to Metal4
  and Via1 to Via3, one metal mask more than the patch's own nets need.
  The reach that the spare table gives is the distance to the furthest
  driver of the nets a cell reads; the ECO report gives each cell's
  distance to the register it patches.
- The router checks the changed nets against held special wiring with the
  rules of that wiring, so it misses width-dependent spacings (R19's three
  Metal2 faults); the finish session's check with every net as plain
  wiring finds them and frees the nets for another round. Keep-outs around
  held nets wired above Metal3 were tried instead and failed: they covered
  the condition nets' own pin access (design review R40).
- At 4b9b488, the commit that release 1.2 was built at, the views check
  prints its summary line of used spare cells even after a used cell's
  wiring missed (the miss and the FAIL verdict stand); from a97445d it
  prints it only when the spare checks found nothing.
- The power breakdown's share of the register clock pins is an estimate from
  the Liberty clock-pin energy at the clock's activity, fitted to
  sign-off's figures on the registers whose only toggling pin is the clock.
  The timer appears to add the unconditioned clock-pin table on top of the
  conditional ones (21.6 fJ against 10.7 fJ a transition), so the 13.6 mW
  may be twice the physical figure; the breakdown follows the sign-off's
  convention.
- `make check-build` covers the OpenROAD sessions and the sign-off runs;
  a Yosys step or a stream cut by a stop is redone only if its output is
  missing, and the synthesis writes its netlist under its own name.
- A repair round on the grid database can stop with RSZ-0074 (no complete
  global route for one fanout net near a swapped gate) when it must rebuffer
  that path (design review R27). R17's rounds had no violation there and did
  not meet it; its cause is not found. Loaded for an ECO, 126 nets of the
  frozen database and 129 of the grid's lack a global route to one pin,
  so their estimates in a repair round are short; their routed wires are
  whole (sign-off routing and LVS).
- Every ECO round of the frozen and grid chains reroutes the same 36 nets
  whose short jogs at macro and port pins the router can not read back
  (DRT-1010); the spare stage met none.
- OpenROAD's repair still writes congestion files with binary names into
  the working folder (design review R31). The Makefile moves them into each
  stage's log folder and `make signoff` ends with `make check-worktree`; in
  R18 the frozen and grid chains ran under the Makefile of 27abea6, before
  that change, and their ten files were moved into the build folder by hand
  before the check.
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
- A later ECO that calls `remove_fillers` keeps the decap cells only while
  they are fixed and dont_touch, as the spare stage leaves them: a placed
  dont_touch decap stops it (ODB-0362), and a placed decap that is not
  dont_touch is removed with the fill.
- Repeated code: the rehearsal and revision B share their wire-shape walk,
  wire digests, copy to special wiring, comparison with the start and
  timing lines in `flow/maltase_rect/metal_lib.tcl`, and the Makefile's GDS
  streaming and every database's own checks are one macro each. What stays
  repeated lies in base stage inputs, which a change would rebuild: the
  wire-shape walk of `spares.tcl` (`net_shapes`) and `grid_eco.tcl`
  (`nets_near`), and the reading of the design in `flow/synth.tcl`, which
  `flow/generic.tcl` repeats up to the mapping. Their merge waits for the
  next base revision.
- The block carries no metal or Activ fill, and sign-off's DRC notes in
  every run that density was not checked; density fill is left to the
  chip (integration notes, section 7).
- The decap capacitance is that of the kit's transistor netlist with its
  typical models; the kit gives no figure, and the well junction and the
  wiring are left out.
- Revision C repeats code of revision A rather than change files that
  revision A's stages read, since a merge would rebuild revision A, which
  release 1.3 must repeat byte for byte. Its synthesis script is revision
  A's with two steps added, and its placement, repair, hold, route and ECO
  scripts are revision A's with their settings and limits. Its spare
  procedures repeat the free-site search of revision A's spare stage
  (`free_spans`, `take_span`), its decap stage that stage's decap
  placement, its spare settings revision A's group contents, and
  `trunk_path` the path search of `trunk_points` in `flow/lib/clocks.tcl`,
  returning the path's corners rather than its repeater points. Its load
  stage does what revision A's slew stage does, for capacitance too, at
  the driver pin, and both run in its chain. Its `set_parasitics` and
  `extract_routed` (`flow/maltase_rect_revc/lib/parasitics.tcl`) repeat
  revision A's in `flow/lib/stage.tcl` with a scale for each corner, and
  its load stage widens the first check's margin by changing that scale
  for one extraction and setting it back (so the stage's
  `6_9_loads_routed.*.spef` carry the 10% margin), where an argument of
  `extract_routed` would be plainer; a change to that file rebuilds
  revision C's chain, which release 1.3 hands on. The merge into shared
  files waits for the next base revision of revision A's flow.
- Revision C's repair transition limit of 1.0 ns applies from the tree
  stage on, not at placement, since the placement's area sets the room
  for the spare groups under 53% over the L.
- Revision C missed its hold goal on R23b's databases (+0.025 and
  +0.020 ns against +0.04 ns). The cause (the fast corner's capacitance
  scale, run R24) is fixed; release 1.3's record run read +0.0789 ns.
- Release 1.3's clone moved once, from f3d36df to c9eb5f1, after revision
  C's load stage had stopped the first make run; no input of a revision A
  or B stage differs between the two, and revision A's and B's files equal
  release 1.2's (16 of 16).
- At c9eb5f1, the commit that release 1.3 was built at, the clk tree check
  names its per-corner logs and SPEFs by corner alone, so the checks of
  the tree stage's and the final database of one build folder overwrite
  each other's when make runs them side by side. In R25 this failed
  revision C's final check inside `make -j2 signoff`, and both checks
  passed when run again one after the other. Later commits name the files
  after the database.
- The clk tree check extracts a routed database with revision A's wire
  capacitance scale of 1.12 at both corners, where sign-off scales by 0.88
  at the fast corner, so its fast skew and insertion are read on heavier
  wires than sign-off's. Its figures stay comparable with every earlier
  release's, which it measured the same way.
- R23b's chain ran with the stage inputs of commit b63172b. Later commits
  change comments in revision C's synthesis and tree scripts and add
  `WEIGHT_BITS` to revision C's stamps, which reruns its chain but changes
  no command.
- Revision C's spare groups stand on a lattice predicted before the clk
  trunk exists, from the placed sinks by the tree stage's rules, so a
  group can end closer to the trunk than the 25 um clearance.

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
revision B's and revision C's sources from `eco/` and `signoff run
signoff/maltase_rect_revb.toml --only lock,design,bench` and `signoff run
signoff/maltase_rect_revc.toml --only lock,design,bench` on them,
`signoff run signoff/maltase_rect.toml --only lock,design,bench,coverage,mutants`,
revision A's and revision C's flows through placement with the floorplan
check, and `signoff run --early` on revision A's placed database, and
closes with a line `N passed, N failed`.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`,
`finish` (GDS), `grid-eco` and `signoff-grid`, `spares` and `signoff-spare`,
`revb-source` (revision B's patched sources), `revb` (revision B's
metal-only patch) and `signoff-revb`, `views` (LEF abstract, Liberty and SPEF per
corner, SDC per mode, netlist, from revision C's database at this
commit; release 1.2's came from revision B's),
`views-check` (reads every view back), `check-build` (after a stop),
`manifest` and `compare-release-1.1`, `power-breakdown` and `spare-table
RUN=...` (generated tables of the integration notes), `picture-revb`,
`check-clock-stage TREE_STAGE=4_cts` (the clk tree before routing, on a
global route), `report-paths` (path excerpts of the database handed on),
`picture`, and `metal-eco` (the metal-only rehearsal and its sign-off,
outside CI). Revision C: `revc-source`, `revc-synth`, `revc-place`,
`revc-cts` (to the decap stage), `revc-route`, `revc` (GDS),
`check-floorplan-revc`, `check-clock-stage-revc` (the tree before
routing), `check-build-revc`, `signoff-revc` (its sign-off and own
checks), `report-paths-revc`, `power-breakdown-revc` (revisions B and C
side by side, failing above 11.0 mW of clock network), `ir-maps-revc`,
`picture-revc`, `spare-table-revc RUN=...`, `clock-gating`, and
`compare-release-1.2`. `make signoff` rebuilds every configuration to GDS
(revision A's frozen, grid and spare databases, revision B and revision
C), runs the full
sign-off of each with `--record` and the project's own checks, builds
and reads back the views, and ends by checking that no untracked file
stands in the working tree (`make check-worktree`); `make release` then
applies the release bars to each in runs of their own (the command refuses
`--record` and `--release` in one run) and writes the manifest. A sign-off
run that passed writes a marker stamped on its inputs, so a later make does
not run it again.
Each stage saves a database in `build/maltase_rect/` and reruns only when the
content of its inputs changes. `THREADS` pins the thread count (default 8;
sign-off runs take as many cores),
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
| `flow/` | synthesis script, flow library (`flow/lib`), the block's stage scripts, and revision C's settings and stages (`flow/maltase_rect_revc`) |
| `scripts/` | own checks, CI runner, pictures, IR maps and GDS streaming |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `eco/` | revision B's and revision C's patches of the RTL and the benches |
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
| No untracked file in the working tree after `make signoff` | `make check-worktree` | an untracked file in the repository's root |
| Changed registers and conditions of a revision | `scripts/eco_patch.py` | two alike revisions ("the same next states"), and conditions of at most one net (`--max-literals 1`: none for `u_ring.read_data[8]`) |
| A free spare cell in reach for every change | `flow/maltase_rect/revision_eco.tcl` (edit) | the grid ECO's database, which has no spare cell |
| Only the changed and freed nets rewired, no cell changed, in revision B | `flow/maltase_rect/revision_eco.tcl` (finish) | a DEF copy with one routing point of `net1000` moved by one site |
| Used spare cells wired as the patch lists them, the others tied | `scripts/check_views.tcl` (`SPARES_USED`) | a used list with one `a21o` input named after another net |
| Revision B's IDCODE through the TAP and ID through the ring, on the final netlist | `scripts/check_bist.sh` with revision B's benches (`BENCH_DIR`) | revision A's netlist (IDCODE 32'h1B5EC0C3 and ID 0x4D520100 read) and a missing bench folder |
| Worst slacks of the path excerpts equal to sign-off's | `scripts/report_paths.tcl` | the grid sign-off's folder against the spare database, a sign-off report with one slack moved by 2 ps, and a SPEF cut to one net |
| Byte-level compare of a rebuild | `scripts/manifest.py --compare` | a netlist with one cell changed, a GDS with one byte flipped, and a truncated GDS |
| Power breakdown adds up to sign-off's total, and revision C's clock network within 11.0 mW | `scripts/power_breakdown.py` | a truncated power table, a table with 1 mW added to one cell, a fill row removed, a configuration without the write power, and R25's folders against a clock bar of 8.0 mW (`FAIL clock network of revision C 8.765 mW, above the bar of 8.0 mW; nothing written`) |
| A step cut by a stop is run again | `scripts/check_build.sh` (`make check-build`) | a log folder with a start marker and no done marker (its target removed) |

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
