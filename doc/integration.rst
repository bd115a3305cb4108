Karnali-BDM integration notes
=============================

Karnali-BDM is delivered as one flat hard macro, karnali_bdm, on IHP SG13G2. The chip takes
two copies. These notes give what the chip team needs to place, supply, clock, time and
test the macro. Port behaviour and the register map are in the Karnali-BDM interface, and
the block's own plan is in the Karnali-BDM specification.

The section Release 3.1 gives the figures of the sign-off of release 3.1's layout, ``make
signoff`` from a clean checkout of commit 80d5f4a (SIGNOFF PASS, 31 passed), whose views are
committed in ``views/``. The section Release 3.0 gives those of release 3.0's record sign-off
(``signoff run signoff/karnali_bdm.toml --record``, SIGNOFF PASS, 30 passed), whose figures are
recorded in ``runs/signoff.csv``; its views stand at its commit. The sections Release 2.3 and
Release 2.2 keep the figures of those releases, whose views stand at their commits (release
2.3's also in ``views/release_2_3/``). The release runs of each are in the records of ``runs/``.
The other sections keep the figures of release 2.1's record run (commit 75a9255) unless a line
names another run; releases 2.2 to 3.1 change none of their rules.

Release 3.1
-----------

Release 3.1 takes the place of release 3.0 (or 3.0.1) with no change at the chip's side of the
footprint: the ports, pins and pin order, outline, blockages, macro places and supply stripes are
release 3.0's (``make footprint``: SAME against release 2.0's footprint, as release 3.0). It is a
new base-layer release: every mask changes. What a chip sees new:

- A burst whose preamble starts at a window's first sample, and which the search confirms at its
  first entry, gives estimates and LLRs that depend on the window's samples alone; in release 3.0
  they depended on samples that the bank held from an earlier window.
- A strobe two or three cycles before the peak search's peak no longer sets COLLISION.
- The timing views, the spare map and taps are new (``views/``): 950 spares in 38 islands, the
  islands placed again; the chains are 753 and 754 flops long and chain 7 keeps 58, as in
  release 3.0, but their order follows the new placement, so new scan patterns are needed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (sign-off, unless named)
     - Release 3.1
     - Release 3.0
   * - setup, func / shift, slow
     - +0.700 / +5.117 ns (the metric group's sequencer counter into its flags); the worst
       functional path +0.819 ns
     - +0.641 / +5.431 ns; the worst functional path +0.845 ns
   * - hold, fast
     - +0.119 ns
     - +0.113 ns
   * - port skew
     - 0.083 ns
     - 0.098 ns
   * - static drop at full load, worst rail
     - 0.096% (1.15 mV)
     - 0.08% (1.01 mV)
   * - placed cells, of them spares and ties
     - 50,728, 1,254
     - 50,591, 1,320
   * - cell area
     - 773,949 um2
     - 771,055 um2
   * - gated flops
     - 98.37% of 5,332
     - 98.37% of 5,332
   * - standard-cell power, full / acquisition / idle (``make power``)
     - 21.41 / 9.46 / 1.43 mW
     - 20.94 / 9.22 / 1.27 mW
   * - a running memory self-test (``make power``)
     - 20.56 mW
     - 20.39 mW

The free-running part of clk_core's tree draws 0.773 mW at every load (63 cells, ``make
clock-power``) against release 3.0's 0.626 mW (59), with an insertion at the slow corner of
1.83 to 2.06 ns (mean 1.94 ns, ``make clock-report``); that is most of the rise in idle power.

Release 3.0
-----------

Release 3.0.1 (commit d6414dd) changes only the block's own testbench and the sign-off
configuration's list of extra benches. The RTL, the layout, the GDS and the views at its commit
are release 3.0's, and so are the figures of this section. The testbench, which a chip team may
take as the block's function, now also starts and reads the memory self-test and the saturation
flag through the ports (the runs record Release 3.0.1).

Release 3.0 is a drop-in replacement for release 2.3 with a memory self-test of the seven SRAMs
(section Memory self-test). The ports, pins, pin order, outline, blockages, macro places and
supply stripes are release 2.3's (``make footprint``: SAME); the LEF's pin shapes and outline
equal release 2.3's, and only the pins' antenna areas change with the wiring behind them. It is
a new base-layer release: every mask changes.

The function with no test started is release 2.3's: the locked testbench passes unchanged, the
reference model's cases give the same output, and each changed module is proved equal to
release 2.3's while no MBIST register is written (``make release-equivalence``; karnali_bdm's
wiring by composition, see the Open items of the README). What a chip sees new:

- MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL at 0x30 to 0x32 (the interface, section Register
  map); in release 2.3 these addresses read 0 and ignore writes, as they do in release 3.0 until
  a test is started.
- While a test runs, CONTROL writes are ignored and the SRAMs hold test data; afterwards the
  block runs as after a reset.
