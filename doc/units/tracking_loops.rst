Tracking loops
--------------

tracking_loops takes the data field of a burst from the delayed sample stream, removes
the carrier with an NCO, places two samples per bit with a cubic Farrow interpolator and
writes them, rounded to 8 bits, into the write bank of the burst buffer. A second-order
carrier loop and a first-order timing loop follow the residual phase, frequency and
timing errors that the hand-off leaves. Both loops are decision-directed on the phase
grid of h = 7/10 and work on angles that a CORDIC takes from the output samples.

The bit-exact reference is ``tracking.track`` in the model. It takes the 12-bit window
samples indexed by search index, the hand-off values, the number of data beats and the
LOOP_GAINS value, and returns the 8 x beats words in address order. The samples must run
past search index 4095 without wrapping when a burst does, and the first data sample
(handoff_start) must lie below 4096 in that index.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - sample_valid
     - in
     - 1
     - delayed_i, delayed_q and sample_index hold a new sample (at most one in three cycles)
   * - sample_index
     - in
     - 12
     - search index of the delayed sample
   * - delayed_i, delayed_q
     - in
     - 12
     - full-precision sample from the 16-sample delay line of sample_input
   * - handoff_load
     - in
     - 1
     - one-cycle pulse, loads the hand-off values and starts the burst
   * - handoff_phase
     - in
     - 16
     - carrier phase to remove at the first data sample, 65536 = 2 pi
   * - handoff_freq
     - in
     - 20
     - carrier frequency, signed, 2 pi / 2^24 rad per sample
   * - handoff_start, handoff_fraction
     - in
     - 12, 8
     - first data sample at search index handoff_start + handoff_fraction / 256 (fraction signed)
   * - data_beats
     - in
     - 7
     - data beats minus one of this burst
   * - cfg_loop_gains
     - in
     - 12
     - LOOP_GAINS register
   * - track_write, track_address, track_data
     - out
     - 1, 10, 32
     - word write into the write bank, one cycle, registered
   * - tracking_done
     - out
     - 1
     - one-cycle pulse in the cycle after the last word write

The unit registers unit_enable on the free clock and gates its own clock with one
clock_gate whose test enable is scan_en. Everything else runs on the gated clock, so
handoff_load must come while the enable register is set and the enable must stay set
until tracking_done. data_beats, cfg_loop_gains and the hand-off values are taken at
handoff_load and held for the burst.

Word k (k = 0 to 8 x (data_beats + 1) - 1) holds bit k of the data field as
{Q1, I1, Q0, I0}, with sample 0 at t = kT and sample 1 at t = kT + T/2 after the first
data sample. Words are written in address order, at least two sample events apart.

Sample events
~~~~~~~~~~~~~

Every delayed sample is an event. The cycle after sample_valid is step 0 and the two
cycles after it are steps 1 and 2. Every pipeline stage does the work for one output
sample in the three steps of one event, and a stage reads the registers that its
upstream stage wrote in the previous event. The output words and the loop states
therefore depend only on the sample values and never on the spacing of the samples, as
long as sample_valid comes at most once every three cycles. The model follows the same
events.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Event
     - Work for output sample m
   * - E0
     - decide whether the event fires, the three Horner steps, next position and countdown
   * - E1
     - sine and cosine of the NCO phase, NCO phase step
   * - E2
     - complex multiply and rounding to 10 bits
   * - E3
     - saturation to 8 bits, word write (odd m), octant fold, CORDIC iterations 0 and 1
   * - E4, E5
     - CORDIC iterations 2 to 4 and 5 to 7
   * - E6
     - angle, phase step from the previous output sample
   * - E7
     - phase and timing detectors, loop filter update

A word is written in step 1 of event E3 of its odd sample. A detector result of E7 is
used by the first NCO step (E1) or position step (E0) in a later event, so at two
events per output sample the first output sample that it moves is m + 5. Because the
pipeline advances only on samples, tracking_done comes three sample events after the
Farrow event of the last output sample, about four samples after the last data sample
left the delay line. The unit relies on the sample stream continuing that long.

Start-up
~~~~~~~~

handoff_load clears the loop states and loads:

- the NCO phase P = handoff_phase x 2^8 (24 bits) and the frequency word f = handoff_freq,
- the timing fraction mu = handoff_fraction x 2^8 (16 bits unsigned, the bit pattern of
  the signed fraction), the timing step to 0 and the countdown to 0,
