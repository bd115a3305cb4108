Release 3.0.1
=============

Release 3.0.1 is a testbench release. The design is release 3.0's: ``rtl/``, the constraints,
the flow and its settings, the spare plan and the views are unchanged, and so are the layout and
every figure of the layout's sign-off. What changes is the block's own testbench, ``tb/``, the
bench that ``design.json`` names and the only one that counts at a release: it learns release
3.0's register map and runs the memory self-test and the saturation flag through the ports, as
phases of its existing runs. Release 3.0's release run failed its mutant check because that
testbench could neither start nor read a self-test (record Release 3.0); this release closes
that item.

The testbench's change
----------------------

``git diff 4f14512 -- tb`` adds 651 lines and changes one (652 insertions and 1 deletion in its
count):

- the register map: MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL (0x30 to 0x32) with their names,
  read fields (MBIST_CONTROL reads 0, MBIST_STATUS [10:0], MBIST_FAIL [31] and [17:0]) and
  reset values; the reset-value check reads them after every reset, and the register-traffic
  check writes all ones to MBIST_STATUS and MBIST_FAIL (ignored), writes MBIST_CONTROL without
  bit 0 (no start) and with it while CONTROL.enable is 1 (refused);
- the one changed line: STATUS's field mask is 0x3F instead of 0x1F, since STATUS[5] (count
  saturated) is a field from release 2.3 (the interface, section Register map) and a read with
  it set was taken as bits outside the fields;
- phases that runs take after all that they checked before (table below), with their helpers:
  requests planned at a known core cycle, a monitor that llr_valid stays low during a test, and
  a watchdog allowance for each run's phases;
- in ``sample_source.sv`` a task that drives a stretch of the sample array past the case's
  samples (zeros, with strobes set there), and one that clears the strobes; in ``llr_sink.sv``
  a task that empties the expectation, so that a second case can be played in the same run.

Every existing run, case, check and plusargs entry is as it was; ``design.json`` is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Phase after the run's own checks
   * - test=idle
     - MBIST registers read 0 at the end of the case; a start with CONTROL.enable 1 is refused; a
       write without bit 0 starts nothing; two fault-free tests with a read planned at the core
       cycle: busy (0x1) 30,751 cycles after the start write's core cycle and 0x0A (done, pass)
       30,752 cycles after it, MBIST_FAIL 0, so the run time is 30,752 cycles to the cycle; then
       the workload case of the model played after the tests without a reset, from the reset
       configuration, with every LLR beat, hand-off and end counter checked as in its own run, and
       starts refused while its first burst is searched and tracked and while its last is
       detected, once with CONTROL.enable 1 and once with it cleared where no strobe falls
   * - test=windows
     - a window armed by a strobe (SEARCH_OFFSET 1000, SEARCH_LENGTH 200), then CONTROL.enable
       cleared: a start is refused before the window opens and while it is open; after it has
       closed as a miss (MISS_COUNT one up) a start is refused with CONTROL.enable 1 and taken
       with it 0, and the test passes
   * - test=acquisition
     - during a test: a write of 1 to CONTROL returns 0 and is ignored, a strobe and 40 samples
       are ignored (STATUS 0, MISS_COUNT unchanged), other registers read and write, a start is
       refused (0x05) and a write without bit 0 does nothing; the test ends with 0x0E (refused
       still set); after it a window opens and closes as a miss, and a new test clears refused
   * - test=resets, mode=core
     - rst_core_n half-way through a test: every register reads its reset value (MBIST_STATUS
       and MBIST_FAIL 0), and a new test passes
   * - test=thresholds
     - MISS_COUNT from the case's 3 through 0xFFF0 and 0xFFFE to 0xFFFF by 65,532 real misses
       (a strobe every fourth sample, a miss every 12 cycles); STATUS[5] still 0 after the miss
       that takes the counter to 0xFFFF and 1 after the first miss at 0xFFFF; the other counters unchanged;
       the flag and the counter kept through more misses, CONTROL writes, ignored strobes, a
       rst_cfg_n alone, the window's own close and a memory self-test; rst_core_n clears both,
       and MISS_COUNT then counts from 0
   * - others
     - none; test=workload, whose activity gives the sign-off's power figure, is as it was

