Release 1.1
===========

Release 1.1 is commit d10c3cd, the first layout revision after release 1.0 (record
Release 1.0). Its RTL is release 1.0's (last changed at 33aea2b). It changes the layout,
the tests and the documents: a planned reset tree for each domain, decap in the rows, a
setup margin in the ECO repair, a LEF that blocks TopMetal1 over the whole die and leaves
TopMetal2 open between the pin stripes (the integration notes, section Routing layers), the
split of the top's power, and proofs for surviving mutants.

The commit was cloned into a fresh folder whose ``build`` link pointed to an empty folder,
and two runs were made there, one after the other, on 2026-12-24.

make signoff
------------

``make signoff`` synthesized the RTL, built every layout stage to the merged GDS (each
stage, synthesis included, printed "inputs of ... changed", as none had a stamp), wrote
and checked the hand-off views, wrote the clock and reset reports, ran the whole sign-off
and then the own checks. It took 3,074 s (51 min 14 s), of which the sign-off's DRC, which
in a run without ``--release`` includes the kit's extra rules, took 2,532 s. Excerpt of its
log::

    PASS sdc_nothing: Warning 366: nothing.sdc line 116, port 'slot_strobe_n' not found.
    10 passed, 0 failed
    signoff 1.6d: karnali_bdm (block, ihp-sg13g2); logs in .../rel11/signoff/karnali_bdm
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  slack        39 of 39 items passed, 137 s
    PASS  clocks       16 of 16 items passed, 257 s
    PASS  power        4 of 4 items passed, 623 s
    PASS  lvs          11 of 11 items passed, 650 s
    PASS  routing      6 of 6 items passed, 1102 s
    PASS  ir           2 of 2 items passed, 1306 s
    PASS  mutants      2 of 2 items passed, 1476 s
    PASS  drc          3 of 3 items passed, 2532 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults
    PASS: 8 chains, 2838 output bits and all flop states checked in two phases
    POWER PASS
    own checks passed
    make signoff passed: SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

The first two lines end the views check's own fault cases, each of which must fail (ten
of them, among them a LEF that leaves TopMetal1 open). ``lock`` compared the project's
locked copies; ``rebuilt`` found the six committed views in ``views/`` equal to the ones
just built; ``record`` found the run's figures within 2% of ``runs/signoff.csv``, which the
``--record`` run of commit 77cb851 wrote. They are equal to the digits recorded: setup
0.7396 ns, hold 0.12179 ns, cell area 994,193 um2, synthesis cells 60,239. The DRC's nine
marker databases (front and back end, wells and six of the kit's extra rule sets) hold
no item. Every own check passed (scan shift, four-state reset, gated flops 92.76%,
equivalence of the routed netlist, power).

signoff --release
-----------------

``signoff run signoff/karnali_bdm.toml --release -j 8 --out build/signoff/release`` then ran
on the same build folder. It took 1,115 s (18 min 35 s). Excerpt with the notes that say
what was left out::

    PASS  crossings    6 of 6 items passed, 84 s
            note: listed with a reason, and not verified: other/rst_core_n
    PASS  equiv        6 of 6 items passed, 119 s
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  slack        39 of 39 items passed, 126 s
    PASS  corners      12 of 12 items passed, 126 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  power        4 of 4 items passed, 540 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  lvs          11 of 11 items passed, 575 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  rtl          7 of 7 items passed, 792 s
            note: not a full proof: 493 of 21694 compare points rest on 20000 random cycles (u_llr_output.product_high[10], ...)
    PASS  ir           2 of 2 items passed, 840 s
    PASS  drc          3 of 3 items passed, 953 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1092 s
            note: survivor 13 (all): rtl/slot_control.v:128: u_slot_control.peak_accept stuck at 0 ...
            note: survivor 14 (all): rtl/clock_gate.v:9: u_burst_buffer.u_clock_gate.test_enable inverted ...
            note: survivor 15 (all): rtl/farrow_channel.v:57: ...u_channel_q.square_first[7] inverted ...
            note: survivor 94 (control): rtl/farrow_channel.v:121: u_tracking_loops.step1 stuck at 1 ...
            note: survivor 108 (control): rtl/sync_correlator.v:426: u_sync_correlator.angle_done inverted ...
    PASS  routing      6 of 6 items passed, 1104 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults
    signoff --release exit 0 after 1115 s

The release run's figures equal those of the ``make signoff`` run above (record passed,
19 of 19). The kit's extra DRC rules, which the release run leaves out, ran in the
``make signoff`` run with no marker. Of the five survivors the mutants check names, 14 is
caught by the scan-gate bench and 94 is proved equivalent, as in release 1.0 (``sh
tests/mutants/run.sh``, ``make -f tools/mutant_equiv.mk mutant-equiv``, record Closure at
the fixed outline); 13 is proved equal to the original in closed loop (``make
mutant-proofs``, tests/mutants/README.rst), a proof that the sign-off does not read; 15 and
108 stay undecided.

``make mutant-proofs`` was run again in the same clone after the release run (6 min 3 s):
mutant 13 (slot_miss) proved equal to the original in 354 s, and the window-floor mutant
(slot_offset_low) found different in 8 s.

Figures before and after
------------------------