- the first event index, handoff_start - s + 2 (12 bits, wrapping), where s is 1 for a
  negative fraction and 0 otherwise.

The first output sample (m = 0) is taken in the event whose sample_index equals the
first event index. Its window holds the samples at search indices b - 1 to b + 2 with
b = handoff_start - s, and mu / 65536 = handoff_fraction / 256 + s places it at the
first data sample. handoff_load must therefore come no later than the cycle in which
the sample at b + 2 leaves the delay line. With the hand-off latency of 16 to 22 cycles
the margin is about six samples. A later hand-off is not detected, and the unit would
wait for the index to come round again.

Interpolator
~~~~~~~~~~~~

Each rail is a cubic Lagrange interpolator in Farrow form on the window
x(-1), x(0), x(1), x(2) with u = mu[15:8] (the fraction truncated to 8 bits):

.. code-block:: text

   d3 = x(2) - x(-1) + 3 (x(0) - x(1))          |d3| <= 16380
   d2 = x(-1) - 2 x(0) + x(1)                   |3 d2| <= 24570
   d1 = 6 x(1) - 2 x(-1) - 3 x(0) - x(2)        |d1| <= 24576
   h1 = floor(u d3 / 256) + 3 d2                |h1| <= 24570
   h2 = floor(u h1 / 256) + d1                  |h2| <= 27642
   h3 = floor(u h2 / 256) + 6 x(0)              |h3| <= 15360
   y  = floor(h3 / 4)                           13 bits signed, |y| <= 3840

so y is 1.5 times the interpolated sample. The bounds hold for every 12-bit window and
every u, and no step saturates. Each rail has one multiplier-accumulator of 16 x 8 bits
plus the addend shifted by 8, which forms h1, h2 and h3 in steps 0, 1 and 2 of the event
that fires. The window and u hold until the end of step 2, so the addends 3 d2, d1 and
6 x(0) are taken straight from the window. Only d3 is registered, when the sample
arrives, because it feeds the multiplier at the start of step 0.

y is ready at the end of E0 and passes to the derotator's input register at the end of
E1. The second register is needed because after a countdown-1 event the next sample's y
is ready at the end of E1, while the derotator still reads this one in E2. Both rails
then use their multipliers in every step of two events in a row.

Positions advance in 1/65536 sample. In E0 of each output sample

.. code-block:: text

   total = mu + 2 x 65536 + step        (step in [-32767, 32767])
   countdown = total[17:16]             (1, 2 or 3)
   mu = total[15:0]

and the next output sample is taken countdown events later. The timing step is cleared
once used, unless the timing loop writes a new one in the same event.

NCO and derotator
~~~~~~~~~~~~~~~~~

The phase accumulator P has 24 bits (2 pi / 2^24). In E1 of every output sample it
gives p = P[23:16] to the table and then advances by

.. code-block:: text

   P = (P + 2 f + 2 nu + kick) mod 2^24

where nu and kick come from the carrier loop and the kick is cleared once used, unless
the carrier loop writes a new one in the same event. The step of two samples is the
nominal spacing of the output samples. The timing step is not applied to the phase,
and the carrier loop takes up the small phase change that it causes.

The table holds T(j) = round(341 sin(2 pi (j + 0.5) / 256)) for j = 0 to 63. The sine of
index p is T(j) with j = p[5:0], or T(63 - j) where p[6] is set, negated where p[7] is
set. The cosine is the sine of p + 64. The half-step offset makes the table round the
phase to the nearest of 256 steps and keeps its values symmetric. One table is shared:
the sine is read in step 1 and the cosine in step 2.

The derotator computes, with c and s the cosine and sine of p,

.. code-block:: text

   I = sat8(floor((y_i c + y_q s + 4096) / 8192))
   Q = sat8(floor((y_q c - y_i s + 4096) / 8192))

where sat8 saturates to [-128, 127]. The values before saturation are kept as 10-bit
signed numbers, whose magnitude never exceeds 320. The gain from the input to the output is
1.5 x 341 / 8192 = 0.0624, so a sample of amplitude 1024 gives 63.9. The output
saturates only near the full scale of the input (127.5 / 0.0624 = 2040).

Derotator schedule
~~~~~~~~~~~~~~~~~~

We form the complex product from three real products instead of four, on one
multiplier-accumulator that works in all three steps of event E2:

