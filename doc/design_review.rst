===========================
Maltase-RECT design review
===========================

1 Findings
==========

The plan was checked against the requirements before design work by working
concrete cases through it: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below was shown with a failing case, and the plan was
then fixed. Findings R13 to R17 come from a second pass over the fixed plan,
R18 to R24 from a reading of the first full sign-off runs, R25 to R31
from the grid ECO, spare stage and metal-only trials, and R32 to R38 from
the plan of revision B and release 1.2, with R39 and R40 from its first
sign-off and R41 from release 1.2's run. R42 to R48 come from the plan
and first chains of revision C, R49 from release 1.3's run, R50 to R52
from run R28, C1 to C6
from a check of revision C's plan before its first chain, D1 to D11
from a check of revision C's RTL against the specification and the
interface document, which revision D repairs, and D12 from the same check
of revision D's RTL after release 1.4. D1 to D11's bench cases pass in
revision D's record and release runs of run R27 (17 of 17 bench items);
D12's first two cases fail on release 1.4's RTL, and its five pass in run
R28's record run.
The table gives each failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Section numbers refer to the
specification (Maltase-RECT specification).

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 32 9 31 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With ``match_ready`` registered at the port, six stages after the
       source register already put eight pairs on the port after ready
       falls. A seventh stage held in reserve for placement makes nine and
       overflows the matcher's skid.
     - serious
     - Six stages after edge 0 and no reserve. The ready register drives the
       issue enable directly and every valid pair transfers (section 3).
     - Bench run ``ready_stall``, which counts pairs after each fall and
       checks each against the model. Latency check.
   * - R2
     - Catmull-Rom overshoots 1.25 times a pass and 1.5625 times over both.
       A grid at plus or minus 4 rows reaches 6.25 rows, and 512 pixels
       reaches 800 pixels, beyond a 16-bit offset.
     - serious
     - One more integer bit through both passes, clamps only at the output.
       Legal vertical offsets keep the source in the row window, plus or
       minus 2.5 rows whatever the neighbours (section 5.6).
     - Bench runs ``workload`` (extreme legal grid) and ``row_clamp`` (just
       beyond, flag expected). Model checks.
   * - R3
     - At x0 = 1276 to 1279 the second word is w = 320, which aliases into
       another slot or address 960. Row H read below the last row does the
       same. Both can read X or meet a write on a macro with no conflict
       logic.
     - minor
     - Taps beyond the image get zero weight, their banks are not enabled
       and the crossbar repeats the inner taps (section 4).
     - Bench run ``edges`` (identity grid, odd height), four-state reset
       simulation, window assertion in every run.
   * - R4
     - A vertical pass reading its 92 words back to back holds off a ring
       access for up to 92 cycles, while a host streaming writes sends one
       about every 19 cycles. The ring cannot stall, so writes are lost.
     - minor
     - Ring accesses go ahead of spline reads at the grid store (section 7).
     - Bench run ``ring_stream``, which writes grids back to back during a
       frame and reads them back.
   * - R5
     - BIST started during a frame leaves functional memory enables high
       around a BIST_EN change, which the macro datasheet forbids, and port A
       keeps writing pixels into the array under test, so a good macro fails.
     - serious
     - Starting BIST stops writes and issue, holds every functional enable
       low from one cycle before the first BIST_EN rise to one cycle after
       the last fall, keeps BIST_EN high through the run and sets
       ``grid_lost`` (section 11.3).
     - Bench run ``bist``, started in mid-frame with an assertion on the
       BIST_EN rule. BIST simulation on the final netlist.
   * - R6
     - A frame height written in mid-frame, or restored by a ring reset
       alone, changes the row pacing. Lower, the output overtakes the input.
       Higher, it waits for rows that never come. A height of 0 wraps to
       H - 1.
     - serious
     - H is latched when the start-of-frame pair forms and holds for the
       frame. The register accepts 1 to 800 only (section 6.1).
     - Bench runs ``frame_height`` and ``resets`` (ring reset alone in
       mid-frame).
   * - R7
     - Nothing paired the two eyes' start-of-frame markers. A ``clk`` reset
       ending between the markers, or one lost marker, pairs frame F of one
       eye with F + 1 of the other from then on.
     - serious
     - A frame starts only on two markers at most 1279 cycles apart, both
       slot bases come from that pair, and an unpaired eye writes nothing
       and sets a flag (section 6.1).
     - Bench run ``pairing``, with ``rst_n`` released between the markers
       and one marker dropped.
   * - R8
     - A stall longer than the one row of slack with no blanking lets an
       input row overwrite a row still in the read window, against the
       window assertion and with both ports on one address.
     - serious
     - Such a row is dropped and sets ``overrun`` (section 6.4).
     - Bench run ``overrun``, with a stall of 1,300 cycles and no blanking.
   * - R9
     - In the scan modes ``tck`` drives the TAP's small tree and the 3 ns
       ``clk`` tree through the muxes. Port registers lie about 2 ns apart,
       beyond the 1 ns allowed at 50 ns, and capture between former domains
       misses hold.
     - serious
     - The three trees are built to the same insertion delay, within 0.5 ns
       at the port registers in the scan modes (section 9.5).
     - Sign-off in ``scan_shift`` and ``scan_capture``. Scan shift
       simulation through every chain.
   * - R10
     - At 53% of the first L the outline shrinks by 3 to 7%. The west leg
       then cannot hold two macros side by side with their gap, nor the
       south leg two facing rows with a channel, and 1.5 mm2 went unused.
     - serious
     - Outline sized for 53% (3746 x 2341 um). Left banks in a two-by-two
       block in the west leg, right banks in one row along the south edge,
       pins up (section 9).
     - Floorplan check in CI. Placed design at RTL freeze.
   * - R11
     - An early macro clock of 0.5 ns used most of the 0.6 ns skew limit for
       no need, since about 1.0 ns of read slack remains. The macro input
       hold was understated at up to 1.09 ns at the slow corner.
     - serious
     - Macros clocked with their registers, at most 0.2 ns of deliberate
       offset, skew measured over every sink including macro pins. Delay
       cells on short macro inputs, counted in the area (section 9.4).
     - Sign-off setup and hold at the slow and fast corners after routing.
       Skew and insertion check.
   * - R12
     - Two of the six supply taps lie 159 um apart in the corner square's
       quiet quarter, and the inside corner is about 600 um from its nearest
       tap.
     - minor
     - None. The taps follow the requirement of three a leg, evenly spaced
       on each centerline. The hot spot is answered by straps, vias and
       spread clock buffers (section 10).
     - Sign-off IR at 1.6% with the six taps as sources. IR map at virus
       load.
   * - R13
     - One overrun made the block drop every later row, or hang waiting for
       rows that were never written.
     - serious
     - Dropped rows count as complete at their end-of-line, the output frame
       runs out, and the first pair after that output frame ends starts
       normally (section 6.5).
     - Bench run ``overrun``.
   * - R14
     - A frame with a missing line had no defined end, so the output waited
       for a row that the next frame's start-of-frame overtook.
     - serious
     - A start-of-frame before H rows ends the output frame after the row
       being issued and sets ``short_frame`` (section 6.6).
     - Bench run ``pairing``.
   * - R15
     - ``rst_n`` is asserted asynchronously and can fall inside a grid
       access, breaking the macro's hold and corrupting a grid word that is
       then used without notice.
     - serious
     - ``rst_n`` and ``ring_rst_n`` set ``grid_lost``, and new frames wait
       until the grids are rewritten and the flag cleared (section 8).
     - Bench run ``resets``.
   * - R16
     - After a grid update between frames, row 0 of the next frame was
       computed from the old grid, because its vertical pass ran during the
       previous frame's last row.
     - serious
     - The vertical pass of row 0 starts only after the frame's pair has
       formed and the previous frame's last row has begun (section 6.7).
     - Bench run ``grid_update``.
   * - R17
     - The virus grid swung between the extremes of the 16-bit range, which
       clamped a quarter of the source columns. Those pixels read fewer
       banks, so IR was signed off at too low a load.
     - serious
     - The virus grid uses, per grid column, the largest offsets that keep
       the source columns in 0 to 1275, and the run reports
       ``bank_read_pct`` (section 11.5).
     - Bench run ``workload``.
   * - R18
     - The ``clk`` tree had no designed structure. Run R07 spent 1.01 ns
       between the ``clk`` pin and the test clock mux, which the placer had
       put 2.2 mm away, and the routed tree then needed 244 delay buffers to
       come within 0.793 ns of skew at the slow corner, with 17 ps of
       insertion to spare.
     - serious
     - The test clock mux and the root buffer stand at the ``clk`` pin, which
       moves to the free point of the south edge nearest the inside corner.
       A trunk on a double-width rule runs to one tap for each group of at
       most 400 sinks, clock gates are copied so that each copy serves one
       group, and early groups are delayed at their taps before routing
       (section 9.5). No delay buffer is added after routing.
     - Clock tree check at both corners on the final database, and its
       figures at the clock stage and at global route (runs R09 to R12).
   * - R19
     - Hold in the scan modes was never repaired. The flow repaired under the
       functional constraints, which cut ``tck`` from ``clk`` for hold, while
       the scan modes time that path on one clock (``bist_request_reg`` to
       the BIST request synchronizer, -0.064 ns in run R08).
     - serious
     - Hold is repaired under each scan mode's constraints in turn, after the
       tree and again on the routed database, after the functional repair.
     - Sign-off slack in ``scan_shift`` and ``scan_capture`` (runs R09 to R12).
   * - R20
     - Setup was met by 11 ps, and the flow repaired with no setup margin
       until the last stage, leaving nothing for the grid work on the same
       database.
     - moderate
     - Sign-off margins of +0.05 ns setup and +0.02 ns hold in every mode and
       corner (section 9.4). Repair after the tree aims at +0.10 ns and the
       routed repair at +0.08 ns.
     - Sign-off slack (runs R09 to R12).
   * - R21
     - The clock-pin slew and slew misses of run R08 sat on the nets of the
       routed skew buffers, which the repair had costed as wire loads.
     - moderate
     - No skew buffer is added after routing (R18). Every clock net is built
       before routing and repaired from the extraction.
     - Sign-off clocks and electrical checks (runs R09 to R12).
   * - R22
     - The functional hold miss of run R08, a scan input between two BIST
       read registers, followed from the skew buffers' late clocks.
     - moderate
     - Closed with R18 and R19, without a hold-only constraint.
     - Sign-off slack at the fast corner (runs R09 to R12).
   * - R23
     - The tap grouping counts registers by part of the L, so two registers
       at the foot of the gap between the lower left banks hung on a leaf
       416 um away, on a Metal2 run that broke the antenna ratio (326
       against 200) and that no legal diode could protect.
     - moderate
     - The clock sink stage moves a register clock pin over the ratio to a
       near leaf of the same clock. Grouping the gap's registers with the
       corner in the tree stage is not done: it would rebuild every stage
       from the tree.
     - Sign-off antenna check (runs R12, R13b).
   * - R24
     - A routing ECO that mends part of a trunk net on the double-width rule
       can write Metal4 segments back as points, leaving the net open while
       the router's own check passes it.
     - serious
     - The clock sink stage and the grid ECO route the trunk nets whole.
       The earlier ECO stages (eco.tcl, slew.tcl) do not, and their runs
       (R09 to R12) came out whole.
     - Sign-off routing, LVS and parasitics checks (runs R13, R13b).
   * - R25
     - OpenRCX's extract_parasitics reorders each routed net's wire in the
       database that it reads: the reordered wires lose the router's
       minimum-area patches (the total wire data of the block halved) and
       gain jogs that the router cannot read. The ECO rounds extract in
       their working session and then save it. A round that routed
       something left the router to mend the whole block; a round that
       routed nothing saved the damage.
     - serious
     - Fixed in the routing tail: after an extraction in the session, the
       router runs even with no net to route. Extraction in a session of
       its own on the saved database (trial R16) stopped the router in the
       next round with DRT-0206 on a clk tap net, so it was not kept. Runs
       R09 to R15 passed because every ECO round of the frozen chain routed
       something after its extraction.
     - Sign-off routing and DRC on run R14b (16,265 Metal2 and 2,492 Metal3
       minimum-area violations, 35,659 M2.d in the kit's deck) against the
       same chain's previous round, which was clean; trial R14d.
   * - R26
     - The ECO's list of nets to route again held the nets of new, resized
       and moved instances only, so the inputs that repair_timing swapped
       on an unchanged gate kept wires to their old pins.
     - serious
     - Fixed: the list also holds every net that joined or left a pin of an
       unchanged instance, from each pin's net before and after the edit.
     - Sign-off routing, LVS and parasitics on run R14b (two opens at
       _33412_); trials R14c and R14d routed both nets again.
   * - R27
     - With both fixes, the grid ECO's last repair round stopped in
       repair_timing with RSZ-0074 (no complete global route for a fanout
       net near the swapped gate) while rebuffering a -0.035 ns setup path
       that the routed swap had left.
     - serious
     - Open. Tried: that round without buffering moves (trial R14c, not in
       the flow); the old flow on R14b's clean round 9_4 with pin swaps
       off stops on the same net, so the stop does not need the new
       fixes. Loaded from that round's database with
       global_route -start_incremental, net1581's guides reach all seven
       of its pins (estimate_parasitics -global_routing reports no
       missing route for it; 129 other nets there, and 126 in the frozen
       chain's 5_route, lack a route to one pin), so the route breaks
       inside the repair session. Its cause is not found. In trial R14d,
       whose extraction stays in the session, the routed swap left setup
       at +0.092 ns, round 9_7 repaired nothing and the stop was not met.
     - Grid ECO round 9_7 of trial R14c; not met in R14d.
   * - R28
     - The spare stage's first form routed only the tie nets. Decap stands
       beside the trunk's buffers, and 19 trunk nets came out open, with 43
       Metal2 to Metal4 minimum-area violations on them (trial on run R18's
       5_route), as where R24 found the router mending part of a trunk net.
     - serious
     - Fixed: the spare stage routes the trunk nets whole with the tie nets.
     - Sign-off routing on the second trial (6 of 6 items pass).
   * - R29
     - In the metal-only rehearsal, the router routed the four changed nets
       and also 40 others, the whole ``clk`` trunk among them, and changed
       Metal1 to Metal5 for one buffer.
     - serious
     - Fixed: the routing session reads the edited DEF, holds every other
       signal net as special wiring and routes the changed nets on Metal2
       and Metal3; a script splices them into the DEF. A buffer is chosen
       whose nets lie on Metal3 and below.
     - The rehearsal's own comparison of every net's wiring and the
       sign-off frozen check (trial on the frozen final database: 4 nets,
       Metal1 to Metal3, Via1 and Via2).
   * - R30
     - The frozen check compares the layers that ``[frozen] layers`` lists,
       so listing the masks that a patch changes fails it.
     - moderate
     - The metal ECO configuration lists the masks held unchanged (Via3 and
       up); the record names the changed ones.
     - Sign-off frozen, 14 of 14 items on the trial.
   * - R31
     - Naming the congestion report in every ``global_route -end_incremental``
       did not stop binary-named files in the working folder: OpenROAD's
       repair writes them from its own incremental routes.
     - minor
     - The Makefile moves every new untracked file of an OpenROAD stage
       into that stage's log folder, and ``make signoff`` ends with
       ``make check-worktree``. The files' source in the tool is not
       removed.
     - ``make check-worktree`` in the release build.
   * - R32
     - A release run that starts from an empty build takes about 8.7 hours
       (run R18), longer than a session, and a stop in the middle of a
       target loses the whole target: the grid ECO's eight sessions were
       one target, and a finished sign-off had no stamp, so it ran again.
     - serious
     - Every OpenROAD session is a target of its own with a content stamp,
       and writes a done marker only when it ends well. ``make
       check-build`` removes the output of a session that a stop cut
       short. Each sign-off run writes a marker on SIGNOFF PASS, stamped on
       its inputs, so that it does not run again.
     - Run R20 (release 1.2), across two sessions: the grid record run cut
       by the first session's end ran again, ``make check-build`` found no
       other step cut, and the pass markers kept the frozen, grid and spare
       runs when revision B's run had to be started again.
   * - R33
     - Revision A must rebuild exactly as release 1.1 did, although the
       Makefile was restructured around it.
     - serious
     - No input of a revision A stage changed: ``git diff ec275ad`` on
       ``flow/synth.tcl``, ``flow/lib/``, the base stages' scripts in
       ``flow/maltase_rect/``, ``constraints/``, ``rtl/``, ``design.json``
       and ``scripts/stream_gds.py`` is empty, and the new flow files feed
       revision B alone. The manifest compares revision A's synthesized netlist, final DEF, final
       netlist and GDS with release 1.1's byte for byte.
     - Run R20: ``make compare-release-1.1`` gave ``MANIFEST EQUAL: 12
       files`` (frozen, grid and spare), and ``git diff ec275ad --
       runs/signoff.csv`` changes no row of revision A.
   * - R34
     - A resynthesized cone cannot be matched cell for cell with the layout
       netlist, and a random simulation of next states missed the ring's
       change, whose condition holds on one input in 2^14 (trial on
       release 1.1's netlists).
     - serious
     - ``scripts/eco_patch.py`` compares the generic gate netlists of both
       revisions: a D cone built alike is unchanged, every other is
       compared by decision diagrams. The condition is the AND of at most
       three layout nets of the D pin's fan-in, checked exactly, and the
       script stops where there is none (seen with at most one net).
     - Run R19 (4 registers of 6,595 changed, 4 compared exactly) and
       sign-off equiv on revision B; run R20 made the same patch from its
       own rebuilt spare database, built it from ten spare cells alone and
       passed equiv (6,595 of 6,595 registers).
   * - R35
     - Conditions on nets wired above Metal3 change those masks when the
       nets are rerouted, and a first patch changed Metal4 and Via3
       (``_19336_`` and ``u_tap.state[7]``).
     - moderate
     - The patch prefers condition nets on Metal3 and below, read from the
       base DEF, and shares a condition cell between two changes. A held
       net freed for the route (R36, R40) can still be one wired higher.
     - Run R19: Metal1 to Metal3, Via1 and Via2 only; run R19b: see its
       record.
   * - R36
     - Held nets are fixed for the router, so a held reset net beside a
       patched register's D pin left two shorts that 64 iterations did not
       clear, and a round took over 20 minutes on them.
     - moderate
     - A round stops after 20 iterations. A held net named in its
       violations is freed and routed in the next session (or kept out of,
       as in R40), and its old shapes count in the masks changed.
     - Run R19: 5 violations, then 2, then none in round 3.
   * - R37
     - The views check held every spare cell to its group's ties, which a
       revision's patch breaks by design.
     - moderate
     - The check takes the patch's list of used cells and their pins: a used
       cell must be wired exactly so, every other one tied.
     - ``make views-check`` on revision B in runs R19b and R20 (578 free
       cells tied, 10 used ones as listed); seen to fail on a list with
       one ``a21o`` input named after another net.
   * - R38
     - A revision B bench that expects revision A's values, or the reverse,
       must fail in CI, not only at a release.
     - moderate
     - CI builds revision B's sources from ``eco/`` and runs its
       configuration with ``--only lock,design,bench``.
     - CI from commit 07a9891 on; revision A's RTL with revision B's
       benches fails the ring, bist and resets runs.
   * - R39
     - A patch adds loads to its condition nets, and their drivers sit at
       the kit's fanout limit of 8: in run R19 ``_48314_`` reached 10 and
       ``fanout246`` 9, and sign-off's electrical check failed in every mode
       and corner. A metal-only revision can add no buffer.
     - serious
     - The patch counts each condition net's loads in the layout netlist
       with those its cells add, shared cells once, and takes no net whose
       driver would pass the Liberty ``default_max_fanout``. Buffered copies
       of the same signal give it room (``net247`` for ``net246``).
     - Run R19b, sign-off electrical.
   * - R40
     - The router checks the changed nets against held special wiring with
       the rules of that wiring, so three Metal2 spacings of 0.2 um to
       neighbours (M2.b, 0.21 um) passed the route and failed sign-off's
       routing and DRC checks in run R19.
     - serious
     - The finish session runs the router's checker again around the
       changed nets with every net as plain wiring, and the route runs
       again, at most ten rounds in all. A signal net in a violation is
       freed and routed with the changed nets; around a supply net the next
       round keeps out of the violation's box. Keep-outs around held nets
       wired above Metal3 were tried and failed: they sat on the condition
       nets' own pin access. A freed net that ran on Metal4 or Metal5 is
       routed again on Metal2 and Metal3, so those masks can change, and
       the configuration holds the masks above Metal5.
     - Run R19b, sign-off routing and DRC.
   * - R41
     - Three full sign-off runs side by side, each with its DRC processes,
       need more than the machine's 47 GB: in run R20 ``make -j3
       signoff`` lost revision B's record run to the kernel's
       out-of-memory killer.
     - moderate
     - No more than two sign-off runs side by side (``make -j2``, as the
       README gives it); a pass marker keeps every finished run, so the
       next make ran only the killed one again. From commit a33850f the
       Makefile passes ``-j THREADS`` to ``signoff run`` (at 4b9b488 each
       run took the command's default core count).
     - Run R20: ``make -j2 signoff`` then passed every configuration; a
       revision B run at ``-j 8`` in the working build, on a database byte
       for byte R20's (54 min, 7.9 GB peak process), gave R20's figures.
   * - R42
     - Every clk tree buffer of revision B is ``sg13g2_buf_16`` (1,232),
       although the buffer list offers ``sg13g2_buf_4`` and
       ``sg13g2_buf_8``: the tree builder's cap derate of 0.01 favours the
       strongest buffer, and 481 dummy loads balance the tree. The clock
       network, without the register clock pins, draws 19.9 mW of
       139.1 mW (run R20).
     - serious
     - Revision C builds below the taps with ``sg13g2_buf_4`` leaves and
       ``sg13g2_buf_8`` branches and no dummy loads, sizes each leaf to
       0.18 ns at the slow corner, and balances at the taps.
     - Trials R21a to R21d, and the tree stage of R23.
   * - R43
     - The balance stage rounds each group's delay to whole buffers, and
       rounded one group from 4.52 to 5 buffers, 0.142 ns above its target,
       on release 1.1's worst setup path.
     - moderate
     - Revision C's balance counts only whole buffers that fit under the
       target and takes one back where a group still ends above it.
     - Trial R21d (every group under its target by 0.008 to 0.132 ns).
   * - R44
     - The first-difference adders of the horizontal spline units
       (``delta1 + delta2``, 31 bits) map to a ripple of 30
       ``sg13g2_nand3_1``, 7.9 ns of the 9.43 ns period, which repair can
       only buffer: +0.01 ns at global route in R20, -0.099 ns in
       revision C's first chain (R23a).
     - serious
     - Revision C's synthesis maps those four adders with Han-Carlson
       carries (+8,600 um2 over the netlist). Mapping every adder of the
       horizontal spline units this way cost 10,100 um2, so only these
       four are mapped.
     - Run R23b to global route (+0.125 ns) and on the routed database.
   * - R45
     - ``repair_tie_fanout`` gives every tied pin a tie cell of its own:
       6,827 ``sg13g2_tiehi`` on reset pins, 0.86% of the L, which left
       room under 53% for 44 of the 49 spare groups asked in R23a.
     - moderate
     - Revision C shares a tie cell among up to 8 pins within 20 um
       squares (2,802 tie-high cells), and its 50 spare groups, 2% of the
       synthesized instances, fit at 52.66%.
     - Run R23b, ``check-floorplan-revc`` in CI.
   * - R46
     - Revision C's repair margins and transition limit serve revision C
       only: the mode SDCs are shared by every configuration's sign-off and
       stamped by revision A's stages.
     - moderate
     - The limit is a file of revision C's flow
       (``flow/maltase_rect_revc/repair_limits.sdc``), read after the mode
       constraints in its repair sessions; sign-off keeps the Liberty
       limits.
     - Trial R22 (207 nets buffered to the limit after the tree).
   * - R47
     - An SRAM output drives 230 um to its BIST register at 67.5 fF against
       its 64 fF limit from detailed routing on; ``repair_design`` on the
       routed database reports such a net and leaves it (run R23b).
     - serious
     - Revision C's load stage buffers every driver that the routed
       database leaves over its Liberty slew or capacitance limit, at its
       pin, before the finish session.
     - Run R23b, load stage (its own check after routing), second sign-off.
   * - R48
     - Sign-off reads hold 0.067 ns under the flow on the SRAM data inputs
       at the fast corner: +0.0205 against +0.088 ns on one path of R23b's
       final database (run R24's comparison). Sign-off scales the
       extracted capacitance by 0.88 at the fast corner (minimum RC) and
       by 1.12 at the slow one; revision A's stage library scales by 1.12
       at every corner. The first reading, that the flow lacked sign-off's
       5% derates, was wrong: the mode constraints that the flow reads
       carry them.
     - serious
     - Revision C's flow scales wire capacitance by corner as sign-off
       does, in the estimate and in each extraction
       (``flow/maltase_rect_revc/lib/parasitics.tcl``); on R23b's final
       database it then read +0.0205 ns on that path, sign-off's figure.
       The SRAM's clock pin also hangs on another tap than its data
       registers, so reconvergence pessimism returns only 0.047 ns; that
       stays, and repair pads the data path.
     - Run R24 (the comparison); release 1.3's revision C record run
       (run R25): hold +0.0789 ns in every mode and corner, equal to the
       flow's last figure, goal +0.04 ns met.
   * - R49
     - Two clk tree checks of one build folder, on the tree stage's and
       the final database, write per-corner logs and SPEFs of the same
       names; ``make -j2 signoff`` ran revision C's two side by side in
       release 1.3's run, and the final check found two result lines in
       each log and failed (run R25).
     - moderate
     - The check names its logs and SPEFs after the database it reads
       (``clock_tree_final_slow.log``, ``clock_tree_4_6_decap_slow.log``).
       The script is no stage input; the fix follows the commit that
       release 1.3 was built at, where both checks passed when run one
       after the other.
     - Run R25 (both checks again, alone: CLOCK TREE PASS each); both
       checks side by side on R23b's databases in the working build with
       the fix: CLOCK TREE PASS each.
   * - R50
     - The balance stage puts each fanout split buffer at the middle of its
       loads, which can fall on a macro; in run R28 one stood over
       ``u_grid_left``'s SRAM and the stage's global route stopped on 21
       gcells of no capacity.
     - moderate
     - The stage legalizes the split buffers before any route (commit
       809b747).
     - Run R28: the same route with the fix has no overflow, and the chain
       reached GDS.
   * - R51
     - ``split_clock_net`` finds a net's load pins by name, which fails for
       instance names with brackets, and reports a split without checking
       that a buffer was inserted; in run R28 a clock buffer kept 16 loads
       against a limit of 8.
     - serious
     - A stage on the routed database, ``6_10_fanout`` (commit 25e4b76),
       splits every clock net over the limit behind buffers of equal
       depth, names load pins without escapes and fails when a net stays
       over the limit. Open: ``split_clock_net`` itself is to take pins
       from the database and fail when it inserts nothing, a change to
       every stage input, left for the next full layout.
     - Sign-off's electrical check: 16 loads against 8 on R28's load-stage
       database, 28 of 28 items after the fanout stage (run R28).
   * - R52
     - An ECO stage that routes only the nets it touched lets the router
       rewrite parts of neighbouring clk trunk nets (non-default rule) and
       leave them open, with no violation in its own report; R28's first
       fanout stage left 10 trunk nets open (the fault of run R13).
     - serious
     - The fanout stage routes the trunk's nets again from scratch, as the
       spare and sinks stages do, and fails when OpenSTA's
       ``report_parasitic_annotation`` counts a partly annotated driver
       after its extraction (commit 25a1086). Revision D's ECO and load
       stages, which ran clean in R27 and R28, still route only their own
       nets and have no such check; sign-off's parasitics, routing and LVS
       checks are what finds such an open there.
     - Sign-off's parasitics, routing and LVS checks (run R28, first
       fanout database: 10 opens); the stage's check fails on that database
       and passes on the load stage's.
   * - C1
     - A spare flip-flop set dont_touch before the tree is built stops the
       tree builder (ODB-0370), and its clock pin sits on a tie net, which
       the tree must not take.
     - serious
     - Revision C's tree stage leaves the spare flip-flops free, skips
       ``spare_g*`` cells when it lists the tree's sinks and nets, and sets
       every spare cell dont_touch once the tree is built; the repair
       check accepts exactly the spare flip-flops' clock pins as
       unclocked.
     - Revision C's tree stage (700 spare cells dont_touch after it, runs
       R23b and R25) and its clock tree check, ``check-clock-stage-revc``
       (runs R23b and R25: 6,276 sinks, skew 0.311 and insertion 2.722 ns
       slow, 0.214 and 1.275 ns fast, in R25's ``make signoff`` and again
       alone).
   * - C2
     - Revision A's chain must run at 8 threads to repeat release 1.2; a
       second chain at the same count would oversubscribe the 15 cores,
       and one stamped with THREADS would be built again by a make run at
       another count.
     - moderate
     - Revision C's stages and sign-off runs take ``REVC_THREADS``
       (7 by default), stamped in revision C's stage stamps in place of
       THREADS, so ``make -j2 THREADS=8`` runs both chains side by side.
     - Run R25: revision A's and C's chains ran side by side in one
       ``make -j2 THREADS=8`` in the release clone, and the release's
       ``make -j2 signoff THREADS=8`` wrote no stage output again: the
       list of the build folder's databases, GDS, DEF and netlists with
       their times was equal before and after, but for revision B's
       synthesized netlist, which its sign-off target builds (R25 record,
       section 7).
   * - C3
     - The TopMetal1 straps that are the block's supply pins carry the
       chip's TopMetal2 trunks; moving one would break the chip's grid.
     - serious
     - Revision C's grid keeps revision B's pin straps; the added straps
       are special wiring, not pins. Sign-off's ``[frozen]`` table compares
       ports, pins, pin order and outline with revision B's final
       database.
     - ``[frozen]`` pins in revision C's sign-off (R23b's runs, and R25's
       trial and record runs: ports, pins, pin order and outline, 4 of 4,
       0 changes).
   * - C4
     - A limit or setting meant for revision C in a file that revision A's
       stages read would rebuild revision A and change release 1.2's
       files.
     - serious
     - Revision C's settings, margins, transition limit, balance rule and
       parasitics live in ``flow/maltase_rect_revc/``, which revision A's
       and B's stages never read.
     - Run R25: ``make compare-release-1.2`` read ``MANIFEST EQUAL: 16
       files``, and ``git diff 4c4f04c -- runs/signoff.csv`` after its
       record runs adds revision C's 24 rows and changes no other line.
   * - C5
     - Spare groups placed on top of the placed logic could take the L's
       utilization over 53%.
     - moderate
     - The placement stage counts the room left under 53% and places only
       the groups that fit (50 of 50 asked).
     - ``scripts/check_floorplan.tcl`` on revision C's placed database,
       in CI (``make ci-flow-revc``) and in runs R23b and R25 (52.67%,
       FLOORPLAN CHECK PASS in R25's ``make signoff``).
   * - C6
     - The locked BIST bench has no read of the ring's ID register, so a
       revision's bench patch that dropped revision B's added read would
       leave the new ID unchecked.
     - moderate
     - Revision C's bench patch is revision B's with the values changed;
       it keeps the ID read through the ring.
     - The patch's diff against revision B's (the title line and the ID and
       IDCODE values only; R25 record, section 11) and BIST on revision
       C's final netlist (10 of 10 macros, IDCODE and ID read; runs R23b
       and R25).
   * - D1
     - A frame's start was judged at each eye's own start-of-frame, so a pair
       that formed after ``grid_lost`` was cleared, or after an overrun's
       output frame had ended, started no frame (three cases of a check of
       revision C's RTL against interface section 8.2).
     - serious
     - The conditions are judged when the pair forms, at the later start-of-
       frame (section 6.5).
     - Bench cases ``pair_after_grid_clear``, ``pair_after_overrun_end`` and
       ``pair_after_short_end`` (run ``pairing``), which fail on revision C's
       RTL.
   * - D2
     - A row between an eye's start-of-frame and the pair was neither written
       nor given a slot, and the slot of a superseded start-of-frame's row was
       never given back, so later rows sat one slot off and a frame met the
       protected slot a row early.
     - serious
     - Every row of an open window is written and takes the next slot from the
       window's base, which is given back when the window closes unpaired
       (sections 6.1, 6.2).
     - Bench cases ``row_before_pair`` and ``superseded_sof`` (run
       ``frames``).
   * - D3
     - A dropped first row of a new pair was charged to the complete frame
       waiting before it, which was then discarded.
     - serious
     - A dropped row is charged to the frame it belongs to (section 6.5).
     - Bench case ``overrun_on_first_row`` with heights 6 and 3 (run
       ``overrun``).
   * - D4
     - Back-to-back frames left two idle cycles between output frames, so the
       output fell behind the input by two cycles a frame and in time dropped
       a row.
     - serious
     - The head frame leaves the queue while its last pixel but one is issued,
       so the next frame's row 0 follows at once.
     - Bench case ``back_to_back_pace`` (run ``frames``): every frame's fill
       equals the first frame's.
   * - D5
     - At 1279 cycles of skew with no blanking, a row was dropped, because the
       drop was decided at a row's first pixel and the protected slot moved
       only about 3 cycles after the lagging eye's end of line.
     - serious
     - A row is checked against the oldest protected slot two cycles after its
       first pixel, or at an earlier end of line, and its first word is
       written two cycles after the check (section 6.4).
     - Bench cases ``largest_skew`` (run ``frames``) and ``stall_with_skew``
       (run ``stalls``).
   * - D6
     - A frame pairing as a short-ended previous frame was abandoned took that
       frame's loaded columns for its row 0, and the horizontal unit's
       assertion fired.
     - serious
     - No row enters the issue stage in the cycle of the spline flush (section
       6.7).
     - Bench case ``one_row_after_short_frame`` with three ``match_ready``
       patterns (run ``grid_update``).
   * - D7
     - The last partial word of a row ended early by ``eol`` was not written,
       so up to three delivered pixels came out wrong.
     - moderate
     - The partial word is written at the end of line (interface section 3).
     - Bench case ``short_row_words`` (run ``edges``).
   * - D8
     - Beats before any pair, during a BIST run and in a frame whose pair was
       ignored set format flags, and an ignored frame's rows were counted
       against the last started frame's height.
     - moderate
     - The format terms are gated by the frame state; rows of an open window
       are judged when it pairs (interface section 3).
     - Bench cases ``format_before_pair``, ``format_in_ignored_frame`` (run
       ``clamp``) and ``beats_during_bist`` (run ``bist``).
   * - D9
     - A window superseded by a second start-of-frame in the cycle of the
       other eye's start-of-frame did not set ``unpaired_X``.
     - minor
     - The superseded window is unpaired whatever the other eye does in that
       cycle (interface section 8.2).
     - Bench case ``unpaired_superseded`` (run ``ring``).
   * - D10
     - An MBIST start shifted in while ``rst_n`` was asserted waited out the
       reset and started a run at the release, and a grid write or read whose
       byte came in the first ring cycles of ``rst_n`` was performed after it.
     - serious
     - The TAP raises no start while it sees the ``clk`` domain in reset and
       withdraws one in flight; the BIST and the ring node's ``clk`` side take
       no request left over from a reset, and the ring side takes no status
       event raised during its own reset (interface sections 8.1, 8.3, 8.4).
     - Bench cases ``bist_start_in_reset``, ``bist_request_through_reset``
       (run ``bist``) and ``ring_access_in_clk_reset`` (run ``resets``).
   * - D11
     - A grid read after a read cut short at 4 to 7 bytes returned 0, because
       the cut read still held the four-phase read crossing.
     - moderate
     - The read request crosses as a toggle, and the ring side waits out the
       answer to an older cut read (interface section 5.1).
     - Bench case ``grid_read_after_cut`` (run ``ring``).
   * - D12
     - After a frame stopped by an overrun was ended short, while it was
       issued or while it waited, every slot stayed protected until the
       output ran empty. The next frame's rows in its open window were
       dropped, it started with an overrun and undefined pixels, and the
       pair after it was ignored, so one overrun cost two more frames.
     - serious
     - Once the stopped frame is ended, only the slots that the output can
       still read are protected (section 6.4).
     - Bench cases ``overrun_ended_while_issued``,
       ``overrun_ended_while_waiting`` and ``overrun_ended_on_read_slot``
       (run ``overrun``), ``overrun_ended_right_window`` and
       ``overrun_ended_pixel_held`` (run ``frames``); 17 of 17 bench items
       and 24 of 24 gate-level items in the record run of run R28.

2 Budgets found sound
=====================

These budgets were recomputed and found met: the line-buffer mapping inside
the image (highest address 959 and four different banks for every tap set),
row pacing across frames with no blanking, the fill of 7,680 cycles plus the
pipeline, the trip from the read registers to the crossbar (about 2.2 mm,
about 3 ns of 9.15 ns), the trip from the corner to the output register on the
south edge, the sensor, matcher and ring port budgets, TDO launched on the
falling edge (about 0.7 ns of 1.5 ns to spare), 44 pins on the west edge, the
tracks through the 130 um gap, and an insertion delay of about 2.4 ns at the
slow corner.