Release 1.0 figures are from its record (commit fead860); those of release 1.1 from the
two runs above. Slack is the sign-off's, with 5% OCV: setup at the slow corner, hold at the
fast one. The reset figures are the flow's reset report (``reset_7_final_func.rpt``, the
layout tool's extraction, no derate) except where the line names the sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (fead860)
     - Release 1.1 (d10c3cd)
   * - decap in the rows
     - none (fill cells only)
     - 69,990 sg13g2_decap_8 and 12,771 sg13g2_decap_4, 981,616 um2, about 2.71 nF
   * - fill cells (fill_1, fill_2)
     - all gaps
     - 31,497 in the gaps narrower than a decap_4
   * - core reset tree: buffers, depth from the bypass mux
     - 153, 2 to 35
     - 129 and 1 at the pin, 4 for each of the 599 pins
   * - core reset arrival, func, slow: latest, spread
     - 8.057 ns, 5.359 ns
     - 3.214 ns, 0.187 ns
   * - recovery slack, func, slow (sign-off)
     - +1.345 ns
     - +6.066 ns
   * - removal slack, func, fast (sign-off)
     - not recorded at sign-off
     - +0.333 ns (register port, clk_cfg)
   * - setup slack, shift, slow (sign-off)
     - +1.138 ns, on the 8 ns reset bound
     - +6.381 ns, still on the reset bound (rst_core_n to u_llr_output.llr_last)
   * - setup slack, func, slow (sign-off)
     - +0.933 ns
     - +0.740 ns, u_trellis_detector.u_acs_unit.metric[11][0]
   * - hold slack, fast (sign-off)
     - +0.133 ns
     - +0.122 ns, u_burst_buffer.u_bb0 SRAM input
   * - static IR drop, VDD / VSS (sign-off ir)
     - 0.058% / 0.069% (0.69 / 0.83 mV)
     - 0.082% / 0.071% (0.99 / 0.85 mV)
   * - placed cells, cell area
     - 67,962, 993,845 um2
     - 68,130, 994,193 um2
   * - standard-cell power at full load (``make power``)
     - 25.45 mW
     - 25.12 mW
   * - acquisition-only and idle share
     - 53.8% and 11.9%
     - 51.7% (12.98 mW) and 12.5% (3.15 mW)
   * - top's share at full load
     - 10.04 mW, not split
     - 9.64 mW: tree 6.09, flops' clock pins 1.41, clock gates at the top 0, port buffers
       0.02, the rest 2.12

The decap capacitance comes from ``make decap-capacitance`` (an AC analysis of each decap
cell with the kit's typical models: 35.5 fF for decap_8 and 17.9 fF for decap_4). A
static drop does not see decap; it moved because the placement moved with the reset
tree, and its worst VDD point lies beside a burst-buffer SRAM. Dynamic drop was not
analysed.

The func setup slack is 0.19 ns below release 1.0's. The worst path is now the trellis
detector's add-compare-select, a different path from 1.0's; it follows the placement,
which the reset tree changed. The ECO keeps 0.9 ns of setup margin on extracted wires,
and the sign-off, with its 5% derate, gives +0.740 ns.

Against the limits of later releases
------------------------------------

A checkout of d10c3cd still builds as it did. Against the locked limits since release 2.0
its sign-off would not pass, because they give the die-area goal at release 2.0's outline
(2,258,900 to 2,259,100 um2), while d10c3cd carries its own limits file with the goal at its
own outline (2,711,900 to 2,712,100 um2). The lock check was run on a checkout of d10c3cd
beside the later lock (``signoff run signoff/karnali_bdm.toml --only lock``) and failed on
``signoff/karnali_bdm.limits.toml``. That its die of 2,712,020 um2 would fail the later goal
was read from the two limits files, not run.

Closed and open items
---------------------

Closed at release 1.1:

- every target of the README's targets table at release 1.1, with its limit, and the lock;
- timing in both modes at three corners, DRC (with the kit's extra rules in the ``make
  signoff`` run), LVS and antennas, and IR drop;
- the goals (hand-off latency, burst time, die area);
- the hand-off views and their check, the integration notes and the power report.

Open at release 1.1, with the reason:

- The setup slack in func is 0.19 ns below release 1.0's. The worst path is now in the
  trellis detector's add-compare-select, a different path from 1.0's, and follows the
  placement, which the reset tree changed.
- The cell count, 68,130 placed, is about twice the requirements' estimate of about
  31,000. It is not a locked limit, and the size check passes.
- Mutants 15 (``square_first[7]`` inverted) and 108 (``angle_done`` inverted) survive the
  bench. Their closed-loop proofs gave no answer within an hour, and the equivalence
  checker none within its budget (notes RTL mutants, in tests/mutants). Mutant 13
  (``peak_accept`` stuck at 0) is proved equal to the original in closed loop with the
  search units under the interface's sample spacing (``make mutant-proofs``, whose harness
  is seen to find a window-floor mutant different). The sign-off still lists 13 among its
  survivors, as it does not read that proof.
- The static drop rose slightly, and its worst VDD point moved next to a burst-buffer SRAM.
  Decap does not enter a static analysis, and dynamic drop was not analysed.
- The reset report times the trees with the layout tool's extraction and no derate. It was
  compared with the sign-off only at the recovery slack and the shift bound.
- What the sign-off notes leave out: the density check was not run, and the ``--release``
  run leaves out the kit's extra DRC rules (the ``make signoff`` run ran them, with no
  marker). The SRAMs are black boxes to LVS and DRC, 493 of 21,694 compare points of the
  RTL-to-netlist check rest on random cycles, not proof, and equivalence is compared in
  functional mode only. Power leaves glitches out.