.. code-block:: text

   k1 = (y_i + y_q) c
   Q  = k1 + y_i (-s - c)  = y_q c - y_i s
   I  = k1 + y_q (s - c)   = y_i c + y_q s

The identity is exact in integers, so the rounded and saturated words are those of the
four-product form above. The NCO registers c, -s - c and s - c at the end of E1, so no
adder sits between its registers and the multiplier on the c side.

.. list-table::
   :header-rows: 1
   :widths: 12 36 20 32

   * - Step of E2
     - Product
     - Added to
     - Result at the end of the step
   * - 0
     - (y_i + y_q) x c
     - accumulator (4096)
     - accumulator
   * - 1
     - y_i x (-s - c)
     - accumulator
     - Q before saturation, sum[22:13]
   * - 2
     - y_q x (s - c)
     - accumulator
     - I before saturation, sum[22:13], and 4096 into the accumulator

The multiplier takes a 14-bit signed operand (y_i + y_q, y_i or y_q) and a 10-bit signed
one (c, -s - c or s - c). Over the table, abs(s) + abs(c) is at most 482, so the 10 bits
hold both sums. The sums are kept modulo 2^23. This is exact because the true values
lie within plus or minus 2^22 even for 13-bit inputs at full scale, and only bits 22 to
13 are used. The rounding constant is written into the accumulator in step 2 of every event, so the
adder never needs a multiplexer. The accumulator has no reset, but a valid sample reaches
the derotator only after two events of its own, and each has a step 2.

I and Q are both ready at the end of E2, as in release 1.1, so the derotator's latency is
one event and the word writes and the angle pipeline keep their timing. After a
countdown-1 event the interpolator and the NCO load the next sample's operands at the end
of step 2 of E2, which is after the derotator's last read of them.

Angle and phase steps
~~~~~~~~~~~~~~~~~~~~~

The detectors work on angles in units of pi/320 (640 to a turn), so that the h = 7/10
grid of pi/10 is 32 units and half the phase step of a bit, 7 pi / 40, is 112 units.
The angle of (I, Q) is taken by CORDIC vectoring:

- fold to the first octant: a = max(abs(I), abs(Q)), b = min(abs(I), abs(Q)),
  remembering the signs and whether the two were swapped,
- x = 8 a, y = 8 b (14 bits signed), z = 0 (13 bits signed, 1/16 unit),
- eight iterations i = 0 to 7: where y >= 0, x += y >> i, y -= x >> i, z += A(i), else the
  opposite signs, with arithmetic shifts and A = 1280, 756, 399, 203, 102, 51, 25, 13,
- octant angle o = clamp(floor((z + 8) / 16), 0, 80),
- unfold: theta = K - o or K + o, with K in {0, 160, 320, 480, 640} from the three flags,
  and 640 taken as 0.

Each output sample then gets its phase step from the previous one,
D(m) = wrap(theta(m) - theta(m - 1)) in [-320, 319], where wrap adds or subtracts 640.

Carrier loop
~~~~~~~~~~~~

The carrier detector runs at the middle sample of every bit from bit 1 on (odd m >= 3).
With theta_s the angle of the bit start, D_f = D(m) the step into the middle sample
and D_b = D(m - 1) the step from the previous middle sample, and g(D) = +112 for D >= 0
and -112 otherwise,

.. code-block:: text

   offset = (D_f - g(D_f)) - (D_b - g(D_b))               (12 bits signed)
   e = (theta_s + 32 k + floor(offset / 4)) mod 64, as a signed 6-bit value

where k is the parity of the bit index. The bit start of bit k lies on an odd or even
multiple of pi/10 as k is odd or even, so e is the distance to the nearest grid point
of its parity (plus or minus 18 degrees). The start sample carries half the weight and
the two middle samples, with their known slope removed, a quarter each. This halves the
noise variance of a single-sample detector and avoids the interpolation error that a
fractional timing leaves at the bends of the phase path.

The loop filter, with Kp = LOOP_GAINS[3:0] and Ki = LOOP_GAINS[7:4]:

.. code-block:: text

   nu   = sat(nu + e x 2^(16 - Ki), -2^19, 2^19 - 1)     (frequency word units)
   kick = e x 2^(16 - Kp)                               (22 bits signed, phase units)

One detector unit is 2 pi/640, or 26214.4 phase units, so the proportional gain per bit
is 2.5 / 2^Kp and the integral gain per bit 10 / 2^Ki (nu acts four times per bit).

