===============================
Maltase-RECT integration notes
===============================

1 Block
=======

``maltase_rect`` is the stereo rectifier, one flat hardened block in IHP
SG13G2. It sits against the chip's north-east corner, where the D-PHY
receivers and the CSI-2 controller fill the notch of its L-shaped outline. It
takes both sensor streams from the CSI-2 controller, returns rectified pixel
pairs to the stereo matcher south of it, joins the chip's register ring and
JTAG chain, and carries eight scan chains. Its function, timing and floorplan
are specified in the Maltase-RECT specification, and its ports and registers in
the Maltase-RECT interface document.

The die is the L's bounding box, 3781 x 2363 um, with the notch from
x = 1521 um and y = 961 um to the north-east corner (2260 x 1402 um). The notch
holds no cell and no wire of the block on any layer, so the chip may use it
whole.

2 Pins and edges
================

Each interface has one prefix and lies on one edge, next to the block it talks
to. Signal pins are on Metal2 on the horizontal edges and on Metal3 on the
vertical edges. The groups are listed below.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 22 40 38

   * - Group
     - Ports
     - Edge
   * - Left sensor
     - ``sensor_left_*`` (11)
     - Notch, vertical inner edge (x = 1521), beside the west leg's channel
   * - Right sensor
     - ``sensor_right_*`` (11)
     - Notch, horizontal inner edge (y = 961), over the middle of the south
       leg
   * - Matcher link
     - ``match_*`` (20), ``rst_n``
     - South edge, from x = 560
   * - Clock
     - ``clk``
     - South edge at x = 953, just west of the right banks
   * - Ring, JTAG, scan, other clocks and resets
     - ``ring_in_*`` and ``ring_out_*`` (18), ``tms``, ``tdi``, ``tdo``,
       ``tdo_enable``, ``test_mode``, ``scan_*`` (17), ``ring_clk``,
       ``ring_rst_n``, ``tck``, ``trst_n`` (44 in all)
     - West edge of the corner square

The port budgets below are the ones the block was closed to. They count from
the mean arrival of the clock at the block's port registers, so the chip's own
side of each path must fit in the rest of the period.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Clock
     - Delay outside (ns)
     - Note
   * - Sensor inputs
     - ``clk``
     - 3.5
     - Neighbour in the notch
   * - Matcher link, both ways
     - ``clk``
     - 4.7
     - Far side of the south edge
   * - Register ring, both ways
     - ``ring_clk``
     - 9
     -
   * - JTAG
     - ``tck``
     - 22
     - TDO launched on the falling edge
   * - Every data port in the scan modes
     - ``tck``
     - 22
     - Tester timing

Inputs are assumed driven by ``sg13g2_buf_4`` and outputs loaded with 10 fF.
Minimum delays outside are 0 ns. The sensor streams have no backpressure, and
``match_ready`` is a throttle after which up to eight pairs still arrive, so
the matcher's skid must hold eight pairs.

3 Clocks and resets
===================

The block takes three mutually asynchronous clocks and one reset for each.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 16 16 14 54

   * - Clock
     - Frequency
     - Reset
     - Minimum reset length
   * - ``clk``
     - 106 MHz
     - ``rst_n``
     - 16 ``clk`` cycles
   * - ``ring_clk``
     - 50 MHz
     - ``ring_rst_n``
     - 16 ``ring_clk`` cycles
   * - ``tck``
     - 20 MHz
     - ``trst_n``
     - 4 ``tck`` cycles

Each reset may be asserted asynchronously, alone or with the others, and is
released inside the block through a synchronizer. The clocks must run while a
reset is released. In the scan modes ``tck`` drives all three trees, which
are balanced to within 0.5 ns, so the tester sees one clock. ``test_mode`` is
static and may change only while all three resets are asserted.

The ``clk`` tree's root buffer stands at the ``clk`` pin, and its insertion
delay and skew, measured as the specification defines them over every
register and macro clock pin, are given below for the database handed on,
revision B's final database of release 1.2 (run R20; the spare stage's
database of release 1.1, run R18, gave the same figures). The ``ring_clk``
and ``tck`` trees' insertion delays are in the timing models (section 7.2).

