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
always even and lie in -128 to 128.

Folded schedule
^^^^^^^^^^^^^^^

A sample arrives at most every third cycle and the bank takes every second sample, so
an entry stays in the line for at least six cycles. We compute the bins one after the
other in that time instead of all at once. The bank is built of lanes, and each lane
is a pair of popcount trees, one for the real and one for the imaginary part, which
computes one bin per cycle. The bins of an evaluation are taken in groups, one bin
per lane in each group:

- LANES = ceil(N_BINS / 6) and GROUPS = ceil(N_BINS / LANES);
- group g (g = 0 to GROUPS - 1) is computed in the g-th cycle of the evaluation;
- lane l computes bin b = LANES g + l in group g. A slot with b >= N_BINS (only with 7,
  9 or 11 bins, in the last group of lane 1) is computed but never used.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 18 42

   * - N_BINS
     - Lanes
     - Groups
     - Popcounts per tree
     - Trees
   * - 6
     - 1
     - 6
     - 6
     - 2
   * - 7, 8
     - 2
     - 4
     - 4
     - 4
   * - 9, 10
     - 2
     - 5
     - 5
     - 4
   * - 11, 12
     - 2
     - 6
     - 6
     - 4

Each tree therefore serves up to six popcounts of an evaluation, one in each cycle.
A pair of trees fed in every cycle gives exactly one bin per cycle, which is the rate
at which one magnitude path of peak_search takes them, so a second pair per lane
would only stand idle in every other cycle.

The bin's reference is selected at the tree input. A group counter, cleared by the
shift that takes the entry, selects the reference rows of the lane's bins, and every
agreement bit is the tap compared with the selected reference bit. The selected row
(64 bits each for the real and imaginary reference signs) is held in a register of the
lane that loads together with the group counter, so it holds group g's row in the
cycle in which group g is computed. We register it because the selection drives all
256 tree inputs of the lane. Unregistered, its buffering took 4.8 ns of the 8.33 ns
cycle in the synthesis timing report before the first full adder. After the last group the register and the counter hold, so the trees see
no change until the next entry.

Each popcount is a carry-save tree in two register stages, as in release 1.1. The
first stage counts eight groups of 15 bits with 15:4 counters (eleven full adders,
five adder levels) and bits 120 to 126 with a 7:3 counter. Its register holds 36 bits,
including bit 127. The second stage compresses the nine partial counts with four
levels of carry-save adders and adds the last two rows and bit 127 as carry-in in one
carry-propagate adder. The output register holds P - 64, which is the correlation
divided by two. The stage register loads in the cycles of the evaluation only, and
the output register in the cycle after each of them.

For a sample at the port in cycle t that makes an entry, at three cycles per sample
and with six bins:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Cycle
     - Delay line
     - First stage
     - Second stage
     - Bank output
   * - t + 1
     - shifts at the end
     -
     -
     -
   * - t + 2
     - holds the entry
     - bin 0
     -
     -
   * - t + 3
     -
     - bin 1
     - bin 0
     -
   * - t + 4
     -
     - bin 2
     - bin 1
     - bin 0
   * - t + 5
     -
     - bin 3
     - bin 2
     - bin 1
   * - t + 6
     -
     - bin 4
     - bin 3
     - bin 2
   * - t + 7
     - shifts at the end (next entry)
     - bin 5
     - bin 4
     - bin 3
   * - t + 8
     -
     -
     - bin 5
     - bin 4
   * - t + 9
     -
     -
     -
     - bin 5

The first stage of group g reads the line in cycle t + 2 + g, so the line must hold
the entry for GROUPS cycles. Entries are at least six cycles apart, which covers every
legal bin count. The first stage of the next evaluation starts at t + 8 at the
earliest, while the second stage of this one still runs, and the two never use the
same register in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Bank output
     - Width
     - Value
   * - corr_valid
     - 1
     - one group of a bank evaluation, GROUPS consecutive cycles for each evaluation
   * - corr_first
     - 1
     - the newest entry is the first since a search_first
   * - corr_index
     - 12
     - search index e of the newest entry
   * - corr_re_flat, corr_im_flat
     - 9 LANES
     - correlation of lane l in bits 9l + 8 to 9l, bit 9l always 0