Timing loop
~~~~~~~~~~~

The timing detector runs at the start sample of every bit from bit 1 on (even m >= 2).
With D_1 = D(m - 1) and D_2 = D(m) the two half-bit steps of the previous bit,

.. code-block:: text

   e_t = clamp(D_1 - D_2, -64, 63)    where D_1 + D_2 >= 0
   e_t = clamp(D_2 - D_1, -64, 63)    otherwise
   step = sat(-floor(e_t x 2^12 / 2^Kt), -32767, 32767)

with Kt = LOOP_GAINS[11:8]. With a late sampling error of epsilon bits the middle
sample moves off the midpoint of its neighbours by pi h epsilon where the bit changes,
so the mean of e_t is 224 epsilon units per bit (56 per sample) at h = 0.7 for random
data. The detector needs no decision on the phase grid and does not depend on h or on
the carrier phase. The gain per bit is 3.5 / 2^Kt. The loop is of first order, because
the stimulus and the down-converter share one sample clock.

Loop gains
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Field
     - Reset value
     - Gain per bit
     - Use
   * - LOOP_GAINS[3:0], Kp
     - 6
     - 0.039
     - carrier proportional shift
   * - LOOP_GAINS[7:4], Ki
     - 12
     - 0.0024
     - carrier integral shift
   * - LOOP_GAINS[11:8], Kt
     - 6
     - 0.055
     - timing shift

Larger shifts give narrower loops. The unit study below favours 0x6C6. With
Kp = 6 and Ki = 12 the carrier loop has a damping of about 0.4 and settles in about
200 bits. We chose the values from model runs at h = 0.7, 10 dB and error set A (see
below), five bursts each, counting the largest drift of the bit-start phase from its
starting grid point in grid steps of 36 degrees:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - LOOP_GAINS
     - largest drift per burst (grid steps)
   * - 0x593
     - 9.3, 26.7, 21.9, 11.2, 6.2
   * - 0x6A4
     - 7.0, 6.2, 0.3, 15.4, 1.4
   * - 0x6B5
     - 1.8, 2.4, 0.5, 0.6, 0.7
   * - 0x6C6
     - 0.8, 0.6, 0.7, 0.8, 0.8
   * - 0x6D6
     - 0.7, 0.6, 2.6, 0.8, 0.8
   * - 0x6D7
     - 0.8, 2.9, 0.5, 0.8, 0.7

A drift below one step is the pull-in of the initial phase error of 0.3 rad.

The whole-block cases, with hand-off values from the estimator and the sync
correlator, gave fewer bit errors with narrower carrier loops. Over the seven cases with bursts in
the testbench (11,160 data bits at 10 to 15 dB), 0x6C6 gave 82 bit errors and 0x6FC gave 22, so the
reset value of LOOP_GAINS is 0x6FC (Kp = 12, Ki = 15, Kt = 6).

Measured operating range
~~~~~~~~~~~~~~~~~~~~~~~~

All figures come from the model with LOOP_GAINS = 0x6C6, bursts of 944 data bits from
the channel model, a carrier offset of 50 kHz and a timing offset of 0.3 sample, and
hand-off values equal to the true values plus the errors given. Set A adds 0.3 rad,
3 kHz and 0.25 sample; set B adds -0.5 rad, -5 kHz and -0.4 sample. Bits are decided
from the output words by the sign of the two half-bit phase steps.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 18 18

   * - Es/N0 per sample
     - h
     - bit errors A
     - bit errors B
     - bits
     - note
   * - 6 dB
     - 0.65, 0.70, 0.75
     - 3, 2, 0
     - 4, 3, 2
     - 4720 each
     - below the range
   * - 8 dB
     - 0.65, 0.70, 0.75
     - 0, 0, 0
     - 0, 0, 0
     - 4720 each
     -
   * - 10 to 30 dB
     - 0.65, 0.70, 0.75
     - 0
     - 0
     - 4720 each
     - 10, 12, 15, 20, 30 dB

At h = 0.7 the timing settles to within a few hundredths of a sample of the true
position. Over the last 400 output samples of a burst the timing error was:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Es/N0 per sample
     - mean, set A
     - spread (rms), set A
     - spread (rms), set B
   * - 10 dB
     - -0.032
     - 0.094
     - 0.096
   * - 15 dB
     - -0.018
     - 0.067
     - 0.068
   * - 20 dB
     - -0.009
     - 0.042
     - 0.041
   * - 30 dB
     - 0.004
     - 0.016
     - 0.017

