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
revision D's final database (run R28, ``scripts/check_clock_tree.tcl`` with
sign-off's wire capacitance of each corner, 1.12 slow and 0.88 fast). The
``ring_clk`` and ``tck`` trees' insertion delays are in the timing models
(section 7.2). Section 4.2 counts the tree's cells by master and level.

.. list-table:: clk tree of the database handed on
   :header-rows: 1
   :widths: 28 24 24 24

   * - Corner
     - Earliest arrival (ns)
     - Insertion delay (ns)
     - Skew (ns)
   * - Slow (1.08 V, 125 C)
     - 2.089
     - 2.665
     - 0.449
   * - Fast (1.32 V, -40 C)
     - 0.876
     - 1.127
     - 0.198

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

Each tap carries the current below at the virus load (revision D's
record run of run R28, on the database handed on, summed by
``scripts/ir_taps.py`` over the grid segments that leave each tap's pin).
The largest is 28.2 mA (VSS, south middle). The chip's trunk to each tap
must carry 1.25 times that, 35.3 mA. TopMetal2 allows 16 mA per um of
width and a TopVia2 cut about 8 mA, so each trunk must be at least 2.2 um
wide where it lands and join the strap through at least 5 cuts. Trunks as
wide as the 8 um straps, with 4 x 4 cuts at each point, are recommended.

.. list-table:: Tap currents at the virus load
   :header-rows: 1
   :widths: 30 35 35

   * - Tap (y for the west leg, x for the south leg)
     - VDD (mA)
     - VSS (mA)
   * - West, y = 390
     - 15.3
     - 16.2
   * - West, y = 1170
     - 12.2
     - 10.7
   * - West, y = 1951
     - 14.5
     - 14.8
   * - South, west end
     - 18.8
     - 17.2
   * - South, middle
     - 25.9
     - 28.2
   * - South, east end
     - 21.6
     - 21.2
   * - Total
     - 108.3
     - 108.3

The block holds its static drop from the taps to every cell and SRAM pin
within 2% (24 mV) at 1.25 times its power-virus load. The chip's drop from
its pads to the taps adds to this and must be budgeted at chip level. At
the virus run's power the worst drop of the database handed on is 7.36 mV
(0.614%) on VSS at (1355.5, 1591.4) um and 6.46 mV (0.539%) on VDD at
(230.4, 1587.6) um, both in the west leg's logic band between its two
pairs of SRAMs, at its east and its west end (run R28,
``scripts/ir_rails.py`` on the record run's IR folder). The IR maps,
red at 11.59 mV as in earlier releases, are ``runs/r28_ir_vss.png`` and
``runs/r28_ir_vdd.png``.

4.1 Power breakdown
-------------------

The virus run's power is split below by cell group, with the clock buffers of
each tree and the load of the buffers that drive register clock pins. The
figures come from revision D's record run of run R28 on the database handed
on, and are written by ``scripts/power_breakdown.py`` (``make
power-breakdown``) from that sign-off's per-instance power. The clock
network without the register clock pins draws 8.963 mW, within the
specification's 11.0 mW.

.. include:: power_breakdown.rst

4.2 Clock tree
--------------

The ``clk`` tree below the taps is built from ``sg13g2_buf_4`` leaves and
``sg13g2_buf_8`` branches, with no dummy loads, and the trunk and taps are
``sg13g2_buf_16``. The tables below count the clock cells of each tree by
master and level, and give the skew and insertion of ``clk`` at both
corners, from the same record run and the clk tree check of the same
database (``make power-breakdown`` writes them too).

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
views``; ``VIEW_BUILD`` names another build). The views of the database
handed on (run R28) passed ``make views-check`` in all three modes and at
all three corners (section 7.4). The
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
     - ``*C_UNIT 1.0 PF``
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
     - Links with the kit's cell and SRAM views. Every spare cell of the
       placement stage's group report is present. A cell on a list of used
       spares, where one is given (``SPARES_USED``), is wired exactly as the
       list gives, and every other one has each input on its own group's
       tie nets. The database handed on uses none: 686 spare cells in 49
       groups, all free (run R28).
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
decap beside its busiest clock cells. The placement stage places the groups
on a 225 um lattice after global placement and repair, and locks them; the
decap stage places decap before routing, beside the clock buffers and in the
hot areas of the IR maps of earlier releases, at least 70.6 pF. The content
of a group, the lattice and the decap rules are given in the
specification's section on spare cells and decap. ``runs/r28_revd_layout.png``
rings the groups.

Every spare input is tied to its group's own tie cells
(``spare_gNNN_low`` and ``spare_gNNN_high``) and every output is open. The
flip-flops sit in reset on a stopped clock and are on no scan chain. Spare
and decap cells are fixed in place and dont_touch. A fix uses a group by
opening the tie connection of the inputs it needs and routing the new nets.
The metal-only procedures of earlier releases (a rehearsal on release 1.1
and revision B's functional change in release 1.2) run at the commits that
the README names; neither has been run on revision D's database.

.. include:: spare_groups.rst
