Karnali-BDM interface
=====================

Karnali-BDM takes 12-bit complex samples at 40 Msps, searches each TDMA slot for a
PCM/FM burst, estimates its carrier, timing and modulation index, and delivers one
6-bit log-likelihood ratio (LLR) per data bit on a valid/ready stream. A host sets it
up and reads its status through a request/acknowledge register port on its own
clock. This note gives what is seen at the ports and registers, so that the block can
be verified from it alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 16 55

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_core
     - in
     - 1
     -
     - Core clock, 120 MHz
   * - clk_cfg
     - in
     - 1
     -
     - Register port clock, 25 MHz, asynchronous to clk_core
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
   * - rst_cfg_n
     - in
     - 1
     - async
     - Register port reset, active low
   * - smp_i, smp_q
     - in
     - 12 each
     - clk_core
     - Sample, two's complement
   * - smp_valid
     - in
     - 1
     - clk_core
     - smp_i and smp_q hold a sample in this cycle
   * - slot_strobe
     - in
     - 1
     - clk_core
     - One-cycle pulse that starts a slot
   * - llr_data
     - out
     - 48
     - clk_core
     - Eight LLR lanes, lane n in bits 6n+5:6n
   * - llr_valid
     - out
     - 1
     - clk_core
     - llr_data and llr_last hold a beat
   * - llr_last
     - out
     - 1
     - clk_core
     - The beat is the last of its burst
   * - llr_ready
     - in
     - 1
     - clk_core
     - The decoder takes the beat at this edge
   * - cfg_req
     - in
     - 1
     - clk_cfg
     - Access request
   * - cfg_we
     - in
     - 1
     - clk_cfg
     - 1 for a write, 0 for a read
   * - cfg_addr
     - in
     - 6
     - clk_cfg
     - Word address
   * - cfg_wdata
     - in
     - 32
     - clk_cfg
     - Write data
   * - cfg_ack
     - out
     - 1
     - clk_cfg
     - Access acknowledge
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - Read data, valid while cfg_ack is high
   * - scan_mode
     - in
     - 1
     - static
     - Test mode
   * - scan_en
     - in
     - 1
     - static per mode
     - Scan shift enable
   * - scan_in
     - in
     - 8
     - shift clocks
     - Chain inputs, [6:0] on clk_core, [7] on clk_cfg
   * - scan_out
     - out
     - 8
     - shift clocks
     - Chain outputs, same split

Every input except llr_ready is taken into a flop at the first rising edge of its
clock, and every output comes straight from a flop. llr_ready is used unregistered.

Samples and slots
-----------------

A sample is present in every clk_core cycle in which smp_valid is high. The block
relies only on at least two idle cycles between two samples, so it works at 40 Msps
with clk_core at 120 MHz. The testbench drives smp_valid in every third cycle.

A slot starts with slot_strobe. The sample in the strobe's cycle is slot sample 0,
the next sample is slot sample 1, and so on. A strobe in a cycle without a sample makes
the next sample slot sample 0. Strobes are ignored while CONTROL.enable is 0. The slot
has no fixed length, so the next strobe starts the next slot.

Each strobe opens one search window for the burst that follows it. The window starts
at slot sample SEARCH_OFFSET and holds SEARCH_LENGTH samples. The search index counts
samples from the window's first sample, which has index 0, modulo 4096, and keeps
counting after the window has closed until the next window opens. SEARCH_OFFSET,
SEARCH_LENGTH and CONTROL.enable are sampled with the strobe, so a write to them
affects the next slot. The smallest effective SEARCH_OFFSET is 4 samples, and this is
also the minimum lead from the strobe to the first preamble sample.