At 20 dB the bit-start phase error, averaged over 16 bits, stays within 3 degrees of
the grid after 56 to 271 bits (ten bursts of both sets). At 10 dB that average has a
noise of its own of about 3.5 degrees, so we give no settling time there. At 10 dB one
burst of five in set B moved by about one grid step (36 degrees) during the burst, and
none did at 15 dB and above. A residual frequency error of up to 10 kHz is pulled in without a
grid slip at 10 dB, 20 kHz costs one to three slips during the pull-in and 40 kHz
slips many times, although the phase-step decisions stay correct. Timing errors of
plus or minus 0.5 sample at the hand-off are pulled in without a slip.

On a clean signal (60 dB) the loops add less than 0.2 degrees rms to the phase error of
the output samples. The start samples of the bits keep a phase error of about 7 degrees
rms at a fractional timing of 0.3 sample and 8.5 degrees at 0.5 sample, with or without
the loops. This is the error of the cubic interpolator at the bends of the 1REC phase
path, while the middle samples stay within 0.5 to 0.7 degrees.

For h = 0.65 and 0.75 the bit starts leave the 7/10 grid by 0.05 pi per bit. The carrier
loop pulls the output toward the grid, so the phase of the output follows the h = 0.7
path with a lag and the residual error is larger than at h = 0.7. The phase-step
decisions were not affected in the runs above.

Verification
~~~~~~~~~~~~

The unit testbench in tests/unit/tracking drives the delayed samples, raises
handoff_load one cycle after the sample at handoff_start - 6 and compares every word,
its address and the single tracking_done pulse against the model. Each case runs
once with a sample every third cycle and once with random gaps of three to six cycles.

The testbench also counts the countdown-1 events, in which an output sample is taken in
the event right after the previous one, and checks their number against the model's.
These events keep both Farrow multipliers busy in every step of two events in a row, so
``run.sh`` fails when the three-cycle runs of a simulator hold none between them. The
cases below give 67 such events, 31 of them in quick_steps.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 14 10 36

   * - Case
     - h
     - Es/N0
     - LOOP_GAINS
     - words
     - purpose
   * - nominal
     - 0.70
     - 10 dB
     - 0x6C6
     - 944
     - longest burst at the lowest specified Es/N0
   * - low_index
     - 0.65
     - 15 dB
     - 0x6C6
     - 8
     - one beat, negative fraction
   * - high_index
     - 0.75
     - 30 dB
     - 0x5B4
     - 296
     - large carrier offset
   * - clipped
     - 0.70
     - 20 dB
     - 0x000
     - 96
     - input amplitude 2000 and the widest gains, so that the output, nu and the timing step saturate
   * - fast_gains
     - 0.70
     - 12 dB
     - 0xF21
     - 192
     - wide carrier loop, narrow timing loop
   * - index_wrap
     - 0.70
     - 15 dB
     - 0x6C6
     - 64
     - handoff_start = 4095 with a negative fraction, so the first event index wraps to 0
   * - quick_steps
     - 0.70
     - 10 dB
     - 0x2C6
     - 192
     - fast timing loop and a timing error of -0.45 sample, many countdown-1 events
   * - random_0 to random_5
     - 0.65 to 0.75
     - 6 to 40 dB
     - random
     - 8 to 160
     - random carrier, timing, errors, amplitude (400 to 2400) and burst position

All 26 runs match the model bit for bit in the event simulator and in Verilator, and
each case also passes in the event simulator from a random two-state start of the
unit. ``run.sh`` generates the vectors and runs all of them. A further 40 random cases
(``gen_vectors.py --seed 11 --random 40``) passed in the event simulator at both spacings.

In the block's synthesis (``make synth``, units kept apart) tracking_loops has 8,345
cells and 827 registers, buffers and ties aside. Release 1.1 had 9,763 cells and 1,048
registers in the same synthesis:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Change
     - Cells
     - Registers
     - Saved cells
   * - release 1.1
     - 9,763
     - 1,048
     -
   * - derotator on one multiplier-accumulator
     - 9,205
     - 1,009
     - 558
   * - three Horner steps in the firing event
     - 8,367
     - 827
     - 838
   * - accumulator preset, no addend multiplexer
     - 8,345
     - 827
     - 22