- Scan: memory_bist's 66 flops join the clk_core chains, which are 753 and 754 flops long
  (release 2.3: 741 to 743); chain 7 on clk_cfg keeps 58. New scan patterns are needed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (sign-off, unless named)
     - Release 3.0
     - Release 2.3
   * - setup, func / shift, slow
     - +0.641 / +5.431 ns; the worst functional path +0.845 ns
     - +0.821 / +5.575 ns
   * - worst setup of the self-test (func, slow)
     - +0.641 ns, the metric group's compare into its flags; the test read's capture is the
       functional read's path (+1.02 ns at the burst buffer in the flow's own timing,
       ``make mbist-timing``)
     - none
   * - hold, fast
     - +0.113 ns (u_bb3's request to its macro)
     - +0.111 ns
   * - static drop at full load, worst rail
     - 0.08% (1.01 mV on VDD)
     - 0.072%
   * - placed cells, of them spares and ties
     - 50,591, 1,320
     - 48,746, 1,254
   * - cell area, utilization over the core
     - 771,055 um2
     - 748,926 um2
   * - spare cells
     - 1,000 in 40 islands, three of them for memory_bist
     - 950 in 38 islands
   * - gated flops
     - 98.37% of 5,332
     - 98.38% of 5,252
   * - standard-cell power, full / acquisition / idle (``make power``)
     - 20.94 / 9.22 / 1.27 mW
     - 21.08 / 9.00 / 1.15 mW
   * - a running memory self-test (``make power``), cells and SRAMs
     - 20.39 mW: 3.53 mW of cells, 16.86 mW of SRAMs
     - none

The free-running part of clk_core's tree draws 0.626 mW at every load (59 buffers, up to ten
levels), against 0.516 mW in release 2.2's record (58 buffers): the tree reaches three more gates
on the free clock (the burst buffer's and the detector's macro gates and memory_bist's) and the
two units' test enable registers, and its insertion at the slow corner rose from 1.51 to 1.78
ns. That is most of the change in acquisition (+0.22 mW) and idle (+0.12 mW). At full load the
detector draws 0.18 mW less; its wrappers' clock now comes from a gate of their own, and the
tree's share of that was not separated from the logic's. memory_bist itself draws 2 uW when
idle. A running test draws less than full load in all (20.39 against 24.94 mW with the SRAMs),
so no drop was analysed at its activity; its SRAM share, from the typical Liberty alone, is four
times full load's.

The hold repair of the self-test's SRAM inputs is counted apart (``make layout-cells``, class
SRAM BIST inputs): 19 hold cells among 319 cells on those nets, most of the rest the design
repair's buffers on the decoders' nets along the macro edges; the functional SRAM inputs carry
459 hold cells.

Release 2.3
-----------

Release 2.3 is release 2.2's base layers with new metal and via layers. A chip built with
release 2.2's base masks takes release 2.3 through the masks of Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5 alone; every other mask, the LEF, the pins and the pin order are
release 2.2's (``make gds-layers`` and ``make footprint``).

The change in function, seen at the register port (the interface, section Register map):

- DROP_COUNT, MISS_COUNT and REJECT_COUNT stop at 0xFFFF, where release 2.2 wraps them.
  BURST_COUNT still wraps.
- STATUS[5] rises at the clock edge of the first event that arrives at one of those three
  counters while it holds 0xFFFF, and only rst_core_n clears it. In release 2.2 it reads 0.

Every other output bit and cycle in func mode is release 2.2's. In shift, chain 4 holds 743
flops where release 2.2 has 742: the new flag flop stands between last_index[4] and
last_freq[9], so scan_out[4] gives the bits after it one cycle later, and the scan patterns
must be made again. The other chains keep 741, 742 and 58 flops.

