Release 2.0
===========

Release 2.0 is commit d49a4ab. It holds:

- the folded RTL, frozen at commit 6ca0a13;
- the layout with tie cells grouped by place, a scan-enable tree, chains stitched clock gate
  by gate and a clock tree that aims at 150 ps (record Cells that the layout adds);
- the limits equal to the locked ones, with the die-area goal at release 2.0's outline;
- the hand-off views of that layout;
- the figures that ``make signoff SIGNOFF_ARGS=--record`` wrote to ``runs/signoff.csv``,
  from the same layout. That run ended in ``SIGNOFF PASS karnali_bdm: 30 passed; not
  applicable: frozen, levels, faults, record``, with every own check passing.

The commit was cloned into a fresh folder whose ``build`` link pointed to an empty folder.
Three runs were made there on 2026-12-24: ``make signoff``, then ``make unit``, and then
the ``--release`` run. ``scripts/compare_cases.py`` was also run there.

make signoff
------------

``make signoff`` did every step from synthesis on. Each stage printed "inputs of ...
changed", since none had a stamp. The run wrote and checked the hand-off views, wrote the
clock and reset reports, ran the whole sign-off and then the own checks. It took 2,039 s
(33 min 59 s). The sign-off's DRC took 1,621 s of that; in a run without ``--release`` it
includes the kit's extra rules. Excerpt of its log::

    signoff 1.6d: karnali_bdm (block, ihp-sg13g2); logs in .../rel20b/signoff/karnali_bdm
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  bench        16 of 16 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        39 of 39 items passed, 144 s
    PASS  clocks       16 of 16 items passed, 238 s
    PASS  power        4 of 4 items passed, 312 s
    PASS  gatesim      24 of 24 items passed, 878 s
    PASS  ir           2 of 2 items passed, 889 s
    PASS  lvs          11 of 11 items passed, 1024 s
    PASS  mutants      2 of 2 items passed, 1070 s
    PASS  drc          3 of 3 items passed, 1621 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults
    PASS: 8 chains, 2410 output bits and all flop states checked in two phases
    gated 4759 of 5251 (90.63 %), minimum 90.0 %
    Verdict: EQUIVALENT (exit 0) ... (synthesized netlist against the RTL)
    Verdict: EQUIVALENT (exit 0) ... (routed netlist against the synthesized one)
    CLOCK SPLIT PASS: the parts add up to the top's total within 0.0005 mW
    POWER PASS
    own checks passed
    make signoff passed: SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

What the checks found:

- ``lock`` compared the project's limits and the testbench with the locked copies.
- ``rebuilt`` found the six committed views in ``views/`` equal to the ones just built.
- ``record`` found the run's figures within 2% of ``runs/signoff.csv``. All of them except
  the RTL simulation time are equal to the last digit to those of the ``--record`` run, so
  the flow gave the same layout from a clean start.
- The goals check held the die-area goal at 2,258,900 to 2,259,100 um2, and the die is
  2,259,001 um2.

``make unit`` passed all six unit benches (capture, control, estimator, frontend, tracking,
trellis_detector) in 117 s. ``scripts/compare_cases.py`` found 0 of 10 cases at d10c3cd
that differ or are missing, apart from handoff_cycles.

signoff --release
-----------------

``signoff run signoff/karnali_bdm.toml --release -j 8 --out build/signoff/release`` then
ran on the same build folder. It took 928 s (15 min 28 s). Excerpt with the notes that say what was left
out::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 92 s
            note: listed with a reason, and not verified: other/rst_core_n
    PASS  slack        39 of 39 items passed, 166 s
    PASS  equiv        6 of 6 items passed, 222 s
    PASS  bench        16 of 16 items passed, 245 s
    PASS  power        4 of 4 items passed, 310 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  rtl          7 of 7 items passed, 502 s
            note: not a full proof: 434 of 17296 compare points rest on 20000 random cycles (u_llr_output.product_high[10], ...)
    PASS  lvs          11 of 11 items passed, 591 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  gatesim      24 of 24 items passed, 668 s
    PASS  ir           2 of 2 items passed, 782 s
    PASS  drc          3 of 3 items passed, 828 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  routing      6 of 6 items passed, 872 s
    PASS  mutants      2 of 2 items passed, 920 s
            note: survivor 11 (all): rtl/slot_control.v:128: u_slot_control.peak_accept stuck at 0 ...
            note: survivor 33 (all): rtl/sample_round.v:11: u_sample_input.u_round_sample_q.sum[6] stuck at 0 ...
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

Its figures equal those of the ``make signoff`` run above (record passed, 19 of 19). The
kit's extra DRC rules, which the release run leaves out, ran in the ``make signoff`` run with
no marker. Neither run checked density. The two survivors that the mutants check names are
proved equal to the original by ``make mutant-proofs`` at the frozen RTL (tests/mutants/README.rst),
a proof that the sign-off does not read; that target was not run again in this clone.