.. list-table:: clk tree of release 1.2
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Earliest arrival (ns)
     - Insertion delay (ns)
     - Skew (ns)
   * - Slow (1.08 V, 125 C)
     - 1.887
     - 2.446
     - 0.443
   * - Fast (1.32 V, -40 C)
     - 0.869
     - 1.130
     - 0.207

After ``rst_n`` or ``ring_rst_n`` the grids count as lost. Software must write
both grids and clear STATUS.grid_lost before frames start (interface document,
section 5). A BIST run has the same effect.

4 Power
=======

The block has one supply pair, VDD and VSS at 1.2 V. The SRAM array supply
(VDDARRAY) is joined to VDD inside the block. The grid uses Metal1 rails,
Metal5 horizontal straps and TopMetal1 vertical straps, and the supply pins
are on TopMetal1 at the taps below. TopMetal2 is left to the chip.

The chip's TopMetal2 trunks must land on the block at six taps a rail, at the
points below, each on a TopMetal1 strap of its own net. The block's IR
analysis feeds the grid only at these points.

.. list-table:: Supply taps
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Leg
     - VDD x (um)
     - VSS x (um)
     - y (um)
     - Along the leg
   * - West
     - 784.8
     - 744.8
     - 390.0
     - Lower end
   * - West
     - 784.8
     - 744.8
     - 1170.0
     - Middle
   * - West
     - 784.8
     - 744.8
     - 1951.0
     - Upper end
   * - South
     - 624.8
     - 584.8
     - 480.0
     - West end
   * - South
     - 1904.8
     - 1864.8
     - 480.0
     - Middle
   * - South
     - 3104.8
     - 3144.8
     - 480.0
     - East end

Each tap carries the current below at the virus run's power (139 mW,
the sign-off IR analysis of the database handed on in run R20, summed by
``scripts/ir_taps.py`` over the grid segments that leave each tap's pin;
every figure equals that of the spare stage's database in run R18 and of
the grid ECO's in runs R17 and R18). The frozen database's figures differ by at most 3 mA a tap, and
its largest is 31.4 mA (VSS, south middle). The chip's trunk to each tap
must carry 1.25 times the larger, at most 39.3 mA. TopMetal2 allows 16 mA
per um of width and a TopVia2 cut about 8 mA, so each trunk must be at least
3 um wide where it lands and join the strap through at least 5 cuts. Trunks
as wide as the 8 um straps, with 4 x 4 cuts at each point, are recommended.

.. list-table:: Tap currents at the virus load
   :header-rows: 1
   :widths: 30 35 35

   * - Tap (y for the west leg, x for the south leg)
     - VDD (mA)
     - VSS (mA)
   * - West, y = 390
     - 17.4
     - 18.0
   * - West, y = 1170
     - 13.4
     - 11.5
   * - West, y = 1951
     - 15.7
     - 15.9
   * - South, west end
     - 20.6
     - 18.7
   * - South, middle
     - 27.8
     - 31.0
   * - South, east end
     - 21.1
     - 20.8
   * - Total
     - 115.9
     - 116.0

The block holds its static drop from the taps to every cell and SRAM pin within
2% (24 mV) at 1.25 times its power-virus load. The chip's drop from its pads to
the taps adds to this and must be budgeted at chip level. At the virus
run's power the worst drop of the database handed on is 8.37 mV (0.697%) on
VSS at (2567, 775) um and 7.79 mV (0.649%) on VDD at (2568, 808) um, both in
the south leg east of the straps that the grid ECO added (revision B,
release 1.2, run R20, as the spare stage's database in runs R18 and R20;
the grid ECO's database dropped 8.38 and 7.76 mV). The frozen database, before the grid ECO, dropped 11.59 mV (0.966%) on
VSS and 9.98 mV (0.832%) on VDD in the west leg's channel at about (1260,
1500) um, north-west of the inside corner. The IR maps of both, on one
colour scale, come with the hand-off (``runs/r20_ir_vss.png`` and
``runs/r20_ir_vdd.png`` for the database handed on, ``runs/r18_ir_vss.png``
and ``runs/r18_ir_vdd.png`` for release 1.1's spare database, ``runs/r17_ir_vss.png``
and ``runs/r17_ir_vdd.png`` for the grid ECO, ``runs/r13b_ir_vss.png`` and
``runs/r13b_ir_vdd.png`` for the frozen database, in the repository).