A burst is found when its whole preamble lies in the window, together with the samples
that peak confirmation needs after the correlation maximum (see the peak search
section of the specification). A preamble that starts at a search's first sample can be
confirmed at the search's first entry, which places it one sample earlier; the estimator
then takes that earlier sample, which the search did not capture, as zero, so the
estimates depend only on the window's samples. Once a burst is found the search stops. The estimates
are taken from the preamble, the sync word is correlated, and tracking starts at the
first data sample. The next strobe may come before the burst ends, so the next
window can open during the previous burst's last data bits.

Burst format
------------

A burst is sent least significant bit first and has three fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Content
   * - Preamble
     - 64
     - 64'hB1F3_6A0C_D94E_2758
   * - Sync word
     - 16
     - 16'hEB90
   * - Data
     - 8 to 944
     - DATA_BEATS + 1 beats of 8 bits

Bit 0 of each constant is the first on air. The modulation is binary CPFSK with a
rectangular frequency pulse and index h near 0.7, four samples per bit, and a 1 bit
raises the frequency.

Hand-off latency
----------------

The hand-off is the load of the estimates into the tracking loops. It is counted from
the clk_core cycle in which the last sample of the winning sync candidate is at the
ports to the cycle in which the estimates are loaded. The count depends only on the
winning candidate d (in samples, relative to the predicted sync position):

.. list-table::
   :header-rows: 1

   * - Candidate d
     - Hand-off cycles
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

The count of each burst is readable in LAST_HANDOFF and never exceeds 32 with samples
three cycles apart. With samples further apart the count is 16 plus the cycles from the
winning candidate's last sample to the late candidate's, saturated at 63. Release 2.0
shortens every count by three cycles, because the part of the hand-off phase that
depends on the estimate alone is formed before the last sync-word sample. LAST_HANDOFF
keeps its fields and their meaning, so only a host that checks the count against a
table needs the new column.

LLR stream
----------

Each burst gives DATA_BEATS + 1 beats, where DATA_BEATS is the value copied when the
burst was found. A beat holds eight consecutive data bits. Lane 0 (bits 5:0) is the
earliest bit and lane 7 (bits 47:42) the latest. llr_last is high on the last beat of
each burst and low on every other beat. Bursts come out in the order they were found,
and the beats of one burst are never interleaved with another's.

A beat is transferred at a rising edge of clk_core where llr_valid and llr_ready are
both high. Once llr_valid is high it stays high, and llr_data and llr_last stay
unchanged, until the beat is transferred. llr_valid does not wait for llr_ready.
llr_ready may change in any cycle, including every cycle, and every beat is
transferred exactly once and in order whatever the pattern. A long stall holds the
detector and, in the end, the banks (see Bank states below).

Each lane value is a 6-bit two's complement number. A positive value means that bit 0
is the more likely. The detector's 12-bit soft value L is scaled by LLR_SCALE (S, an
unsigned 8-bit value) and divided by 64:

   lane = saturate(round_half_even(L * S / 64), -31, +31)

