Release 3.0
===========

Release 3.0 adds a memory built-in self-test of the seven SRAMs, started and read through the
register port (the specification, section Memory self-test). It is a new RTL freeze and new base
layers, and a drop-in for release 2.3: the same ports, pins and pin order, outline, macro places
and supply stripes, and the same function and cycle timing whenever no test is started. The
saturating counters of release 2.3 are now in ``rtl/``. It holds:

- memory_bist: a March C- sequencer by each macro group, background decoders and comparators in
  the macro channels, and a status block beside the register file, 1,374 cells and 66 flops;
- BIST ports of both wrappers on the functional clock net, a macro clock gate in burst_buffer
  and trellis_detector, and a reset on the 512x32 wrappers' request enable;
- MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL at 0x30 to 0x32;
- 40 spare islands (1,000 spares), three of them for memory_bist.

Plan and reading
----------------

The plan's review rows M1 to M6 and an independent reading of the specification before the RTL
(rows M7 to M13 of the design review) shaped the RTL. The reading found that the 512x32
wrappers' request enable, which had no reset, could hold A_MEN high into the test's entry after
a reset or a scan test (M7), that A_BIST_EN changed while the macro clock was high at exit (M9),
that the start could fall in the burst buffer's enable tail (M10), and that the planned
structure did not fit its area budget (M11).

First synthesis and the area budget
-----------------------------------

The fixed core leaves about 21,000 um2 before the floorplan check's utilization leaves its band
(53% +/- 1%). Areas are synthesis areas; the floorplan's utilization counts the scan flops at
their own area (63.5 um2 for 49.0 in synthesis).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Synthesis of memory_bist
     - Area, um2
     - Flops
     - Utilization
   * - as planned: a decoder and comparator with a lowest-failing-bit encoder for each macro,
       a first-failure record in each sequencer
     - 26,400
     - 110
     - 54.09%
   * - no encoder, one decoder for each facing pair of burst-buffer macros
     - 20,560
     - 99
     - 54.06%
   * - one first-failure record in the status block, the sequencers' state in their counters
     - 18,600
     - 66
     - 54.06%
   * - the background terms formed once in each sequencer
     - 17,710
     - 66
     - 53.94%
   * - the decoders' low bits buffered (the release)
     - 17,830
     - 66
     - 53.94%

The other units moved by up to 1,700 um2 from one synthesis to the next with unchanged RTL,
which is why the second and third rows read the same utilization. The detector grew by about
1,000 um2 because the comparators read every capture register bit, some of which the function
never reads and synthesis had removed. With the scan flops at their own area memory_bist takes
about 18,800 um2.

Layout
------

The decoders and comparators join their wrappers' bands in the macro channels, u_decoder_bb01
and u_decoder_bb23 in the upper band of each facing pair. Guides put u_sequencer_bb in the
junction of the two burst-buffer channels, u_sequencer_mb west of the top metric macro's
channel mouth and u_status south of the burst buffer beside the register port. Every trial
below is a whole run to the global route from synthesis; overflow is in tracks after the
repairs.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Trial
     - Overflow
     - Hot spot
   * - no guides for memory_bist, adjustments Metal2 0.5 and Metal3 0.45
     - 6 on 6 edges
     - the metric stack's north-west corner, the register port's west edge
   * - guides: sequencers by their groups, status block east of the register port
     - 6 on 5, 6 on 4
     - the stack's corner
   * - Metal2 0.45, Metal3 0.4
     - 2 on 2
     - the stack's corner
   * - decoders kept from the repairs, which had merged the three metric decoders and run
       their bits from channel to channel
     - 7 on 6
     - the stack's corner, the register port's west edge
   * - Metal2 0.4, Metal3 0.35
     - 0
     - the first full run, with release 2.2's spare plan
   * - spare islands planned again on that layout
     - 4 on 4
     - east of the register port, on the burst buffer's read data to the estimator
   * - status block south of the burst buffer; the metric sequencer moved, widened, moved back
     - 2, 1, 1, 2
     - the stack's corner
   * - Metal5 0.05
     - 5 on 5
     - the stack's corner (taken back)
   * - the decoders buffer their low bits, so the code nets end at the decoder
     - 2 on 2
     - the south-east corner of u_bb3
   * - status block beside the register port, then Metal3 0.3
     - 2, 2
     - between u_bb3 and the status block
   * - status box twice as wide, at 0.3 of its cells' area
     - 0
     - tightest area 101% of what detailed routing can fill

