==========================================================
R19 and R19b: revision B on release 1.1's spare database
==========================================================

Runs R19 and R19b made revision B by ``make revb`` in the working build, on
release 1.1's spare-stage database (run R18's build, linked in as
``build/maltase_rect_spare``), at four threads, and judged it with
``signoff/maltase_rect_revb.toml`` in plain runs (no ``--record``). They
tried the ECO on a database at hand before release 1.2's clean run (R20).
R19 ran the scripts of commit b7a04ef; its sign-off failed on fanout and on
three Metal2 spacings, and R19b ran the scripts of the commit that adds
this record, which mend both.

1 Patch
=======

``scripts/eco_patch.py`` read the generic gate netlists of both revisions
(``flow/generic.tcl``) and the layout netlist of the spare database.

::

    eco_patch: 6633 points, 6629 built alike, 4 compared exactly, 4 changed
    condition 1 +_13146_ -net246 -u_ring.address_low\[3\] above_metal3 0
    condition 3 +_19620_ -net3671 above_metal3 0
    ECO PATCH: 4 registers

The four changed registers are bits 8 and 9 of the ring's read data register
(ID 0x4D520100 to 0x4D520200) and bits 28 and 29 of the TAP's data shift
register (IDCODE version 1 to 2). R19's patch and ECO report are
``runs/r19_revb_patch.txt`` and ``runs/r19_revb_eco.rpt``, R19b's
``runs/r19b_revb_patch.txt`` and ``runs/r19b_revb_eco.rpt``.

Three forms of the script failed before this one, each on the same
inputs:

- A random simulation of the next states (8,192 patterns) found only the
  TAP's two registers. The ring's condition, a local read of address 0,
  holds on about one input in 2^14, so no pattern reached it. The script
  now compares exactly.
- A comparison of the mapped syntheses found 472 registers built
  differently by ABC, most of them in the datapath, and an equivalence run
  of Yosys over both netlists did not end in 25 minutes. The generic
  netlists before mapping differ only at the four registers.
- With conditions of one net or a pair, the ring's change found none. Its
  condition is the AND of three nets of the D pin's fan-in.

The first patch that routed took ``_19336_`` and ``u_tap.state[7]`` as
condition nets; both are wired on Metal4, so rerouting them changed Metal4
and Via3. The script now reads the base DEF and prefers nets on Metal3 and
below, and a cell that two changes make alike is shared.

2 Route
=======

The first route left two shorts between the new D net of
``u_ring.read_data[8]`` and the held reset net ``net1511`` next to the D
pin, and 64 iterations did not clear them, since a held net is fixed for the
router. The route step now stops after 20 iterations and names the held
nets in its violations, and the next session frees them.

.. list-table:: Route rounds
   :header-rows: 1

   * - Round
     - Violations
     - Held nets freed for the next round
     - Session (s)
   * - 1
     - 5
     - ``net1511``, ``net3856``, ``net673``
     - 198.7
   * - 2
     - 2
     - ``_19618_``
     - 243.3
   * - 3
     - 0
     -
     - 215.1

3 Result of R19
===============

Ten spare cells of ``spare_g010`` and ``spare_g007`` were wired in, 70 to
136 um from the registers. 27 nets were routed again, on Metal1 to Metal3
with Via1 and Via2, and the last session found no other net's wiring and no
cell changed. Slack at the four D pins moved as below (flow extraction).

.. list-table:: Slack at the patched D pins
   :header-rows: 1

   * - Pin
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - ``u_ring.read_data[8]_reg/D``
     - 3.354
     - 2.583
     - 0.276
     - 0.463
   * - ``u_ring.read_data[9]_reg/D``
     - 3.392
     - 2.535
     - 0.260
     - 0.423
   * - ``u_tap.data_shift[28]_reg/D``
     - 46.193
     - 45.724
     - 0.271
     - 0.370
   * - ``u_tap.data_shift[29]_reg/D``
     - 46.131
     - 45.735
     - 0.272
     - 0.387

The worst slack of the block stayed at +0.084 ns setup (slow) and
+0.052 ns hold (fast) in the flow's extraction. The views of the revision B
database passed ``make views-check`` in all three modes, with 578 spare
cells on their ties and the 10 used ones wired as the patch lists them.

4 Checks seen to fail
=====================

- ``eco_patch.py --max-literals 1``: "u_ring.read_data[8]_reg: no AND of up
  to 1 nets in the D pin's fan-in is the condition".
- ``eco_patch.py`` with revision A as both revisions: "the two revisions
  have the same next states".
- The edit session on the grid ECO's database: "no spare group has a free
  cell".
- The finish session on a DEF copy with one routing point of ``net1000``
  moved by one site: "1 nets outside the change have new wiring: net1000".
- The views check with a used list that names another net on the ``a21o``'s
  A1 pin: one miss, VIEWS CHECK FAIL.

5 Sign-off of R19
=================

