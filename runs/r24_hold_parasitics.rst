=====================================================
R24 Hold at the fast corner: the flow's parasitics
=====================================================

Run R24 times revision C's worst hold path of R23b with three sets of
parasitics on one database, to find why sign-off read +0.0205 ns where the
flow's last ECO rounds had read +0.073 ns, and checks the fix before the
next chain. It ran on 26 December, on the database of R23b's second
sign-off (``build/signoff_revc2/layout/final.odb`` in the working build,
the final database after the load stage), at commit 5bc8884's scripts
with ``scripts/time_hold_path.tcl`` added.

1 Cause
=======

Run R23's record first put the gap down to sign-off's 5% on-chip variation
derates. That was wrong: ``constraints/common.sdc``, which every mode file
sources and the flow reads, sets the same 5% early and late derates on
cells and nets.

Sign-off extracts the routed wires with the kit's rules and writes one SPEF
a corner whose capacitance unit is the corner's scale: ``*C_UNIT 1.12 PF``
at the slow corner (maximum RC), ``1 PF`` at the typical one and ``0.88
PF`` at the fast one (minimum RC), as its parasitics folder shows. The
flow's stage library (``flow/lib/stage.tcl``, revision A's) scales the
estimate and each extraction by 1.12 at every corner. So the flow timed the
fast corner's hold with 27% more wire capacitance than sign-off. More
capacitance slows the launching register's output and the data buffers
more than it slows the capture clock, whose last nets are short, so the
flow read every hold path on a loaded data net too well.

2 Readings
==========

``scripts/time_hold_path.tcl`` reads the fast Liberty views, the database
and one SPEF as sign-off reads it (one corner loaded, the SPEF's own
capacitance unit), sources ``constraints/func.sdc`` and reports the worst
hold path into ``u_line_left.g_bank[1].u_sram.u_macro/A_DIN[29]``:

::

    FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk \
    ODB=build/signoff_revc2/layout/final.odb SPEF=<file> \
    PIN='u_line_left.g_bank[1].u_sram.u_macro/A_DIN[29]' \
    openroad -no_init -exit scripts/time_hold_path.tcl

.. list-table:: The same path, three sets of parasitics (ns)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - SPEF
     - Launch clock at the register
     - Data at the SRAM pin
     - Capture clock at the SRAM (late)
     - Hold slack
   * - The flow's (``final.spef``, revision A's extraction, 1.12 at every
       corner)
     - 0.898
     - 1.430 (Q 0.289)
     - 1.005
     - +0.0882
   * - Sign-off's fast corner (``parasitics/fast_1p32V_m40C.spef``, 0.88)
     - 0.851
     - 1.326 (Q 0.260)
     - 0.962
     - +0.0205
   * - Revision C's new extraction, fast corner
       (``flow/maltase_rect_revc/lib/parasitics.tcl``, 0.88)
     - 0.851
     - 1.326
     - 0.962
     - +0.0205

The data path lost 0.103 ns with the smaller capacitance (the register's
output drives 119 fF by the flow's extraction and 97 fF by sign-off's,
then two buffers), the capture clock 0.043 ns and the
launch clock 0.047 ns; the SRAM's hold time rose from 0.335 to 0.341 ns at
the faster slew. Reconvergence pessimism returned 0.049 and 0.047 ns. The three reports are
the script's output as run; they are not committed.

3 Fix
=====

Revision C's flow scales wire capacitance by corner as sign-off does:
``corner_cap_scale(slow) 1.12`` and ``corner_cap_scale(fast) 0.88`` in
``flow/maltase_rect_revc/setup.tcl``, applied by
``flow/maltase_rect_revc/lib/parasitics.tcl`` to the placement and global
route estimate (``set_layer_rc`` and ``set_wire_rc`` for each corner) and to
each extraction (one SPEF a corner, each read for its corner). Revision C's
sessions source that folder after ``flow/lib``, so its two procedures
replace revision A's there; revision A's stages never read it. A corner
without a scale stops the session (seen once: ``FLOW FAIL: no capacitance
scale set for corner fast`` with the fast scale removed). The repair
margins stay: hold 0.08 ns, which now counts from sign-off's reading.

The third row above is that extraction, run on the same database in a
session of revision C's settings: it gives sign-off's slack to the
picosecond. Commit f3d36df holds the fix; revision C's stages all take it
(every stage from the floorplan on stamps ``flow/maltase_rect_revc/lib``).

4 Not run
=========

No chain ran in R24. The fix's first chain is release 1.3's (run R25),
whose revision C chain and sign-off give the figures that this record does
not; the worst hold path of revision A and B (+0.024 ns in R20) has the
same cause, and stays, since their stages must repeat release 1.2.