The change takes 14 of the register port's spares, listed with their nets in
``views/release_2_3/karnali_bdm.spares.csv`` (column ``use``):

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Island
     - Used
     - Left
   * - register_port_4
     - inv_1, or2, xor2, two nand2, two and2 (the three counters' full and step terms)
     - five inv_1, buf_2, buf_4, two nor2, xnor2, mux2, a21oi, o21ai, a22oi, two sdfrbpq_1,
       two antennanp
   * - register_port_1
     - and2, nand2, or2 and sdfrbpq_1 (the flag), a21oi and inv_1 (the STATUS read)
     - five inv_1, buf_2, buf_4, and2, nand2, two nor2, xor2, xnor2, mux2, o21ai, a22oi,
       sdfrbpq_1, two antennanp
   * - register_port_3
     - and2 (the reject step)
     - the rest of its 25
   * - every other island
     - none
     - all 25

The flag flop takes the free clk_core leaf clknet_leaf_35_clk_core, the rst_core_n leaf
reset_core_l0_45_net and the scan-enable leaf scan_enable_l0_673_net, so the free clock gains
one sink. The gated-flop check counts it as an ungated flop on the free clock (under the top
level, since spares carry no unit prefix): 5,167 of 5,252 gated, 98.38% (release 2.2:
98.40% of 5,251), with the 75 idle spare flops still left out.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (sign-off, unless named)
     - Release 2.3
     - Release 2.2
   * - setup, func / shift, slow
     - +0.821 / +5.575 ns
     - +0.821 / +5.576 ns
   * - hold, fast
     - +0.111 ns, on the new chain link from the flag flop to last_freq[9]/SCD
     - +0.127 ns
   * - worst setup of the new paths (flow extraction, slow)
     - +1.507 ns (reject event to its gate)
     - none
   * - mean register arrival of clk_core, slow / fast (``make clock-report``)
     - 1.506 / 0.650 ns
     - 1.506 / 0.649 ns
   * - port skew, clock-pin slew at typical
     - 0.140 ns, 111 ps
     - 0.140 ns, 111 ps
   * - static drop at full load, worst rail
     - 0.072%
     - 0.072%
   * - standard-cell power, full / acquisition / idle (``make power``)
     - 21.08 / 9.00 / 1.15 mW
     - 21.08 / 8.99 / 1.14 mW
   * - cells added, moved, resized, removed; nets rerouted (``[frozen]``)
     - 0, 0, 0, 0; 46
     - none

The power differs by 3 to 4 uW at each load (21.082 / 8.997 / 1.146 against 21.079 / 8.993 /
1.143 mW): the flag flop's clock pin on the free clock and the new wires. No figure changed by
0.1 mW. The hand-off views of release 2.3 are in ``views/release_2_3/``; the chip takes its
timing views and netlists, since the Liberty values move by up to 3.7 ps.

Release 2.2
-----------

Release 2.2 takes the place of release 2.1 with no other change at the chip: its function, the
register map, the LLR stream and every output bit and cycle are release 2.1's, and its base
layers carry 950 spare cells for metal-only changes (section Spare cells and metal-only
changes). The chip takes the new timing views and netlists; ``make footprint`` finds the
LEF's outline, pins and blockages, the macro places and the supply stripes the same as
release 2.0's, and so the same as release 2.1's::

    outline: 2 and 2 lines, same
    pin: 174 and 174 lines, same
    blockage: 6 and 6 lines, same
    macro: 7 and 7 lines, same
    stripe: 151 and 151 lines, same
    FOOTPRINT SAME: outline, pins in order, blockages, macros and supply stripes

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 2.2
     - Release 2.1
   * - mean register arrival of clk_core, slow / fast (``make clock-report``)
     - 1.506 / 0.649 ns
     - 1.480 / 0.635 ns
   * - register spread of clk_core, slow / fast
     - 0.300 / 0.127 ns
     - 0.290 / 0.107 ns
   * - port skew, clock-pin slew at typical (sign-off)
     - 0.140 ns, 111 ps
     - 0.093 ns, 109 ps
   * - static drop at full load, worst rail
     - 0.072%
     - 0.082%
   * - standard-cell power, full / acquisition / idle
     - 21.08 / 8.99 / 1.14 mW
     - 21.10 / 9.19 / 1.31 mW
   * - sign-off power check, workload
     - 21.31 mW
     - 21.38 mW
   * - decap in the rows
     - 54,439 decap_8 and 9,085 decap_4
     - 55,441 decap_8 and 9,225 decap_4
   * - spare cells and ties
     - 950 and 304, 0.156 uW of leakage
     - none

The port budgets count from the mean arrival, so a chip that balanced clk_core for release
2.1 takes the new ``.arrival`` figures and timing views.

Release 2.1
-----------

Release 2.1 takes the place of release 2.0 with no other change at the chip: it draws less
clock and always-on power, and its function, every output bit and cycle, the register map and
the LLR stream are release 2.0's. The chip takes the new timing views and netlists; the LEF's
outline, pins and blockages, the macro places and the supply stripes are the same.
``make footprint`` dumps the outline, every pin with its shapes, the blockages, the macro
places and the supply stripes from the built LEF and the final DEF and compares them with
release 2.0's (``tests/footprint/release_2_0.footprint``, from d49a4ab's LEF and final DEF).
For 75a9255 it reported::

    outline: 2 and 2 lines, same
    pin: 174 and 174 lines, same
    blockage: 6 and 6 lines, same
    macro: 7 and 7 lines, same
    stripe: 151 and 151 lines, same
    FOOTPRINT SAME: outline, pins in order, blockages, macros and supply stripes

The same comparison fails, naming the pin, when one pin moves by 0.48 um
(``tests/footprint/test_compare_footprint.sh``).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.1
     - Release 2.0
   * - die, core, pins, supply pins, macro places
     - the same (footprint check)
     - 1,891.20 x 1,194.48 um; 15 VDD and 16 VSS TopMetal2 stripes
   * - mean register arrival of clk_core, slow / fast (``make clock-report``)
     - 1.480 / 0.635 ns
     - 2.099 / 0.904 ns
   * - SRAM clock lead, slow / fast
     - none (0.037 / 0.019 ns)
     - 0.713 / 0.314 ns
   * - register spread of clk_core, slow / fast
     - 0.290 / 0.107 ns
     - 0.178 / 0.110 ns
   * - clock-pin slew at typical (sign-off), bound 150 ps
     - 109 ps
     - 95 ps
   * - least setup margin of an input (slow)
     - 1.863 ns, llr_ready
     - 1.128 ns, llr_ready
   * - least hold margin of a port (fast)
     - 0.136 ns, the register port
     - 0.143 ns, llr_data and the register port
   * - static drop at full load, worst rail
     - 0.082%
     - 0.090%
   * - standard-cell power, full / acquisition / idle
     - 21.10 / 9.19 / 1.31 mW
     - 24.23 / 12.11 / 3.24 mW
   * - sign-off power check, workload
     - 21.38 mW
     - 25.03 mW
   * - decap in the rows
     - 55,441 decap_8 and 9,225 decap_4, about 2.13 nF
     - 55,848 decap_8 and 8,967 decap_4, about 2.14 nF
   * - scan_en
     - timed by ``make scan-enable-timing`` (section Scan)
     - not reported

The earlier mean arrival moves every port's timing point: the port budgets of the interface
count from the mean arrival, so a chip that balanced clk_core for release 2.0 must take the
new ``.arrival`` figures and timing views. The hand-off count and the full-load search lead
are release 2.0's.

Release 2.0
-----------

