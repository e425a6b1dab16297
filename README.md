# Maltase-RECT

Maltase-RECT is the stereo rectifier of the depth-camera ASIC. It resamples
the left and right 1280 x 800, 8-bit sensor streams through per-eye
calibration grids (23 x 16 points, uniform Catmull-Rom expansion, bilinear
taps from a 12-row line buffer) and hands aligned pixel pairs to the stereo
matcher, one pair a cycle at 106 MHz. It is one flat hardened level,
`maltase_rect`, in IHP SG13G2 with eight 1024 x 32 two-port and two 512 x 32
single-port SRAMs, an L-shaped outline, a byte-wide register ring, memory BIST
and a test access port whose controller follows IEEE 1149.1.

![Revision D, spare groups ringed in yellow](runs/r28_revd_layout.png)

The picture is revision D, the database that release 1.5 hands on (run
R28; cells and macros, wires hidden, fill in grey, drawn by `make
picture`), with its 49 spare groups ringed in yellow: the left eye's banks
in the west leg, the right eye's along the south edge, the grid stores and
the logic in the corner square, and the notch (dark red) left to the D-PHY
receivers. `runs/r28_ir_vss.png` and `runs/r28_ir_vdd.png` are its static
drop at the virus load.

## Revision D

Revision D is the block as this commit builds it: the RTL in `rtl/` with
the repairs below, and its own identification (ID 0x4D520400 through the
ring, IDCODE 32'h4B5EC0C3 through the TAP), laid out anew on every layer
by revision C's flow with revision C's outline, ports, pins, pin order,
supply taps and targets, so that the chip takes it in revision C's place.

Release 1.5 hands on revision D as laid out and signed off by run R28,
whose chain began at commit 5187aee in a clean clone with an empty build
folder and was signed off at 45607e5, with every stage input as at that
commit (section Targets and results, `runs/r28_revision_d_relayout.rst`).
Release 1.4 (run R27) handed on revision D without the last repair of the
table below, the protection after an overrun frame is ended short; its
figures stay beside R28's for comparison.

The repairs, each stated as the rule that the block now keeps
(specification sections 6 and 8, interface sections 3, 5, 6 and 8), with
the top-level testbench's cases that fail on revision C's RTL and pass on
revision D's (the last row's cases fail on release 1.4's RTL):

| Rule | Repair | Bench cases (run) |
|---|---|---|
| A frame starts when its pair forms with `grid_lost` clear, no BIST run and no overrun recovery (interface 8.2) | the conditions are judged at the later start-of-frame, not latched at each eye's own | `pair_after_grid_clear`, `pair_after_overrun_end`, `pair_after_short_end` (pairing) |
| Row y of a frame sits in slot base + y, and an unpaired window's rows are never read (specification 6.1, 6.2) | rows between an eye's start-of-frame and the pair are written and take slots, and the slots of a window that closes unpaired are given back | `row_before_pair`, `superseded_sof` (frames) |
| An overrun costs at most the rest of the frame and the next frame (specification 6.5) | a dropped row is charged to the frame that it belongs to, not to the complete frame waiting before it | `overrun_on_first_row` (overrun) |
| One pixel per eye per cycle, sustained (requirements) | the head frame leaves the queue as its last pixel but one is issued, so back-to-back frames follow without idle cycles | `back_to_back_pace` (frames) |
| One row of skew and matcher stall is tolerated (specification 6.4) | a row is checked against the oldest protected slot two cycles after its first pixel, so the issue latency no longer eats into the row | `largest_skew` (frames), `stall_with_skew` (stalls) |
| Row 0's vertical pass starts after the pair and the previous frame's last row (specification 6.7) | no row enters the issue stage in the cycle of the spline flush | `one_row_after_short_frame` (grid_update) |
| Only the rest of a row ended early is undefined (interface 3) | the last partial word of a row ended by `eol` is written | `short_row_words` (edges) |
| Beats outside a started frame set no flag (interface 3) | the format terms are gated by the frame state, and an ignored frame's rows are not counted against the last height | `format_before_pair`, `format_in_ignored_frame` (clamp), `beats_during_bist` (bist) |
| A superseded window is unpaired (interface 8.2) | `unpaired_X` is set when the other eye's start-of-frame comes in the same cycle | `unpaired_superseded` (ring) |
| A BIST start while `rst_n` is asserted is discarded (interface 8.3) | the TAP raises no request while it sees the clk domain in reset and withdraws one in flight, and the BIST takes no request left over from a reset | `bist_start_in_reset`, `bist_request_through_reset` (bist) |
| No port accepts a transfer while the logic behind it is in reset (requirements) | grid writes and reads and status events raised while their target domain was in reset are not acted on after it | `ring_access_in_clk_reset` (resets) |
| A grid read after a cut read returns its word (interface 5.1) | the read request crosses as a toggle and no longer waits for the cut read's handshake | `grid_read_after_cut` (ring) |
| The first pair after an overrunning frame's output ends starts a frame normally, also when that frame is ended short (specification 6.4, 6.5) | once the stopped frame is ended, only the slots that the output can still read are protected, not every slot until the output runs empty | `overrun_ended_while_issued`, `overrun_ended_while_waiting` (overrun) |

Three one-line faults of the RTL are shown only by the cases below; each
fault, applied to a copy of `rtl/`, fails its case, and the cases pass on
`rtl/` (each case run with Verilator on `rtl/` and on the faulty copy;
the whole bench runs in CI):

| Fault in a copy of `rtl/` | What the other cases do not reach | Bench case (run) |
|---|---|---|
| `ring_node`: the second grid write slot is never granted (`grant_write1` held low) | with `clk` at 106 MHz and `ring_clk` at 50 MHz a write's slot is free again before the next write's byte 7, so back-to-back writes take only the first slot | `grid_write_on_sixth_edge` (resets): a write whose byte 7 comes at the sixth `ring_clk` edge after `rst_n` rises, which interface section 8.1 requires to be performed, while a write sampled just after `rst_n` fell still holds the first slot; the word and a later one are read back |
| `ring_node`: the second slot's acknowledge never set (`write_ack[1]` loaded with 0) | as above | as above; the write is performed but no grid read passes after it |
| `spline_vertical`: `level1_sum_high` takes `partial[3] \| partial[4] ^ partial[5]` | the other frames have at most 20 rows, so no row fraction sets bits 3 and 4 together | a frame of 70 rows at the end of run `height`, every row fraction of the first row of grid cells and rows of the second; the bench's model holds 70 rows, and a taller frame stops the run |

The write case checks its own timing (byte 7 at the sixth edge and no byte
after it), seen to fail with the second write moved one ring cycle earlier
or later, and a frame of 71 rows was seen to stop the run.

The identification values are the patches `eco/revision_d_rtl.patch` and
`eco/revision_d_bench.patch`, which `make source` applies to a copy of
`rtl/`, `tb/` and `model/` with its own design JSON in
`build/maltase_rect_revd/source`. `rtl/` and `tb/` keep revision A's values,
since the locked benches read them. The layout's settings and stage scripts
are in `flow/maltase_rect_revd/` (revision C's, moved); its settings file
reads revision A's (`flow/maltase_rect/setup.tcl`) and changes the repair
margins, the repair transition limit and the wire capacitance scale of each
corner, and the chain uses revision A's floorplan, scan, names, slew, sinks,
finish and views scripts. The sign-off configuration is
`signoff/maltase_rect_revd.toml`: revision D's synthesis as the reference,
`[frozen]` on revision C's floorplan database keeping ports, pins, pin order
and outline, and goals of at most 131.0 mW and 8.37 mV and at least
+0.10 ns of setup and +0.04 ns of hold in every mode and corner. `make
reference` builds that database from release 1.3's commit c9eb5f1 in a
clone of its own (`build/revc_reference`); its synthesized netlist hashes as
release 1.3's (`runs/r25_manifest.txt`).

| Stage | Revision D (revision C's flow) against revision A's |
|---|---|
| Synthesis (`flow/maltase_rect_revd/synth.tcl`) | revision A's, with the three `f_valid` registers of `u_issue` and both spline units kept apart, and Han-Carlson carries for the four `delta1 + delta2` adders of the horizontal spline units |
| Grid (`pdn.tcl`) | TopMetal1 and Metal5 twin straps at the hot areas of revision B's IR maps, built in at the floorplan as special wiring |
| Placement (`place.tcl`) | tie cells shared by up to 8 pins within 20 um, and spare groups on a 225 um lattice after global placement and repair, locked, at 2% of the synthesized instances in whole groups (49 groups in R28) |
| Tree (`clock.tcl`, `balance.tcl`) | `sg13g2_buf_4` leaves and `sg13g2_buf_8` branches below the taps, leaves sized to 0.18 ns at the slow corner and no dummy loads, with a balance stage that never rounds a group above its target |
| Repair (`clock_repair.tcl`, `hold.tcl`, `route.tcl`, `eco.tcl`) | setup margins 0.25 ns after the tree and at global route and 0.15 ns on the routed database, hold 0.08 ns, a transition limit of 1.0 ns for repair alone (`repair_limits.sdc`), and wire capacitance scaled by corner as sign-off scales it, 1.12 slow and 0.88 fast (`lib/parasitics.tcl`) |
| Decap (`decap.tcl`) | placed before routing beside the clock buffers and in the hot areas of revision B's IR maps, at least 70.6 pF |
| Loads (`loads.tcl`) | a buffer at each driver that the routed database leaves over its Liberty slew or load limit, judged with 10% of margin |
| Fanout (`fanout.tcl`) | each clock net over the fanout limit of 8 split on the routed database behind buffers of equal depth, the clk trunk's nets routed again whole, and a failure on any driven net that is only partly extracted |

The clk pin stands on the south edge at x = 953 um, with the test clock mux
and the root buffer fixed at it. A trunk of `sg13g2_buf_16` repeaters runs
to a hub in the corner square, to one hub in each part of the L, and to 26
taps: 14 groups of at most 400 registers and 12 copies of the four spline
clock gates. The specification's clock tree section defines the measures
(skew at nominal delay, insertion with the 5% late derate), and
`scripts/check_clock_tree.tcl` reports them at both corners.

## Targets and results

Revision D's figures come from run R28 at commit 45607e5 (chain begun at
5187aee, stage inputs equal): its record run (`make signoff`, `signoff run
signoff/maltase_rect_revd.toml --record`, which runs the benches,
coverage, mutants, gate-level simulation and equivalence on revision D's
patched copy), the own checks of the same make run and the clk tree check,
as listed in `runs/r28_revision_d_relayout.rst`. Release 1.4's figures
come from run R27 at commit 38d7bd7 (`runs/r27_revision_d_chain.rst`). The
bench cases of the repairs were run on revision C's RTL at commit fb98b2d
and, for the last row of the repair table, on release 1.4's RTL at 0c8e742.
Recorded sign-off figures are in `runs/signoff.csv`, the run table in
`runs/index.rst`, and the worst paths of R28 in `runs/r28_paths`.

| Target (specification) | Limit or goal | Revision D, release 1.5 (R28) | Revision D, release 1.4 (R27) |
|---|---|---|---|
| Function, all bench runs | pass | 12 of 12 runs pass (17 of 17 items), with revision D's IDCODE and ID on its copy; gate-level simulation 24 of 24 items | 12 of 12 (17 of 17 items); 24 of 24 |
| Bench cases of the repairs on the RTL before them | fail | every case of the repair table fails on revision C's RTL, and the last row's on release 1.4's | every case but the last row's fails on revision C's RTL |
| Coverage, lines and branches | 90% | 98.1%, 96.2% | 97.9%, 95.9% |
| Mutants | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 control (the two survivors below) | 29 of 30, 19 of 20 control |
| Fill of a frame pair (cycles) | 12,800 | 7,695 (H = 20, virus window on interior rows) | 7,695 |
| Line-buffer banks read in the virus window (`bench_bank_read_pct`) | 99.5% | 100% (output rows 4 to 14 of a 20-row frame) | 100% |
| Latency, edge 0 to port (cycles) | 7 | 7 (`scripts/check_latency.sh`) | 7 |
| Pairs after a fall of `match_ready` | 8 | 8 | 8 |
| Skew and matcher stall together without a lost row (cycles) | 1,280 | 1,280 (bench cases at 1,279 and 1,000 + 279) | 1,280 |
| Instances after synthesis, WEIGHT_BITS = 5 | about 31,000 | 34,264 (sign-off's count without the ten SRAMs) | 35,324 |
| Utilization over the L, placement and final | 53% | 52.72%, 53.7% | 52.79%, 53.8% |
| Setup, every mode and corner, 5% OCV | +0.10 ns (goal) | +0.161 ns (func, slow) | +0.411 ns |
| Hold, every mode and corner | +0.04 ns (goal) | +0.0854 ns (fast) | +0.0807 ns |
| clk skew and insertion, slow and fast | 0.6 ns, 3.0 ns | 0.449, 0.198 ns; 2.665, 1.127 ns | 0.431, 0.178 ns; 2.636, 1.118 ns |
| Clock-pin slew, typical | 150 ps | 97.5 ps | 91.6 ps |
| Static IR drop at the virus run's power, each rail | 8.37 mV (goal; limit 1.6%) | VSS 7.36 mV, VDD 6.46 mV (bank reads 100%) | VSS 7.49 mV, VDD 6.49 mV |
| Power at the virus load | 131.0 mW (goal) | 129.95 mW | 130.31 mW |
| Clock network without register clock pins | 11.0 mW | 8.963 mW | 8.940 mW |
| Spare cells, decap | 2%, 70.6 pF | 686 in 49 groups (2.00%), 74.0 pF | 714 in 51 groups (2.02%), 75.7 pF |
| DRC with the kit's extra rules, LVS, antennas, routing | clean | clean (862 rules) | clean (862 rules) |
| Scan shift, BIST with IDCODE and ID, views read back | pass | pass (8 chains, 10 macros, 3 modes and 3 corners) | pass (8 chains, 10 macros, 3 modes and 3 corners) |
| Footprint against the start database (`[frozen]`) | kept | revision C's floorplan: ports, pins, pin order, outline kept | revision C's floorplan: kept |
| Sign-off | SIGNOFF PASS with `--record` and `--release` | both (R28): `--record` 30 checks, `--release` 31 checks with the record 26 of 26 equal | both (R27): `--record` 30 checks, `--release` 31 checks with the record 26 of 26 equal |

The worst setup path of R28, as of R27, runs from
`u_mbist.compare_expected[64]_reg` to a byte-mismatch register of the
second line-buffer compare; the worst hold path runs from
`right_wr_addr[5]_reg` to an address pin of the right eye's bank 0 SRAM at
the fast corner (`runs/r28_paths`, equal to sign-off's nine worst slacks to
0.000 ps).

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
| 1.4 | revision D (`build/maltase_rect_revd`) | 38d7bd7 (chain begun at fc39e98) | 2aee489 | R27 | `runs/r27_revision_d_chain.rst` |
| 1.5 | revision D with the ended-overrun repair (`build/maltase_rect_revd`) | 45607e5 (chain begun at 5187aee) | 9723da0 | R28 | `runs/r28_revision_d_relayout.rst` |

Each release is rebuilt from its commit in a clean clone with an empty build
folder. Release 1.0: `git checkout 5da2513`, then `make -j2 signoff
THREADS=8` and `make release`. Release 1.1: `git checkout 24c69a5`, then
`make grid-eco THREADS=8`, `make signoff THREADS=8` and `make release
THREADS=8`. Release 1.2: `git checkout 4b9b488`, then `make spares
THREADS=8`, `make -j2 signoff THREADS=8`, `make -j2 release THREADS=8` and
`make compare-release-1.1`. Release 1.3: `git checkout c9eb5f1`, then `make
-j2 THREADS=8 revb revc`, `make -j2 signoff THREADS=8`, `make
compare-release-1.2` and `make -j2 release THREADS=8`; at that commit the
two clk tree checks of revision C can collide under `make -j2 signoff`, so
run `make check-clock-tree-revc` again alone if it reports no result.
Release 1.4: `git checkout 38d7bd7`, then `make finish FLOW_THREADS=7`,
`make -j3 signoff THREADS=8` (which builds the footprint reference first)
and `make release THREADS=8`; its manifest is `runs/r27_manifest.txt`.
Release 1.5: `git checkout 45607e5`, then `make finish FLOW_THREADS=10`,
`make -j3 signoff THREADS=8 FLOW_THREADS=10` (which builds the footprint
reference first) and `make release THREADS=8 FLOW_THREADS=10`; its
manifest is `runs/r28_manifest.txt`. The thread count of the chain is part
of every stage's stamp, so every make of that build must give
`FLOW_THREADS=10`. No
more than two sign-off runs may go side by side: three with their DRC did
not fit in 47 GB (run R20).

The configurations of those releases are not built from this commit. Their
scripts and patches stay in the tree and run at the commits above: revision
A's own stage scripts (`flow/synth.tcl`, and `pdn.tcl`, `place.tcl`,
`clock.tcl`, `balance.tcl`, `clock_repair.tcl`, `hold.tcl`, `route.tcl` and
`eco.tcl` in `flow/maltase_rect/`), the grid ECO (`grid_eco.tcl`,
`grid_eco_settings.tcl`), the spare stage (`spares.tcl`,
`spares_settings.tcl`), the metal-only rehearsal
(`metal_eco.tcl`, `metal_lib.tcl`, `scripts/splice_def.py`), revision B's
metal-only ECO (`revision_eco.tcl`, `flow/generic.tcl`,
`scripts/eco_patch.py`, `eco/revision_b_*.patch`), revision C's
identification patches (`eco/revision_c_*.patch`) and the sign-off
configurations `signoff/maltase_rect.toml` (revision A, which CI still uses
for the function, coverage and mutant checks of `rtl/`),
`maltase_rect_grid.toml`, `maltase_rect_spare.toml`,
`maltase_rect_metal_eco.toml`, `maltase_rect_revb.toml` and
`maltase_rect_revc.toml`. Revision C's stage scripts are those of
`flow/maltase_rect_revc/` at c9eb5f1.

## Open items and weaknesses

`signoff/pending` is empty: no check of release 1.5's sign-off is open.
None of the items below is a miss against a measured target; each is
written down with its reason.

- One of thirty mutants and one of twenty control mutants survive the
  bench, above the bars, and no test is written for them, since neither
  changes a port in a case that the documents define. With
  `bist_read_pending` of the right grid store stuck at 1, the read data
  register loads in every cycle, but the kit's SRAM model changes its
  output only on a read, and every read already loads that register. With
  the frame height's request inverted in the clk copy, a new height takes
  effect about two cycles sooner, inside the 9 ring cycles after byte 7
  that interface section 8.2 leaves order free, and a pair can differ only
  when it forms within 3 clk cycles of `ring_rst_n` being asserted, where
  interface section 8.4 allows either outcome. Two survivors of the
  repaired frame control (a frame-done term and the right eye's window
  format flag) were caught by added bench cases (`short_frame_at_row_end`
  in the pairing run and the right eye's `row_before_pair`).
- Release 1.5's netlist keeps revision D's identification values (ID
  0x4D520400, IDCODE 32'h4B5EC0C3), so the identification registers do
  not tell it from release 1.4's netlist; the interface names the one case
  in which release 1.4's netlist departs.
- Power at the virus load is 129.95 mW against the goal of 131.0 mW, a
  margin of 0.8%. The virus window on interior rows, where every bank is
  read in every cycle, added about 1.5 mW on revision C's database (a
  power and IR run on R26's database: 129.82 mW against 128.27 mW). The
  clock gating estimate (`make clock-gating`, `doc/clock_gating.rst`: an
  estimated 4.723 mW with 58 gates on 1,462 registers of R28's database)
  is the next step if the goal must hold with more margin.
- Setup at sign-off is +0.161 ns against the goal of +0.10 ns (R27:
  +0.411 ns), on the same MBIST compare path; the flow's figure after its
  last ECO round was +0.206 ns and +0.160 ns after the load stage (R28
  record, section 3), and no further round was run for margin.
- FRAME_COUNT follows a frame once its last pair has left the issue stage,
  which under a stall at the matcher can be before the clk edge that
  drives that pair onto the port (interface section 5.2). In the same way,
  pairs stop being ignored after an overrun once the overrunning frame's
  last pixel but one has left the issue stage, so a pair that forms while
  a stall holds its last pair starts a frame (specification 6.5); no bench
  case forms a pair in that window.
- The power breakdown's share of the register clock pins is an estimate
  from the Liberty clock-pin energy at the clock's activity, fitted to
  sign-off's figures on the registers whose only toggling pin is the
  clock. The timer appears to add the unconditioned clock-pin table on top
  of the conditional ones (21.6 fJ against 10.7 fJ a transition), so that
  share may be twice the physical figure; the breakdown follows the
  sign-off's convention.
- The line-buffer write power of the virus load is added as a write in
  every cycle of each bank on top of the run's own writes (one bank in
  sixteen cycles on average), so the load is one sixteenth of a write above
  the requirement's in that part.
- `make check-build` covers the OpenROAD sessions and the sign-off runs; a
  Yosys step or a stream cut by a stop is redone only if its output is
  missing, and the synthesis writes its netlist under its own name.
- OpenROAD's repair writes congestion files with binary names into the
  working folder; the Makefile moves them into each stage's log folder, and
  `make signoff` ends with `make check-worktree`.
- `ring_send_raw` in the top-level testbench lowers `ring_in_frame` in the
  same step as it drives a packet's last byte, so a write sent through it
  is a cut packet of 7 bytes and is never performed (seen with a probe
  write of FRAME_HEIGHT, which read back 800). The ring-reset cases of run
  `resets` that send a grid write or a FRAME_HEIGHT write through it
  therefore test a cut write, not a reset in a whole one; their reads lose
  only byte 15, which carries no request.
- The testbenches share one file of clock, reset and TAP drivers, but each
  still carries its own port map of the block.
- The frame cases added to the top-level testbench repeat one skeleton
  (power-on, both eyes' rows in a fork, the skew check, the wait for the
  frames and the register checks) with other figures, which a shared task
  could hold (`duplicates` lists 31 such runs of six or more lines). The
  five cases added for the ended-overrun repair repeat it again (74 runs
  of six or more lines between one of them and the earlier cases).
- The block carries no metal or Activ fill, and sign-off's DRC notes in
  every run that density was not checked; density fill is left to the chip
  (integration notes, section 7).
- The decap capacitance is that of the kit's transistor netlist with its
  typical models; the kit gives no figure, and the well junction and the
  wiring are left out.
- Repeated code: revision D's stage scripts were written as revision C's
  beside revision A's, which were then a release's stage inputs. Its
  synthesis script is revision A's with two steps added; its placement,
  repair, hold, route and ECO scripts are revision A's with their settings
  and limits; its spare procedures repeat the free-site search of revision
  A's spare stage; `trunk_path` repeats the path search of `trunk_points`
  in `flow/lib/clocks.tcl`; its `set_parasitics` and `extract_routed`
  (`flow/maltase_rect_revd/lib/parasitics.tcl`) repeat revision A's in
  `flow/lib/stage.tcl` with a scale for each corner; and its load stage
  does what revision A's slew stage does, for capacitance too, and both run
  in its chain. Revision A's stages have left the build, so these can now
  be merged, which changes every stage input of revision D and is left
  until its layout is signed off.
- The balance stage's fanout split (`split_clock_net` in
  `flow/lib/clocks.tcl`) finds load pins by name, found none on a net whose
  instance names hold brackets, and reports a split without checking that
  it inserted a buffer (design review R51). The fanout stage (`fanout.tcl`)
  repeats its grouping with load pins named without escapes and a check
  that every net ends under the limit, and split the one such net of R28
  on the routed database. The fix belongs in `split_clock_net` itself,
  which would make the balance stage split that net before balancing and
  the fanout stage unneeded; the procedure is an input of every stage, so
  that change rebuilds revision D's whole chain, and R28 was finished
  through the stage instead.
- Revision D's ECO and load stages route only the nets that they touch
  and have no check for an open net; the router left 10 clk trunk nets
  open in R28's first fanout stage with no violation in its own report
  (design review R52). The fanout stage now routes the trunk again and
  fails on a partly extracted net; in the other stages only sign-off's
  parasitics, routing and LVS checks would find such an open (none did in
  R27 or R28).
- `sensor_input` computes a slot's distance from the oldest protected
  slot inline, as `slot_in_window` and `slot_span` in `issue_control` do;
  one function in `rect_pkg` would serve all three, a change to the
  synthesis input.
- Revision A's slew, sinks and finish scripts, which revision D's chain
  runs, source revision A's `extract_routed` and so extract at 1.12 at both
  corners; only revision D's own stages scale the fast corner by 0.88. Their
  fast-corner figures are therefore read on heavier wires than sign-off's,
  as in release 1.3's chain, whose sign-off met hold at +0.0789 ns.
- The load stage widens its first check's margin by changing the corner
  scale for one extraction and setting it back, where an argument of
  `extract_routed` would be plainer.
- The repair transition limit of 1.0 ns applies from the tree stage on, not
  at placement, since the placement's area sets the room for the spare
  groups under 53% over the L.
- The clk tree check (`scripts/check_clock_tree.tcl`) extracts a routed
  database with revision D's scale for each corner, 1.12 slow and 0.88 fast,
  as sign-off does; release 1.3's figures of revision C (R25) were read at
  1.12 at both corners, so its fast skew and insertion are on heavier wires
  than revision D's.
- The spare groups stand on a lattice predicted before the clk trunk exists,
  from the placed sinks by the tree stage's rules, so a group can end closer
  to the trunk than the 25 um clearance.

## Tools

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with its built-in `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make, git and Tcl, with the IHP SG13G2 PDK
under `$PDK_ROOT` and the OpenROAD flow platform files under `$FLOW_HOME`
(read, not copied). `.ci/run` installs the distribution packages and checks
the rest.

## Use

The test command is

    make ci

It runs the model self-check, the four-state and latency simulations on
`rtl/`, revision D's sources from `eco/` with `signoff run
signoff/maltase_rect_revd.toml --only lock,design,bench` on them, `signoff
run signoff/maltase_rect.toml --only lock,design,bench,coverage,mutants` on
`rtl/`, revision D's flow through placement with the floorplan check, and
`signoff run --early` on the placed database, and closes with a line `N
passed, N failed`.

`make` builds revision D to GDS in `build/maltase_rect_revd/`, one saved
database a stage; `make source`, `synth`, `place`, `cts` (to the decap
stage), `route` and `finish` stop earlier. `make signoff` runs the sign-off
with `--record`, the project's own checks and the views with their
read-back, and ends by checking that no untracked file stands in the
working tree (`make check-worktree`); `make release` then applies the
release bars in a run of its own (the command refuses `--record` and
`--release` in one run) and writes the manifest. Other targets: `views`
(LEF abstract, Liberty and SPEF per corner, SDC per mode, netlist),
`views-check`, `reference`, `early`, `check-build` (after a stop),
`check-clock-stage` (the clk tree before routing, on a global route),
`report-paths`, `power-breakdown`, `spare-table RUN=...`, `clock-gating`,
`ir-maps` and `picture`.

Each stage and sign-off run stamps the hash of its inputs and settings, and
reruns only when that content changes. `FLOW_THREADS` pins the layout's
thread count (default 7; release 1.5's chain ran at 10, so its rebuild
gives `FLOW_THREADS=10` to every make) and `THREADS` the sign-off's and the
checks' (default 8); both are part of the stamps, so runs repeat exactly, and a
make run at another count rebuilds what it reaches. A sign-off run that
passed writes a marker stamped on its inputs, so a later make does not run
it again. After a stop, `make check-build` removes the output of a session
that was cut short, and the same make command resumes.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rect_pkg.sv` holds `WEIGHT_BITS` |
| `tb/` | top-level testbench and its reference model, the four-state, latency, scan shift and BIST benches, and the shared clock, reset and TAP drivers |
| `model/` | bit-exact Python reference model and its self-check |
| `doc/` | specification, interface, design review, integration notes |
| `constraints/` | SDC for `func`, `scan_shift` and `scan_capture`, and the timing models' constraints |
| `flow/` | revision D's settings and stages (`flow/maltase_rect_revd`), revision A's settings and the stage scripts it shares (`flow/maltase_rect`), the flow library (`flow/lib`) |
| `scripts/` | own checks, CI runner, pictures, IR maps and GDS streaming |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `eco/` | the revisions' identification patches of the RTL and the benches |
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
| Each corner's hand-off SPEF at the capacitance unit of sign-off's SPEF of that corner, and each timing model equal to one written from its own corner's SPEF | `scripts/check_views.tcl` (`VIEW_CORNER`, `make views-check`) | views of R26's `6_5_eco_final` database with the slow SPEF copied in as the fast one (unit 1.12 against 0.88 PF, 364 model lines differ), and with the slow model under the fast name (367 lines differ) |
| Spare cells in the hand-off netlist, each input on its group's tie nets | `scripts/check_views.tcl` | a netlist copy with one spare XOR removed (601 of 602 cells) |
| No untracked file in the working tree after `make signoff` | `make check-worktree` | an untracked file in the repository's root |
| A revision's IDCODE through the TAP and ID through the ring, on the final netlist | `scripts/check_bist.sh` with the revision's benches (`BENCH_DIR`) | revision A's netlist (IDCODE 32'h1B5EC0C3 and ID 0x4D520100 read) and a missing bench folder |
| Worst slacks of the path excerpts equal to sign-off's | `scripts/report_paths.tcl` | the grid sign-off's folder against the spare database, a sign-off report with one slack moved by 2 ps, and a SPEF cut to one net |
| Byte-level compare of a rebuild | `scripts/manifest.py --compare` | a netlist with one cell changed, a GDS with one byte flipped, and a truncated GDS |
| Power breakdown adds up to sign-off's total, and the clock network within 11.0 mW | `scripts/power_breakdown.py` | a truncated power table, a table with 1 mW added to one cell, a fill row removed, a configuration without the write power, and R25's folders against a clock bar of 8.0 mW (`FAIL clock network of revision C 8.765 mW, above the bar of 8.0 mW; nothing written`) |
| A step cut by a stop is run again | `scripts/check_build.sh` (`make check-build`) | a log folder with a start marker and no done marker (its target removed) |

These checks belong to the configurations of earlier releases and run at their commits (section Releases):

| Check | Script | Seen to fail on |
|---|---|---|
| Only the changed nets rewired, no cell changed, in the metal-only rehearsal | `flow/maltase_rect/metal_eco.tcl` (last session) | a DEF copy with one routing point of another net moved by one site |
| Changed registers and conditions of a revision | `scripts/eco_patch.py` | two alike revisions ("the same next states"), and conditions of at most one net (`--max-literals 1`: none for `u_ring.read_data[8]`) |
| A free spare cell in reach for every change | `flow/maltase_rect/revision_eco.tcl` (edit) | the grid ECO's database, which has no spare cell |
| Only the changed and freed nets rewired, no cell changed, in revision B | `flow/maltase_rect/revision_eco.tcl` (finish) | a DEF copy with one routing point of `net1000` moved by one site |
| Used spare cells wired as the patch lists them, the others tied | `scripts/check_views.tcl` (`SPARES_USED`) | a used list with one `a21o` input named after another net |

The BIST check reads the kit's SRAM models, which ignore `A_DLY` and
`B_DLY`, so a monitor on every macro checks that both are tied high and counts
the BIST accesses of each port. It cannot see a stuck comparator of a macro
whose data is correct, nor faults on the functional SRAM pins, which the
BIST bypasses.