corr_valid is high for GROUPS consecutive cycles, the first three cycles after the
sample_valid cycle of the newest entry. The n-th of them carries group n, and
corr_first and corr_index hold for all of them. peak_search counts the groups from
corr_valid itself. corr_first marks the first entry taken at or after a search_first
sample. When search_first falls on an odd sample, the flag waits for the next entry.
peak_search takes the restart from corr_first, so it is aligned with the bank pipeline
and needs no search_first of its own.

The delay line, the group counter, the reference registers and both register stages
sit behind the unit's clock gate and load only with their own valid bits, so they are
still while the bank is off and between evaluations. The valid bits run on the free
clock and are cleared while the unit is off, so an evaluation cut short by unit_enable
is never finished later.

Peak search
~~~~~~~~~~~

peak_search has one magnitude and compare path per lane. It forms the magnitudes of
each group in the cycle in which the bank presents it and registers them, compares
them with the running maximum in the next cycle, and settles the evaluation in the
cycle after the last group. The index and the restart flag of the evaluation are
registered at its first group.

- Magnitude of a bin: with R = abs(corr_re) / 2 and I = abs(corr_im) / 2, the magnitude
  is 2 max(R, I) + min(R, I). This equals max + min/2 in correlation units and is exact,
  because both values are even. It lies in 0 to 128, since abs(re) + abs(im) never
  exceeds 128.
- Maximum: the largest magnitude over the bins, with the lowest bin on a tie. A group
  takes lane 0 unless lane 1 is strictly larger, and it replaces the running maximum
  only when strictly larger. The bins arrive in rising order, so the lowest bin wins
  every tie. An unused slot counts as magnitude 0 and never wins. The running maximum
  is registered after every group. The last group is compared with it in the cycle in
  which the evaluation settles, and the result goes straight to the search state.
- An evaluation counts only when peak_search was enabled for all its groups and in the
  cycle in which it settles.
- Blanking: the evaluation flagged by corr_first restarts the search and is itself
  ignored. The next 126 are ignored as well, so the first evaluation used is the 128th
  entry after the restart, when every tap holds a new entry.
- Noise estimate: an accumulator N restarts at (22 + floor(N_BINS / 2)) x 64 with each
  restart. This is 64 times the mean maximum on noise, which we measured as 24.8, 26.3
  and 28.5 for 6, 8 and 12 bins. Every evaluation used that is not above the limit
  updates it as N = N + M - floor(N / 64), where M is the maximum. N never exceeds
  8255, so it is held in 14 bits. It is frozen while a candidate is open. N is written
  in the cycle after the evaluation, which keeps its adder off the path from the bank.
- Limit: floor(N x PEAK_THRESHOLD / 1024), computed in the four cycles after each
  update of N, two bits of PEAK_THRESHOLD a cycle from the lowest. Each step adds N
  times the two bits to the running sum and drops its two lowest bits, which gives
  exactly floor(N x PEAK_THRESHOLD / 256) after the fourth step, and the limit is that
  divided by 4. The limit is ready six cycles after the evaluation, and the next
  evaluation settles six or more cycles after it, so every evaluation sees the new
  limit. A PEAK_THRESHOLD write during a search can give one limit made from parts of
  the old and the new value, which is why the interface asks for writes while no
  search runs.
- Crossing: an evaluation with M greater than the limit opens a candidate (bin, index
  and M).
- Confirmation: while the candidate is open, an evaluation with a larger M replaces it
  and restarts the count. The candidate is confirmed by the second following evaluation
  that does not exceed it. peak_found then pulses, and the search stays idle until the
  next restart.