4.1 Power breakdown
-------------------

The virus run's power is split below by cell group, with the clock buffers of
each tree and the load of the buffers that drive register clock pins. The
figures come from revision B's record run of release 1.2 (run R20) on the
database handed on, and are written by ``scripts/power_breakdown.py``
(``make power-breakdown``) from that sign-off's per-instance power; the same
tables from release 1.1's spare database (run R18) differed in the last
digit of four entries.

.. include:: power_breakdown.rst

These figures are the baseline of the next clock work. The clock network draws
33.5 mW, 24.1% of the total and 38% of the 89.1 mW that the cells draw without
the added SRAM write power, and it is the part to reduce. Leaf loading is the
place to start, because every leaf is an ``sg13g2_buf_16`` and the leaves with
8 sinks carry 40.1 fF on average, as a trace of one such leaf had shown
(41 fF).

4.2 Revision C: power and clock tree
------------------------------------

Revision C builds its clk tree below the taps from ``sg13g2_buf_4`` leaves
and ``sg13g2_buf_8`` branches, with no dummy loads, and keeps
``sg13g2_buf_16`` on the trunk and taps. The tables below set its power at
the virus load beside revision B's, and count its clock cells by master and
level, its leaf loads and clock-pin slews, and its skew and insertion at
both corners. ``scripts/power_breakdown.py`` writes both files (``make
power-breakdown-revc``) from revision B's and revision C's sign-off power
folders and revision C's clock reports; the figures in them are from
release 1.3's run (R25, commit c9eb5f1): its record runs of revision C
and of revision B (whose database is release 1.2's, byte for byte), and
the clk tree checks of both final databases in the same make run.

.. include:: power_breakdown_revc.rst

.. include:: clock_tree.rst

5 Register ring
===============

The block holds one ring node between ``ring_in_*`` and ``ring_out_*``. It
forwards every byte with one ``ring_clk`` cycle of delay, so it adds one cycle
to the ring's loop. A packet reaches this node when its hop count is 0 on
arrival, so the host sends it with the hop count equal to the number of nodes
ahead of this block in the chain. Each node before it decrements the count.
This node returns byte 0 as 8'hFF and sets bit 7 of byte 1, and the nodes after
it keep decrementing byte 0, so the host can tell which node answered.
Packets to this node need at least one idle byte between them. While
``ring_rst_n`` is asserted the node forwards nothing, and packets passing
through are lost.

6 Test access
=============

The TAP joins the chip's JTAG chain through ``tms``, ``tdi``, ``tdo`` and
``tdo_enable``. ``tdo_enable`` is high only in Shift-IR and Shift-DR and is
meant for the chip's TDO multiplexer or pad enable. The instruction register
has 4 bits. IDCODE (4'b0001) reads 32'h4B5EC0C3 in revision D
(32'h3B5EC0C3 in revision C, 32'h2B5EC0C3 in revision B and 32'h1B5EC0C3 in
revision A), BYPASS is 4'b1111 and every
unused code, and MBIST (4'b1000) starts the memory test and reads its result.
A memory test takes about 41,000 ``clk`` cycles and needs ``clk`` running.

For scan, ``test_mode`` is held high, and ``tck`` shifts the eight chains from
``scan_in[7:0]`` to ``scan_out[7:0]`` while ``scan_enable`` is high. The
SRAMs are not on the chains and are held disabled in shift. In functional
mode ``scan_out`` is 0.

7 Hand-off views
================

The Makefile builds every view from revision D's final database
(``build/maltase_rect_revd``) with the installed tools and the PDK (``make
views``; ``VIEW_BUILD`` names another build). Release 1.3's views came from
revision C's database (run R25), release 1.2's from revision B's (run R20),
release 1.1's from the spare stage's (run R18) and release 1.0's from the
grid ECO's (run R17), each with one SPEF for every corner at the slow
corner's scale, and all passed ``make views-check`` in all three modes. The
netlist holds the spare groups with their tie cells, all free, and the
decap cells, which have no ports. Each timing model and each mode's
constraints are written in an OpenROAD session of their own, so that no
corner or mode reaches another. The views are listed below.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - GDS (``final.gds``)
     - The routed block, with the kit's SRAM layouts referenced. It holds
       filler and decap cells but no metal or Activ fill: sign-off's DRC
       runs without the density rules (its note in every run), so density
       fill is the chip's step
   * - LEF (``maltase_rect.lef``)
     - Abstract of the L (section 7.1)
   * - Liberty (``maltase_rect_slow.lib``, ``maltase_rect_typ.lib``,
       ``maltase_rect_fast.lib``)
     - Timing models at 1.08 V and 125 C, 1.20 V and 25 C, and 1.32 V and
       -40 C (section 7.2)
   * - Netlist (``maltase_rect.v``)
     - Gate-level Verilog of the routed block without fill cells, scan chains
       included, with no supply ports
   * - SPEF (``maltase_rect_slow.spef``, ``maltase_rect_typ.spef``,
       ``maltase_rect_fast.spef``)
     - Parasitics of the routed block, one file a corner, each with that
       corner's wire capacitance (section 7.3)
   * - SDC (``maltase_rect_func.sdc``, ``maltase_rect_scan_shift.sdc``,
       ``maltase_rect_scan_capture.sdc``)
     - The block's constraints in each mode (section 7.3)
   * - IR map
     - Static drop on VDD and VSS at the virus load

7.1 Abstract
------------

The abstract has the L-shaped outline as an OVERLAP polygon and the signal
pins of section 2. Metal1 to Metal5 are obstructed over the whole L. On
TopMetal1 the obstructions are the grid's straps. TopMetal2 and the notch
carry no obstruction.

VDD and VSS are pins only at the six supply taps of each rail (section 4).
Each tap is one port on TopMetal1, the full 8 um width of its strap by 10 um
along it, centred on the tap point. The rest of each strap is an obstruction,
so the chip's trunks join the grid only at the points that the block's IR
analysis feeds.

7.2 Timing models
-----------------

Each model is written by OpenSTA's write_timing_model from the routed database
and its own corner's SPEF, with that corner alone loaded. With several corners
in one session the fast model would take the slow corner's clock-to-output
times. The models
describe the functional mode: ``test_mode``, ``scan_enable`` and ``scan_in``
are held low, and ``clk``, ``ring_clk`` and ``tck`` are defined on their
ports and propagated through the trees. No driving cell is set on the inputs,
because its delay would enter every arc. Port delays, loads, uncertainty and
derates do not enter the models, so the chip applies its own OCV and margins.

Each model holds the arcs below, at every corner. Every clock pin also carries
its tree's minimum and maximum insertion delay.

.. list-table:: Timing arcs
   :header-rows: 1
   :widths: 14 50 36

   * - Clock
     - Setup and hold checks
     - Clock to output
   * - ``clk``
     - ``sensor_left_*``, ``sensor_right_*``, ``match_ready``, ``rst_n``
     - ``match_pixel[15:0]``, ``match_sof``, ``match_eol``, ``match_valid``
   * - ``ring_clk``
     - ``ring_in_data[7:0]``, ``ring_in_frame``, ``ring_rst_n``
     - ``ring_out_data[7:0]``, ``ring_out_frame``
   * - ``tck``
     - ``tdi``, ``tms``, ``trst_n``
     - ``tdo``, ``tdo_enable`` (falling edge)

``test_mode``, ``scan_enable``, ``scan_in`` and ``scan_out`` have no arcs,
because the functional mode holds them. The arcs of the three reset pins are
the recovery and removal checks of the reset synchronizers. Release is
synchronized inside the block, so the chip may time these pins as the block's
functional constraints do, with a bound on assertion and no hold check. VDD
and VSS appear as pins without timing.

7.3 Parasitics and constraints
------------------------------

The parasitics are extracted once by OpenRCX with the kit's rules, which hold
a single model for nominal interconnect, and the kit's own flow configuration
enables no other rule set. Sign-off extracts with the same rules and scales
the wire capacitance by corner, so the extraction is written once for each
corner with sign-off's scale of that corner as the capacitance unit, as
listed below. The view check compares each unit with that of the same
corner's SPEF in the sign-off run.

.. list-table:: Capacitance unit of each SPEF
   :header-rows: 1
   :widths: 34 22 44

   * - SPEF
     - Unit
     - Sign-off corner
   * - ``maltase_rect_slow.spef``
     - ``*C_UNIT 1.12 PF``
     - Slow, maximum RC
   * - ``maltase_rect_typ.spef``
     - ``*C_UNIT 1 PF``
     - Typical, nominal RC
   * - ``maltase_rect_fast.spef``
     - ``*C_UNIT 0.88 PF``
     - Fast, minimum RC

A reader that ignores the unit's factor times every corner at nominal
capacitance, light at the slow corner and heavy at the fast one, where hold
is checked.

Each mode's SDC is written by write_sdc from a session that read that mode's
constraints on the routed database, with the slow and the fast corner each
reading its own SPEF. Port delays count from the mean clock arrival at the
port registers, so each names its reference register pin, and the SDC must
be read with the netlist of the same run. The functional SDC holds ``scan_enable`` and
``scan_in`` low, as sign-off reads it.

7.4 View check
--------------

``make views-check`` runs outside CI. It reads every view back in six
OpenROAD sessions, one for each mode and one for each corner, and fails on
any error or warning while reading and on the misses below.

.. list-table:: View check
   :header-rows: 1
   :widths: 16 84

   * - View
     - Compared
   * - LEF
     - One block macro, signal pins named as the netlist's ports, VDD and VSS
       pins centred on the twelve supply taps on TopMetal1, no obstruction
       above TopMetal1 or in the notch
   * - Liberty
     - Pins named as the netlist's ports, and setup, hold, clock-to-output and
       insertion arcs of ``clk``, ``ring_clk`` and ``tck`` at every corner.
       Each model equals, line for line and to 0.1 ps and 0.1 fF, a model
       that the check writes from the netlist and that corner's SPEF with
       that corner alone loaded. The area is left out, because it counts the
       database's fill cells.
   * - Netlist
     - Links with the kit's cell and SRAM views. Every spare cell of the spare
       stage's group report is present. A cell on revision B's list of used
       spares is wired exactly as the list gives, and every other one has
       each input on its own group's tie nets.
   * - SPEF
     - Each corner's capacitance unit equals that of the same corner's SPEF
       in the sign-off run of the database. Every net with a driver is
       annotated. The clock tree's dummy loads drive no net and are left out.
   * - SDC
     - In each mode check_setup finds no unconstrained endpoint, unclocked
       register, multiple clock, combinational loop or generated clock fault

Beyond the models written again, the check compares no timing value. The
slack that the functional session prints at the slow corner is not compared
with sign-off. Pin and obstruction shapes are not compared with the DEF or
the GDS, the SPEF is not compared with another extraction, and an SDC is not
compared with the mode's source constraints, so an SDC that lost only its
last lines (derates, load limits) would pass. The timing models
carry VDD and VSS as plain input pins, not as power pins, and no model of the
scan modes is written.

8 Spare cells and decap
=======================

The database handed on carries spare groups for fixes in metal alone and
decap beside its busiest clock cells. Both were placed by the spare stage
(``make spares``) in free sites of the grid ECO's final database, so that no
cell of that database moved. The content of a group, the lattice and the
decap rules are given in the specification's section on spare cells and
decap. The groups are marked on the layout below (``runs/r18_spares.png``).

.. image:: ../runs/r18_spares.png
   :width: 100%

Every spare input is tied to its group's own tie cells
(``spare_gNNN_low`` and ``spare_gNNN_high``) and every output is open. The
flip-flops sit in reset on a stopped clock and are on no scan chain. Spare
and decap cells are fixed in place and dont_touch. A fix uses a group by
opening the tie connection of the inputs it needs and routing the new nets.
The metal-only procedure that the block was rehearsed with is given in
section 8.1.

.. include:: spare_groups.rst

8.1 Metal-only change
---------------------

A change in metal alone is made in three OpenROAD sessions
(``flow/maltase_rect/metal_eco.tcl``, run by ``make metal-eco`` on a copy of
the database handed on). The first rewires the netlist on the database,
removes the wiring of the changed nets and writes a DEF. The second reads
that DEF, holds the wiring of every other signal net as special wiring and
routes the changed nets alone, on Metal2 and Metal3. The third reads the DEF
into which ``scripts/splice_def.py`` has copied the routed nets, checks that
no other net's wiring and no cell differ from the start, and writes the
database, the netlist and the GDS. The router moves neighbouring wires and
the ``clk`` trunk when they are plain wiring, which is why the other nets are
held as special wiring.

The rehearsal of release 1.1 (run R18) replaced one data buffer by a spare
inverter pair. The figures are listed below.

.. list-table:: Metal-only rehearsal
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Run R18
   * - Buffer
     - ``wire3064`` (``sg13g2_buf_4``), output opened, driving
       ``u_line_left.g_bank[2]`` ``A_ADDR[5]``
   * - Spare pair
     - ``spare_g034_inv_1_0`` and ``spare_g034_inv_1_1``, 24.7 um away
   * - Nets routed
     - ``net3065``, ``net3064``, ``eco_wire3064_pair`` and ``spare_g034_low``
   * - Masks changed
     - Metal1, Via1, Metal2, Via2 and Metal3
   * - Slack through the changed path (flow extraction)
     - Setup 7.069 to 6.576 ns, hold 0.526 to 0.681 ns
   * - Time
     - 9.0 min in the three sessions

8.2 Revision B
--------------

Revision B is revision A's spare-stage database with the identification
changed in metal alone (interface document, section 5.4). Its RTL and
benches are revision A's with the patches in ``eco/`` applied to a copy.
``make revb`` makes it on a copy of the spare stage's final database in four
steps. ``scripts/eco_patch.py`` compares the generic gate netlists of both
revisions (``flow/generic.tcl``), finds the registers whose next state
differs and, for each, the condition under which it differs as the AND of at
most three nets of the layout netlist in the fan-in of its D pin, preferring
nets wired on Metal3 and below. A bit that goes from 0 to 1 takes old D OR
condition through an ``a21o``, and one that goes from 1 to 0 takes old D AND
NOT condition through two NAND2 and an inverter. No condition net is taken
whose driver would pass the kit's fanout limit of 8. The edit session then
wires the nearest free spare cells into each D net, and the route and finish
sessions run as in section 8.1. The finish session also runs the router's
checker around the changed nets with every net as plain wiring, and a held
net in a violation is freed and routed again with them in the next round,
up to ten rounds.

The patch of revision B in release 1.2 (run R20, equal line for line to
its trial R19b on release 1.1's database) is listed below.

.. list-table:: Revision B patch
   :header-rows: 1
   :widths: 28 10 34 28

   * - Register
     - Bit
     - Condition (layout nets)
     - Spare cells
   * - ``u_ring.read_data[8]``
     - 1 to 0
     - ``_13146_`` and not ``net247`` and not ``u_ring.address_low[3]``
       (a local read of address 0x0000)
     - ``spare_g010``: NOR2, two NAND2, inverter
   * - ``u_ring.read_data[9]``
     - 0 to 1
     - the same, sharing the NOR2
     - ``spare_g010``: a21o
   * - ``u_tap.data_shift[28]``
     - 1 to 0
     - not ``_19621_`` and not ``net3673`` (Capture-DR with IDCODE
       selected)
     - ``spare_g007``: NOR2, two inverters, NAND2
   * - ``u_tap.data_shift[29]``
     - 0 to 1
     - the same, sharing the NOR2
     - ``spare_g007``: a21o

Ten spare cells of two groups are used, 67 to 136 um from the register that
each one patches. 29 nets are routed again, 6 of them held nets freed in the
second and third rounds. One freed net ran on Metal4, so Metal1 to Metal4
and Via1 to Via3 change, and no mask above. The ring's paths lose about
0.8 ns of their 3.4 ns of setup slack and gain hold, and the worst slack of
the block is unchanged. The spare group table above lists the used and free
cells of every group.
