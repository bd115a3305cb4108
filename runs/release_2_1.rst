Release 2.1
===========

Release 2.1 is commit 75a9255, a drop-in replacement for release 2.0 (d49a4ab) that draws less
clock and always-on power. It holds:

- release 2.0's RTL with clock gates on the register port and register file (11) and in slot
  control (8), frozen at commit 09721b3, each changed module proved equal to release 2.0's
  output by output (``make gating-proofs``);
- a clock tree without the SRAM clock lead, with a slew aim of 190 ps at the slow corner and
  no 16x cells (runs record Clock and idle power);
- release 2.0's core, now fixed in the settings, and a Metal3 global-route adjustment of 0.45;
- the hand-off views of that layout, and the figures that ``make signoff
  SIGNOFF_ARGS=--record`` wrote to ``runs/signoff.csv``. That run (49 min 2 s on the working
  build) ended in ``SIGNOFF PASS karnali_bdm: 30 passed; not applicable: frozen, levels,
  faults, record``, with every own check passing, the footprint check among them.

The commit was cloned into a fresh folder beside the lock, whose ``build`` link pointed to an
empty folder. These runs were made there on 2026-12-24: ``make signoff``, then the ``--release``
run, with ``make unit``, ``make gating-proofs`` and ``scripts/compare_cases.py`` beside it.

make signoff
------------

