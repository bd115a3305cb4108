Karnali-BDM specification
=========================

Karnali-BDM demodulates TDMA bursts of PCM/FM, which is binary CPFSK with a
modulation index near 0.7, for a range-telemetry receiver. One block serves each
diversity channel, two per die, between the digital down-converter and the LDPC
decoder. It is one flat hard macro on IHP SG13G2, closed at 120 MHz at the slow
corner (1.08 V, 125 C) with 5% OCV.

The ports, the register map, the handshakes and the behaviour seen from outside
are specified in the interface document (Karnali-BDM interface). This document
gives the function, the fixed-point arithmetic of every unit, the schedules, the
clocks and modes, the floorplan, the power grid and the budgets. The reference
model in ``model/`` implements every truncation given here, and the RTL must match
it bit for bit at the LLR output.

Releases
--------

Release 1.0 (commit fead860) was the first release. Release 1.1 (commit d10c3cd) is a
layout revision of it with the same RTL, last changed at commit 33aea2b, with a die of
2,073.60 x 1,307.88 um (2,712,020 um2) around a core of 2,053.44 x 1,285.20 um, and
was signed off at 57,821 synthesized logic cells.

Release 2.0 is the same block in fewer cells. Most units of release 1.1 finish a
result in every cycle, although every sample gives clk_core three cycles and every
bank evaluation six, and the detector is idle for about half of each slot. Release 2.0
shares the arithmetic of those units over the cycles they are given (section
Folded schedules). The function, the ports with their pin order and edges, the
register map, the LLR stream and every output bit stay as they are, and so does
the arithmetic of the reference model. Only schedule figures change: the hand-off
counts, the detector time and, with it, the search lead that full load allows.
Release 2.0 is commit d49a4ab. It froze its RTL at commit 6ca0a13, with a die of
1,891.20 x 1,194.48 um (2,259,001 um2) around a core of 1,871.04 x 1,171.80 um
(2,192,485 um2), derived from the folded synthesis by the rule of section Floorplan. From
here on an RTL change needs a reason from a report, a review or a failing test.

Release 2.1 is a drop-in replacement for release 2.0 that draws less clock and
always-on power (section Power plan). The function, every output bit and cycle, the
ports with their pins, the outline, the macro places and the supply stripes stay as in
release 2.0. The RTL changes are clock gates and load conditions only; each changed
module is proved equal to release 2.0's, output by output. Release 2.1 froze its RTL at
commit 09721b3 and is commit 75a9255.

Release 2.2 is a drop-in replacement for release 2.1 whose base layers carry spare cells
for metal-only changes (section Spare cells). The RTL (09721b3), the function, the ports
with their pins, the outline, the macro places and the supply stripes stay as in release
2.1, and so do the testbench, the constraints, the clocks and the limits.

Release 2.3 is release 2.2's base layers with new metal and via layers (section
Saturating counters). DROP_COUNT, MISS_COUNT and REJECT_COUNT stop at 0xFFFF instead of
wrapping, and STATUS[5] flags an event that found its counter full. Every other output bit
and cycle in func mode, the ports with their pins, the outline and the placed cells stay
as in release 2.2. In shift, scan chain 4 holds one more flop. The RTL change is a patch in ``eco/``, applied to a copy of the frozen RTL, and the
layout change is made on release 2.2's final database through its spare cells. Release 2.3
is commit f25d58d.

Release 3.0 is a drop-in replacement for release 2.3 with a memory built-in self-test of
the seven SRAMs (section Memory self-test), run through three new registers at 0x30 to
0x32. It is a new RTL freeze and new base layers. The ports with their pins and pin order,
the outline, the macro places and the supply stripes stay as in release 2.3, and so do the
function and every output bit and cycle whenever no test is started. The saturating
counters of release 2.3 are in ``rtl/``. Release 3.0 froze its RTL at commit 5c959dd and is
commit 4f14512.

Release 3.0.1 is release 3.0's design, layout and views with the block's own testbench taught
release 3.0's function: the register map with MBIST_CONTROL, MBIST_STATUS, MBIST_FAIL and
STATUS[5], and the memory self-test and the saturation flag driven and read through the ports.
Nothing that the chip receives changes. Release 3.0.1 is commit d6414dd.

Release 3.1 mends two defects of release 3.0's RTL and is laid out again: a preamble confirmed at
a search's first entry reads the sample before the search as zero, where the estimator read a word
of an earlier window (section Data flow), and a peak that comes after a strobe
has ended the search starts nothing, where the estimator read the bank of the new window and set
COLLISION (section Correlator bank and peak search). The ports with their pins and pin order, the outline, the macro
places and the supply stripes stay as in release 3.0, and so does every other output bit and
cycle. Its spare islands are planned again (950 spares in 38 islands). Release 3.1 froze its RTL
at commit 9e78062 and is commit 80d5f4a.

Rates and burst format
----------------------

Samples arrive at 40 Msps with a valid strobe, four per bit at 10 Mb/s. clk_core
runs at 120 MHz, three times the sample rate, so a sample arrives at most every
third cycle. A slot is 1,024 bit times, which is 4,096 samples or 12,288 clk_core
cycles. At full load every slot carries a burst.

A burst is a 64-bit preamble, a 16-bit sync word and a data field of 8 to 944 bits
(1 to 118 LLR beats), so a burst can fill the whole slot. Any guard comes from the
slot format. The data length is written as beats minus one and copied into a
register of the bank that takes the burst when the burst is found. Tracking, the
bank hand-over and the detector use only that copy, so a register write never
changes a burst in flight.

.. list-table:: Burst constants
   :header-rows: 1

   * - Item
     - Value
   * - Preamble
     - 64'hB1F3_6A0C_D94E_2758, bit 0 sent first
   * - Sync word
     - 16'hEB90, bit 0 sent first
   * - Modulation
     - binary CPFSK, rectangular frequency pulse, h = 0.7 nominal, bit 1 raises the frequency
   * - Samples per bit
     - 4 at the input, 2 in the burst buffer

The transmitted phase at sample n = 4k + s of a burst (k counts bits from the
preamble start, s = 0 to 3) is

.. math::

   \phi(n) = \pi h \left( \sum_{i<k} a_i + a_k \frac{s}{4} \right), \qquad a_i = 2 b_i - 1 .

The slot strobe marks each slot start. The sample that arrives in the strobe's
cycle is slot sample 0. The preamble search opens at slot sample SEARCH_OFFSET
and closes SEARCH_LENGTH samples later, so one slot never holds two searches.
SEARCH_OFFSET is at least 4, which is the minimum lead from the strobe to the
first preamble sample, because the sample input, the bank and their clock gates
must be running before the window's first sample arrives. Each strobe serves
the burst that follows it. With back-to-back maximum-length bursts the search
opens during the previous burst's last data bits, which is allowed because
capture goes to the other bank.

Data flow
---------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Function
     - Rate
   * - sample_input
     - input register, sign quantizer for the bank, 16-sample delay line for tracking and sync replay
     - per sample
   * - correlator_bank
     - N_BINS bins, each a 64-tap correlator against the preamble rotated to its own offset, shared delay line of the last 127 sign-bit entries
     - every second sample
   * - peak_search
     - per-bin magnitude, maximum over bins, threshold against a running noise estimate, blanking after each opening, peak confirmation
     - every second sample
   * - sync_correlator
     - sync-word correlation at five candidate offsets, candidate choice, sync threshold, hand-off phase
     - per sample
   * - ls_estimator
     - reads the captured preamble back, segment sums, CORDIC angles, constant-weight LS fit
     - per burst
   * - tracking_loops
     - NCO and derotator, cubic Farrow interpolator from 4 to 2 samples per bit, carrier and timing loops, 8-bit rounding
     - per sample
   * - burst_buffer
     - ping-pong control of four 512x32 SRAMs, preamble capture, read and write ports
     - per word
   * - trellis_detector
     - 20-state max-log detector with h = 7/10, windowed through three 64x64 SRAMs
     - 3 cycles per trellis step
   * - llr_output
     - scale, round half to even, saturate to 6 bits, pack 8 lanes, output register and skid buffer
     - per beat
   * - slot_control
     - slot timing, search window, unit enables, bank states, drops
     - per cycle
   * - register_port
     - clk_cfg request/acknowledge side, handshake synchronizers, clk_core register file
     - per access

The bins sit at (b - (N_BINS-1)/2) x 50 kHz.
With a 6.4 us preamble the winning bin can be one off in noise, so the residual
offset after the bank reaches +/-75 kHz, and the estimator and the sync
correlator are built for that residual.