The PEAK_THRESHOLD default is 44, which puts the limit at 2.75 times the noise mean
(71 at the starting estimate of eight bins). peak_found is high for one cycle, ten
cycles after the sample_valid cycle of the confirming entry, for every bin count. With
fewer than six groups the result waits 6 - GROUPS cycles before it is presented. The
candidate cannot change in that wait, because the search is idle from the
confirmation until the next restart. peak_bin and peak_index (the search index of the
candidate's newest entry) load at the same edge as peak_found and hold until the next
confirmation. For a peak at entry e, with no later evaluation above it and samples
three cycles apart, peak_found comes in the cycle after the sample_valid of sample
e + 7. With the peak at most one sample past the preamble's last sample, the estimator
therefore sees peak_found within eight samples of that sample.

The capture and the estimator's first read must not meet in the burst buffer. An odd
sample whose sample_valid falls in the cycle of peak_found has its capture word written
in the next cycle, together with the estimator's first read. The buffer gives the write
priority, counts a collision and the estimator takes a wrong word, so the estimate and
the whole burst differ from the model. With peak_found at t + 10 and samples three
cycles apart this hit sample e + 7, and the top-level testbench failed nine of its
twelve runs. At t + 11 it still hits sample c + 1 of the confirming entry c at ten
cycles a sample, and samples c + 1 or c + 3 at uneven spacings (3, 3 and 4 cycles, for
example). By the same timing release 1.1 (t + 7) meets it at six cycles a sample. slot_control therefore drops capture_enable in the cycle in which it
accepts peak_found. That sample is at least five samples past the peak, so it lies
outside the 129 words that the estimator reads, and the capture stops one cycle earlier
than before with no other effect. The capture bench (tests/unit/capture) sends a
preamble at every spacing from 3 to 12 cycles, with peak_found at every offset over two
sample periods after the confirming entry and at random spacings, and checks for a
collision and every word the estimator reads. Only a peak that slot_control accepts while its search
runs (peak_accept) starts the estimator and the sync correlator and loads the register
file's peak bin; a peak that comes after a strobe has ended the search starts nothing.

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

Latency
~~~~~~~

The cycle counts below are taken from the port cycle t of a sample.

.. list-table::
   :header-rows: 1
   :widths: 48 26 26

   * - Event
     - Cycle
     - Release 1.1
   * - sample at the port with smp_valid
     - t
     - t
   * - sample_valid, search controls for that sample
     - t + 1
     - t + 1
   * - entry in the delay line
     - t + 2
     - t + 2
   * - corr_valid, first group of that entry
     - t + 4
     - t + 4 (all bins)
   * - corr_valid, last group of that entry
     - t + 3 + GROUPS
     -
   * - evaluation settled in peak_search
     - t + 4 + GROUPS
     - t + 6
   * - peak_found, when that entry confirms a peak
     - t + 11
     - t + 7

peak_found comes four cycles later than in release 1.1, at every bin count. The six
groups add five cycles, and peak_search has one register stage fewer than in release
1.1, because the maximum over the bins is formed as the groups arrive. Without the
magnitude register peak_found would come at t + 10, on the sample_valid of an odd
sample.

Size and power
~~~~~~~~~~~~~~

Synthesis of the whole block at six bins (``make synth``) gives the counts below,
buffers and ties aside. The power figures are from ``make power`` on the synthesized
netlist, at the typical corner and without a clock tree, so they compare the two
releases but are not sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.1
     - Folded
   * - correlator_bank, cells and flops
     - 6,890 and 826
     - 3,055 and 519
   * - peak_search, cells and flops
     - 1,952 and 201
     - 872 and 137
   * - correlator_bank in acquisition
     - 4.04 mW
     - 3.23 mW
   * - peak_search in acquisition
     - 0.82 mW
     - 0.65 mW
   * - standard cells, acquisition over full load
     - 51.1%
     - 45.4%
   * - standard cells, idle over full load
     - 8.5%
     - 8.5%

The folded bank makes about as many tree evaluations as before, since each bin is still
counted once for every entry. It has fewer flops to clock, and the reference registers
add 128 loads a cycle only while an evaluation runs.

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