The product is exact. Rounding is to the nearest integer, and a remainder of exactly
one half rounds to the even neighbour (L * S = 96 gives 2, 160 gives 2, -96 gives -2,
-160 gives -2, 224 gives 4). The result is then limited to -31 and +31, so the code
-32 (6'b100000) never appears.

Register port
-------------

The host makes one access at a time with a four-phase handshake on clk_cfg:

1. The host sets cfg_we, cfg_addr and, for a write, cfg_wdata, and raises cfg_req.
   It holds all four stable while cfg_req is high.
2. The block raises cfg_ack when the access has been done in the clk_core register
   file. For a read, cfg_rdata holds the value from then on while cfg_ack is high.
3. The host lowers cfg_req after it has seen cfg_ack high.
4. The block lowers cfg_ack. It is low from the second clk_cfg cycle after the first
   cycle in which cfg_req is low. The host may raise cfg_req for the next access once
   it has seen cfg_ack low.

With clk_core at 120 MHz, cfg_ack rises at the fifth or sixth rising edge of clk_cfg
after the host raises cfg_req. The host must wait for cfg_ack rather than count
cycles. A request raised while the previous access is still completing inside the
block is held off until it is done.

The access is performed in one clk_core cycle, the core's access cycle. A write
changes the register at the end of that cycle. A read returns the value of the
register in that cycle, so a counter read while it counts returns a snapshot, and a
counter step in the access cycle itself is not yet seen. A write returns in cfg_rdata
the register's value before the write.

Register map
------------

Addresses are word addresses on cfg_addr. Unlisted bits and unlisted addresses read
0. Writes to read-only or unlisted addresses are ignored, and so are the write-data
bits of unlisted fields. BURST_COUNT wraps. From release 2.3, DROP_COUNT, MISS_COUNT and
REJECT_COUNT stop at 0xFFFF, and STATUS[5] is set by an event that finds its counter at
0xFFFF. In release 2.2 and earlier these three counters wrap too, and STATUS[5] reads 0.

.. list-table::
   :header-rows: 1
   :widths: 7 16 6 12 59

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4B424431
     - Constant
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] enable. Slot strobes are ignored while 0.
   * - 0x02
     - SEARCH_OFFSET
     - RW
     - 16
     - [11:0] slot sample at which the window opens. Values below 4 act as 4.
   * - 0x03
     - SEARCH_LENGTH
     - RW
     - 1024
     - [11:0] window length in samples. 0 acts as 1.
   * - 0x04
     - DATA_BEATS
     - RW
     - 117
     - [6:0] data beats minus one. Values above 117 act as 117.
   * - 0x05
     - PEAK_THRESHOLD
     - RW
     - 44
     - [7:0] peak detection threshold (see the peak search section)
   * - 0x06
     - SYNC_THRESHOLD
     - RW
     - 36
     - [7:0] sync word acceptance threshold (see the sync correlator section)
   * - 0x07
     - LLR_SCALE
     - RW
     - 16
     - [7:0] LLR scale S, in units of 1/64
   * - 0x08
     - LOOP_GAINS
     - RW
     - 0x6FC
     - [3:0] carrier proportional shift, [7:4] carrier integral shift,
       [11:8] timing shift (see the tracking section)
   * - 0x10
     - STATUS
     - RO
     - 0
     - [1:0] bank 0 state, [3:2] bank 1 state, [4] searching, [5] count saturated
       (release 2.3)
   * - 0x11
     - BURST_COUNT
     - RO
     - 0
     - [15:0] bursts handed to the detector
   * - 0x12
     - DROP_COUNT
     - RO
     - 0
     - [15:0] windows not opened because no bank was free, up to 0xFFFF (release 2.3)
   * - 0x13
     - MISS_COUNT
     - RO
     - 0
     - [15:0] windows closed without a burst, up to 0xFFFF (release 2.3)
   * - 0x14
     - REJECT_COUNT
     - RO
     - 0
     - [15:0] sync word rejections, up to 0xFFFF (release 2.3)
   * - 0x15
     - LAST_HANDOFF
     - RO
     - 0
     - [5:0] hand-off cycles, [9:8] candidate d (two's complement), [15:12] bin
   * - 0x16
     - LAST_FREQ
     - RO
     - 0
     - [19:0] carrier frequency estimate, signed, 40e6/2^24 Hz per step
   * - 0x17
     - LAST_INDEX
     - RO
     - 0
     - [15:0] modulation index estimate
   * - 0x18
     - LAST_TIMING
     - RO
     - 0
     - [10:0] timing estimate, signed, 1/256 sample
   * - 0x19
     - COLLISION
     - RO
     - 0
     - [0] burst buffer collision seen since reset
   * - 0x30
     - MBIST_CONTROL
     - WO
     - 0
     - [0] start: a write with bit 0 set requests a memory self-test (section Memory
       self-test). Reads 0. From release 3.0; unlisted in earlier releases.
   * - 0x31
     - MBIST_STATUS
     - RO
     - 0
     - [0] busy, [1] done, [2] refused, [3] pass, [10:4] fail flag of macro m in bit 4 + m
       (m = 0 to 3 u_bb0 to u_bb3, 4 to 6 u_mb0 to u_mb2). From release 3.0.
   * - 0x32
     - MBIST_FAIL
     - RO
     - 0
     - First failing compare of the last test: [31] valid, [17:15] macro m, [14:12] March
       element, [11:9] background, [8:0] address. From release 3.0.

Reads return the bits as written, and the limits given above apply where the value is
used. LAST_HANDOFF, LAST_FREQ, LAST_INDEX and LAST_TIMING load together at each hand-off
and describe the last burst handed to the tracking loops. STATUS[4] is high while a
window is open and its search is running.

STATUS[5] rises at the clock edge of the first event that arrives at DROP_COUNT,
MISS_COUNT or REJECT_COUNT while that counter holds 0xFFFF. The event that takes a counter
from 0xFFFE to 0xFFFF does not set it. Only rst_core_n clears it, so a host that reads 1
knows that at least one of the three counts is short, and which by the counters at 0xFFFF.
A read returns the registers of the core's access cycle, so an event in that cycle shows
in the next read.

PEAK_THRESHOLD, SYNC_THRESHOLD, LLR_SCALE and LOOP_GAINS are used live. A write to
them takes effect from the cycle after the core's access cycle, so it should be made
while STATUS reads 0.

Memory self-test
----------------

From release 3.0 the seven SRAMs have a built-in self-test (March C- with the solid and
stripe backgrounds, at speed on clk_core; the specification, section Memory self-test,
gives the algorithm and the fault classes that it finds and does not find). A host or a
tester runs it through the register port:

1. Bring the block to idle: write 0 to CONTROL, and wait until STATUS reads 0 in bits 4:0
   (no search, both banks free) and any burst in flight has left on the LLR stream.
   A window that a slot strobe armed before CONTROL.enable fell still opens at
   SEARCH_OFFSET, so wait at least SEARCH_OFFSET + SEARCH_LENGTH + 64 samples after the last
   strobe, or reset the core.
2. Write 1 to MBIST_CONTROL (0x30).
3. Read MBIST_STATUS (0x31). busy = 1: the test runs. refused = 1 with busy = 0: the start
   was refused (a test was running, CONTROL.enable was 1, a window was pending or open, a
   bank was not free, the detector or LLR output still held a burst, or their clocks were
   still in their last cycles of use); nothing else changed, and the host may try again.
   refused tells of the last start request and stays set until a start is taken.
4. Poll MBIST_STATUS until busy = 0. Then done = 1 means that the test ran to its end. A
   test takes 30,752 clk_core cycles (256.3 us at 120 MHz) from the core cycle of the start
   write; polling faster does not slow it. busy = 0 with done = 0 means that no test ran or
   that rst_core_n stopped it: start again from step 1.
5. pass = 1: every macro passed. Otherwise bits 10:4 name each failing macro, and
   MBIST_FAIL the first failing compare: macro, March element (0 to 5), background (0
   solid, k the stripe of bit k-1 of the bit index) and word address.

While a test runs, writes to CONTROL are ignored, slot strobes are ignored (CONTROL.enable
is 0), samples are not taken and llr_valid stays low. All other registers read and write
as usual. rst_core_n stops a test and clears its results, and the SRAMs then hold
undefined data, as after power-up; the function needs no initial content. After a test
the function runs as before: write CONTROL to 1 and strobe slots.

The test does not cover the macros' functional inputs behind their BIST multiplexers, the
bit masks or data retention; a chip's production test adds a functional pattern for them
(integration notes, section Memory self-test).

Bank states
-----------

The burst buffer has two banks. Each is in one of four states:

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - free
     - No burst
   * - 1
     - filling
     - Given to a search, then written by the tracking loops
   * - 2
     - full
     - The whole burst is written and waits for the detector
   * - 3
     - reading
     - The detector works on it

The transitions are:

- free to filling when a window opens. The search takes bank 0 if it is free, else
  bank 1. The choice is made in the cycle after slot sample SEARCH_OFFSET - 1 is
  taken. If neither bank is free then, the window is not opened, the slot's burst is
  dropped and DROP_COUNT steps.
- filling to free when the window closes without a burst (MISS_COUNT steps), and
  when the sync word is rejected after the window has closed (REJECT_COUNT steps,
  MISS_COUNT does not).
- filling to full when the last data word of the burst is written.
- full to reading when the detector is idle. BURST_COUNT steps then.
- reading to free when the detector has produced its last bit.

When the sync word is rejected (REJECT_COUNT steps) while the window is still open,
the search resumes in the same bank. The rejection comes six cycles after the port cycle
of the late candidate's last sample; the burst buffer captures again from the first
sample at the port in the cycle of the rejection or later, the correlator bank takes
samples again from the first one at the port after that cycle, and the correlator's
start-up blanking applies again. A window closes 64 clk_core cycles after its last
sample, so that a peak still in the correlator pipeline is counted. A burst is found
in a bank, not in a register write. DATA_BEATS is copied into that bank when its burst
is found, and the tracking loops, the bank swap and the detector use only that copy.

The detector releases its bank only when llr_output has taken every bit, so the
decoder holding llr_ready low keeps the bank in the reading state. Section Full load
gives the time to that release and the search lead that it allows.

Full load
---------

The bank release time D runs from the clk_core cycle in which a burst's last data
sample is at the ports to the cycle in which its bank becomes free. For a burst of 944
data bits with llr_ready always high, the reference model bounds D by 9,036 cycles, and
the largest lead below rests on that bound. The top-level testbench measures 8,604
cycles from the last data sample of such a burst to its last beat.

With maximum-length bursts in consecutive slots, each window opens while the previous
burst still fills its bank, so it needs the bank of the burst before that. No burst is
dropped while

   D + S + 3L <= 12,288 cycles

where L is the lead in samples from the window's first sample (slot sample
SEARCH_OFFSET) to the first preamble sample, and S is the number of cycles by which
llr_ready low delays the release of that bank.

