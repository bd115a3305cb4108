Front end
---------

The front end takes the samples from the port, correlates their sign bits against the
preamble in N_BINS frequency bins and reports the first confirmed correlation peak of
each search. It consists of sample_input, correlator_bank and peak_search. Each unit
registers its own unit_enable and gates its clock with one clock_gate. The valid
strobes of the three units run on the free clock and are forced low while the unit is
off, so a result frozen in a gated register is never presented as new.

The bit-exact reference is ``frontend.search`` in the model. It takes the 12-bit window
samples with index 0 at search index 0 and returns the confirmed peak or nothing. An
optional ``first_index`` gives the search index of the first sample after a restart.

Sample input
~~~~~~~~~~~~

The input register loads smp_i and smp_q at the edge that ends a port cycle with
smp_valid high, provided that the enable register was set in that cycle.
sample_valid is high in the following cycle. The 16-entry delay line shifts at the
same edge, taking the old content of the input register, so it holds the 16 samples
before the one in the input register. Samples that arrive while the unit is off are
not taken and do not shift the line.

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Output
     - Width
     - Value
   * - sample_valid
     - 1
     - the input register holds a new sample (one cycle)
   * - sample_i, sample_q
     - 12
     - input register
   * - sample_round_i, sample_round_q
     - 8
     - r8 of the input register
   * - sign_i, sign_q
     - 1
     - bit 11 of the input register (1 = negative)
   * - delayed_i, delayed_q
     - 12
     - the sample 16 samples before the input register
   * - tap_round_i, tap_round_q
     - 8
     - r8 of the sample tap_select samples before the input register (0 = the input register)

The rounding is r8(x) = sat(floor((x + 8) / 16), -128, 127). Only 2040 to 2047 saturate.
The rounded outputs and the tap outputs are combinational from the registers and from
tap_select, so the user registers them.

Correlator bank
~~~~~~~~~~~~~~~

The bank takes a new entry {sign_i, sign_q} at the end of every cycle in which
sample_valid and search_sample are high and search_index is even. Entries are numbered
from the newest, which is entry 0. Tap j (j = 0 to 63) reads entry 2j, so for a newest
entry at search index e the taps hold the samples e, e - 4, ..., e - 252. The line
stores entries 0 to 126, because entry 127 would never reach a tap.

The reference of bin b at tap j is the complex sign of the preamble at preamble sample
n = 255 - 4j, rotated by the bin frequency word F = (2b - (N_BINS - 1)) x 10486. The
phase is computed exactly in units of 1/(80 x 2^24) turn:

  theta = (2^24 (28 S + 7 a s) + 80 F n) mod (80 x 2^24)

where n = 4k + s, a is the symbol of preamble bit k (+1 for a one) and S is the sum of
the symbols of bits 0 to k - 1. The reference real sign is negative for
1/4 < theta < 3/4 turn and the imaginary sign for theta > 1/2 turn, so a phase exactly
on an axis counts as positive. The model generates the table of all 23 frequency
indices (-11 to 11) into the bank RTL, and each bin picks its row.

Each bin forms 128 agreement bits per component. A bit is 1 when its term of
sign(x) conj(ref) is +1:

- real part: sign_i equal to the reference real sign, and sign_q equal to the reference
  imaginary sign, one bit each per tap;
- imaginary part: sign_q equal to the reference real sign, and sign_i different from
  the reference imaginary sign.

The correlation is 2 P - 128, where P is the number of ones (0 to 128). The values are
always even and lie in -128 to 128. Both are given as 9-bit two's complement in
corr_re_flat and corr_im_flat, bin b in bits 9b + 8 to 9b.

Each popcount is a carry-save tree in two register stages. The first stage counts
eight groups of 15 bits with 15:4 counters (eleven full adders, five adder levels) and
bits 120 to 126 with a 7:3 counter. Its register holds 36 bits, including bit 127. The
second stage compresses the nine partial counts with four levels of carry-save adders
and adds the last two rows and bit 127 as carry-in in one carry-propagate adder. The
output register holds P - 64, which is the correlation divided by two. We keep five
adder levels in a stage instead of three, because a synthesis for speed at the slow
corner closes the whole bank at a 3.05 ns period, and each further register stage
would cost about 50 flops per bin.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Bank output
     - Width
     - Value
   * - corr_valid
     - 1
     - one bank evaluation (one cycle)
   * - corr_first
     - 1
     - the newest entry is the first since a search_first
   * - corr_index
     - 12
     - search index e of the newest entry
   * - corr_re_flat, corr_im_flat
     - 9 N_BINS
     - correlation of bin b in bits 9b + 8 to 9b, bit 9b always 0

The bank has a fixed latency. corr_valid is high for one cycle, three cycles after the
sample_valid cycle of the newest entry, with corr_index = e. corr_first marks the first
entry taken at or after a search_first sample. When search_first falls on an odd
sample, the flag waits for the next entry. peak_search takes the restart from corr_first, so
it is aligned with the bank pipeline and needs no search_first of its own. The delay line and both register stages sit
behind the unit's clock gate and load only with their own valid bits, so they are still
while the bank is off and between entries.