When the search opens, the free bank that it was given stores the last 512 input
samples (8-bit I/Q, rounded) as a circular capture in words 768 to 1023. A search
whose first sample has an even index S first writes a zero word at the word of samples
S - 2 and S - 1: a preamble confirmed at the search's first entry starts at S - 1, which
the search did not capture, and the estimator reads it as zero. When peak_search
confirms a preamble and slot_control accepts it, capture stops and ls_estimator reads
the 129 words that hold the 256 preamble samples back, one per cycle, during the sync
word. The sync correlator has accumulated its candidates meanwhile, replaying
the samples that passed before the confirmation from the sample delay line.
After the last sync-word sample only the choice of the candidate, its angle and
the final sum remain. tracking_loops starts at the first data sample,
taken from the 16-sample delay line, so data that arrives during the hand-off is
not lost. It writes one 32-bit word per bit into the bank, starting at word 0.

.. list-table:: Synthesized size at N_BINS = 6, RTL at each freeze (cells)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 2.0
   * - trellis_detector
     - 16,987
     - 11,776
   * - tracking_loops
     - 9,639
     - 8,301
   * - sync_correlator
     - 8,977
     - 4,704
   * - ls_estimator
     - 7,827
     - 7,124
   * - correlator_bank
     - 6,903
     - 3,078
   * - peak_search
     - 1,947
     - 885
   * - burst_buffer
     - 1,257
     - 1,275
   * - llr_output
     - 1,191
     - 1,194
   * - top and register_port
     - 1,166
     - 1,180
   * - sample_input
     - 829
     - 828
   * - slot_control
     - 701
     - 690
   * - total, buffers and ties aside
     - 57,424
     - 41,035

N_BINS (6 to 12) is the sizing parameter. The first synthesis gave about 941 cells
per bin and 57,704 cells at six bins, so six is the legal count nearest the planned
31,000 cells, and the block is built with six bins. They sit at -125, -75, -25, +25,
+75 and +125 kHz, so pull-in is about +/-150 kHz.

The fold of release 2.0 aims at the sizes below, about 40,400 synthesized cells and
about 46,000 placed with buffers, ties and the clock tree.

.. list-table:: Release 2.0 aims at N_BINS = 6
   :header-rows: 1

   * - Unit
     - Shared over the cycles
     - Aim (cells)
   * - trellis_detector
     - seven compare-select lanes and the soft-value terms, one group of states per cycle
     - 12,000
   * - correlator_bank
     - a pair of carry-save trees per lane, one bin per lane and cycle
     - 3,000
   * - peak_search
     - one magnitude and compare path per lane, one bin per cycle
     - 1,000
   * - sync_correlator and ls_estimator
     - one vectoring CORDIC and one multiplier for both units
     - 10,500
   * - tracking_loops
     - the derotator's complex product on one multiplier-accumulator, each rail's Horner steps on one
     - 8,700
   * - the rest
     - unchanged
     - 5,200

N_BINS is set again after the folded synthesis, to the legal count whose placed
estimate comes nearest 31,000 cells. A folded bin costs 377 cells, and the placed
estimate at six bins is about 48,400 cells (synthesized cells times release 1.1's
ratio of placed to synthesized cells), so six stays (runs record Folded synthesis).

The fixed-point rules of each unit follow.

.. include:: units/front_end.rst

.. include:: units/estimator_sync.rst

.. include:: units/tracking_loops.rst

.. include:: units/trellis_detector.rst

Folded schedules
----------------

Release 2.0 gives each unit's arithmetic the cycles that its data allows. A sample
comes at most every third cycle, and the bank evaluates on every second sample, so
an evaluation has six cycles. The unit sections above give each schedule cycle by
cycle. Here we state what each fold shares and what it must keep.

Trellis detector
~~~~~~~~~~~~~~~~

A trellis step takes three cycles. Seven compare-select lanes serve the 20 states in
groups of 7, 7 and 6, one group per cycle, where release 1.1 had a lane for every state.
The branch metrics of a step are formed once and registered, and the soft-value terms
are shared over the three cycles in the same way as the compare-select.

Release 1.1 normalized each new state metric u to the best one, M, as
min(511, M - u) in a cycle of its own. In release 2.0 the next compare-select takes
u and M as they are and forms each candidate as

.. math::

   BM - \min(511, M - u) = \max(BM - 511, BM + u - M)

which is exact, so the step needs no cycle for the normalization and every soft
value stays as the model gives it. The compare-select, the partial maximum and the
saturation of one group must fit one cycle. After placement this loop has a slack of
+0.90 ns at the slow corner (detector section, Timing).

Without stall, a 944-bit burst takes 8,533 cycles from detector_start to
detector_done (9N + 4W - 83 cycles for N bits in W windows of 32 bits), against 5,794
in release 1.1. That is about 70% of a slot.

Correlator bank and peak search
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank still evaluates on every second sample, with the same delay line, taps and
references. It computes one bin per lane and cycle, where a lane is a pair of
carry-save trees, one for the real and one for the imaginary part. At six bins one
lane serves all six bins in the six cycles of an evaluation, and seven to twelve bins
take two lanes. The reference row of each bin is selected at the tree input and
registered. A delay-line entry stays in place for all six cycles. The delay line, the
reference registers and the tree stages load only with their own valid bits, so they
are still between evaluations and while the bank is off.

peak_search has one magnitude and compare path per lane and forms the maximum over
the bins as the bank presents them. The opening, blanking, noise estimate, threshold
and confirmation rules are unchanged, and so are peak_bin and peak_index. peak_found
comes 11 cycles after the port cycle of the confirming entry's sample, four cycles
later than in release 1.1. slot_control accepts it only while its search runs, and only
the accepted peak (peak_accept) starts the estimator and the sync correlator and loads
the peak bin into the register file; a peak that comes after a strobe has ended the
search is dropped. With samples three cycles apart and the peak at entry e,
that is the cycle after the sample_valid of sample e + 7, 12 cycles before the latest
peak_found that the estimator allows (below).

Estimator and sync correlator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One vectoring CORDIC and one multiplier serve both units. ls_estimator uses them
from peak_found to estimate_done, which comes 152 cycles later. Between
estimate_done and the last sync-word sample the sync correlator uses them for every
hand-off term that depends on the estimate alone: the frequency extrapolation R, the
index correction G and the fraction bars of the candidate choice. After the last
sample the CORDIC takes the winner's angle, and only the final sum follows. The
estimator's use and the hand-off's use never meet, because estimate_done must come
before the last sync-word sample, and a rejection blanks the search for at least 128
entries (768 cycles) before the next peak_found.

The hand-off table of section Hand-off latency holds while peak_found comes no later
than the cycle after the sample_valid of sample peak_index + 11, with samples three
cycles apart. The front end gives it 12 cycles before that.

Tracking loops
~~~~~~~~~~~~~~

The derotator forms its complex product from three real products, (y_i + y_q) c,
y_i (-s - c) and y_q (s - c), on one multiplier-accumulator, one product in each
cycle of a sample event. The identity is exact in integers, so the output words are
those of the four-product form. Each interpolator rail keeps one
multiplier-accumulator, which takes the three Horner steps in the three cycles of the
event in which an output sample is taken. The rails cannot share one, because after
a countdown-1 event (mu + step < 0) both are busy in every cycle of two events in a
row. The words written to the bank stay independent of the sample spacing down to one
sample every three cycles.

Bank states and drops
---------------------

Each bank is free, filling, full or reading. A search takes a free bank when its
window opens (bank 0 first), and capture and tracking write only that bank. A
bank becomes full when its last data word is written, and the detector takes it
as soon as it releases the other one. If no bank is free when a search should
open, because the decoder held llr_ready low long enough to keep the detector on
the older burst, that slot's search is not opened, and the slot is counted in
DROP_COUNT. Capture therefore never writes a bank that the detector holds.

The bank release time D is counted from the port cycle of a burst's last data
sample to the cycle in which the detector frees its bank. It holds the tracking
lag, the detector time and the output of the last bits. For a 944-bit burst with
the decoder always ready, the budget for D is 9,000 cycles. The testbench's workload
run measures 8,604 cycles from a burst's last data sample to its last LLR beat
(FIGURE burst_cycles), where release 1.1 took 5,865.

The full-load rule below does not rest on that measurement but on the reference
model's upper bound on D, which is 9,036 cycles for a 944-bit burst with the decoder
always ready. detector_bounds in ``model/karnali.py`` gives it as the upper tracking
lag of 360 cycles (TRACKING_LAG) plus nine cycles per bit and six per window
(DETECTOR_PER_WINDOW). It lies 36 cycles above the budget, because it allows a
tracking lag of up to 360 cycles and a detector time of 8,676 cycles, 143 more than
the RTL takes. The leads that full load allows are taken from this bound.

At full load, with maximum-length bursts in consecutive slots, the window of slot
k + 1 opens while burst k still fills its bank, so it needs the bank of burst k - 1.
The last data sample of that burst came 12,288 - 3L cycles before the window opens,
where L is the lead in samples from the window's first sample to the first
preamble sample. No burst is dropped while

.. math::

   D + S + 3L \le 12{,}288 \text{ cycles}