Release 2.0 is the same block in fewer cells. The ports, their order and edges, the
register map and the LLR stream stay as they are, but the outline is new, so the chip
takes a new LEF. The table of this section gives release 2.0's own figures (commit d49a4ab),
which release 2.1 changed where its section says so. Two figures that the chip's slot plan and software rely on change with release 2.0
(below), and the table lists what else the chip sees change. Release 1.1's figures are
those of its own integration notes at commit d10c3cd.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.0
     - Release 1.1
   * - die
     - 1,891.20 x 1,194.48 um (2,259,001 um2)
     - 2,073.60 x 1,307.88 um (2,712,020 um2)
   * - core and its inset
     - 1,871.04 x 1,171.80 um, inset 10.08 um west and east, 11.34 um south and north
     - 2,053.44 x 1,285.20 um, the same inset
   * - 512x32 SRAMs (four)
     - two facing pairs side by side along the north edge, bank 0 20.16 um back from the
       west core edge, 120 um between the pairs
     - one column on the west edge
   * - 64x64 SRAMs (three)
     - a stack in MX on the east edge, 80.64 um back from it and 120 um above the south
       core edge, the detector on top
     - a stack in the north-east corner
   * - pins
     - the same edges, layer and order; south samples at x = 48.30 to 249.90 um, south LLR
       stream at 1,422.54 to 1,842.54 um, north control at 1,043.28 to 1,841.28 um, all at
       8.40 um
     - south samples at 485.10 to 686.70 um, LLR stream at 1,605.24 to 2,025.24 um, north
       control at 483.84 to 1,161.30 um at 7.13 um
   * - supply pins (TopMetal2 stripes)
     - 15 VDD and 16 VSS, 2.2 um at 75.6 um pitch
     - 17 VDD and 17 VSS, the same width and pitch
   * - static drop at full load, VDD / VSS
     - 0.090% / 0.078%
     - 0.058% / 0.069% (release run of release 1.1's integration notes)
   * - mean register arrival of clk_core, slow / fast
     - 2.099 / 0.904 ns
     - 1.650 / 0.730 ns
   * - SRAM clock lead, slow / fast
     - 0.713 / 0.314 ns
     - about 0.7 ns
   * - core reset: pins, depth, spread at the slow corner
     - 594 pins, 4 buffers, 0.201 ns
     - 599 pins, 4 buffers, 0.19 ns
   * - least setup margin of an input (slow)
     - 1.128 ns, llr_ready
     - 1.93 ns, smp_i, smp_q, smp_valid
   * - least hold margin of a port (fast)
     - 0.143 ns, llr_data and the register port
     - 0.15 ns, the register port
   * - decap in the rows
     - 55,848 decap_8 and 8,967 decap_4, about 2.14 nF
     - 69,990 decap_8 and 12,771 decap_4, about 2.71 nF
   * - metal fill
     - none; the chip fills
     - none; the chip fills
   * - full-load search lead
     - at most 1,084 samples with a ready decoder
     - about 2,100 samples
   * - hand-off count, by candidate +1, 0, -1
     - 16, 19, 22
     - 19, 22, 25

**Hand-off count.** LAST_HANDOFF keeps its fields and their meaning, and its count reads
three cycles less than in release 1.1. It never exceeds 32.

.. list-table::
   :header-rows: 1

   * - Candidate d
     - Release 2.0
     - Release 1.1
   * - +1
     - 16
     - 19
   * - 0
     - 19
     - 22
   * - -1
     - 22
     - 25

**Search lead at full load.** The bank release time D runs from the cycle of a burst's
last data sample at the ports to the release of its bank. For a 944-bit burst with
llr_ready always high the reference model bounds it by 9,036 cycles, where release 1.1
took about 5,900, and the top-level testbench measures 8,604 cycles from the last data
sample to the last beat. With maximum-length bursts in consecutive slots no burst is
dropped while

   D + S + 3L <= 12,288 cycles

where L is the lead in samples from the window's first sample (slot sample
SEARCH_OFFSET) to the first preamble sample, and S is the number of cycles by which the
decoder's llr_ready delays that release. The slot plan must therefore put each preamble
at most 1,084 samples after its window opens when the decoder is always ready, and one
sample less for every three cycles of stall per burst. That limit rests on the model's
bound, not on the measured time. Release 1.1 allowed about 2,100 samples. Past the
rule a window finds no free bank, its burst is dropped and DROP_COUNT steps, one burst
in three at a steady lead.

Views
-----

``make views`` writes one folder (``build/views``) and checks it with
``scripts/check_views.py``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - karnali_bdm.gds
     - merged layout, standard cells and SRAMs included
   * - karnali_bdm.lef
     - abstract: size, pins with antenna data, obstructions
   * - karnali_bdm.slow.lib, karnali_bdm.fast.lib
     - timing models at 1.08 V, 125 C and 1.32 V, -40 C, each written with only its corner
       loaded, from the final database with its extracted parasitics
   * - karnali_bdm.v, karnali_bdm.power.v
     - scan-inserted final netlist, without and with supply pins
   * - karnali_bdm.spef
     - parasitics of the final database
   * - karnali_bdm.func.sdc, karnali_bdm.shift.sdc
     - plain constraints of each mode
   * - karnali_bdm.pins
     - pin order: edge, group and pin name, west to east
   * - karnali_bdm.slow.arrival, karnali_bdm.fast.arrival
     - mean clock arrival at the registers, per clock
   * - karnali_bdm.spares.csv
     - spare-cell map: each spare and tie cell with its cell, island, unit, place and pin nets
   * - karnali_bdm.spare_taps.csv
     - for each island, the nearest clock and reset leaves with room under the fanout limit

The kit's extraction rules give one RC model, so the one SPEF serves both corners. The
sign-off scales its capacitance by 1.12 and 0.88 for the slow and fast corners, and the
Liberty views were written from the nominal SPEF. The LEF, both Liberty views, both SDCs,
the pin order and the two spare views are committed in ``views/`` (copied there by ``make views-commit``), and
each sign-off run compares them with the ones it has just built. The GDS, SPEF and netlists
are rebuilt from the repository by ``make views``. The first line of each committed view
says that ``make views`` wrote it; the tools' versions are in tools/README.rst.

Outline and orientation
-----------------------

