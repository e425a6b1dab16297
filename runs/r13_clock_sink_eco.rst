===================================================
R13 Clock sink ECO for the last antenna miss on R12
===================================================

Run R13 continues R12's database (``build/r12/6_7_eco_last.odb``, commit
2daba48's chain) with one new stage, ``6_8_sinks`` (``flow/maltase_rect/
sinks.tcl``), then ``finish.tcl`` and the GDS. It was run twice, each by its
script with the flow's settings (8 threads), in ``build/r13`` and
``build/r13b``. Nothing before the new stage changed.

The miss
--------

R12's one sign-off miss was the antenna ratio of
``clknet_4_1_0_u_spline_left_g_bank0_u_gate_u_gate_copy2`` at
``u_spline_left.bank_head[101]_reg/CLK``: 326 against 200 on Metal2. The
DEF shows why. The leaf buffer stands at (796, 1380); two of its six
registers sit at the foot of the gap between the lower left banks, at
y = 964 and 968 um, 416 um away, and the register's clock pin meets a
389 um Metal2 run (x = 802 um, y = 970 to 1359 um) below any Metal3. Each
ECO round's antenna repair placed a diode, but the rows around the register
are full, so legalization put it 24 to 80 um away, where the router joined
it on Metal3, which does not protect the Metal2 run. The flow's own check
after each ECO round reported the same violation (``6_7_eco_last_antenna.rpt``);
the note in R12's record that the flow's check passed it was wrong.

Trials on copies of R12's database
----------------------------------

Each trial ran the ECO's routing on a copy of ``6_7_eco_last.odb`` and the
antenna check after it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - A
     - the net's wire removed, clock nets held to Metal3 and above in the
       incremental global route
     - same route, same ratio (the layer range is not applied to an
       incremental route)
   * - B
     - a diode placed at the register and joined to the net
     - the diode was legalized 38 um away; same ratio
   * - D
     - Metal2 capacity taken out of the gap column in the incremental
       global route
     - same ratio
   * - C
     - the register's clock pin moved to the leaf buffer of the same gate
       copy at (802, 953), 17 um away, which had room for one more sink
     - 0 nets over the ratio after one antenna round

C is the stage ``sinks.tcl``: each register clock pin over the antenna ratio
moves to the nearest leaf buffer, within 100 um, that carries the same
clock (same root net, same inverter count, same clock-gate enable and test
nets on the way up) and drives fewer than 8 loads; the nets are routed again
and the antenna rounds follow.

First run (build/r13): trunk nets left open
-------------------------------------------

The stage moved the one pin and its antenna check came out clean, with
setup +0.152 ns and hold +0.053 ns in its own extraction. Sign-off
(``--out build/signoff_r13``) then failed routing, LVS, DRC and parasitics:
ten nets of the clk trunk, all on the double-width rule, were open, with
19 minimum-area markers on their stubs. In the DEF, a Metal4 segment of
``clk_trunk_west_0_0_net`` from (507.36, 1379.70) to (507.36, 1383.48) had
been written back as a point, beside a pin-access part that the router had
mended. The router's own connectivity check at the end of the stage did not
see it; the grid ECO's routing, started on that database, stopped on it
with DRT-0206 on ``clk_tap_south_0_net``. Every trial above had also
changed a trunk net far from the edit (``clk_trunk_corner_0_0_net`` broke
the antenna ratio after trials A, B and D).

Second run (build/r13b): trunk nets routed whole
------------------------------------------------

The stage now takes the wires off all 31 nets on the non-default rule and
routes them again whole, with the moved pin's two leaf nets (33 nets). The
antenna check after routing found 0 nets, with no antenna round needed. The
stage's own extraction: setup +0.103 ns slow, hold +0.053 ns fast (func).

Sign-off of R13b (``signoff run signoff/maltase_rect.toml -D build=build/r13b
--record -j 14 --out build/signoff_r13b``, commit c23d10f's stage on R12's
database):

.. list-table:: Worst slack of R13b at sign-off (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, fast
   * - func
     - +0.103
     - +0.034
   * - scan_capture
     - +0.447
     - +0.034
   * - scan_shift
     - +0.447
     - +0.068

Every check passed but one: antenna, whose one item failed because
``signoff/pending`` still held R12's row while nothing failed under it
("nothing fails under the pending row maltase_rect:antenna: remove the
row"). The row is removed. Routing (no opens, no rule markers), LVS,
parasitics, electrical, clocks, slack, power and IR passed. DRC with the kit's extra rules passed
(2795 s). Power at the virus load 139.05 mW.
IR at the virus load, from ``scripts/ir_rails.py build/signoff_r13b/ir``:
VSS 11.59 mV (0.966%) at (1261, 1501), VDD 9.98 mV (0.832%) at (1235, 1482),
as in R12.

Own checks on R13b's final database and netlist: ``scripts/check_clock_tree.tcl``
(clk skew 0.425 ns and insertion 2.426 ns slow, 0.191 / 1.110 ns fast, pass),
``scripts/check_scan_shift.sh`` (8 chains over 893 cycles, pass) and
``scripts/check_bist.sh`` (10 of 10 macros, pass).

With the row removed (commit 250e997; 8c01090 adds only records), the
whole sign-off ran again on the same layout (``--out build/signoff_r13b2``,
``-j 10``) and gave the verdict::

   SIGNOFF PASS maltase_rect: 29 passed; not applicable: frozen, rebuilt,
   levels, faults, record

with the same figures as the first run (``runs/signoff.csv`` unchanged) and
DRC passing in 2759 s.
