Release 3.1
===========

Release 3.1 mends two RTL defects of release 3.0.1, both found by driving the block at its ports
with legal input, and is laid out again from synthesis. Everything else is release 3.0.1's: the
ports, pins, pin order, outline, macro places and supply stripes, the constraints, the clocks and
every limit. The RTL changes are commit 9e78062, the tests that show the defects commit a9771b7.

The defects
-----------

**A preamble at a search's first sample was estimated from a word the search never wrote.** A
search's first entry can confirm a preamble that starts at the search's first sample; the peak
search then gives P = S - 1 for a search whose first sample S is even, and the estimator took the
high half of the burst-buffer word of samples S - 2 and S - 1 as its first preamble sample. At a
window's first sample that word held the bank's previous window (or its power-up content); after a
rejection it could hold a sample that the capture had skipped since the accepted peak, when samples
come more than three cycles apart. The reference model stopped with "preamble before the window".

**A strobe two or three cycles before peak_found set COLLISION.** slot_control accepts a peak only
while its search runs, and a registered strobe had already ended the search and freed the bank;
but the estimator, the sync correlator and the register file's peak bin still started or loaded on
the peak search's peak_found, and the estimator's 129 reads went to the bank that the new window
was capturing into.

The mends
---------

- burst_buffer: a search whose first sample has an even index S writes a zero word at the word of
  samples S - 2 and S - 1, through the capture's own write, with that first sample; the search's
  next write comes three cycles or more later. The estimator then reads zero for a sample that the
  search did not capture.
- slot_control gives peak_accept (peak_found while its search runs) as an output, and the
  estimator, the sync correlator and the register port take it in place of peak_found.
- Reference model: the estimator reads a sample before the burst buffer's first capture of the
  search as zero. After a rejection the burst buffer captures again from the first sample at the
  port in the rejection's cycle (six cycles after the port cycle of the late candidate's last sync
  sample) and the correlator bank takes samples again from the next one; the model's restart index
  had taken the winner's last sample plus three for every candidate. No case of ``tests/cases``
  changes with either rule (all ten written again and compared byte for byte).

Tests that failed before the mends
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Test
     - On release 3.0.1's RTL
     - On release 3.1's RTL
   * - ``search_start`` case (``tb/`` as an extra bench of the sign-off configuration): loud and
       quiet windows before a strong and a weak burst at the window's first sample, peak at entry
       254, and two resumed searches after rejections won by the late and the early candidate
     - fails: bursts 0 and 2 (after the loud windows) read other LAST_FREQ, LAST_INDEX and
       LAST_TIMING than the model, and the weak burst's beats differ; the quiet copies and the
       resumed searches pass (12 errors)
     - passes
   * - strobe bench (``tests/strobe``): a strobe in each of 71 core cycles around the first
       burst's accepted peak, then four trials with the second slot's burst in the freed bank
     - fails: COLLISION reads 1 with the strobe at cycles 902 and 903, the first ignored strobe
       being at 904, in the sweep and in the two after-miss trials at those cycles
     - passes (1,601 checks)

Both runs on release 3.0.1's RTL were made with Verilator builds of the benches and the kit's SRAM
models, outside the sign-off. In the model, the two copies of each burst (after the loud and after
the quiet window) give equal estimates and beats, which the generator checks before it writes the
case. The weak bursts (amplitude 150) have no bit error in the model.

The resumed searches first placed the next preamble one sample before the sample captured in the
rejection's cycle, following the restart rule as first proposed for both units (the search index
342 in both slots); the RTL's peak then came at entry 598, one entry later than the model's 596,
and the run failed both bursts. A probe of slot_control showed the first search sample after the
rejection at index 342, as the rule gives for the capture; a peak confirmed at entry 598 puts the
correlator bank's first entry at 344. Reading the RTL gives the cause: the bank's enable register
follows slot_control's registered unit enable, so its clock opens two cycles after the rejection
and it does not take the sample that reaches it in the cycle after the rejection (342, even). The model and the interface follow the
RTL, and the case places the resumed preamble where the correlation starts (search index 344).

Function figures
----------------

From ``signoff run … --only lock,design,bench,coverage,mutants`` on the working tree of commit
9e78062 with the search_start extra bench:

- bench 16 of 16 items, coverage 97.0% of the lines and 93.5% of the branches by ``tb/`` alone
  (as release 3.0.1);
- mutants 90.0% by ``tb/`` alone, survivors 15 (peak_accept in slot_control's miss condition, now
  at line 134), 17 and 19 as in release 3.0.1; control 95.0%, survivor 111.

