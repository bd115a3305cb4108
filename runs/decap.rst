Decap in the rows
=================

Release 1.0 filled the rows with plain fill cells, because the decap cells were taken to
break the kit's Metal1 spacing rule (M1.b) beside other cells. No run had shown that for
this layout, so we built one with decap and ran the sign-off's DRC on it.

Trial
-----

The ECO database of the reset-tree build (commit e46dd8f) was filled by the fill step
with ``filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}``,
after routing, as the fill step had done with fill cells alone. That placed 70,027
decap_8 and 12,765 decap_4 cells. The GDS was merged as ``make gds`` does, and
``signoff run signoff/karnali_bdm.toml --only drc -j 6`` and ``--only lvs -j 4`` ran on
it, each with a folder of its own::

    PASS  drc          3 of 3 items passed, 1653 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 430 s

The deck item read "ran 862 KLayout rules", the back-end log shows "Executing rule
M1.b", and every marker database was empty. So no marker came, and there was no
neighbour or edge to mend. We read the cell's view for the reason: the decap's Metal1
keeps 0.13 um from its sides, and the signals here are routed on Metal2 to Metal5, so the
router's only Metal1 is its pin landings inside the cells. The trap in the kit's notes was
seen with other layouts and is not met by this one.

Result
------

The fill step now places decap_8, then decap_4, wherever they fit, and closes the
narrower gaps with fill_2 and fill_1. The figures are from the final database of the
build at commit 77cb851, on which make signoff passed (``final.rpt`` of the fill step,
``make decap-capacitance``, the sign-off's ir check).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision
   * - decap cells
     - none
     - 69,990 decap_8 and 12,771 decap_4
   * - decap area
     - 0
     - 981,616 um2 (37% of the core)
   * - supply capacitance added (estimate)
     - 0
     - 2.71 nF
   * - static drop, VDD / VSS (sign-off ir)
     - 0.0578 / 0.0693%
     - 0.0823 / 0.0710%

The capacitance is an estimate: an AC analysis in ngspice of each cell from the kit's
cell netlist with its typical models at 1.2 V and 100 MHz gave 35.5 fF for decap_8 and
17.9 fF for decap_4, times the counts above. Wiring, the cells' own supply capacitance
and the SRAMs are left out. At full load (25.45 mW at 1.2 V) the block draws 177 pC in a
120 MHz cycle, and the decap holds 163 pC over a droop of 60 mV (5% of the supply), about
one cycle's charge. The static drop does not see decap, since decap draws only leakage
(about 60 uW at the typical corner from the Liberty figures), and the dynamic drop was not
analysed.