Figures, release 1.1 beside release 2.0
---------------------------------------

Where each figure comes from:

- Release 1.1: its record Release 1.1 and the build folder of its clean-checkout
  ``make signoff`` (d10c3cd).
- Release 2.0: the ``make signoff`` run above.
- Cells per unit: synthesis's hierarchy report (runs record Folded synthesis).
- Placed cells by class: ``scripts/layout_cells.py`` on each release's stage databases.
  For release 1.1, these are the databases of its clean-checkout build; for release 2.0,
  those of the ``--record`` run's build, which equals this one.
- Slack: the sign-off's, with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (d10c3cd)
     - Release 2.0 (d49a4ab)
   * - synthesized logic cells: total, flops
     - 57,821, 6,717
     - 41,035, 5,251
   * - trellis_detector
     - 17,157
     - 11,776
   * - tracking_loops
     - 9,763
     - 8,301
   * - ls_estimator, sync_correlator
     - 7,869, 9,047
     - 7,124, 4,704
   * - correlator_bank, peak_search
     - 6,890, 1,952
     - 3,078, 885
   * - the rest (burst_buffer, llr_output, sample_input, slot_control, top)
     - 5,143
     - 5,167
   * - placed cells (sign-off)
     - 68,130
     - 46,713
   * - cells the layout adds
     - 11,347
     - 7,658
   * - of them: high-fanout data nets (least at fanout 8)
     - 4,634 (3,433), tied reset net included
     - 2,305 (1,677)
   * - clock tree
     - 1,617
     - 1,089
   * - scan enable (least)
     - 1,278 (981)
     - 804 (772)
   * - tie cells (least)
     - 1,068 (898)
     - 817 (714)
   * - data paths (8 loads or fewer)
     - 1,180
     - 802
   * - SRAM inputs, SRAM outputs
     - 735, 25
     - 507, 17
   * - scan hops
     - 402
     - 39
   * - port paths, in and out
     - 100, 173
     - 85, 107
   * - reset trees
     - 135
     - 123
   * - logic rebuilt by setup repair
     - 0
     - 963
   * - die
     - 2,073.60 x 1,307.88 um (2,712,020 um2)
     - 1,891.20 x 1,194.48 um (2,259,001 um2)
   * - core
     - 2,053.44 x 1,285.20 um (2,639,081 um2)
     - 1,871.04 x 1,171.80 um (2,192,485 um2)
   * - standard-cell area, utilization with the macros
     - 994,193 um2, 55.5%
     - 731,552 um2, 54.8%
   * - wire length, vias
     - 3,393,153 um, 506,471
     - 2,641,135 um, 364,267
   * - setup slack, func, slow
     - +0.740 ns (detector add-compare-select)
     - +0.798 ns (detector compare-select, token_valid[5] to partial_high[0])
   * - shift, slow: worst of setup and recovery
     - +6.381 ns (the 8 ns reset bound)
     - +6.296 ns (recovery from rst_core_n); setup +6.771 ns
   * - hold slack, fast
     - +0.122 ns (an SRAM input)
     - +0.118 ns (u_bb1's A_DIN[1])
   * - recovery slack, func, slow
     - +6.066 ns
     - +5.798 ns
   * - clk_core mean arrival, sign-off, slow / typical
     - 1.684 / 1.085 ns
     - 2.253 / 1.408 ns
   * - clock skew, clock slew at typical (sign-off)
     - 0.212 ns, 62 ps
     - 0.209 ns, 95 ps
   * - static drop, VDD / VSS
     - 0.082% / 0.071%
     - 0.090% / 0.078%
   * - standard-cell power, full load (``make power``)
     - 25.12 mW
     - 24.23 mW
   * - acquisition only, idle (share of full load)
     - 12.98 mW (51.7%), 3.15 mW (12.5%)
     - 12.11 mW (50.0%), 3.24 mW (13.4%)
   * - sign-off power check, workload
     - 25.45 mW
     - 25.03 mW
   * - flops behind clock gates
     - 92.76% of 6,717
     - 90.63% of 5,251
   * - hand-off, worst (by candidate)
     - 25 (19, 22, 25)
     - 22 (16, 19, 22)
   * - burst time, last data sample to last beat
     - 5,865 cycles
     - 8,604 cycles
   * - coverage, lines and branches
     - 96.79%, 96.21%
     - 97.07%, 96.31%
   * - mutants caught, all and control
     - 90.0%, 90.0%; survivors 13, 14, 15, 94, 108
     - 93.3%, 100%; survivors 11 and 33, both proved equal to the original outside the bench

Changes from release 1.1
------------------------

Release 2.0 folded release 1.1's units over the cycles that each sample and each bank
evaluation give them (the specification, section Folded schedules), with the function,
ports, register map and every output bit of release 1.1 and new schedule figures (hand-off
16, 19, 22, a full-load search lead of at most 1,084 samples). It also has a new outline and
floorplan (die 1,891.20 x 1,194.48 um, burst-buffer pairs on the north edge, the metric stack
on the east edge), and a layout that adds fewer cells of its own:

- tie cells grouped by place, at most 8 pins to a tie, and a scan-enable tree cut from the
  placed pins (``flow/fanout_trees.tcl``), where the repairs had given 1,928 cells to the
  two constants and 1,035 to scan_en;
- scan chains stitched clock gate by gate, which took the hold cells on scan hops from
  285 to 39;
- a clock tree that aims at 150 ps at the registers at the slow corner (the sign-off's
  bound is 150 ps at typical, and it read 95 ps), 1,089 tree cells where the first pass had
  1,341.

Placed cells fell from 48,709 in the first full pass of the frozen RTL to 46,713, and cell
area from 744,272 to 731,552 um2 (record Cells that the layout adds).

Closed and open items
---------------------

Closed at release 2.0:

- every target of the README's targets table, with its limit; the lock, with the die-area goal at
  release 2.0's outline; timing in func and shift at three corners; DRC (with the kit's
  extra rules in the ``make signoff`` run), LVS and antennas; static IR drop; the goals
  (hand-off latency, burst time, die area);