The die is 1,891.20 x 1,194.48 um with its origin at the lower-left corner. The core,
1,871.04 x 1,171.80 um, is inset by 10.08 um on the west and east edges and 11.34 um on
the south and north edges. Pins lie on the north and south edges only, on Metal2, which
runs vertically. The macro can be placed in R0, MX, MY or R180. A turn by 90 degrees would
put the Metal2 pins on vertical edges and is not allowed.

The four 512x32 SRAMs of the burst buffer are two facing pairs side by side along the
north edge. Bank 0 is at the west, 20.16 um back from the west core edge, and bank 1
stands 120 um east of it. The three 64x64 SRAMs of the metric buffer are a stack in MX on
the east edge, 80.64 um back from it and 120 um above the south core edge, and the
detector sits on top of the stack. The specification, section Floorplan, gives the
reasons, and ``runs/placement_units.png`` shows where each unit lies.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 22 30

   * - Edge
     - Group
     - Pins
     - x of pin centres (um)
     - Order and pitch
   * - south
     - samples
     - 25
     - 48.30 to 249.90
     - smp_i[0] to smp_i[11], smp_q[0] to smp_q[11], smp_valid, 8.40 um
   * - south
     - LLR stream
     - 51
     - 1,422.54 to 1,842.54
     - llr_data[0] to llr_data[47], llr_valid, llr_last, llr_ready, 8.40 um
   * - north
     - control
     - 96
     - 1,043.28 to 1,841.28
     - as in the pin-order file, scan_mode first and rst_core_n last, 8.40 um

The positions are the pin centres of the committed LEF. Each pin is a Metal2 rectangle
0.20 um wide, 0.72 um deep, on the die edge. The pin-order file is the reference, and
the views check fails on any pin that leaves its edge, its layer or its place in that
order.

Supply
------

The block has one supply, VDD and VSS at 1.2 V nominal. Its pins are its own TopMetal2
stripes: 15 VDD and 16 VSS, horizontal, 2.2 um wide at a 75.6 um pitch across the core
from x = 10.08 to 1,881.12 um, with centres from y = 24.94 to 1,158.94 um. Below them 25
VDD and 25 VSS TopMetal1 stripes run vertically at the same pitch, with centres from
x = 23.68 to 1,875.88 um, and two short VDD pieces at x = 15.14 um lie in the strip west
of bank 0 (the final DEF). Metal5 straps cross every SRAM. The chip grid must meet the
block on TopMetal2: its TopMetal2 straps over the block must lie on the block's stripes,
or the chip must drop onto the stripes from its own pads or bumps.

The sign-off's static drop at the full-load workload, fed at all 31 pin shapes with ideal
supplies, was 0.090% on VDD (1.08 mV, in the rows at x = 1,475.8, y = 914.2 um) and 0.078%
on VSS (0.932 mV, at a register of the register file at x = 1,492.3, y = 911.3 um). The whole 3% per rail is the block's share, so the chip's grid
and package may take up to 2.9% before the block's cells see more than 3%.

Routing layers
--------------

Signals use Metal1 to Metal5. The abstract blocks Metal1 to TopMetal1 over the whole
die, and TopMetal2 only by the VDD and VSS pin stripes. The chip may route over the block
on TopMetal2 alone, between the pin stripes and at the kit's spacing to them, with signals
or with its own straps.

TopMetal1 is kept whole for the block because it carries the block's vertical supply
stripes and the via stacks from Metal5 up to the pins, and because the block was extracted,
timed and checked with nothing else on that layer. A chip wire on TopMetal1 between two
stripes would sit one dielectric above the block's Metal5 signals, and its coupling would
be in no figure of the block's sign-off. A TopMetal2 wire is two layers above Metal5, with
the TopMetal1 stripes between, and the chip's extraction must still include its coupling
to the block's Metal5 wires, which this abstract does not show.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean register arrival, slow
     - Mean register arrival, fast
     - Sinks
   * - clk_core
     - 8.33 ns (func), 40 ns (shift)
     - 1.480 ns (2.099)
     - 0.635 ns (0.904)
     - 5,193 registers, 7 SRAM clock pins
   * - clk_cfg
     - 40 ns
     - 0.518 ns (0.475)
     - 0.220 ns (0.206)
     - 58 registers

The arrivals are from the port to the register clock pins, with the final parasitics
(``make clock-report``, the same in both modes), and are what the chip's tree must
balance the macro against; release 2.0's are in brackets. The port budgets of the
interface count from these mean arrivals, so a chip that drives clk_core with the mean
insertion delay of its own registers meets the budgets as specified. From release 2.1
the SRAM clock pins of clk_core arrive with the registers (0.037 ns ahead of their mean
at the slow corner and 0.019 ns at the fast one, where release 2.0 took them 0.713 and
0.314 ns ahead), and the SRAM inputs carry hold cells instead. Inside the block the
registers of clk_core spread over 0.290 ns at the slow corner and 0.107 ns at the fast
one (release 2.0: 0.178 and 0.110 ns). The report puts the SDC's driving cell on the clock
port; the ``.arrival`` files are written without it. The tree aims at a clock-pin slew of
190 ps at the slow corner (150 ps in release 2.0), and the sign-off reads the slew at the
typical corner against its 150 ps bound (figures in the section Release 2.1). The two clocks are
asynchronous. clk_cfg may run at any rate up to 25 MHz, and the register port's
handshake takes care of the crossing.

Timing views
------------