The corner of the metric stack carries the pins of the macros' low bits, which sit at their
west ends; the shared code nets reached them along the macro edge from the channel mouth until
each decoder buffered its low bits. The decoders are kept from the timing repairs, which merge
identical gates, and left to the design repairs: kept throughout, one A_BIST_DIN pin's slew came
to 0.641 ns against the 0.595 ns limit at the sign-off.

The spare plan (``make spare-plan``, ``runs/spare_plan.txt``) gives memory_bist three islands,
one by each of its parts (a unit minimum, ``spare_minimum_islands``), 40 islands in all at 2% of
49,420 placed cells.

The reset tree met a bypass mux that synthesis had given inverted inputs, with an inverter
behind it for the flops and the clock gates that open in reset on its output; the tree builder
now reads the mux's polarity and keeps an inverter at the root.

Closure
-------

The first record sign-off failed only its electrical check: one A_BIST_DIN pin of u_mb1 had a
slew of 0.641 ns against 0.595 ns, since the decoders were then kept from every repair and the
design repair leaves a kept driver's net alone. With the decoders kept from the timing repairs
alone, the record run (``signoff run signoff/karnali_bdm.toml --record``) gave SIGNOFF PASS, 30
passed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - Release 3.0
     - Release 2.3
   * - setup func / shift, slow
     - +0.641 / +5.431 ns
     - +0.821 / +5.575 ns
   * - hold func / shift, fast
     - +0.113 / +0.120 ns
     - +0.111 ns
   * - worst functional setup
     - +0.845 ns (the detector's compare-select)
     - +0.821 ns
   * - clock latency, skew, slew
     - 1.910 ns, 0.295 ns, 119 ps
     - not given in its record
   * - port skew
     - 0.098 ns
     - 0.140 ns
   * - static drop
     - 1.01 mV, 0.08% (VDD); 0.06% (VSS)
     - 0.072%
   * - cell area, utilization
     - 771,055 um2, 56.6%
     - 748,926 um2, 55.6%
   * - placed cells, synthesized cells
     - 50,539, 44,304
     - 48,746, 42,779
   * - wire length, vias
     - 3,063,524 um, 392,396
     - 2,809,470 um
   * - coverage lines / branches
     - 97.2% / 93.6%
     - not given in its record
   * - mutants caught, control mutants
     - 90%, 95%
     - not given in its record

The self-test's paths at the slow corner in func (``make mbist-timing``, the flow's own
extraction, no derate): the BIST inputs of the 512x32 macros +4.12 ns against +6.27 ns for the
functional inputs, those of the 64x64 +3.25 ns against +2.90 ns; the read data into the capture
registers, one path for a test read and a functional read, +1.02 ns (burst buffer) and +2.16 ns
(metric buffer); the compares into the flags +1.21 and +0.99 ns. The sign-off reads the metric
group's compare at +0.641 ns, its worst path.

Hold cells on the self-test's SRAM inputs are counted apart (``make layout-cells``): 19 of the
319 cells on those nets are hold cells, the rest the design repair's buffers along the macro
edges; the functional SRAM inputs carry 459 hold cells. Scan chains are 753 and 754 flops on
clk_core and 58 on clk_cfg, with memory_bist's 66 flops in them; 80 idle spare flops stay off.

Power
-----

``make power`` with the sign-off's parasitics, typical corner:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Load
     - Release 3.0, cells
     - Release 2.3, cells
     - Change
   * - full
     - 20.942 mW
     - 21.082 mW
     - -0.140 mW
   * - acquisition
     - 9.222 mW (44.0%)
     - 8.997 mW (42.7%)
     - +0.225 mW
   * - idle
     - 1.265 mW (6.0%)
     - 1.146 mW (5.4%)
     - +0.119 mW
   * - running memory self-test
     - 3.53 mW, and 16.86 mW in the SRAMs
     - none
     - new