- the hand-off views written again from the release layout, which the sign-off's rebuilt
  check finds equal to the committed ones (6 of 6), and the integration notes for release
  2.0 with what changed from release 1.1;
- power at three loads on the release layout (section Figures, release 1.1 beside release
  2.0);
- the design review's rows A1 to A4 and C1, each with its result at the release commit
  (the design review).

Open at release 2.0, with the reason:

- Mutants 11 and 33 survive the sign-off's bench, which still lists them. Both are proved
  equal to the original by ``make mutant-proofs`` at the frozen RTL, outside the bench: 11
  (``peak_accept`` stuck at 0 in the miss condition) in closed loop in 204 s, and 33 (a
  rounding compare bit) for every input. On the RTL before the capture stop the
  closed-loop proof gave no answer within its hour, which was not explained (notes RTL
  mutants, in tests/mutants).
- The shared estimator and sync correlator came out at 11,828 cells against an aim of
  10,500 (13% over).
- The gated share is 90.63%, 33 flops above the 90% floor, because the fold removed gated
  datapath registers and left the ungated ones.
- The search lead allowed at full load rests on the model's bound on the bank release time
  (9,036 cycles), which is 36 cycles over the plan's 9,000-cycle budget because the model
  allows 360 cycles of tracking lag. The measured time is 8,604 cycles.
- For 7, 9 and 11 bins the peak search masks the unused slot of its last group, but the
  bank fills that slot with bin 0's reference, which cannot win, so no bench can show the
  mask working. The block is built with six bins, where the mask has no slot to hide.
- The hand-off keeps one idle cycle after estimate-only terms are ready, so the table
  reads 16, 19 and 22 as planned. It could be one cycle shorter.
- The layout still adds 7,658 cells and takes out or rebuilds 3,463 of synthesis's
  (record Cells that the layout adds). Of the added cells, 2,305 buffer high-fanout data
  nets where the fanout limit of 8 asks for at least 1,677. The rest of the gap is
  inverter pairs that timing repair chose for delay. The SRAM clock lead keeps the tree at
  1,089 cells, since a tree without it cost more hold cells at the SRAM inputs than it
  saved. The requirements' estimate of about 31,000 placed cells is not met.
- The layout tool warns that 191 of the grouped tie cells hold more pins or wire than it
  would give one tie. No limit of the kit or of the sign-off names such a bound, and the
  sign-off's electrical and antenna checks passed.
- The clock tree's insertion delay grew to 2.10 ns (mean at the slow corner, from 1.65 ns
  in release 1.1) with its slew aim. The idle share rose from 12.8% in the first full pass
  to 13.4%, 1.6 points under its bound. The top's tree draws 1.51 mW idle, against 1.43 mW
  in the first pass.
- Not analysed: dynamic IR drop and the decap's capacitance on this layout (derived from
  the cell counts, the integration notes). The sign-off's density check was not run.
- What the sign-off notes leave out: the ``--release`` run leaves out the kit's extra DRC
  rules (the ``make signoff`` run ran them, with no marker), the SRAMs are black boxes to
  LVS and DRC, and 434 of 17,296 compare points of the RTL-to-netlist check rest on random
  cycles, not proof. Equivalence is compared in functional mode only, and power leaves
  glitches out.
