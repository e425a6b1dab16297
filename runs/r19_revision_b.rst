===================================================
R19: revision B on release 1.1's spare database
===================================================

Run R19 made revision B by ``make revb`` in the working build at the
scripts of commit b7a04ef, on release 1.1's spare-stage database (run R18's
build, linked in as ``build/maltase_rect_spare``), at four threads, and
judged it with ``signoff/maltase_rect_revb.toml``. It tried the ECO on a
database at hand before release 1.2's clean run (R20).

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
register (IDCODE version 1 to 2). The patch is ``runs/r19_revb_patch.txt``
and the ECO report ``runs/r19_revb_eco.rpt``.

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

3 Result
========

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

5 Sign-off
==========

SIGNOFF_SECTION
