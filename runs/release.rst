Release 1.0
===========

Release 1.0 is commit fead860, without decap in the rows and with the reset strung
through repair buffers. It was cloned into a fresh folder whose ``build`` link
pointed to an empty folder, and two runs were made there, one after the other, on
2026-12-23.

make signoff
------------

``make signoff`` synthesized the RTL, built every layout stage to the merged GDS (every
stage printed "inputs of ... changed", as none had a stamp), wrote and checked the
hand-off views, wrote the clock reports, ran the whole sign-off and then the own checks.
It took 2,247 s (37 min 27 s). Excerpt of its log::

    PASS pins_swapped: FAIL south edge out of pin order: smp_i[4] stands where the pin-order file has smp_i[3]
    ...
    9 passed, 0 failed
    signoff 1.6d: karnali_bdm (block, ihp-sg13g2); logs in .../release_build/signoff/karnali_bdm
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  bench        16 of 16 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 147 s
    PASS  slack        39 of 39 items passed, 164 s
    PASS  clocks       16 of 16 items passed, 249 s
    PASS  routing      6 of 6 items passed, 368 s
    PASS  power        4 of 4 items passed, 413 s
    PASS  ir           2 of 2 items passed, 487 s
    PASS  lvs          11 of 11 items passed, 606 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  drc          3 of 3 items passed, 1668 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults
    PASS: 8 chains, 2838 output bits and all flop states checked in two phases
    POWER PASS
    own checks passed
    make signoff passed: SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

The first lines are the views check's own fault cases (a swapped pin and eight others),
each of which must fail. ``lock`` compared the project's locked copies and passed;
``rebuilt`` found the six committed views in ``views/`` equal to the ones just built;
``record`` found the run's figures within 2% of ``runs/signoff.csv`` (they are equal to the
digits recorded: setup 0.932677 ns, hold 0.132815 ns, cell area 993,845 um2, synthesis
cells 60,239).

signoff --release
-----------------

``signoff run signoff/karnali_bdm.toml --release -j 8 --out build/signoff/release`` then ran
on the same build folder. It took 772 s. Excerpt with the notes that say what was left
out::

    PASS  crossings    6 of 6 items passed, 109 s
            note: listed with a reason, and not verified: other/rst_core_n
    PASS  equiv        6 of 6 items passed, 152 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  corners      12 of 12 items passed, 160 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  power        4 of 4 items passed, 414 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          11 of 11 items passed, 623 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed, 660 s
            note: not a full proof: 507 of 21694 compare points rest on 20000 random cycles (u_llr_output.product_high[10], ...)
    PASS  drc          3 of 3 items passed, 676 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 762 s
            note: survivor 13 (all): rtl/slot_control.v:128: u_slot_control.peak_accept stuck at 0 ...
            note: survivor 14 (all): rtl/clock_gate.v:9: u_burst_buffer.u_clock_gate.test_enable inverted ...
            note: survivor 15 (all): rtl/farrow_channel.v:57: ...u_channel_q.square_first[7] inverted ...
            note: survivor 94 (control): rtl/farrow_channel.v:121: u_tracking_loops.step1 stuck at 1 ...
            note: survivor 108 (control): rtl/sync_correlator.v:426: u_sync_correlator.angle_done inverted ...
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults
    signoff --release exit 0 after 772 s

The release run's figures equal those of the ``make signoff`` run above. Of the five
survivors it names, 14 is caught by the scan-gate bench and 94 is proved equivalent
(``sh tests/mutants/run.sh``, ``make -f tools/mutant_equiv.mk mutant-equiv``, record
Closure at the fixed outline); 13, 15 and 108 stay unanswered.

Figures of the release
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func / shift, slow corner
     - +0.933 ns / +1.138 ns (shift binds on the 8 ns reset bound)
   * - hold slack, worst mode and corner
     - +0.133 ns (shift and func, fast)
   * - static IR drop
     - 0.058% VDD (0.694 mV), 0.069% VSS (0.832 mV)
   * - cells
     - 57,821 logic cells, 67,962 placed
   * - die
     - 2,712,020 um2
   * - standard-cell power, typical corner (own check)
     - 25.45 mW full load; acquisition 53.8%, idle 11.9%
   * - hand-off and burst
     - 25 cycles worst; 5,865 cycles