.. list-table::
   :header-rows: 1

   * - Release
     - D at 944 bits without stall
     - Largest lead with llr_ready always high
   * - 2.0
     - at most 9,036 cycles (model bound)
     - 1,084 samples
   * - 1.1
     - about 5,900 cycles
     - about 2,100 samples

Below the largest lead the remaining cycles are shared between 3L and S, 3,252 cycles
in all with release 2.0. Past the rule the window that needs the bank finds none free,
so its burst is dropped and DROP_COUNT steps, and at a steady lead one burst in three
is dropped. This is a change of release 2.0: a full-load setting that placed the
preamble 1,400 samples into the window passed with release 1.1 and drops bursts with
release 2.0.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Events
     - Outcome
   * - Register write while a burst is in flight
     - The burst keeps the DATA_BEATS copy taken when it was found. Window settings
       apply from the next strobe. The live registers apply at once. LLR_SCALE applies
       lane by lane, so a beat can hold lanes of the old value followed by lanes of the
       new one.
   * - Counter read while it steps
     - Snapshot at the core's access cycle
   * - Bank swap during a register access
     - Independent. STATUS shows the states in the core's access cycle.
   * - Burst found with no free bank
     - Cannot happen, because a window opens only with a free bank
   * - Strobe while a window is open
     - The strobe's own sample still belongs to the open window. The window closes as
       a miss at once, without the 64-cycle wait, and a peak not yet accepted is
       dropped (MISS_COUNT steps, and its bank is free for the new slot's window). The
       new slot starts.
   * - Strobe before the previous slot's window has opened
     - The earlier slot is given up without a count and the new slot starts
   * - Strobe after a peak but before the hand-off or rejection
     - The strobe is ignored. Slots this short are outside the burst format.
   * - Strobe while a found burst is tracked
     - The burst continues in its bank and the new slot starts normally
   * - Bank released in the cycle in which a window opens
     - The bank counts as free only from the next cycle
   * - Two burst buffer requests to one bank in one cycle
     - Outside the schedule. The capture write wins over the estimator read, which
       wins over the tracking write, which wins over the detector read. The others
       are lost and COLLISION[0] is set.

A strobe acts in the cycle after its port cycle: one at the port 10 or more cycles after
the port cycle of the confirming entry's sample (specification, Peak search) is after the
peak, and one in the cycle of the hand-off or of the rejection, or later, starts the new
slot.

Resets
------

Each reset is asynchronous in assertion and synchronous in release, through a
two-flop synchronizer in its own domain. Either can be applied alone, or both together.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum low time
     - Clears
   * - rst_core_n
     - 24 clk_core cycles (200 ns), and 3 clk_cfg cycles unless rst_cfg_n is low as
       well
     - Every clk_core register with a reset: the register file (back to its reset
       values), counters, bank states (both free), slot and search state, every
       unit's control state, the LLR output (llr_valid low) and the core side of the
       register handshake
   * - rst_cfg_n
     - 4 clk_cfg cycles (160 ns)
     - The clk_cfg side of the register handshake (cfg_ack low). cfg_rdata is not
       cleared but has no meaning while cfg_ack is low.

The minimum lengths make sure that the other domain has seen the reset's effect on
the handshake before the release. A shorter rst_core_n could let the core repeat a
read while the clk_cfg side is still sampling the first result.

While clk_core logic is in reset no sample is taken, no strobe is seen, llr_valid is
low and no register request is acknowledged. The one exception is an acknowledge that
was already on its way to clk_cfg when rst_core_n fell. It can still raise cfg_ack up
to the third rising edge of clk_cfg after the fall. Inputs are taken again from the
fourth rising edge of clk_core after rst_core_n rises, and inputs before that may be
ignored. A slot whose strobe came before the reset is not served, and beats not yet
transferred are lost. The SRAM contents are kept but are never used again.

While the clk_cfg side is in reset cfg_ack is low and cfg_req is not looked at. A
request is taken from the fourth rising edge of clk_cfg after rst_cfg_n rises, so the
host may raise cfg_req in any cycle after the release.

An access in flight meets a reset as follows:

- rst_cfg_n during an access: the host sees no acknowledge. If the core had already
  taken the request, the access is done once in the register file, otherwise not at
  all. A request still high after the release starts the access again from the
  beginning and completes normally. A request that is high when rst_cfg_n rises is a
  new access, even if the host saw cfg_ack before the reset, and the host holds cfg_req
  until it sees cfg_ack again.
- rst_core_n during an access: the clk_cfg side keeps waiting, and the core takes the
  request after its release, so the host always gets cfg_ack. A write lands after
  the release if the reset fell before the core's access cycle. If the acknowledge
  had already passed to the clk_cfg side when the reset fell, the write was cleared by
  the reset and the register holds its reset value. In between either outcome can
  occur. A read returns either the value before the reset or the value after it,
  never a mix of the two.

The address, write data, write enable and read data registers of both sides have no
reset and load only when an access starts, so a reset of one side never changes a
value that the other side is sampling.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - 0
     - 0
     - clk_core 120 MHz, clk_cfg 25 MHz
   * - shift
     - 1
     - 1
     - both 25 MHz

In scan_mode the reset pins drive their domains directly, bypassing the
synchronizers, and the SRAM enables are held off. scan_en opens every clock gate.
Chains 0 to 6 (scan_in[6:0], scan_out[6:0]) run on clk_core and chain 7 on clk_cfg,
so no chain crosses a clock domain. The chains are stitched in the layout flow, and
the RTL drives scan_out with 0.