where S is the stall per burst, the cycles by which llr_ready low delays the
release of the bank. With the model's bound of 9,036 cycles for D and the decoder
always ready, L may be up to floor((12,288 - 9,036) / 3) = 1,084 samples, and the
3,252 cycles beyond D are shared between 3L and S. Release 1.1, with D about 5,900,
allowed a lead of about 2,100 samples. Past the rule the window finds no free bank,
its burst is dropped, and at a steady lead one burst in three is lost.

The windows case tests the rule with back-to-back 944-bit bursts and a ready decoder.
Its full-load part puts the preambles 985 samples after their windows open, the
largest lead at which the model's upper bound plus its margin of 300 cycles still
frees the bank in time, and no burst is dropped. It then runs at 1,354 samples, the
smallest lead at which the model's lower bound of 8,530 cycles less the margin still
holds the bank, and one drop is counted in DROP_COUNT.

A confirmed preamble whose best sync candidate fails the sync threshold is
rejected. The hand-off is cancelled, and the search resumes in the same bank if
its window is still open, or the bank is freed. A strobe that arrives while a
search is still open closes that search as a miss.

Hand-off latency
----------------

The bound is 32 clk_core cycles from the port cycle of the winning candidate's
last sync-word sample to the estimates being loaded into the tracking loops.
The path has no handshake or stall, so the count depends only on which of the
three compared candidates wins (d = -1, 0 or +1, early, on time or late).

.. list-table:: Hand-off latency
   :header-rows: 1

   * - Step
     - Cycles
   * - input register
     - 1
   * - wait for the late candidate, 3 x (1 - d)
     - 0 to 6
   * - sync accumulation of the last sample
     - 1
   * - candidate magnitudes, choice and CORDIC inputs
     - 4
   * - CORDIC vectoring, 16 iterations at 2 per cycle
     - 8
   * - sum, wrap and load
     - 2
   * - total for d = +1, 0, -1
     - 16, 19, 22

Release 1.1 read 19, 22 and 25, because its frequency extrapolation R took a
pipelined multiply of three cycles after the last sample. In release 2.0, R, G and
the fraction bars are formed before the last sample, which holds when estimate_done
comes early enough for them (section Folded schedules). A later estimate delays the
hand-off by the same number of cycles, and LAST_HANDOFF shows it. The worst count,
22 cycles, leaves 10 of the 32 for timing fixes in closure.

The count is readable in LAST_HANDOFF, and the testbench checks every burst
against the model's count and against 32. The largest count in the workload run is
22 cycles (FIGURE handoff_cycles).

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Use
   * - clk_core
     - 8.33 ns (func), 40 ns (shift)
     - 0.25 ns
     - 0.05 ns
     - everything but the register port's host side
   * - clk_cfg
     - 40 ns
     - 1.0 ns
     - 0.05 ns
     - register port host side, asynchronous to clk_core

rst_core_n and rst_cfg_n are asynchronous and active low. Each is synchronized in
its own domain with asynchronous assertion and synchronous release, so either
domain can be reset alone. The interface document gives what each reset clears,
what an access in flight does, and each reset's minimum length.

The register port crosses with a four-phase request/acknowledge. The request and
the acknowledge each pass a two-flop synchronizer, and address, write data and
read data are held stable while they are sampled. The registers that hold
address, write data and write enable have no reset and load only when an access
starts, and the read data only when it ends, so a reset of either side can cancel a
handshake but never change data that the other side is sampling.

The modes are func and shift. In shift, scan_mode and scan_en are 1 and both
clocks run at 25 MHz. In func both are 0. Full scan uses sg13g2_sdfrbpq_1 in eight
chains, scan_in[6:0] and scan_out[6:0] on clk_core, of equal length and ordered clock
gate by gate by location, and chain 7 on clk_cfg, so no chain crosses a domain. In scan_mode the reset
synchronizers are bypassed by the raw reset pins and the SRAM enables are forced
off.

Clock gating uses sg13g2_slgcp_1 behind the clock_gate wrapper, with its test
enable driven by scan_en. Each unit has one unit-level gate whose enable is a
register inside that unit, loaded a cycle ahead from slot_control. The path from
slot_control to those registers is an ordinary register-to-register path, and
each gate's own enable path stays inside its unit. Register banks below a unit
gate get inferred gates on their load enables, so a unit that is off stops its
whole subtree.

From release 2.1 the always-on logic has gates of its own in the RTL, each on the
load condition of its registers. The gates of registers with a reset are also open
while the reset is on, so that a simulator whose reset starts low still sets them
on a clock edge. The register port's gates, whose registers have no reset, are not.
Some of these enables come from other units (the accepted peak from slot_control into
the peak bin's gate and, with the new slot, into four of slot_control's, and
handoff_load from the sync correlator), and they end at a gate,
whose clock arrives ahead of the leaves, so they are timed as gating checks (section
Timing budgets). The register port has four:
the host's hold registers at an access start and the host's read data at its end
(both on clk_cfg), and the core's copies and read data (on clk_core). The register
file has seven: configuration writes, each of the four event counters, the peak bin
and the hand-off record. slot_control has eight: the slot count (new slot or
sample), the window's opening point and length (new slot), the window count and
search index (window open or sample), the track index (sample, window open, or a
track index that differs from the search index while no burst is tracked), the drain
count (while it differs from its next value), the burst lengths (peak accepted),
the tracking length (acquiring) and the detector's bank and length (detector
launch). What stays on the free clock: the eight synchronizer stages, the register
port's handshake flops and collision flag, each unit's enable register and strobes,
slot_control's state and event bits and delayed_index, whose reset value is not the
track index less 16.

Memories
--------

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - u_burst_buffer/u_bb0, u_bb1
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - burst buffer bank 0, words 0-511 and 512-1023
   * - u_burst_buffer/u_bb2, u_bb3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - burst buffer bank 1
   * - u_trellis_detector/u_mb0, u_mb1, u_mb2
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - metric buffer, one 192-bit word per trellis step

Each macro sits behind a wrapper (sram_512x32, sram_64x64) that ties the BIST and
bit-mask pins, ties A_DLY to 1 and registers the read data. The slow-corner access
time is about 6.6 ns for the 512x32 and 5.3 ns for the 64x64, so read data goes
straight into a capture register with no logic in between. The burst buffer also
registers every request at the macro inputs, so read data is valid in the third
cycle after a request.

The SRAM inputs need 0.9 to 1.0 ns of hold at the slow corner for rising data at the
tree's clock slews. Up to release 2.0 the
SRAM clock pins were taken about 0.75 ns ahead of the register leaves, so that few
SRAM inputs needed hold cells. That lead padded every subtree behind the burst
buffer's and the detector's gates and, by balancing, the rest of the tree. From
release 2.1 the SRAM clocks arrive with the registers and hold repair delays the
SRAM inputs, whose hold cells switch only with the data that the units write and
address.

Timing budgets
--------------

Every port budget counts from the mean clock arrival at the registers, which the
constraints take from the sign-off command's SDC procedure (``at_mean_arrival``). Data ports are driven
by sg13g2_buf_4 and loaded with 20 fF, and the clock ports are driven by
sg13g2_buf_8. Derates are 5% early and late on cells and nets.

.. list-table:: Port budgets in func
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Edge
   * - smp_i, smp_q, smp_valid
     - clk_core
     - input 3.3 ns
     - south, west part
   * - llr_data, llr_valid, llr_last
     - clk_core
     - output 3.8 ns
     - south, east part
   * - llr_ready
     - clk_core
     - input 3.8 ns
     - south, east part
   * - slot_strobe
     - clk_core
     - input 4.2 ns
     - north
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata
     - clk_cfg
     - 20 ns in and out
     - north
   * - scan_in, scan_out
     - shift clocks
     - 16 ns in shift
     - north

llr_ready is the one input that is not registered first. It drives the output
register's load enable and the skid select, so its path gets the 3.8 ns input
budget plus one mux and a register setup, which leaves about 4 ns.

The register port's crossings have no clock relation. Each path into a
synchronizer's first stage, and each path from a held register (address, write
data, write enable, read data) into the other domain, is bounded by a maximum delay
of 8.0 ns without clock latency and has no hold check. The held registers change
only at an access's start or end and are sampled only after the synchronized request or
acknowledge, which is at least two cycles of the sampling clock later, so 8.0 ns is
below every sampling window. The raw reset pins get the same bound, because they
enter through the reset synchronizers.

Inside clk_core the tight paths are the 512x32 read path (about 6.6 ns of access time
into the capture register), the detector's compare-select, partial maximum and
saturation of one state group in one cycle (+0.90 ns after placement), the bank's compressor trees (registered every five
full-adder levels), and the unit-enable registers, which sit at their units and are
loaded a cycle ahead from slot_control across the die.