The phases use the kit's SRAM models, as every sign-off run does; planted faults, the switch
rule round A_BIST_EN and the background check need the project's SRAM models and stay in ``make
mbist-test``. The power windows of ``make power`` (samples 768 to 4864 of the idle and
acquisition cases, 4864 to 13056 of the workload case) lie in the cases' first pass, before any
phase.

The sign-off configuration no longer lists the self-test testbench as an extra bench: its six
port cases are what the phases above run. The saturation testbench stays listed, because it reads
STATUS and the counters in the exact core cycle of an event and takes real rejections and drops
with the flag clear, which ``tb/`` does not.

Function figures beside release 3.0's
-------------------------------------

Release 3.0's figures are from its record run (signoff --record, record Release 3.0) and its
``--release`` run; release 3.0.1's from ``signoff run … --only lock,design,bench,coverage,mutants``
at d6414dd's configuration on this machine, and from the clean-checkout runs below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0
     - Release 3.0.1
   * - bench runs, RTL simulation time of all 12 (the bench check's rtl_simulation_s)
     - 3.3 s
     - 7.5 s in the clean ``make signoff``, 8.1 and 8.2 s in two ``--only`` runs (limit 40 s)
   * - lines covered, all benches
     - 97.22% (1,925 of 1,980)
     - 97.22% (1,925 of 1,980)
   * - lines covered, ``tb/`` alone (binds at a release)
     - 94.9%
     - 97.0%
   * - branches covered, all benches
     - 93.63% (1,132 of 1,209)
     - 93.63% (1,132 of 1,209)
   * - branches covered, ``tb/`` alone (binds at a release)
     - 90.8%
     - 93.5%
   * - mutants, all modules, all benches (bar 85%)
     - 27 of 30 (90%)
     - 27 of 30 (90%)
   * - mutants, all modules, ``tb/`` alone (binds at a release)
     - 25 of 30 (83.3%): survivors 9, 15, 17, 19, 21
     - 27 of 30 (90.0%): survivors 15, 17, 19
   * - control mutants, all benches (bar 70%)
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - control mutants, ``tb/`` alone
     - 16 of 20 (80.0%)
     - 19 of 20 (95.0%): survivor 111
   * - gate-level runs (12 runs, from 3 random starts and all ones, synthesized and final netlist)
     - 24 of 24 pass
     - 24 of 24 pass

The gate-level check took 302 s alone (``--only gatesim``, 6 jobs, on release 3.0's build), and
the mutant check 544 s alone (``--only`` with lock, design, bench and coverage, 8 jobs); in a
whole run the checks overlap, so their times there are not compared. The bench figures that the
record holds (stream start and end, hand-off 22 cycles, burst 8,604 cycles) and their minimum
and maximum over the runs are unchanged, since the phases print no figure line. The draw is the
same, because it comes from the RTL's text.

Survivors
---------

- 9 (u_check_bb0's compare stuck at 1) and 21 (the status block's take condition inverted,
  in the logic of refused) are caught by ``tb/``, by the core-reset run's phase.
- 17 (bit 1 of the constant k + 1 of a stripe line of u_sequencer_mb inverted) and 19 (a metric
  decoder's low term 5 held at 0 above bit 7) write and expect the same wrong word, so the
  self-test passes with fault-free SRAMs and no port shows them; the self-test cannot see its own
  decoder before the split to the pins and the comparators (the specification, section Memory
  self-test). ``make mbist-mutants`` now holds them as signoff_17_stripe_1_metric and
  signoff_17_stripe_2_metric (the draw does not say which stripe line, 1 or 2) and
  signoff_19_low_term_5_metric (applied to all three metric decoders, which share their
  parameters), and the background check of the project's SRAM models kills all three in the
  fault_free case (117 s). The whole run: 124 mutants, 117 killed, 4 proved, 3 killed by the
  netlist scan test, none survived (7 min 16 s).
- 15 (peak_accept stuck at 0 in the miss condition of slot_control) is proved equal to the
  original in closed loop on release 2.0's RTL and carried over through the gated slot control
  (notes RTL mutants, in tests/mutants). ``prove_through_gating.sh slot_miss slot_control`` ran
  again on release 3.0's RTL and proved the mutated modules equal at every output they share
  (152 s); slot_control's block_idle output, new in release 3.0, is not in release 2.0's module
  and so not compared.
- Control mutant 111 (the reject counter's full term stuck) needs REJECT_COUNT at 0xFFFF, which
  takes 65,535 real rejections (each a preamble and a failed sync word); the preload bench of
  ``make saturation-mutants`` kills it, and it reaches inside the design, so it stays out of the
  sign-off.

Release runs
------------

From a clean checkout of d6414dd with an empty build folder, beside the lock:

- ``make signoff``: synthesis, the layout, the views, then ``SIGNOFF PASS karnali_bdm: 31 passed;
  not applicable: frozen, levels, faults`` (record 19 of 19) and ``own checks passed``: scan shift
  through 8 chains (753 and 754, 58), four-state, gated flops 98.37% (5,245 of 5,332), the
  floorplan rules on the final DEF (72,936 passed), the footprint SAME, the saturation
  testbenches and the self-test benches (45 SRAM-level runs, 47 block cases) on the final netlist,
  both equivalence steps EQUIVALENT, and the power at three loads (cells 20.942, 9.222 and 1.265
  mW, as release 3.0) and of a running test (20.391 mW), in 40 min 48 s. The final DEF is byte
  for byte release 3.0's record build; the GDS has the same 6,665,563 records and differs only
  in the date stamps of its library and structure headers. The recorded figures are within the
  record (19 of 19), so no ``--record`` run was made: none of them moved.
- ``signoff run signoff/karnali_bdm.toml --release`` on that build: ``SIGNOFF PASS karnali_bdm: 31 passed;
  not applicable: frozen, levels, faults`` in 21 min 3 s. Only ``tb/`` counts there: its 12
  runs took 7.1 s of RTL simulation, covered 97.02% of the lines (1,921 of 1,980) and 93.47% of
  the branches (1,130 of 1,209), and caught 27 of the 30 drawn mutants (90%, bar 85%; survivors
  15, 17 and 19) and 19 of the 20 control mutants (95%, bar 70%; survivor 111). As at every
  release, the kit's extra DRC rules and the density check were left out, which ``make signoff``
  runs and passed.

Excerpt of the ``--release`` run's report (``build/signoff/release``)::

   PASS  bench        16 of 16 items passed, 722 s
   PASS  coverage     3 of 3 items passed, 818 s
   PASS  drc          3 of 3 items passed, 840 s
   PASS  power        4 of 4 items passed, 887 s
   PASS  lvs          11 of 11 items passed, 937 s
   PASS  slack        39 of 39 items passed, 984 s
   PASS  gatesim      24 of 24 items passed, 1039 s
   PASS  mutants      2 of 2 items passed, 1261 s
           note: survivor 15 (all): rtl/slot_control.v:130: u_slot_control.peak_accept stuck at 0 ...
           note: survivor 17 (all): rtl/mbist_sequencer.v:83: bit 1 of a constant inverted in 'background == k + 1' ...
           note: survivor 19 (all): rtl/mbist_decoder.v:24: u_memory_bist.u_decoder_mb0.low_term[5] stuck at 0 ...
           note: survivor 111 (control): rtl/register_file.v:94: '~reject_full' stuck at 1 ...
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

CI (``make ci`` through ``.ci/run``, with an empty home folder) passed on a clean clone of
d6414dd in 15 min 47 s; its function step read the same coverage and mutant figures as above.

What was not run or not checked
-------------------------------

- The phases run with the kit's SRAM models: no planted fault, no check of the switch rule or of
  the background words; those stay in ``make mbist-test``.
- The run time is measured with requests planned from the clocks' fixed start phases in the
  testbench (clk_core from 1.3 ns, clk_cfg from 17.9 ns) and the period given by +period_ns; a
  plan that misses its edge fails the run rather than passing.
- DROP_COUNT and REJECT_COUNT reach 0xFFFF only in the preload bench (``make saturation-test``),
  and the exact-cycle reads round an event only in the saturation testbench.
- The workload case after a test starts from the reset configuration written through the port,
  not from a reset, as the interface allows.
- The register-traffic phase leaves MBIST_STATUS.refused set until the next core reset of the
  sweep run, and the reset-value checks after it expect 0 only after that reset.