Layout
------

The flow, its settings, the constraints and the floorplan are release 3.0's; the spare islands are
planned again. Runs in order, each from synthesis of the RTL of 9e78062, judged at placement or
global route before any detailed route (the flow stops at any gcell edge over its adjusted
capacity):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result and reading
   * - A: release 3.0's islands
     - routed clean (no overflow, no marker), ``make signoff`` SIGNOFF PASS (31 passed), setup
       +0.786 ns func, hold +0.125 ns; own checks failed the floorplan rule on the final DEF: the
       placer had put the sample input about 230 um north of its release 3.0 place (a netlist a
       few cells different is placed anew), leaving islands sample_input_0, sample_input_1 and
       tracking_loops_3 280, 324 and 173 um from their units' registers (limit 100 um)
   * - B: A with a guide box holding the sample input at its islands
     - floorplan rule passed at placement; global route left 3 tracks over on 3 edges: north-east
       of slot_control's box (109% there) and at burst macro u_bb3's south-east corner beside the
       register port. The placement moved the peak search into two parts and the sync correlator
       into slot_control's north-east, so the guide was not kept
   * - B with a partial placement blockage north-east of slot_control
     - that spot cleared (102%); 1 track left at u_bb3's corner, whose vertical capacity (7) is
       set by the macro's edge and halo; with Metal2's adjustment at 0.35 or Metal4's at 0.10 the
       capacity there stayed 7 and the track stayed, and a taller register-port box gave 7 tracks
   * - E2: islands planned again from A
     - 1 track north-east of slot_control; burst_buffer_0's island went 227 um from every
       burst-buffer register: the planner's search started at its group's median point, inside a
       macro between the channels, and took the free spot nearest to that point
   * - E2 with the partial blockage; the planner's fix with it
     - 26 tracks; 1 track at u_bb3's corner (both dropped)
   * - R1: the planner's fix (search from the register nearest the group's median, spot nearest
       to a register), 38 islands, no blockage
     - no overflow, no router marker, no antenna violation; floorplan rules on the final DEF
       passed (69,322); flow setup +0.897 ns, hold +0.136 ns; kept
   * - R1 with 40 islands (SPARE_PLAN_CELLS 49,619, A's placed cells without spares)
     - 1 track at u_bb3's corner; the extra islands stand in the correlator bank and the LLR
       output, far from it, so the corner's margin is one track either way

The corner of u_bb3 beside the register port went over by a track in eight of the eleven trials
(all but the taller register-port box, E2 and R1), and stayed within it in A; release 3.0's record
read its tightest area at 101%. With the Metal4 adjustment at 0.10 (on B with the blockage and on
the planner's fix with it) the corner's capacity and overflow stayed as they were, so the
adjustments stayed at release 3.0's values. The 38 islands hold 950 spares,
as release 2.2 did; memory_bist keeps its three islands. The build of the committed files and the
clean checkout's ``make signoff`` build of commit 80d5f4a both gave R1's final DEF byte for byte.

Sign-off figures beside release 3.0's
-------------------------------------

Release 3.1's figures are from ``make signoff`` on a clean checkout of 80d5f4a (its sign-off
report and own checks); release 3.0's from its record run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.1
     - Release 3.0
   * - setup, func / shift, slow corner
     - +0.700 ns (u_sequencer_mb's count into its flags) / +5.117 ns
     - +0.641 ns / +5.431 ns
   * - worst functional setup
     - +0.819 ns (the detector's ACS unit)
     - +0.845 ns
   * - the changed paths
     - capture words of the burst buffer +2.58 ns and more; slot_control's search state through
       peak_accept into the sync correlator +2.10 ns
     - none
   * - hold (worst corner and mode)
     - +0.119 ns
     - +0.113 ns
   * - port skew
     - 0.083 ns
     - 0.098 ns
   * - static IR drop
     - 0.096% (1.15 mV)
     - 0.08% (1.01 mV)
   * - placed cells, spares and ties, cell area, utilization
     - 50,728, 1,254, 773,949 um2, 56.8%
     - 50,591, 1,320, 771,055 um2, 56.6%
   * - synthesized cells, registers
     - 44,340, 5,332
     - 44,304, 5,332
   * - wire length
     - 3,073,830 um
     - 3,063,520 um
   * - gated flops, chains
     - 98.37% (5,245 of 5,332), 753/754 x 7 and 58
     - 98.37%, the same lengths
   * - cell power full / acquisition / idle (``make power``)
     - 21.406 / 9.457 / 1.434 mW (44.2%, 6.7%)
     - 20.942 / 9.222 / 1.265 mW (44.0%, 6.0%)
   * - running memory self-test (``make power``)
     - 20.564 mW
     - 20.391 mW
   * - free-running clk_core tree (``make clock-power``)
     - 0.773 mW, 63 cells
     - 0.626 mW, 59 cells

The free-running tree is most of the rise in idle power (+0.15 of +0.17 mW); the clock tree was
built by the same settings, on a placement that differs, and was not tuned back. Acquisition and
idle stay far inside their bounds (65% and 15% of full load).

Own checks in that ``make signoff``: scan shift through 8 chains (2,440 output bits), four-state
reset, gated flops 98.37%, floorplan and spare rules on the final DEF (69,322 passed), footprint
SAME, the saturation testbenches and the self-test benches on the final netlist, both equivalence
steps EQUIVALENT, power at four loads. ``make signoff`` took 45 min 5 s.

Release runs
------------

From a clean checkout of 80d5f4a with an empty build folder, beside the lock:

- ``make signoff``: synthesis, the layout, the views, then ``SIGNOFF PASS karnali_bdm: 31 passed;
  not applicable: frozen, levels, faults`` (record 19 of 19) and ``own checks passed``, in 45 min
  5 s. Its final DEF is byte for byte the one of the kept trial and of the build of the committed
  files. The recorded figures lie within the record, so no ``--record`` run was made, and
  ``runs/signoff.csv`` keeps release 3.0's.
- ``signoff run signoff/karnali_bdm.toml --release`` on that build: ``SIGNOFF PASS karnali_bdm: 31
  passed; not applicable: frozen, levels, faults`` in 26 min 27 s. Only ``tb/`` counts there: its
  12 runs took 7.7 s of RTL simulation, covered 97.02% of the lines and 93.48% of the branches, and
  caught 27 of the 30 drawn mutants (90%, bar 85%; survivors 15, 17 and 19, as at release 3.0.1)
  and 19 of the 20 control mutants (95%, bar 70%; survivor 111). As at every release, the kit's
  extra DRC rules and the density check were left out, which ``make signoff`` runs and passed.

Excerpt of the ``--release`` run's report (``build/signoff/release``)::

   PASS  slack        39 of 39 items passed, 667 s
   PASS  bench        16 of 16 items passed, 759 s
   PASS  lvs          11 of 11 items passed, 857 s
   PASS  drc          3 of 3 items passed, 1058 s
   PASS  coverage     3 of 3 items passed, 1089 s
   PASS  power        4 of 4 items passed, 1140 s
   PASS  gatesim      24 of 24 items passed, 1362 s
   PASS  mutants      2 of 2 items passed, 1579 s
           note: survivor 15 (all): rtl/slot_control.v:134: u_slot_control.peak_accept stuck at 0 ...
           note: survivor 17 (all): rtl/mbist_sequencer.v:83: bit 1 of a constant inverted ...
           note: survivor 19 (all): rtl/mbist_decoder.v:24: u_memory_bist.u_decoder_mb0.low_term[5] stuck at 0 ...
           note: survivor 111 (control): rtl/register_file.v:94: '~reject_full' stuck at 1 ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

CI (``make ci`` through ``.ci/run``, with an empty home folder) passed on a clean clone of
3166df3 (80d5f4a with its docs) in 21 min 26 s; its function step, which now also runs the strobe
bench and the search_start case, took 14 min 24 s of it (mutants 864 s), and read the coverage and
mutant figures above.

Other runs on release 3.1's RTL: ``make mbist-mutants`` 124 mutants, 117 killed, 4 proved, 3
killed by the netlist scan test, none survived (644 s); ``prove_through_gating.sh slot_miss
slot_control`` passed (232 s), comparing the outputs that release 2.0's module has (not
block_idle or peak_accept); the unit benches passed.

What was not run or not checked
-------------------------------

- No bench resumes a search with samples more than three cycles apart, the case in which the
  zero word closes the stale read after a restart; the cases of ``tests/cases`` drive a sample
  every third cycle, and the capture unit bench opens windows but does not reject.
- No proof compares release 3.1's RTL with release 3.0's; the two differ by design in the
  mended cases. ``make release-equivalence`` proves release 3.0's RTL against release 2.3's and
  runs at commit d6414dd.
- The metal-only trial of release 3.0 (``make eco-trial``) was not repeated on release 3.1's
  layout and islands.
- The strobe bench sweeps one burst at one sample phase; the boundary cycles it reports are that
  burst's.
- The clock tree's higher idle power was measured, not tuned.