From release 2.1 some enables of the always-on gates come from other units and end
at a gate's enable pin, whose clock arrives ahead of the leaves by the gate and a
buffer (about 0.6 ns at the slow corner). They keep about 7.3 ns of the period and
are held to the sign-off's gating checks. Without the SRAM clock lead the 512x32
read path keeps about 0.85 ns after its 6.5 to 6.7 ns access time at the slow
corner, 0.75 ns less than with the lead.

Floorplan
---------

The die follows the outline rule, a rectangle of 1.6:1 at 53% starting utilization.
Utilization counts standard cells and macros over the core, and the starting figure
is taken with every flop counted at the scan flop's area, since the scan swap comes
right after the floorplan. The frozen RTL of release 2.0 at N_BINS = 6 gave the
figures below (the floorplan report of the layout flow). Release 1.1 gave a core of
2,053.44 x 1,285.20 um from 925,887 um2 of standard cells.

.. list-table:: Outline derivation, release 2.0
   :header-rows: 1

   * - Item
     - Value
   * - standard cells, 5,251 scan flops counted as sg13g2_sdfrbpq_1
     - 688,777 um2
   * - macros (four 512x32 at 416.64 x 191.34 um, three 64x64 at 784.48 x 64.36 um)
     - 470,347 um2
   * - core at 53%
     - 2,187,027 um2
   * - core width x height, snapped to the site and row grid
     - 1,871.04 x 1,171.80 um (2,192,485 um2)
   * - die, with 10.08 um and 11.34 um margins
     - 1,891.20 x 1,194.48 um (2,259,001 um2)
   * - starting utilization
     - 52.87%

We keep one level. About 41,000 cells and seven macros fit one flat run, and a
partition would add abstracts and budgets without relieving any congestion.

The macros take a fifth of the smaller core, and release 1.1's burst-buffer column,
1,025 um high with its channels, would fill 87% of its height. The placement was
therefore drawn again from the data flow rather than scaled. The sample pins and the
bank are in the south-west, the estimator, sync correlator and tracking loops in the
middle under the burst buffer that they read and write, and the detector between the
burst buffer and the metric buffer, above the LLR output in the south-east.

- Pins are only on the north and south edges, on the same edges and in the same
  order as in release 1.1. No macro is turned by 90 degrees, because that would put
  its Metal2 pins on a vertical edge.
- The burst buffer is two facing pairs side by side along the north edge. Bank 0
  (u_bb0 in R0 above u_bb1 in MX) is flush with the north core edge and 20.16 um back
  from the west one, and bank 1 (u_bb2 above u_bb3) stands 120 um east of it. The strip
  west of bank 0 is kept clear for the nets that leave the west end of its channel;
  with bank 0 flush west, they overflowed the 10 um die margin beside u_bb1 by one
  track. Each pair has a 120 um channel
  between its pin edges, as in release 1.1, and the street between the pairs takes
  the mouth of bank 0's channel. At 90 um the street overflowed global routing by
  22 tracks where bank 0's nets turn south out of the mouth (runs record Release 2.0
  floorplan).
- The metric buffer is a stack on the east edge, 80.64 um back from it, with u_mb2
  120 um above the south core edge. The three macros are in MX with their pins facing
  north and a 60 um channel above each, so u_mb0's channel faces the detector, which
  stands on the stack. The nets between the lower wrappers and the detector pass the
  ends of the upper macros, so the strip east of the stack is kept clear as a
  vertical routing channel, and the west halos are 40 um wide. The 64x64 macros have
  their pins on one edge and are not facing pairs, so their channels are half the
  burst buffer's.
- In a first try the stack was flush under the north pin window, beside bank 1. The
  north band was then macros from edge to edge but for two gaps of about 65 um, and
  the nets between the north pins and the units in the south-west overflowed global
  routing by 892 tracks there. Low on the east edge, the stack leaves the north-east
  quarter open from the pin window down to the middle of the die.
- The north pin window lies east of the burst buffer, with the register port,
  slot_control and the clk_cfg logic below it.
- The sample pins are on the south edge at the west end, in the neighbour's order
  (smp_i[0] westmost, then smp_i, then smp_q). correlator_bank has a placement guide
  above them in the west half, set back 60 um from the edge. The LLR pins are on the
  south edge in the east part in lane order, with llr_output guided above them.
- trellis_detector is guided onto the metric buffer, in the east half, with a 60 um
  corridor between its guide and the burst buffer. Without the corridor the nets
  between the north-east quarter and the units west of the stack crossed the
  detector and overflowed global routing by 11 tracks beside u_bb3.
- From release 2.2 slot_control and the register port have guides of their own, fixed
  boxes at their places in release 2.1: slot_control 795 to 965 um east and 185 to 345 um
  north, the register port in the corridor west of the detector, 1,003.52 to 1,063.52 um
  east and 540 to 1,100 um north. The spare islands planned for their likely changes stand
  there, and without the guides the placer moved both units to the north, away from them
  (section Spare cells).
- Guides are regions at 60% density, not fences. They steer the global placement and
  come off after it, because the placer keeps every cell that is not a member out of
  a region, and port, repair and clock buffers join none. Each macro channel has a
  region for its wrapper's cells (request registers, capture registers and ties),
  which stays, and soft blockages cover the channel mouths, so the placer does not
  fill the channels with other logic. Halos of 20 um go on the other macro edges
  without pins.

The pin-order file ``flow/karnali_bdm.pins`` is the hand-off view of the pin order.

Power grid
----------

Metal1 rails follow the rows. TopMetal1 (vertical) and TopMetal2 (horizontal)
stripes, 2.2 um wide at a 75.6 um pitch, cover the core. Metal5 straps cross every
SRAM and meet its Metal4 VDD!, VDDARRAY! and VSS! pins. They are placed per instance
from the pin shapes in the macro's LEF and its orientation, because the 64x64's
VDDARRAY! pins cover only an 18.9 um band of its height and a regular pitch can miss
it. The block's VDD and VSS pins are its TopMetal2 stripes, so the chip grid feeds it
across its whole area. Signals use Metal1 to Metal5 only. Static drop must stay
within 3% per rail at the full-load workload's power, and that 3% is the block's
whole share, since it has no level below it.

Spare cells
-----------

Once the chip's masks are made, a change to this block that needs new cells needs new base
layers. From release 2.2 the base layers carry spare cells, so that the changes most
likely in this block can be made in the metal layers alone. The spares stand in islands
among the registers they would serve. Each island holds the same set of cells and its own
tie cells, every spare input is tied to a constant, every spare output is left open, and
the spare flip-flops' clock pins are tied low, so the spares switch nothing. The plan
below was derived by ``scripts/plan_spares.py`` (``make spare-plan``), which writes the
island table of the flow and the figures in ``runs/spare_plan.txt``. Its first form was read against three
worked changes (design review, rows SP1 to SP14), and the mix, the count, the edge band and
the recipes below carry the fixes.

.. list-table:: Likely changes and the cells they take
   :header-rows: 1
   :widths: 24 38 38

   * - Change
     - Where in this block
     - Cells
   * - A register's reset value
     - a field of the register file whose default turns out wrong (LOOP_GAINS, the search
       window)
     - two inverters a changed bit, one before D and one after Q, since the flop's reset
       stays low. The inverter after Q takes every functional load of Q (the hold mux, the
       read mux and the copies in other units); the scan chain stays on the raw Q. Where the
       netlist already has an inverter at D or after Q, moving it saves the spare (64 of the
       68 configuration flops of release 2.1 have one)
   * - An added or qualified enable or clear
     - a counter enable qualified by a register bit, a synchronous clear of a status or
       count register, an LLR lane valid qualified by a new condition
     - one AND2, NAND2 or NOR2 a term. Registers that load behind a clock gate take the
       term on the gate's enable, with a term of its own where the gate's enable is shared.
       A clear on an n-bit register takes n AND2 or NOR2; an enable on a register without
       one takes a MUX2 or an AOI22 with an inverter a bit
   * - A counter that saturates instead of wrapping
     - slot_control's slot and drain counters, the burst and error counts of the register
       file
     - where the incrementer's carry out exists in the netlist, an AND2 and an O21AI on the
       enable; otherwise the terminal-count detect as a NAND2/NOR2 tree (11 gates for 12
       bits) and one AND2 or AOI21 that blocks the increment
   * - A sticky status bit
     - a new error or overflow flag in the register file
     - one flop with reset, an OR2 set term and an AND2 clear (or AOI21 and an inverter),
       its clock from a leaf with room and its reset from a reset-tree leaf
       (``views/karnali_bdm.spare_taps.csv``), and a read-mux term
   * - A polarity of a one-bit signal
     - a valid, strobe or ready that the chip wants inverted (llr_valid, say)
     - one inverter on the D of the register that drives the port, so that the port stays
       a register output
   * - The sign of an LLR lane
     - the decoder wants the other sign convention on a 6-bit two's complement lane
     - a negation, not an inversion: about five XOR-type and four OR-type cells a lane,
       from the LLR output's five islands. All eight lanes (about 72 cells) exceed them and
       need new base layers
   * - One more decode of a register field
     - a new value of an existing control field
     - an XNOR2 or inverter a compared bit and a NAND2/NOR2 tree, about four gates for
       three bits
   * - A long new wire
     - a signal taken from one unit to another
     - a BUF4 repeater in each island on the way; antenna diodes for receivers in the
       islands, and a jumper to a higher metal near any other receiver

