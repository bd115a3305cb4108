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
     - N_BINS bins, each a 64-tap correlator against the preamble rotated to its own offset, shared 128-entry delay line of sign bits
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
     - 2 cycles per trellis step
   * - llr_output
     - scale, round half to even, saturate to 6 bits, pack 8 lanes, output register and skid buffer
     - per beat
   * - slot_control
     - slot timing, search window, unit enables, bank states, drops
     - per cycle
   * - register_port
     - clk_cfg request/acknowledge side, handshake synchronizers, clk_core register file
     - per access

The bins sit at (b - (N_BINS-1)/2) x 50 kHz, so eight bins pull in about +/-200 kHz.
With a 6.4 us preamble the winning bin can be one off in noise, so the residual
offset after the bank reaches +/-75 kHz, and the estimator and the sync
correlator are built for that residual.

When the search opens, the free bank that it was given stores the last 512 input
samples (8-bit I/Q, rounded) as a circular capture in words 768 to 1023. When
peak_search confirms a preamble, capture stops and ls_estimator reads the 129
words that hold the 256 preamble samples back, one per cycle, during the sync
word. The sync correlator has accumulated its candidates meanwhile, replaying
the samples that passed before the confirmation from the sample delay line.
After the last sync-word sample only the angle of the best candidate and the
phase extrapolation remain. tracking_loops starts at the first data sample,
taken from the 16-sample delay line, so data that arrives during the hand-off is
not lost. It writes one 32-bit word per bit into the bank, starting at word 0.

The fixed-point rules of each unit follow.

.. include:: units/front_end.rst

.. include:: units/estimator_sync.rst

.. include:: units/tracking_loops.rst

.. include:: units/trellis_detector.rst

Bank states and drops
---------------------

Each bank is free, filling, full or reading. A search takes a free bank when its
window opens (bank 0 first), and capture and tracking write only that bank. A
bank becomes full when its last data word is written, and the detector takes it
as soon as it releases the other one. If no bank is free when a search should
open, because the decoder held llr_ready low long enough to keep the detector on
the older burst, that slot's search is not opened, and the slot is counted in
DROP_COUNT. Capture therefore never writes a bank that the detector holds.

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
   * - candidate magnitudes and maximum
     - 4
   * - CORDIC vectoring, 16 iterations at 2 per cycle
     - 8
   * - phase extrapolation multiply
     - 3
   * - sum, wrap and load
     - 2
   * - total for d = +1, 0, -1
     - 19, 22, 25

The count is readable in LAST_HANDOFF, and the testbench checks every burst
against this table and against 32.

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
address, write data, write enable and read data have no reset and load only when
an access starts, so a reset of either side can cancel a handshake but never
change data that the other side is sampling.

The modes are func and shift. In shift, scan_mode and scan_en are 1 and both
clocks run at 25 MHz. In func both are 0. Full scan uses sg13g2_sdfrbpq_1 in eight
chains, scan_in[6:0] and scan_out[6:0] on clk_core, balanced by location, and
chain 7 on clk_cfg, so no chain crosses a domain. In scan_mode the reset
synchronizers are bypassed by the raw reset pins and the SRAM enables are forced
off.

Clock gating uses sg13g2_slgcp_1 behind the clock_gate wrapper, with its test
enable driven by scan_en. Each unit has one unit-level gate whose enable is a
register inside that unit, loaded a cycle ahead from slot_control. The path from
slot_control to those registers is an ordinary register-to-register path, and
each gate's own enable path stays inside its unit. Register banks below a unit
gate get inferred gates on their load enables.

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

The SRAM inputs need about 0.9 ns of hold at the slow corner. With balanced clocks
several hundred SRAM inputs would miss hold, so the SRAM clock pins are taken
about 0.75 ns ahead of the register leaves.