The Liberty views carry setup, hold and clock-to-output arcs of every port. At the slow
corner they leave, against the budgets of the interface, these margins:

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
     - Least setup margin
     - Least hold margin
   * - smp_i, smp_q, smp_valid
     - 3.3 ns in
     - 2.718 ns (2.550)
     - 0.465 ns (0.494)
   * - slot_strobe
     - 4.2 ns in
     - 2.941 ns (2.405)
     - 0.429 ns (0.827)
   * - llr_ready
     - 3.8 ns in
     - 1.863 ns (1.128)
     - 0.561 ns (0.908)
   * - llr_data, llr_valid, llr_last
     - 3.8 ns out
     - 3.050 ns (3.162)
     - 0.423 ns (0.318)
   * - cfg_* (40 ns)
     - 20 ns in and out
     - 18.053 ns (18.056)
     - 0.394 ns (0.418)

Release 2.0's margins are in brackets. At the fast corner the least hold margin is 0.136 ns at
the register port (release 2.0: 0.143 ns, llr_data and the register port). The margins are
those that the views check (``scripts/check_views.py``) reads from the Liberty views. The clock-to-output
arcs hold no on-chip-variation derate, so the chip's timer must apply its own cell derate
to the macro, as the sign-off does with 5%. The resets are modelled by setup arcs derived
from their 8 ns bound, with no recovery or removal arcs, so the chip should bound
rst_core_n and rst_cfg_n directly (below).

The hand-off SDCs are written by the timer after the clock tree with the final
parasitics. The source constraints place each port delay at the mean clock arrival
through a helper of the sign-off command, and the written files give that point as the
clock pin of one register whose arrival is nearest the mean at both corners
(``-reference_pin``). They read alone in a fresh timer session against the hand-off
netlist and give every port the same slack as the source constraints, within 1 ps.

Resets
------

rst_core_n and rst_cfg_n are asynchronous, active low, and released through a two-flop
synchronizer in their own domain. rst_core_n must be low for at least 24 clk_core cycles
(200 ns), and at least 3 clk_cfg cycles unless rst_cfg_n is low as well, and rst_cfg_n for
at least 4 clk_cfg cycles (160 ns). Either may be applied
alone. A reset of clk_core alone clears the register file, the counters, both banks and
every unit's state, drops any burst in flight and lowers llr_valid, while the clk_cfg side
keeps waiting and still gets its acknowledge. A reset of clk_cfg alone lowers cfg_ack and
cancels the host's view of an access in flight, and the core keeps running. The interface,
section Resets, gives the outcome of an access that meets either reset. The reset pins have
an 8 ns bound from the pin to every register (``set_max_delay``) in both modes, because in
scan they reach the flops directly.

Inside the block each reset is a buffer tree from its bypass mux, with the synchronizer
beside the mux and one strong buffer at the pin. The 594 core reset pins sit four buffers
deep and the five of clk_cfg one deep. At the slow corner the core's reset arrival spreads
over 0.201 ns, and in shift the core pins are reached at most 1.337 ns after rst_core_n
(``reset_7_final_func.rpt`` and ``reset_7_final_shift.rpt`` of the flow, built as in the
record Reset trees).

Register port
-------------

The host makes one access at a time with a four-phase request/acknowledge handshake on
clk_cfg: it sets cfg_we, cfg_addr and cfg_wdata, raises cfg_req, waits for cfg_ack, lowers
cfg_req and waits for cfg_ack to fall. cfg_ack rises at the fifth or sixth rising edge of
clk_cfg after the host raises cfg_req, with clk_core at 120 MHz, and the host must wait for
it rather than count cycles. The
interface, sections Register port and Register map, is the reference.

Scan
----

Every flop is a scan flop (sg13g2_sdfrbpq_1), in eight chains. The 76 spare flops of release
2.2 are on no chain (section Spare cells and metal-only changes).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Length
   * - 0 to 6
     - scan_in[0..6], scan_out[0..6]
     - clk_core
     - 741 or 742 flops
   * - 7
     - scan_in[7], scan_out[7]
     - clk_cfg
     - 58 flops

In shift, scan_mode and scan_en are 1 and both clocks run at 25 MHz. The shift budgets are
16 ns in and out at 40 ns. scan_en opens every clock gate, and scan_mode bypasses the reset
synchronizers with the reset pins and holds the SRAM enables off. No chain crosses a
clock domain and no chain ends on a synchronizer's first stage, so no lockup latch is
needed at the chip. Capture is not a signed-off mode: the chip's test plan must time
capture itself if it uses one.

Both modes hold scan_en and scan_mode by case analysis, so the sign-off times neither of
them. ``make scan-enable-timing`` times them on the final layout, one corner a session,
with the extracted parasitics of the flow:

.. list-table::
   :header-rows: 1

   * - Port
     - Pins
     - Delay to the pins, slow (fast)
     - Worst transition, slow (fast)
     - Slack with the scan inputs' budget, setup / hold, slow (fast)
   * - scan_en
     - 5,426 (through 813 buffers)
     - 1.063 to 1.973 ns (0.491 to 0.846 ns)
     - 0.790 ns (0.348 ns)
     - +19.722 / +1.047 ns (+21.596 / +0.434 ns)
   * - scan_mode
     - 9 (through 10 buffers)
     - 0.332 to 1.331 ns (0.141 to 0.541 ns)
     - 0.709 ns (0.300 ns)
     - +20.241 / +0.499 ns (+22.016 / +0.156 ns)