A polarity that a register bit chooses is left out: the register file has no free bit to
choose it (CONTROL has bit 0 only), and a new bit needs a spare flop, a read-mux term and a
wire of 1.3 mm from the register file to the LLR output. Such a change needs new base layers.

The mix follows from the table, with the design's own cells at the drive that it uses
most (the 1x gates, scan flops with reset at 1x). A change of a few bits takes one or two
islands of its unit, and any island of a neighbouring unit serves as well.

.. list-table:: One island
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - sg13g2_inv_1
     - 6
     - reset values (two a bit, so a 3-bit field in one island), one-bit polarities,
       inverted terms
   * - sg13g2_buf_2, sg13g2_buf_4
     - 1, 1
     - a repeater for a new wire, a stronger driver where a change loads a weak output
   * - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_and2_1
     - 2, 2, 2
     - enable and clear terms, terminal-count and decode trees
   * - sg13g2_or2_1
     - 1
     - a sticky bit's set term, an added enable source, a negation's carry
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 1, 1
     - a negation's bits, a compare bit of a decode
   * - sg13g2_mux2_1
     - 1
     - a hold or select on a register without an enable
   * - sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_a22oi_1
     - 1, 1, 1
     - a qualified term, a saturation's enable, a two-way select in one cell
   * - sg13g2_sdfrbpq_1
     - 2
     - a sticky bit or a pipeline stage; the scan flop, so that a change can stitch it
       into a chain
   * - sg13g2_antennanp
     - 2
     - antenna diodes for receivers in the island
   * - sg13g2_tielo, sg13g2_tiehi
     - 7, 1
     - ties of the spare inputs, at most eight pins each as for the design's own ties;
       RESET_B is tied high, every other input low

An island thus holds 25 spares and 8 ties in two rows of 52 um. We aim at 2% of release
2.1's 47,585 placed cells, the top of the usual 1 to 2%, since the three worked changes
need six to ten cells each: that gives 38 islands, 950 spares and 304 ties. The islands are
shared among the units in proportion to their registers, with the register port and
register file, slot_control and the LLR output counted four times, since most of the likely
changes fall on their control and status registers.

.. list-table:: Islands by unit, with the distance from each register to the nearest island in the release layout (``make spare-coverage``) and the slack of the unit's paths (release 2.1's sign-off, func, slow corner)
   :header-rows: 1

   * - Unit
     - Registers
     - Islands
     - Farthest, um (own unit's island)
     - 95th percentile, um
     - Worst setup slack, ns
     - Loss at the farthest, ns (NAND2 / BUF4)
   * - trellis_detector
     - 1,262
     - 6
     - 327 (535)
     - 218
     - 0.763
     - 1.08 / 0.54
   * - tracking_loops
     - 827
     - 4
     - 274 (644)
     - 232
     - 0.854
     - 0.91 / 0.45
   * - sync_correlator
     - 552
     - 3
     - 259 (486)
     - 181
     - 0.814
     - 0.86 / 0.43
   * - correlator_bank
     - 519
     - 3
     - 208 (214)
     - 182
     - 2.526
     - 0.69 / 0.35
   * - ls_estimator
     - 472
     - 2
     - 371 (851)
     - 278
     - 0.848
     - 1.22 / 0.61
   * - sample_input
     - 410
     - 2
     - 201 (696)
     - 164
     - 2.591
     - 0.67 / 0.34
   * - burst_buffer
     - 378
     - 2
     - 520 (849)
     - 457
     - 0.995
     - 1.68 / 0.86
   * - register_port (with the register file)
     - 311
     - 6
     - 89 (89)
     - 75
     - 2.422
     - 0.29 / 0.15
   * - llr_output
     - 225
     - 5
     - 115 (115)
     - 77
     - 1.303
     - 0.38 / 0.20
   * - slot_control
     - 154
     - 3
     - 95 (99)
     - 85
     - 1.860
     - 0.31 / 0.16
   * - peak_search
     - 137
     - 2
     - 141 (908)
     - 116
     - 1.469
     - 0.46 / 0.24

The farthest distance is to the nearest island of any unit; the one in brackets to the
nearest of the unit's own, which is large where a few of a unit's registers stand among
another unit's. The loss is the slack that a change gives up when it takes a register's
output to a spare at that distance and the spare's output back to a register over the same
distance, timed at the slow corner with the platform's signal wire values (2.07 ohm and
0.173 fF a micron) against the same path with the spare beside both registers (``make
spare-wire-delay``, ``scripts/spare_wire_delay.tcl``). It grows by about 0.33 ns a 100 um
with a NAND2, 0.25 ns with an inverter and 0.17 ns with a BUF4. Each spare on the path adds
its own delay on top: 0.04 ns for an inverter, 0.06 ns for a NAND2, 0.13 ns for a BUF4 and
0.16 ns for a MUX2, so a tree of five levels costs about 0.3 ns more.