The plain sign-off run of R19 passed every check but three (SIGNOFF FAIL).

::

    FAIL  electrical   19 of 28 items passed
          fail fanout/func/slow_1p08V_125C: 3 pins over; worst _48314_/X 10 (at most 8), fanout246/X 9 (at most 8)
    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/Metal2: 3: _00861_ and net7455 at 836.160 575.188 um,
          _00862_ and _04583_ at 813.120 544.528 um, net1511 and net1749 at 879.840 540.725 um
    FAIL  drc          3 of 4 items passed
          fail rule/M2.b: 3 of 'Min. Metal2 space or notch: 0.21 um' at the same three places

Equiv (the patched netlist against revision B's synthesis), rtl, frozen
(13 items), LVS, slack, IR, power, gate-level simulation, bench, coverage and
the rest passed. The condition nets' drivers sat at the kit's fanout limit,
and the router had checked the changed nets against held special wiring by
that wiring's rules (design review R39 and R40).

6 R19b
======

The patch script now keeps within the fanout limit (``net247`` in place of
``net246``, and ``_19621_`` and ``net3673`` for the TAP, whose NOR2 both
changes share), the edit session takes within a group the spare cells with
the least wiring above Metal3 beside them, and the finish session runs the
router's checker around the changed nets with every net as plain wiring.
Keep-outs around held nets wired above Metal3 were tried and failed: the
violation sat at the condition nets' own pins, and the keep-out shorted
them. Every signal net in a violation is now freed.

.. list-table:: R19b rounds
   :header-rows: 1

   * - Round
     - Route
     - Finish check
   * - 1
     - 6 violations; freed ``net1511``, ``net3856``, ``u_tap.data_shift[2]``,
       ``_19641_``
     -
   * - 2
     - clean
     - 3 nets too close; freed ``net7455``, ``_20653_``, ``_13147_``
   * - 3
     - clean
     - clean

29 nets were routed again (``_20653_`` came out as before). ``_19641_``
ran on Metal4, so Metal1 to Metal4 and Via1 to Via3 changed and no mask
above; the configuration now holds TopVia1 and up. Slack at the patched D
pins (flow extraction): ``read_data[8]`` setup 3.354 to 2.607 ns, hold 0.276
to 0.459 ns; ``read_data[9]`` 3.392 to 2.568 and 0.260 to 0.407;
``data_shift[28]`` 46.193 to 45.751 and 0.271 to 0.366; ``data_shift[29]``
46.131 to 45.762 and 0.272 to 0.390. The block's worst slack stayed at
+0.084 ns setup and +0.052 ns hold. The patch took about 16 minutes.

The plain sign-off run of R19b passed 30 checks; the record check failed
only for want of a row for ``maltase_rect_revb`` (SIGNOFF FAIL), which R20's
``--record`` run adds.

::

    PASS  electrical   28 of 28 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed (the kit's extra rules among them)
    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    ERROR record       runs/signoff.csv has no row for maltase_rect_revb
    SIGNOFF FAIL maltase_rect_revb (not signed off): 30 passed; failed: record

.. list-table:: Revision B against the targets (R19b)
   :header-rows: 1

   * - Target
     - Limit
     - R19b
     - Source
   * - Setup, every mode and corner
     - +0.05 ns
     - +0.084 ns
     - sign-off
   * - Hold, every mode and corner
     - +0.02 ns
     - +0.024 ns
     - sign-off
   * - clk skew, slow and fast
     - 0.6 ns
     - 0.443 and 0.207 ns
     - ``make check-clock-tree-revb``
   * - clk insertion, slow and fast
     - 3.0 ns
     - 2.446 and 1.130 ns
     - ``make check-clock-tree-revb``
   * - Drop of each rail at the virus load
     - 8.69 mV
     - VSS 8.37 mV, VDD 7.79 mV
     - ``make check-ir-rails-revb``
   * - DRC with the kit's extra rules, LVS, antennas, routing
     - clean
     - clean
     - sign-off
   * - Scan shift, BIST with the identification reads
     - pass
     - 8 of 8 chains, 10 of 10 macros, IDCODE and ID read as revision B
     - ``make check-scan-shift-revb check-bist-revb``
   * - Views read back, used spares as the patch lists them
     - pass
     - pass in all three modes
     - ``make views-check``

The figures equal release 1.1's spare database wherever the patch does not
reach, as expected of a change of four D nets. ``make report-paths`` timed
the revision B database on this sign-off run's parasitics, one mode and
corner a session (``runs/r19b_paths/``), and all nine worst slacks equal
sign-off's to 0.000 ps.

7 Shared library
================

The rehearsal's and revision B's common procedures then moved into
``flow/maltase_rect/metal_lib.tcl``. With it, ``make revb`` gave R19b's
final DEF again byte for byte (SHA-256 6a7a217b...) with the same ECO
report, and the rehearsal's final DEF and netlist equal run R18's (SHA-256
aff0e00d... and 4954c549...), both at four threads.