The registers' clock pins see clk_core 0.428 to 1.878 ns after the port at the slow corner
(0.177 to 0.815 ns fast). Driven like a scan input, from 0 to 16 ns after the mean clock
arrival, scan_en meets setup and hold at every register and gate with the margins above, so
the tester needs no idle shift period around a scan_en change. The change may fall in the
shift period just before the capture edge and is seen at that edge. A tester that moves
scan_en with the rising clock edge at the port falls outside that window: the pins see
scan_en 1.06 to 1.97 ns after the port and the registers see the clock 0.43 to 1.88 ns
after it, so some registers would take the change at that same edge. Such a tester should
move scan_en with the falling edge of the shift clock, 20 ns after the rising one, which
leaves more than 15 ns of setup at the slow corner. The worst transition is at the test
enable of the clock gates that synthesis inferred in the detector, within the library's
2.5 ns limit. The chain order is in ``scan_chains.txt`` beside the final
database, and ``tests/scan`` flushes every chain through the final netlist.

SRAMs
-----

The macros are the kit's RM_IHPSG13_1P_512x32_c2_bm_bist (four) and
RM_IHPSG13_1P_64x64_c2_bm_bist (three). Their wrappers tie the bit masks high so that a
write changes every bit, and tie A_DLY to 1 as the kit asks. From release 3.0 the BIST port of
each macro is driven by the block's memory self-test (section Memory self-test), with
A_BIST_CLK on the net of A_CLK; up to release 2.3 every BIST input was tied low and the SRAMs
could be tested only through the function. No SRAM test pin reaches a block port. The SRAMs' timing comes from the kit's Liberty at the slow, typical and fast
corners. Their power comes from the typical Liberty alone, so the SRAM share of every
power figure is an estimate. LVS treats the SRAMs as black boxes.

Memory self-test
----------------

From release 3.0 the block tests its seven SRAMs itself, with March C- and the solid and
stripe backgrounds at speed on clk_core, through the register port alone (the specification,
section Memory self-test; the interface, section Memory self-test). The chip runs it from its
host or its test controller's register access:

1. Hold CONTROL.enable at 0 and let any burst finish, or reset the core (rst_core_n, as long
   as section Resets gives), which leaves every unit idle.
2. Write 1 to MBIST_CONTROL (0x30).
3. Poll MBIST_STATUS (0x31) until busy (bit 0) reads 0. refused (bit 2) with busy 0 means the
   block was not idle: repeat from step 1. done (bit 1) and pass (bit 3) both 1: every macro
   passed.
4. On a failure, bits 10:4 name the failing macros (u_bb0 to u_bb3, then u_mb0 to u_mb2) and
   MBIST_FAIL (0x32) the first failing compare: macro, March element, background and word
   address.

The test takes 30,752 clk_core cycles from the start write's core cycle, 256.3 us at 120 MHz,
and needs clk_core at its functional frequency; clk_cfg only carries the accesses. It draws
20.39 mW at the typical corner (3.53 mW of cells and 16.86 mW of SRAMs, the latter from the
typical Liberty alone), against 24.94 mW at full load. The SRAMs
hold backgrounds afterwards, which the function does not depend on: after a test the block
runs as after a reset. A core reset stops a test and clears its results.

What the test covers, per macro: stuck-at cells, transition faults, address-decoder faults,
inversion and idempotent coupling between words and between the bits of one word that a
background sets apart, stuck read-data bits to the capture register, a BIST write enable that
stays low, and the BIST address and data paths behind the macro's multiplexer. The block's
memory self-test testbench plants each class on a 512x32 and a 64x64 in the project's SRAM
simulation model and finds it with the right macro and first failure, on the RTL and on the
final netlist.

What it does not cover, and what the chip's production test must add:

- The macros' functional inputs behind their BIST multiplexers (A_MEN, A_WEN, A_REN, A_ADDR,
  A_DIN and A_BM on the functional side): a functional pattern must reach them, for example
  a burst through the block at full load with its LLRs compared, which writes and reads every
  word of both banks and the metric buffer's words in use. Scan does not reach them, since the
  SRAMs are held disabled in scan_mode.
- The bit masks (A_BM and A_BIST_BM are tied high; the function never writes part of a word).
- Data retention: the test has no pause between a write and the next read of a word, and no
  register of the block makes one.
- Faults in the test's own decoders before the split to the A_BIST_DIN pins and the comparators,
  and faults that depend on more than two cells or on two reads in a row of one word.
- At-speed margin beyond 120 MHz at the test's own corner: the test runs at the clock it is given.

Fill and decoupling
-------------------

The rows carry the kit's decap cells wherever they fit (54,439 sg13g2_decap_8 and 9,085
sg13g2_decap_4, 757,354 um2, from the flow's ``final.rpt``), and fill_2 and fill_1 close
the narrower gaps. At the per-cell figures of the AC analysis in the record Decap in the
rows (35.5 fF and 17.9 fF) the decap adds about 2.10 nF between VDD and VSS, derived from
the counts. Over a 60 mV droop it holds 126 pC, about 85% of the 148 pC that the block
draws in one cycle at full load (21.31 mW at 1.2 V and 120 MHz, the sign-off's power
check). The spare cells stand in the rows like any other cell, and the decap fills round
them. The
sign-off's DRC and LVS passed with the decap in place. No metal fill is drawn. It is left
to the chip, whose fill must cover the macro's area with the block's shapes as keep-outs,
so that density is judged over the whole chip.

Spare cells and metal-only changes
----------------------------------

From release 2.2 the base layers carry spare cells, 950 in 38 islands in release 3.1 (1,000 in
40 in release 3.0, 950 in 38 in releases 2.2 and 2.3), so that a functional change that fits them can be made on the
routed database in the metal layers alone (the
specification, section Spare cells, with the likely changes and the cells that each
takes). Two hand-off views serve such a change:

- ``karnali_bdm.spares.csv`` lists every spare and tie cell with its cell, island, unit,
  place (lower-left corner, um), orientation, placement status and the net on each pin;
- ``karnali_bdm.spare_taps.csv`` gives for each island the nearest leaf net of the free
  clk_core, of a gated clk_core (with its gate), of clk_cfg and of each reset tree whose
  driver has fewer than eight loads, with its distance, for a spare flop that a change puts
  to use.

Every island offers the same cells:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cell
     - Count
     - Pins tied to
   * - sg13g2_inv_1
     - 6
     - A low
   * - sg13g2_buf_2, sg13g2_buf_4
     - 1, 1
     - A low
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_and2_1
     - 2, 2, 2
     - A, B low
   * - sg13g2_or2_1, sg13g2_xor2_1, sg13g2_xnor2_1
     - 1, 1, 1
     - A, B low
   * - sg13g2_mux2_1
     - 1
     - A0, A1, S low
   * - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1
     - 1, 1, 1
     - every input low
   * - sg13g2_sdfrbpq_1
     - 2
     - CLK, D, SCD, SCE low, RESET_B high
   * - sg13g2_antennanp
     - 2
     - A low
   * - sg13g2_tielo, sg13g2_tiehi
     - 7, 1
     - the ties themselves, eight pins at most each

The islands by unit in release 3.1: trellis_detector 6, register_port (with the register file)
6, llr_output 4, tracking_loops 4, sync_correlator 3, slot_control 3, memory_bist 3 (by the two
sequencers and the status block), 2 each for correlator_bank, ls_estimator, sample_input and
burst_buffer, and 1 for peak_search. A change may take the
spares of any island; the places are in the map. Spare outputs are open, and no spare is on
a scan chain or a clock net, so the spares switch nothing and draw only leakage.

A metal-only change may redraw Metal1 to Metal5 and Via1 to Via4. Everything below Metal1
(the wells, implants, Activ, GatPoly and Cont) is the base and stays, with every cell, fill
and decap cell in its place. TopVia1, TopMetal1, TopVia2 and TopMetal2 carry the supply
stripes and the block's supply pins, and the signal pins on Metal2 are the footprint, so
these stay too.

To use a spare, the change takes the input off its tie net (``spare_<island>_tie_lo_<n>_net``
or ``spare_<island>_tie_hi_0_net``), connects it to the new signal and connects the open
output to its loads. The tie net of every taken pin is routed again whole, since a tie net
may run through several pins, and no tie cell is removed while a pin is on its net. A spare
flop also takes its CLK from a leaf of the taps view, which adds one sink to that leaf, and
its RESET_B from a reset leaf; it joins a scan chain only if the change stitches it. The
antenna diodes serve receivers in their island; a long new wire to a receiver elsewhere is
mended by a jumper to a higher metal near the receiver. Existing inverters at a register's
D or Q and existing carry nets are taken before spares where the netlist has them.

A change that takes a register's output to an island and back loses about 0.33 ns of
slack a 100 um of distance at the slow corner with a NAND2, 0.25 ns with an inverter and
0.17 ns with a BUF4, plus each spare's own delay (``make spare-wire-delay``). The register
port, slot_control and the LLR output have every register within 115 um of an island.

A change is signed off again as a whole, from a copy of release 2.2's routed database:

- the RTL change, its unit benches and the locked bench, and a new synthesis whose netlist
  gives the changed registers' logic;
- the ECO on the copy: the spares connected, an incremental global route, detailed routing
  of the changed nets, the antenna check, extraction, and the views written again;
- the whole sign-off in a configuration of its own, whose [frozen] table starts from release
  2.2's final database and keeps the base layers (fill and decap included), the pins, the pin
  order and the outline, with Metal1 to Metal5 and their vias as the layers that may change;
  its equivalence step compares the new final netlist with the new synthesis;
- the project's own checks: scan shift, the four-state reset, the gated flops, the footprint,
  both equivalence steps and the power at three loads; the floorplan check's spare rules
  then take the list of spares that the change uses;
- new scan patterns, since a change of a reset value or a used spare changes the test model.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Load
     - Standard cells
     - Share of full load
     - Activity
   * - full load
     - 21.08 mW
     - 100%
     - bench run workload: three back-to-back full-length bursts
   * - acquisition only
     - 8.99 mW
     - 42.7%, bound 65%
     - bench run acquisition: search running, no burst found
   * - idle
     - 1.14 mW
     - 5.4%, bound 15%
     - bench run idle: no slot strobe

The figures are measured by ``make power`` on the routed netlist with the sign-off's
typical-corner parasitics. Their windows and a per-unit breakdown are in the record
Release 2.2 of ``runs/``, and earlier releases' in their records.

What was not checked
--------------------

- The decap's capacitance was not analysed again on this layout. The figure above is the
  new cell counts times the per-cell figures of the earlier analysis.
- The sign-off's density check was not run (its note on the release run), so the block's
  own layer densities were not judged; the chip's fill and its density check cover them.
- Dynamic drop was not analysed.
- Crosstalk, signal integrity and electromigration were not analysed. The drop analysis
  is static only, with ideal supplies at the pins.
- Timing of the scan capture mode, and of any chip-level SRAM test, was not signed off. The
  scan_en and scan_mode figures of section Scan come from the flow's own timing with its
  extraction, not from the sign-off, which holds both by case analysis.
- The SRAMs' insides were checked neither by LVS nor by DRC beyond what the kit's views
  carry.
- The hand-off SDCs were read by one timer; another timer's reading of ``-reference_pin``
  was not tried.
- The macro was not placed in a chip, so the chip-level tree, grid and fill that these
  notes ask for were not tried against it.