``make signoff`` did every step from synthesis on, each stage printing "inputs of ... changed",
and took 2,472 s (41 min 12 s). Excerpt of its log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 72 s
    PASS  bench        16 of 16 items passed, 121 s
    PASS  equiv        6 of 6 items passed, 140 s
    PASS  slack        39 of 39 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  power        4 of 4 items passed, 347 s
    PASS  clocks       16 of 16 items passed, 369 s
    PASS  ir           2 of 2 items passed, 530 s
    PASS  lvs          11 of 11 items passed, 596 s
    PASS  rtl          7 of 7 items passed, 724 s
    PASS  gatesim      24 of 24 items passed, 1044 s
    PASS  mutants      2 of 2 items passed, 1264 s
    PASS  drc          3 of 3 items passed, 1980 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults
    PASS: 8 chains, 2410 output bits and all flop states checked in two phases
    gated 5167 of 5251 (98.40 %), minimum 90.0 %
    FOOTPRINT SAME: outline, pins in order, blockages, macros and supply stripes
    Verdict: EQUIVALENT (exit 0) ... (synthesized netlist against the RTL)
    Verdict: EQUIVALENT (exit 0) ... (routed netlist against the synthesized one)
    CLOCK SPLIT PASS: the parts add up to the top's total within 0.0005 mW
    POWER PASS
    own checks passed
    make signoff passed: SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` found the six committed views equal to the ones just built, and ``record`` found
the figures within 2% of ``runs/signoff.csv``. Of the sign-off's 96 figures all but the RTL
simulation time equal those of the ``--record`` run, so the flow gave the same layout from a
clean start, and ``make power`` gave the same three figures.

signoff --release
-----------------

``signoff run signoff/karnali_bdm.toml --release -j 8 --out build/signoff/release`` then ran
on the same build folder and took 935 s (15 min 35 s). Excerpt with the notes that say what was
left out::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  crossings    6 of 6 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  rtl          7 of 7 items passed, 444 s
            note: not a full proof: 419 of 17296 compare points rest on 20000 random cycles (...)
    PASS  lvs          11 of 11 items passed, 547 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
    PASS  power        4 of 4 items passed, 646 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  drc          3 of 3 items passed, 892 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 926 s
            note: survivor 12 (all): rtl/slot_control.v:129: u_slot_control.peak_accept stuck at 0 ...
            note: survivor 33 (all): rtl/sample_round.v:11: u_sample_input.u_round_sample_q.sum[6] stuck at 0 ...
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

The kit's extra DRC rules, which the release run leaves out, ran in the ``make signoff`` run
with no marker. Neither run checked density.

Beside it, in the same clone: ``make unit`` passed all six unit benches in 102 s; ``make
gating-proofs`` proved slot_control (127 s) and the register port with its register file (53 s)
equal to release 2.0's, and saw both harnesses find a gate that misses a load (250 s in all);
``scripts/compare_cases.py`` found 0 of 10 cases at d10c3cd that differ or are missing, apart
from handoff_cycles. The cases, the model and the testbench are those of release 2.0 (no
change under ``tests/cases``, ``model`` or ``tb`` since d49a4ab), so the bench's pass is a pass
against release 2.0's expected outputs. ``make mutant-proofs`` was not run in this clone; its
results on main are in ``tests/mutants/README.rst``.

Figures, release 2.0 beside release 2.1
---------------------------------------

Release 2.0's figures are those of its record; release 2.1's come from the ``--record`` run at
75a9255 (sign-off's figures, ``make power``, ``make clock-report``, ``make clock-power`` and the
gated-flop check of its own checks).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (d49a4ab)
     - Release 2.1 (75a9255)
   * - synthesized logic cells, flops
     - 41,035, 5,251
     - 41,195, 5,251
   * - placed cells (sign-off), standard-cell area
     - 46,713, 731,552 um2
     - 47,585, 734,449 um2
   * - die, core
     - 1,891.20 x 1,194.48 um, 1,871.04 x 1,171.80 um
     - the same (footprint check: outline, pins, blockages, macros and stripes the same)
   * - clock gates, flops behind them
     - 156, 90.63% of 5,251
     - 175, 98.40% of 5,251
   * - clock tree cells (clk_core, clk_cfg)
     - 1,072, 17
     - 1,065, 17
   * - clk_core mean arrival, sign-off, slow / typical / fast
     - 2.253 / 1.408 / 0.926 ns
     - 1.589 / 0.993 / 0.651 ns
   * - clock skew, port skew, clock slew at typical (sign-off)
     - 0.209 ns, 0.086 ns, 95 ps
     - 0.284 ns, 0.093 ns, 109 ps
   * - register spread and SRAM lead, slow (``make clock-report``)
     - 0.178 ns, 0.713 ns
     - 0.290 ns, 0.037 ns
   * - setup slack, func, slow
     - +0.798 ns
     - +0.763 ns
   * - shift, slow: worst of setup and recovery
     - +6.296 ns
     - +5.658 ns
   * - hold slack, fast
     - +0.118 ns
     - +0.124 ns
   * - static drop, worst rail
     - 0.090%
     - 0.082%
   * - wire length, vias
     - 2,641,135 um, 364,267
     - 2,761,346 um, 369,961
   * - standard-cell power, full load (``make power``)
     - 24.23 mW
     - 21.10 mW
   * - acquisition only, idle (share of full load)
     - 12.11 mW (50.0%), 3.24 mW (13.4%)
     - 9.19 mW (43.6%), 1.31 mW (6.2%)
   * - top's clock tree cells (split), full / acquisition / idle
     - 5.493 / 3.682 / 1.510 mW
     - 3.082 / 1.808 / 0.638 mW
   * - flops' clock pins at the top, clock gates in the units
     - 1.330, 0.527 mW at full load
     - 1.141, 0.592 mW at full load
   * - port buffers, the rest of the top
     - 0.023, 2.024 mW at full load
     - 0.027, 2.104 mW at full load
   * - sign-off power check, workload
     - 25.03 mW
     - 21.38 mW
   * - hand-off, worst; burst time
     - 22; 8,604 cycles
     - 22; 8,604 cycles
   * - coverage, lines and branches
     - 97.07%, 96.31%
     - 97.12%, 94.78%
   * - mutants caught, all and control
     - 93.3%, 100%; survivors 11 and 33
     - 93.3%, 100%; survivors 12 (release 2.0's 11) and 33

Per unit, ``make power`` gives (mW, full / acquisition / idle; release 2.0 in brackets):

.. list-table::
   :header-rows: 1

   * - Unit
     - Full
     - Acquisition
     - Idle
   * - top (tree, port buffers, register port logic)
     - 6.355 (8.870)
     - 2.887 (4.919)
     - 0.781 (1.843)
   * - u_trellis_detector
     - 6.369 (6.170)
     - 0.006 (0.007)
     - 0.006 (0.006)
   * - u_tracking_loops
     - 4.996 (4.949)
     - 0.137 (0.132)
     - 0.006 (0.006)
   * - u_sample_input
     - 1.286 (1.273)
     - 1.290 (1.276)
     - 0.170 (0.165)
   * - u_burst_buffer
     - 0.916 (0.911)
     - 0.810 (0.819)
     - 0.005 (0.005)
   * - u_llr_output
     - 0.458 (0.463)
     - 0.005 (0.005)
     - 0.005 (0.005)
   * - u_slot_control
     - 0.261 (0.474)
     - 0.259 (0.476)
     - 0.244 (0.463)
   * - u_correlator_bank
     - 0.222 (0.224)
     - 3.107 (3.128)
     - 0.021 (0.021)
   * - u_sync_correlator, u_ls_estimator, u_peak_search
     - 0.199 (0.199)
     - 0.651 (0.647)
     - 0.035 (0.036)
   * - u_register_port (its flops), reset synchronizers
     - 0.039 (0.695)
     - 0.039 (0.694)
     - 0.039 (0.692)
   * - total
     - 21.102 (24.228)
     - 9.192 (12.105)
     - 1.312 (3.242)

The detector and tracking loops draw a little more than in release 2.0 (0.25 mW together at
full load), probably because their flops see slower clock edges (a 190 ps aim instead of
150 ps); that was not separated from the change of their subtrees. The aims of the plan are met: idle 1.31 mW against at most
2.4 mW, the top's tree 3.08 mW at full load against at most 4.1 mW (44% lower), and every load
lower than in release 2.0.

The branch coverage fell from 96.31% to 94.78%. The sign-off lists the arms that no bench
takes, and the new ones are the arms in which a gated register keeps its value although its
clock came through the gate: the gate opens only on the load condition or in reset, so those
arms are taken only in scan shift, which the benches do not run. They were kept so that each
gated register holds the load condition that the proofs compare with release 2.0's.

Changes from release 2.0
------------------------

The changes follow the specification, section Power plan, and record Clock and idle power,
which breaks release 2.0's clock and idle power down. Each change's measured gain stands
there beside the plan's estimate.

- Clock gates in the RTL on the register port and register file (11) and in slot_control (8),
  each opened on its registers' load condition, and those with a reset also while the reset
  is on. 408 flops left the free clock, and the gated share went from 90.63% to 98.40%.
  ``make gating-proofs`` proves each changed module equal to release 2.0's at every output
  for every input (tests/gating), and sees each harness find a gate that misses a load.
- A clock tree without the SRAM clock lead, with a slew aim of 190 ps at the slow corner
  (109 ps at typical against the sign-off's 150 ps) and no 16x cells. The free clock's
  trunk is 8 levels deep where it was 12, and the mean insertion delay at the slow corner
  fell from 2.25 to 1.59 ns. Hold repair delays the SRAM inputs instead of the lead.
- The floorplan keeps release 2.0's core instead of deriving it again, with a Metal3
  global-route adjustment of 0.45 (0.5 before), which cleared one track of overflow in the
  detector. ``make footprint``, among the own checks, finds outline, pins, blockages, macro
  places and supply stripes the same as release 2.0's.

``make scan-enable-timing`` times scan_en and scan_mode, which both modes hold by case
analysis, and the integration notes give the tester's rule.

Targets
-------

This is the README's targets table at release 2.1, with the source of each figure. Release 2.1's
figures come from the ``--record`` run committed as 75a9255 unless the cell names another
source, and release 2.0's from record Release 2.0.

.. list-table:: Targets and measured results, release 2.1 (release 2.0 in the last column)
   :header-rows: 1
   :widths: 26 16 34 24

   * - Target
     - Limit
     - Release 2.1
     - Release 2.0
   * - clk_core at the slow corner, 5% OCV, 0.25 ns setup uncertainty
     - 8.33 ns
     - setup slack +0.763 ns (func); +5.658 ns (shift, worst of setup and recovery)
     - +0.798 ns; +6.296 ns
   * - hold, every mode and corner, 0.05 ns uncertainty
     - slack >= 0
     - +0.124 ns (fast corner)
     - +0.118 ns
   * - port budgets (3.3, 3.8, 4.2, 20 ns), 5% derates
     - as specified
     - met, port registers within 0.093 ns of the mean arrival (sign-off clocks)
     - met, 0.086 ns
   * - hand-off latency
     - 32 cycles
     - 22 worst (16, 19, 22 by candidate)
     - 22
   * - one burst every 12,288 cycles
     - 12,288 cycles
     - 8,604 cycles from the last data sample to the last beat
     - 8,604 cycles
   * - acquisition-only standard-cell power
     - 65% of full load
     - 43.6% (9.19 of 21.10 mW), ``make power`` on the routed netlist
     - 50.0% (12.11 of 24.23 mW)
   * - idle standard-cell power
     - 15% of full load
     - 6.2% (1.31 of 21.10 mW), ``make power`` on the routed netlist
     - 13.4% (3.24 mW)
   * - flops behind clock gates, full scan
     - 90%
     - 98.40% of 5,251 flops, 8 chains (7 x 741 or 742 on clk_core, 58 on clk_cfg)
     - 90.63%
   * - outline by the rule, 1.6:1 at 53% on the scan-inserted netlist
     - locked goal: die 2,258,900 to 2,259,100 um2
     - release 2.0's: die 1,891.20 x 1,194.48 um (2,259,001 um2), core 1,871.04 x 1,171.80 um,
       53.03% at the floorplan
     - the same
   * - static IR drop per rail
     - 3%
     - 0.082% (0.98 mV) on the worse rail
     - 0.090%
   * - DRC, LVS, antennas, routing
     - none
     - 0 markers, LVS clean, no antenna violation, 0 router markers, no global-route overflow
     - the same
   * - cell count
     - about 31,000 (requirements' estimate)
     - 41,195 logic cells synthesized, 47,585 placed
     - 41,035, 46,713

Power report
------------

``make power`` (run by ``make signoff``) simulates the routed netlist with the kit's cell models
through three bench runs, reads the activity of a fixed window of each, and times it at the
typical corner (1.20 V, 25 C) with the sign-off's typical-corner SPEF. Release 2.0's figures
are those of the same step in its clean-checkout ``make signoff`` of d49a4ab (record Release
2.0).

.. list-table::
   :header-rows: 1

   * - Load
     - Bench run and window
     - Standard cells, release 2.1
     - Share of full load
     - Release 2.0
     - SRAMs, release 2.1 (estimate)
   * - full load
     - workload, samples 4,864 to 13,056 (204,718 ns), three back-to-back bursts
     - 21.10 mW
     - 100%
     - 24.23 mW
     - 3.78 mW
   * - acquisition only
     - acquisition, samples 768 to 4,864 (102,359 ns), search without a burst
     - 9.19 mW
     - 43.6% (bound 65%)
     - 12.11 mW, 50.0%
     - 0.99 mW
   * - idle
     - idle, samples 768 to 4,864 (102,359 ns), no strobe
     - 1.31 mW
     - 6.2% (bound 15%)
     - 3.24 mW, 13.4%
     - 0.001 mW

The per-unit table stands in section Figures, release 2.0 beside release 2.1. The sign-off's
own power check read 21.38 mW for the workload (release 2.0: 25.03 mW). The top's power is
split by part (``clock_split.txt``, same runs, mW, release 2.0 in brackets):

.. list-table::
   :header-rows: 1

   * - Part of the top
     - Full load
     - Acquisition
     - Idle
   * - clock tree buffers and inverters: 1,082 (1,089)
     - 3.08 (5.49)
     - 1.81 (3.68)
     - 0.64 (1.51)
   * - flops' clock pins at the top's tree
     - 1.14 (1.33)
     - 0.56 (0.74)
     - 0.05 (0.23)
   * - port buffers: 211 (181)
     - 0.03 (0.02)
     - 0.03 (0.02)
     - 0.03 (0.02)
   * - the rest: repair buffers, ties, the scan-enable tree and the top's logic, 7,201 (7,192)
     - 2.10 (2.02)
     - 0.49 (0.47)
     - 0.07 (0.08)
   * - top
     - 6.36 (8.87)
     - 2.89 (4.92)
     - 0.78 (1.84)

By tree level (``make clock-power``, tree cells with the nets that they drive): the free
clock's trunk and leaves draw 0.66 mW at every load (1.68 in release 2.0), the branches and
leaves behind gates 3.56 mW at full load (5.08). The 175 clock gates sit inside the units and
draw 0.59 mW at full load and 0.21 mW in idle (156 gates, 0.53 and 0.16 mW). SRAM power rests
on the kit's typical Liberty alone and is an estimate.

Closed and open items
---------------------

Closed at release 2.1:

- the aims of the power plan: idle at most 2.4 mW (1.31 mW), the top's tree at least a quarter
  lower at full load (44% lower) and no load above release 2.0;
- the function unchanged: the locked testbench passes, the bench's hand-off and burst figures
  are 22 and 8,604 cycles as in release 2.0, ``scripts/compare_cases.py`` finds no case
  different, and the gating proofs hold for the two changed modules;
- every target of section Targets, the lock, timing in func and shift at three corners, DRC,
  LVS, antennas, static IR and the goals; the views written again and the integration notes
  for release 2.1.

Open at release 2.1, with release 2.0's open items as they stood at release 2.1:

- Mutants 12 (release 2.0's 11) and 33 survive the sign-off's bench, which still lists them.
  33 is proved equal to the original for every input. 12's closed-loop proof gave no answer
  within its hour on the gated slot control. It is carried over instead by proving the mutated
  gated slot control equal to release 2.0's mutated one (145 s), beside release 2.0's own
  closed-loop proof, which ran again in a checkout of d49a4ab (182 s) (notes RTL mutants, in
  tests/mutants).
- RTL-to-RTL equivalence with release 2.0 was tried with the equivalence checker on the whole
  block. It ended without an answer after its budget (the detector's SRAM inputs undecided),
  so the proof of function rests on the module harnesses of tests/gating, which cover the two
  modules that changed, and on the checker's proof of each netlist against its own RTL.
- Branch coverage fell from 96.31% to 94.78%, because the arms in which a gated register keeps
  its value cannot be taken while its gate is shut, only in scan shift (section Figures,
  release 2.0 beside release 2.1).
- The sample input's 83 inferred gates still draw 0.15 mW in idle while their enables follow
  smp_valid. Two ways to stop that were tried and left (the specification, section Power
  plan).
- The shared estimator and sync correlator stay 13% over their aim. The search lead allowed at
  full load rests on the model's bound of 9,036 cycles, 36 over the plan's budget. The peak
  search's mask for 7, 9 and 11 bins cannot be shown by a bench, and the hand-off keeps its
  idle cycle. None of these changed.
- 47,585 cells are placed for 41,195 synthesized (release 2.0: 46,713 for 41,035). The repairs
  after the tree put 253 cells before SRAM inputs where the lead left few. The requirements'
  estimate of about 31,000 placed cells is not met.
- The layout tool still warns that 191 grouped tie cells hold more pins or wire than it would
  give one tie, as in release 2.0.
- Not analysed: dynamic IR drop, the decap's capacitance on this layout (derived from the
  counts) and glitch power. The sign-off's density check was not run.
- What the sign-off notes leave out: the ``--release`` run leaves out the kit's extra DRC rules
  (the ``make signoff`` run ran them), the SRAMs are black boxes to LVS and DRC, 419 of 17,296
  RTL compare points rest on random cycles, and equivalence is compared in functional mode
  only.