Every unit where the likely changes fall has its farthest register within its slack with
a 1x spare: the register port loses 0.29 of its 2.42 ns, slot_control 0.31 of 1.86 ns and
the LLR output 0.38 of 1.30 ns. In the detector, the tracking loops, the estimator and the
sync correlator the worst slack belongs to the arithmetic (the add-compare-select, the
Farrow interpolator, the correlation magnitudes and the estimator's sums), which none of the
likely changes touches, and their control registers have more. The LLR output's worst path
is its scale product, and the register port's its read-data capture. In the burst buffer,
whose capture registers stand in the SRAM channels where no island may go, and at the
farthest registers of the detector and the estimator, a change must drive its wires with a
BUF4 spare or with the ECO's resizing, and must be timed before it is taken.

The islands go to the median register of as many groups of the unit's registers as the
unit has islands. slot_control and the register port are guided to boxes at their release
2.1 places (section Floorplan), and their islands are spread evenly over the boxes. An
island that would fall in a keep-out or on a crowded spot moves to the nearest free spot on
a 5 um grid:

- no island in a macro channel (the channel regions and the soft blockages of their
  mouths), in a halo (the hard blockages and 20 um round every SRAM), or within 20 um of a
  core edge, where the pins' nets come in. The LLR output's registers stand within 40 um of
  the south edge, next to their pins, and the band is no wider so that its islands can
  stand among them;
- no island on a 40 um tile whose routed wire uses more than 35% of the Metal2 or Metal3
  tracks (98 of 799 free tiles, about the 90th percentile), since global routing leaves
  those layers 50% and 55% of their tracks;
- at least 20 um between islands.

The plan was made in two passes. The first took the registers and the congestion map from
release 2.1's final layout. With its islands fixed, the placer moved slot_control and the
register port to the north, away from their islands, so both got guides; the guides in
turn moved part of the tracking loops to the north-east. The second pass took the
unguided units' registers and the congestion map from the final layout of that build
(commit ebf5661), with release 2.1's slacks, and the layout of the second plan kept every
island within 100 um of a register of its unit. In it 14 islands moved: nine by 5 to 40 um
off crowded tiles, two by 15 and 30 um out of the south edge band, and the median spots of
two burst-buffer groups and one detector group, which lie in channels, by 145 to 285 um.

Release 3.0 planned the islands again by the same rule, from its own layouts: 2% of 49,420
placed cells gives 40 islands and 1,000 spares with 320 ties. memory_bist is a dense unit (its
registers weigh four times) and has a minimum of three islands, one by each of its parts (the
two sequencers and the status block), which it gets from the units with the most islands over
their share; peak_search keeps one. The plan was made on the first release 3.0 layout and again
on the layout with the self-test's guides, and its final layout kept every island within 100 um
of a register of its unit.

Release 3.1 planned them again from the layout of its RTL with release 3.0's islands, on which
the sample input had moved away from its two islands. The search for each island now starts from
the group's register nearest to the group's median point and takes, of the free and uncrowded
spots, one nearest to a register of the unit (in 25 um steps), then the nearest to the start, so
that a group whose median point lies in a macro between its channels gets a spot by its
registers. The plan keeps 47,585 placed cells as its base, which gives 38 islands and 950 spares
with 304 ties (1.9% of the layout's placed cells): the plan with 40 islands left one track of
global-route overflow at burst macro u_bb3's corner beside the register port, where the 38-island
layout routes clean. memory_bist keeps its three islands. The final layout keeps every island
within 100 um of a register of its unit (the plan's figures in ``runs/spare_plan.txt``).

The layout's script takes the free place on the row and site grid nearest each island's
planned centre, within 30 um, and fixes the cells before the first global placement. The
floorplan check in CI holds the layout to this plan: the cells of each kind in every
island, each island in its unit's region, near its planned place and within 100 um of a
register of its unit, every input tied through a tie cell of its island, no output used,
no spare on a scan chain or a clock net, and none in a keep-out.

Saturating counters
-------------------

In release 2.2 the three event counters DROP_COUNT, MISS_COUNT and REJECT_COUNT wrap at
0xFFFF, so a count read after a long run without lock can read small. From release 2.3 they
stop at 0xFFFF, and STATUS[5] records that an event was lost there. BURST_COUNT keeps
wrapping, as a running count.

- An event steps its counter when the counter holds less than 0xFFFF. The event that takes
  a counter from 0xFFFE to 0xFFFF steps it, and the flag stays low.
- An event that finds its counter at 0xFFFF leaves it there and sets STATUS[5] at the same
  clock edge. The flag stays set until rst_core_n.
- A read captures the registers as they stand in the core's access cycle, so an event in
  that cycle shows in the next read, and so does the flag that it sets.
- A full counter's clock gate stays shut for its events, since the gate's enable is the
  step term.

The RTL change is ``eco/register_saturation.patch`` on ``rtl/register_file.v``. Each
counter gets a full term (&count) and a step term (event & ~full), which becomes its clock
gate's enable, and the flag is a new flop with reset on the free clock. The counters keep
the event as their load condition, so the gate alone holds a full counter. That is the
structure of the metal-only change, since release 2.2's incrementers add the event itself,
and with it the equivalence steps compare the changed netlist with the patched RTL
register by register. A patch that also put the step into the load condition gave a
netlist whose counter inputs differ from the layout's wherever the gate is shut, and the
layout step of the equivalence ended without an answer after its budget.

Change on the spares
~~~~~~~~~~~~~~~~~~~~

The change reuses what release 2.2's netlist already has. The incrementer of each counter
adds the event itself, so the carry into bit 15 is event & count[14:0] == 0x7FFF, and the
event & full term needs only bit 15 beside it. The drop and miss carries are active low
(an xnor2 forms bit 15), the reject carry active high (an xor2). Each clock gate's enable
is a nand2b of the event and the reset (event | ~rst_n), whose event pin moves to the step
term. Bit 5 of the read multiplexer reaches the read data register through an a22oi that
holds the register between accesses, and its input from the multiplexer moves to the
multiplexer's output ORed with the flag under the STATUS decode, which bits 0 to 4 share.
``eco/register_saturation.tcl`` names each spare and finds the counters' nets and the read
path by this structure, checking the cell kinds as it goes. The STATUS decode is taken by
its name in release 2.2's netlist (_0654_, driven by a nor2), which only the equivalence
step proves to be the decode of address 0x10. The change stops before routing if a spare
input is not on its tie or an output is already used, and after routing if a path through
a touched net has less than the ECO's setup margin (0.9 ns, slow corner) or the flow's
hold margin (0.1 ns, fast corner) in func, or a touched driver more than eight loads.

.. list-table:: Terms, cells and islands
   :header-rows: 1
   :widths: 28 34 16 22

   * - Term
     - Cells (inputs)
     - Island
     - New wire, um
   * - drop full, active low
     - inv_1 (count[15]), or2 (carry, ~count[15])
     - register_port_4
     - 27, 106
   * - miss full, active low
     - xor2 (count[15], carry), nand2 (count[15], xor2)
     - register_port_4
     - 15, 103
   * - reject full, active low
     - nand2 (carry, count[15])
     - register_port_4
     - 305
   * - drop and miss steps
     - and2 (event, full_n) each, into the gate's nand2b
     - register_port_4
     - 44, 54
   * - reject step
     - and2 (event, full_n), into the gate's nand2b
     - register_port_3
     - 94
   * - saturation event
     - and2, nand2 (the three full_n)
     - register_port_1
     - 8, 13
   * - flag
     - or2 (event, flag), sdfrbpq_1
     - register_port_1
     - 31, 80
   * - STATUS[5] read
     - a21oi (decode, flag, bit 5), inv_1, into the a22oi
     - register_port_1
     - 42, 142

The wire lengths are half-perimeters of the new nets on release 2.2's placement. The
change takes 14 spares: seven of register_port_4, six of register_port_1 and one of
register_port_3. register_port_4 keeps 18 of its 25 spares but none of its and2, nand2,
or2 and xor2, and register_port_1 keeps one and2, one nand2 and its xor2 but no or2. A later
change there takes those kinds from register_port_0 (95 um south), which is whole, as are
islands 2 and 5. A term that finds no spare of its kind in its island takes one of a
neighbouring island, or the same function from other kinds: an or2 is a nor2 and an
inverter, an and2 a nand2 and an inverter, a nand2 an and2 and an inverter.

The flop takes the free clk_core leaf clknet_leaf_35_clk_core (12.8 um from the island),
the rst_core_n leaf reset_core_l0_45_net (29.6 um), both from
``views/karnali_bdm.spare_taps.csv``, and the scan-enable leaf scan_enable_l0_673_net
(91 um), since the leaves nearer the island drive eight loads, the Liberty limit. It joins
chain 4 between last_index[4] and last_freq[9], a link of register-file flops beside the
island, and the chain grows from 742 to 743 flops. In shift, scan_out[4] therefore gives
each bit one cycle later than in release 2.2, and the chip's scan patterns must be made
again for release 2.3.

.. list-table:: Paths the change joins, setup at the slow corner
   :header-rows: 1

   * - Path
     - Release 2.2 slack, ns
     - Added wire and cells
     - Estimate, ns
     - Measured, ns
   * - reject event, carry, full, step to the gate's enable
     - 2.67 (to reject_count[15])
     - 400 um, nand2, and2, nand2b
     - 1.2
     - 1.507
   * - miss event, carry, full, step to the gate's enable
     - 2.86 (to miss_count[15])
     - 160 um, xor2, nand2, and2, nand2b
     - 2.0
     - 2.158
   * - drop event, carry, full, step to the gate's enable
     - 3.33 (to drop_count[15])
     - 150 um, or2, and2, nand2b
     - 2.6
     - 2.591
   * - a full term to the flag
     - new
     - 120 to 320 um, and2, nand2, or2
     - above 1.5
     - 1.998
   * - flag and read multiplexer to the read data register
     - 3.48 (to core_read_data[5])
     - 180 um, a21oi, inv_1
     - 2.7
     - 3.409

The estimates take release 2.2's sign-off slack of the path that the new one shares and
subtract 0.33 ns a 100 um of new wire (section Spare cells) and the delay of each added
cell. Each leaves more than the ECO's setup margin of 0.9 ns, so no repeater is planned.
A new path that misses gets a BUF4 of an island on its way, never a new or resized cell.
The wire column counts the new nets alone; the existing carry and event nets also gain
branches of 79 to 205 um to the islands. The measured slacks are the flow's extraction after
the change (``eco_metal_paths.rpt``). The new chain link from the flag flop to
last_freq[9]/SCD has the least hold of the block, +0.125 ns in the flow and +0.111 ns at
sign-off, above the flow's hold margin of 0.1 ns.

Memory self-test
----------------

Release 3.0 adds a memory built-in self-test (MBIST) of the seven SRAMs. A host or a tester
starts it and reads its result through the register port, so it needs no new port. It uses
each macro's own BIST port (A_BIST_*, selected by A_BIST_EN), so nothing is put in front of
the functional inputs A_MEN, A_WEN, A_REN, A_ADDR and A_DIN, whose paths and hold repair stay
as in release 2.3.

Algorithm
~~~~~~~~~

March C- on every macro, once for each data background:

.. list-table:: March elements
   :header-rows: 1

   * - Element
     - Order
     - Operations on each word
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

"0" is the background word D and "1" its complement. Background 0 is solid (D = 0).
Background k, for k = 1 to log2 of the word width, is the stripe whose bit i is bit k-1 of i: for the
512x32 macros backgrounds 1 to 5 (D = 0xAAAAAAAA, 0xCCCCCCCC, 0xF0F0F0F0, 0xFF00FF00,
0xFFFF0000), six in all, and for the 64x64 backgrounds 1 to 6, seven in all. The
backgrounds run in order 0, 1, 2 and so on, each a whole March C- of ten operations a word.

Fault classes that it finds, on the words and bits that it writes and reads:

- stuck-at cells, and stuck read-data bits (A_DOUT to the capture register);
- transition faults (a cell that fails to rise or to fall);
- address-decoder faults: an address that reaches no word, a second word, or the same
  word as another address;
- inversion and idempotent coupling between cells of different words (March C-), and
  between cells of one word that some background writes to different values (the stripes
  put every pair of bit positions in one word at different values in at least one
  background);
- a BIST write enable that stays low, and stuck bits of the BIST address path behind the
  macro's own multiplexer.

Fault classes that it does not find:

- faults of the functional-side inputs (A_MEN, A_WEN, A_REN, A_ADDR, A_DIN and the
  functional A_BM) behind the macro's BIST multiplexer, since the test drives the BIST
  side. The functional side is exercised only by the function; the chip's production test
  needs a functional pattern for it (integration notes, section Memory self-test);
- bit-mask faults: A_BIST_BM is tied high, as the functional A_BM is, and the function never
  writes part of a word, so no test writes part of a word;
- retention (data-retention) faults: the test has no pause, and a word is read again at
  most about 10 x 512 cycles (43 us) after it is written;
- faults that depend on more than two cells (pattern-sensitive and neighbourhood faults),
  read-disturb faults that need two reads in a row of one word, and faults of the
  macro's delay setting A_DLY, which is tied to 1;
- faults in the test's own data decoder before the point where its output splits to the
  A_BIST_DIN pin and to the comparator (a wrong background is written and expected alike).

Run time and cycle timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The test runs at speed on clk_core, one operation a cycle on every macro at once. Each
background takes ten operations on each of its N words plus four idle cycles in which the last reads are
compared: 5,124 cycles for the 512x32 macros and 644 for the 64x64. The burst buffer's
macros take 6 x 5,124 = 30,744 cycles and the metric buffer's 7 x 644 = 4,508, so a test takes
30,744 cycles plus entry and exit: busy reads 0 from the 30,752nd clk_core cycle after the
start write's core cycle (256.3 us at 120 MHz). The metric buffer's macros finish first and
keep their BIST enable low from then on.

A test read is compared a fixed two cycles after it is issued. In the cycle of issue
(cycle t) the sequencer drives A_BIST_MEN, A_BIST_WEN = 0, A_BIST_REN = 1 and A_BIST_ADDR; the
macro reads at the clock edge that ends cycle t; the wrapper's capture register loads
A_DOUT at the edge that ends cycle t+1, as after a functional read; in cycle t+2 the
comparator beside the macro compares it with the expected word while the sequencer drives
the shared compare net, and at the edge that ends cycle t+2 the sequencer loads its sticky
flags, so a flag reads 1 from cycle t+3. On the test's first failure, the status block loads
its record at the edge that ends cycle t+3, with the failing group's background and its
operation counter u of cycle t+3.

Structure
~~~~~~~~~

memory_bist (instance u_memory_bist) has:

- a sequencer for each macro group, u_sequencer_bb for the burst buffer's four 512x32 and
  u_sequencer_mb for the metric buffer's three 64x64. It holds the background number, an
  operation counter, the entry and exit state and the macros' BIST enable, and sends each
  cycle, on nets shared by its group, the BIST enable, memory enable and write enable, the
  address, a data code (the background number and a polarity) and a compare enable. It
  also keeps its group's sticky fail flags.
- decoders, placed in the macro channels beside the pins that they drive, which turn the
  data code into the W bits of A_BIST_DIN: u_decoder_bb01 for the facing pair u_bb0 and
  u_bb1, which share a channel, u_decoder_bb23 for u_bb2 and u_bb3, and u_decoder_mb0 to
  u_decoder_mb2, one for each stacked 64x64.
- a check block for each macro, u_check_bb0 to u_check_bb3 and u_check_mb0 to u_check_mb2,
  beside the decoder in the macro's channel. In the compare cycle it compares the wrapper's
  capture register with the decoder's W bits and returns a fail bit to its sequencer.
- a status block u_status beside the register file: the start and its refusal, busy, done,
  the record of the first failure, and the read values of MBIST_STATUS and MBIST_FAIL.

Decoding beside the macros keeps the nets shared across a group to about 20 (enable, memory
and write enable, 9 or 6 address bits, 3 background bits, polarity, compare), instead of the
32 or 64 data bits of each macro, and puts the hold repair of the macro inputs on those few
nets before the decoder as far as it can. The first failure gives no failing bit. A
lowest-failing-bit encoder for each macro and its record bits came to about 6,000 um2 at
first synthesis, which the area budget of the floorplan's utilization band does not leave
(design review, M11).

Data code. The sequencer drives the polarity of the operation in a write cycle. In every
other cycle (a read, or one of the four idle cycles after a background) it drives the
polarity that the read issued two cycles earlier expects. In March C- with one operation a
cycle, a read's compare cycle is always a read or an idle cycle: elements 1 to 4 alternate
read and write over an even number of cycles, element 5 reads every cycle, and element 0,
which only writes, follows the four idle cycles. So one decoder drives A_BIST_DIN and gives
the expected word, and the comparator compares the capture register with A_BIST_DIN itself.
The background does not change within a compare's two cycles.

The operation counter u of a group of N words (N = 512 or 64) runs from N to 11N + 3 in each
background. The element is u[A+3:A+1] (A = log2 N), so element 0 takes u = N to 2N - 1,
elements 1 to 4 take 2N each from 2N, and element 5 takes 10N to 11N - 1; u = 11N to 11N + 3
are the idle cycles. The address is u[A-1:0] in elements 0 and 5, u[A:1] in elements 1 and 2 and its
complement in elements 3 and 4; in elements 1 to 4, u[0] = 0 is the read and u[0] = 1 the
write. MBIST_FAIL gives the element and address of u - 3 for the u that the record keeps, which
is the failing read's own u.

Group enable and clocks. The wrappers' capture registers and the macros' clock pins run on
a clock gate of their own in each unit, u_macro_clock_gate in burst_buffer and in
trellis_detector, beside the unit's own gate. Its enable is the unit's enable register or
the unit's test enable register, which loads the group's test enable from memory_bist. So in
a test only the wrappers see clock edges, and every other register of burst_buffer and
trellis_detector sees none (a case compares them before and after a test). With no test the
two gates of a unit have the same enable, so the function's clocks are release 2.3's.
A_BIST_CLK is tied to the net of A_CLK in each wrapper, so the A_CLK arcs of the kit's
Liberty time the test read, and a change of A_BIST_EN switches the macro's clock multiplexer
between equal clocks. There is no clock gate of the test's own at the macros.

Inside the wrapper in a test: the request enable of each 512x32 wrapper has a reset, so A_MEN
is low after a reset or a scan test although the unit's clock has not run since, and it sees
no request while the burst buffer is idle; the detector drives its buffer enables, which have
a reset, only while it runs. read_pending follows the macro's own multiplexer: it is set by A_MEN and not
A_WEN while A_BIST_EN is 0, and by A_BIST_MEN and not A_BIST_WEN while A_BIST_EN is 1, so a
test read loads the capture register as a functional read does. A_BIST_REN is the
complement of A_BIST_WEN, and A_BIST_BM is tied high.

memory_bist's own clock gate opens while a test runs, in the cycle of a write to
MBIST_CONTROL and while the core reset is on. Its flops are scan flops on the existing
chains. In scan_mode the wrappers force A_BIST_EN and A_BIST_MEN low, as they force the
functional enable.

Start, refusal and mode changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to MBIST_CONTROL with bit 0 set is a start request, decided in the core cycle of the
access. It is taken only when all of these hold in that cycle, and refused otherwise:

- no test is running;
- CONTROL.enable is 0;
- no window is pending or open: no slot strobe's window is armed (a window armed by a strobe
  taken before enable fell still opens at SEARCH_OFFSET), and the search is idle;
- both banks are free, so no burst is captured, acquired, tracked or detected;
- the detector is idle and the LLR output holds no lane (its occupancy count is 0);
- slot_control's enables of the burst buffer and the detector are off, so their unit clocks
  have stopped by the first entry cycle (the burst buffer's enable has three cycles of tail
  after its last use).

A taken start clears done, refused, the fail flags and the first failure, and sets busy from
the next cycle. A refused start sets refused and changes nothing else; a running test goes
on. While a test runs, writes to CONTROL are ignored, so CONTROL.enable stays 0 and no slot
can begin.

Entry. One cycle after the start is taken, the status block's start register reaches both
sequencers. A sequencer then sets its group's test enable and its BIST enable in its first
entry cycle, keeps A_BIST_MEN low for two more cycles, and issues the first write (element 0,
address 0, background 0) in the fourth. A_MEN and A_BIST_MEN are 0 at the macro clock edges
before and after A_BIST_EN rises, as the macro's datasheet requires: the functional side is
idle by the start rule, and the BIST side issues nothing in the entry cycles. A_BIST_EN
rises while the macro clock is stopped, and the macros' clocks run from the end of the
second entry cycle, one cycle after the test enable, through the units' test enable
registers.

Exit. After the four idle cycles of the last background, the sequencer clears its test
enable, and two cycles later, once the unit's test enable register has stopped the macro
clock, its BIST enable; its group is then done. A_BIST_EN therefore changes only while the
macro clock is low, although the kit's Liberty gives that pin no timing check, and A_MEN and
A_BIST_MEN are 0 at the clock edges round the change. When both groups are done, the status
block clears busy and sets done in the same cycle, and pass if no fail flag is set.

Core reset. rst_core_n clears memory_bist like every core register: the sequencers return
to idle and A_BIST_EN and A_BIST_MEN fall as the reset asserts, without the idle cycle
round the change. The test's results are cleared, and the macros' contents are undefined, as
after power-up. A reset in the entry cycles is no different for the registers. The register
port's clk_cfg side is not reset by rst_core_n, so a start write whose acknowledge has not yet
reached the host can, by the register port's reset rules, be taken again after the release and
start a new test; the host reads MBIST_STATUS to see which happened.

Scan. Shifting with a test running forces A_BIST_EN and A_BIST_MEN low, so shifting never
operates a macro; the sequencers' state is then what was shifted in, and a tester resets the
core after a scan test, as for the function.

Function after a test. A test leaves every word holding a background. The function already
starts from SRAMs with undefined content after power-up: each unit reads only words that it
has written in the same window or burst. The burst buffer's estimator reads the preamble
words that the capture wrote in the same search, where a search that starts on an even
sample first writes a zero word before it, and the detector the data words that the
tracking loops wrote for the same burst; the detector reads metric-buffer words of a pass
only after its earlier passes of the same burst wrote them, and starts window 0 from its
start metrics, not from memory. The read-data capture registers are loaded by every read
before their value is used. So a test changes no output after it; a case runs a full load
after a test and checks every LLR against the model.

Registers
~~~~~~~~~

MBIST_CONTROL (0x30, write-only, reads 0): [0] start. A write with bit 0 set is a start
request. Writes with bit 0 clear, and other bits, are ignored.

MBIST_STATUS (0x31, read-only, reset 0): [0] busy, [1] done, [2] refused, [3] pass (done
and no fail flag), [10:4] fail flags, bit 4 + m for macro m: 0 to 3 u_bb0 to u_bb3, 4 to 6
u_mb0 to u_mb2. A flag reads 1 from the cycle after its macro's failing compare and stays set
until the next taken start or reset, so flags read during a test show the failures so far.

MBIST_FAIL (0x32, read-only, reset 0): the first failing compare of the test, 0 while none:
[31] valid, [17:15] macro m, [14:12] March element, [11:9] background, [8:0] address. If
compares of several macros fail first in the same cycle, it gives the lowest m.

A read takes its value in the core cycle of the access, as for every register, so a flag
set in that cycle shows in the next read.

Power plan
----------

.. list-table:: What runs at each load
   :header-rows: 1

   * - Load
     - What runs
   * - full
     - back-to-back bursts. Bank and estimator only in each search window, tracking during each burst, detector about 70% of each slot
   * - acquisition only
     - search window always open and no preamble in the input, so the bank, peak search and capture run continuously
   * - idle
     - no slot strobe. slot_control, the register file and the ungated clock trunk

Standard-cell power must satisfy idle at most 15% and acquisition-only at most 65% of
full load. The bank is the risk for the second bound, since it runs all the time
while searching. It evaluates on every second sample, its delay line and tree input
registers load only while it runs, and the estimator's operand registers load only
while it runs. Each unit has one unit-level clock gate, and synthesis infers gates
on the register banks below it. Up to release 2.0 slot_control and the register port
with its register file stayed on the free clock; from release 2.1 they have gates of
their own in the RTL (section Clocks, resets and modes). The three figures are measured on the netlist
with activity from the bench runs workload, acquisition and idle, by the project's
power scripts (``scripts/power.tcl`` and ``scripts/power_check.tcl``). If
acquisition-only comes out above 55% of full load, the bank is changed first.

.. list-table:: Measured standard-cell power, typical corner (release 2.1's layout, sign-off's extracted parasitics, ``make power``; release 2.0's release layout in brackets)
   :header-rows: 1

   * - Load
     - Bench run and window
     - Standard cells
     - SRAMs
     - Of full load
   * - full
     - workload, 204.7 us
     - 21.10 mW (24.23)
     - 3.78 mW (3.78)
     -
   * - acquisition only
     - acquisition, 102.4 us
     - 9.19 mW (12.11)
     - 0.99 mW (0.99)
     - 43.6% (50.0%), bound 65%
   * - idle
     - idle, 102.4 us
     - 1.31 mW (3.24)
     - 0.00 mW
     - 6.2% (13.4%), bound 15%

SRAM power comes from the kit's typical Liberty only, so those figures are estimates.
Acquisition-only stays below 55%, so the bank was not changed. On the synthesized netlist
of release 2.0, before any layout, the same runs gave 45.7% and 8.6% (runs record Folded
synthesis). Release 2.0's layout at its RTL freeze gave 24.71, 12.03 and 3.16 mW; the
figures in brackets are those of its release layout (runs record Release 2.0).

Release 2.1 power plan
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 draws 24.23 mW at full load, 12.11 mW in acquisition and 3.24 mW in idle.
Its clock tree takes 5.49 mW of the full load (the top's split), and in idle the
free clock's tree and the register port, slot_control and reset synchronizers, which
draw the same 1.155 mW at every load, make up most of the 3.24 mW (runs record Clock
and idle power). Release 2.1 aims, without limits, at idle of at most 2.4 mW, a tree at
least a quarter lower at full load (at most 4.1 mW), and no load above release 2.0.
The estimates below were made from release 2.0's breakdown, before the release build;
the runs record gives each change's measured gain beside them.

.. list-table:: Release 2.1 changes, estimated gain (full / acquisition / idle, mW) and cost
   :header-rows: 1
   :widths: 30 20 50

   * - Change
     - Estimated gain
     - Cost and reason
   * - Gates on the register port and register file (11)
     - 1.0 / 1.0 / 1.0
     - Of the 311 free flops, 301 go behind the gates; their clock pins draw about
       0.66 mW at every load, and about 39 free-clock leaves drive them. 11 gate cells and their leaves, which run only in the
       cycles of an access or an event; the enables are short paths of one clock
   * - Gates in slot_control (8)
     - 0.3 / 0.3 / 0.3
     - 107 of its 154 free flops; the counters still run at the sample rate, a third
       of the cycles. 8 gates, a 12-bit compare for the track index's enable
   * - Tree: no SRAM clock lead
     - 0.8 / 0.5 / 0.3
     - the lead's padding goes from every subtree behind the burst buffer's and the
       detector's gates and from the balancing of the rest. Several hundred hold cells
       on SRAM inputs, which switch with the data only; more routing near the SRAMs and
       out of the burst buffer's channels; 0.75 ns less slack on the 512x32 read path
   * - Tree: slew aim 190 ps at slow and no 16x cells
     - 0.6 / 0.4 / 0.2
     - smaller cells with smaller inputs (the tree's cells' inputs switch 10.8 pF of
       its 43.5 pF). The aim comes to about 120 to 135 ps at typical against the
       sign-off's 150 ps, 10 to 20% of margin; flops' clock pins draw a little more on
       slower edges
   * - All
     - 2.7 / 2.2 / 1.8
     - idle near 1.4 mW, the tree near 3.8 mW at full load

Judged and left:

- Clock gates as tree nodes placed by their flops: release 2.0 has them. Each unit
  gate heads its unit's subtree, and the gates inferred on register banks stand
  behind it, so a unit that is off stops its whole subtree; the placer puts each
  gate among the flops that it drives. Copies of the unit gates at the leaves would
  run the tree above them in every cycle, so none are made.
- Synchronizers: the four two-flop synchronizers of the resets and the register
  port's handshake sample in every cycle by need and stay on the free clock.
- The clk_cfg tree: 17 cells at 0.06 mW. Its hold and read-data registers get gates;
  the rest of it is the host's handshake, which runs whenever the host's clock runs.
- Single-bit state, event and enable registers: a gate draws about what one or two
  flops' clock pins do, and the enable registers drive the unit gates themselves.
- The sample input's 83 inferred gates draw 0.15 mW in idle: their clock is off, but
  their enables follow smp_valid, which their latches pass while the clock is low.
  Two forms were tried and left. With the unit's enable register in the delay line's
  load condition, synthesis put no gates on the delay line, which cost about 1.4 mW at
  full load and in acquisition for 0.17 mW in idle. With the sample in the unit gate's
  own enable, the enable comes straight from a port into the gate's latch, and the
  front end's unit bench, which changes smp_valid at the clock edge, failed in
  Verilator (17,765 errors) while it passed in the event simulator. Release 2.1 keeps
  release 2.0's sample input.
- SRAM clocks: each SRAM's clock already stops while its unit is off. A gate of its
  own on each burst buffer SRAM would save about 0.11 mW of SRAM power in acquisition
  and none of the standard-cell figures, and the SRAM wrappers stay as they are.