Peak search
~~~~~~~~~~~

peak_search works on every bank output in three register stages. The first forms the
bin magnitudes, the second the maximum over the bins and the third updates the search
state.

- Magnitude of a bin: with R = abs(corr_re) / 2 and I = abs(corr_im) / 2, the magnitude
  is 2 max(R, I) + min(R, I). This equals max + min/2 in correlation units and is exact,
  because both values are even. It lies in 0 to 128, since abs(re) + abs(im) never
  exceeds 128.
- Maximum: the largest magnitude over the bins, with the lowest bin on a tie.
- Blanking: the output flagged by corr_first restarts the search and is itself ignored.
  The next 126 outputs are ignored as well, so the first output evaluated is the
  128th entry after the restart, when every tap holds a new entry.
- Noise estimate: an accumulator N restarts at (22 + floor(N_BINS / 2)) x 64 with each
  restart. This is 64 times the mean maximum on noise, which we measured as 24.8, 26.3
  and 28.5 for 6, 8 and 12 bins. Every evaluated output that is not above the limit
  updates it as N = N + M - floor(N / 64), where M is the maximum. N never exceeds
  8255, so it is held in 14 bits. It is frozen while a candidate is open.
- Limit: floor(N x PEAK_THRESHOLD / 1024), computed in the two cycles after each update
  of N. The next output is at least six cycles away, so it always sees the new limit.
  PEAK_THRESHOLD is read at that computation.
- Crossing: an evaluated output with M greater than the limit opens a candidate
  (bin, index and M).
- Confirmation: while the candidate is open, an output with a larger M replaces it and
  restarts the count. The candidate is confirmed by the second following output that
  does not exceed it. peak_found then pulses, and the search stays idle until the next
  restart.

The PEAK_THRESHOLD default is 44, which puts the limit at 2.75 times the noise mean
(71 at the starting estimate of eight bins). peak_found is high for one cycle, six
cycles after the sample_valid cycle of the confirming entry. peak_bin and peak_index (the
search index of the candidate's newest entry) load at the same edge and hold until the next confirmation. For a peak at entry e, with no
later output above it and samples three cycles apart, peak_found coincides with the
sample_valid of sample e + 6. With the peak at most one sample past the preamble's
last sample, the estimator therefore sees peak_found within seven samples of that
sample.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Peak output
     - Width
     - Value
   * - peak_found
     - 1
     - a peak is confirmed (one cycle)
   * - peak_bin
     - 4
     - bin of the candidate
   * - peak_index
     - 12
     - search index of the candidate's newest entry

The cycle counts below are taken from the port cycle t of a sample.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - sample at the port with smp_valid
     - t
   * - sample_valid, search controls for that sample
     - t + 1
   * - entry in the delay line
     - t + 2
   * - corr_valid for that entry
     - t + 4
   * - peak_found, when that entry confirms a peak
     - t + 7

Measured behaviour
~~~~~~~~~~~~~~~~~~

We ran the model on 1024-sample windows holding a preamble at a random start with a
random fraction of a sample, a random carrier phase, h from 0.65 to 0.75 and an offset
across the bins (-200 to 200 kHz at eight bins, -300 to 300 kHz at twelve), with
complex noise at the given Es/N0 per sample. The index error is taken against the
true end of the preamble, P + 255 plus the fraction.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 20 28

   * - Es/N0
     - Bins
     - Trials
     - Missed
     - Bin more than one off
     - Index error above one sample
   * - 5 dB
     - 8
     - 500
     - 0
     - 0
     - 48 (largest 1.54)
   * - 7 dB
     - 8
     - 500
     - 0
     - 0
     - 53 (largest 1.89)
   * - 10 dB
     - 8
     - 500
     - 0
     - 0
     - 40 (largest 1.53)
   * - 5 dB
     - 12
     - 500
     - 1
     - 0
     - 55 (largest 1.79)
   * - 7 dB
     - 12
     - 500
     - 0
     - 0
     - 49 (largest 1.50)
   * - 10 dB
     - 12
     - 500
     - 0
     - 0
     - 35 (largest 1.44)

The errors above one sample are peaks on the neighbouring entry when the true end
falls nearly midway between two entries, so the bank timing is good to two samples
and the estimator refines it. With whole-sample starts and 200 trials at each of 3, 5,
7 and 10 dB at eight bins, 798 preambles were found (one miss at 3 dB and one at 5 dB),
and every peak was within one sample of the end.

On noise alone (Es/N0 of -3, 5 and 10 dB in turn) the search fired as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - PEAK_THRESHOLD
     - Bins
     - Windows of 4,095 samples
     - Evaluated outputs
     - False peaks
   * - 44
     - 8
     - 1,500
     - 2,881,500
     - 0
   * - 44
     - 6
     - 600
     - 1,152,600
     - 0
   * - 44
     - 12
     - 600
     - 1,152,600
     - 0
   * - 40
     - 8
     - 600
     - 1,152,600
     - 2