The free-running trunk and leaves of clk_core's tree draw 0.626 mW at every load (``make
clock-power``), against 0.516 mW in release 2.2's record: the tree reaches three more gates on
the free clock, the two macro gates and memory_bist's, and the two test enable registers, with
one more trunk buffer and an insertion at the slow corner of 1.78 ns where it was 1.51 ns. The
top's clock tree buffers account for +0.164 mW in acquisition and +0.108 mW in idle. At full
load the detector draws 0.18 mW less; its wrappers now run on a gate of their own, and we did not
separate the tree's share from the logic's. memory_bist draws 13 uW at full load and 2 uW in
idle. A running test draws 20.39 mW with the SRAMs, below full load's 24.94 mW, so no static drop
was analysed at its activity.

Verification
------------

- The locked testbench passes unchanged, in the sign-off and in ``make function``; the cases of
  tests/cases are the model's, unchanged.
- ``make mbist-test``: the SRAM-level bench (45 runs as expected, eight of them runs that must
  fail), then 48 block cases on the RTL and 47 on the final netlist (state_equal reads the RTL's
  registers): a fault-free run of all seven macros in 30,752 cycles, every fault class on a
  512x32 and a 64x64 with the right macro flagged and the model's first failure, the refusals,
  a start in the burst buffer's enable tail and with bank 1 held, CONTROL written during a
  test, a reset during a test, scan during a test, 149 registers (1,325 bits) of both units equal
  before and after a test, and a full load after a test with every LLR checked. The SRAM models
  check the switch rule round A_BIST_EN and every BIST write's background word.
- ``make mbist-mutants``: 121 mutants of the self-test's lines, 114 killed by cases, 4 proved
  equal, 3 killed by the netlist scan test, none survived, the control survived (9 min 1 s).
- ``make release-equivalence``: nine harnesses prove release 3.0's modules equal to release
  2.3's with no MBIST write (57 s), each found to fail on a wrong module (39 s); karnali_bdm's
  wiring is a text check.
- The extra benches of the sign-off (the saturation bench and six self-test cases with the kit's
  SRAM models) pass in its bench, gate-level and coverage checks.

Metal-only readiness
--------------------

``make eco-trial`` runs the metal-only stage on release 3.0's final database with a trial change
(MBIST_STATUS.refused through two spare inverters of memory_bist's status island, which changes
no function): the cell digest SAME before and after (135,368 cells), two spares used, four nets
touched; Metal2 to Metal4 and Via1 to Via3 changed and the 28 other compared layers SAME; the
floorplan check's form for used spares passes and its fault case fails as it must (12 of 12);
both equivalence steps EQUIVALENT. The spare map and taps views are written from release 3.0's
layout.

Release runs
------------

From a clean checkout of 4f14512 with an empty build folder, beside the lock:

- ``make signoff``: synthesis, the layout, the views, then ``SIGNOFF PASS karnali_bdm: 31 passed;
  not applicable: frozen, levels, faults`` (record 19 of 19) and ``own checks passed``: scan shift
  through 8 chains (753 and 754, 58), four-state, gated flops 98.37%, the floorplan rules on the
  final DEF (72,936 passed), the footprint SAME, the saturation testbenches and the self-test
  benches (45 SRAM-level runs, 47 block cases) on the final netlist, both equivalence steps
  EQUIVALENT, and the power at three loads and of a running test, in 37 min 37 s. Its final DEF
  is byte for byte the record build's.
- ``signoff run signoff/karnali_bdm.toml --release`` on that build: ``SIGNOFF FAIL karnali_bdm
  (not signed off): 30 passed; failed: mutants`` in 17 min 24 s. At a release the extra benches
  do not count, and the locked testbench catches 25 of the 30 drawn mutants (83.3%, bar 85%).
  The survivors are 9, 17, 19 and 21 in memory_bist and 15 in slot_control. The locked testbench
  cannot start or read a memory self-test: its register checks fail a read of 0x31 that is not 0
  (tried by appending a self-test to the idle case, which the bench then failed; taken back). The
  record run, with the extra benches, read 90% on the same draw.
