Trellis detector
----------------

The detector turns the derotated two-sample words of a burst into one 12-bit
soft value per data bit. It runs an exact max-log forward-backward recursion on
a 20-state trellis that takes the modulation index as 7/10. The recursion is cut
into 32-step windows through a metric buffer of three 64x64 SRAMs, and every
window restarts from a stored checkpoint, so the soft values equal those of the
plain recursion over the whole burst. The reference model (``detect`` in the
detector model) runs that plain recursion, and the unit testbench checks the RTL
against it bit for bit.

Trellis
~~~~~~~

State m (0 to 19) stands for the carrier phase m pi/10 at the start of a bit. A
bit b has a = 2b - 1, and it moves the state to m' = (m + 7a) mod 20. Word k holds
sample 0 at t = kT and sample 1 at t = kT + T/2, and the tracking loops have
already removed the carrier, so the phase at the first data bit is state 0. The
expected samples of the branch (m, b) are

.. math::

   s_0 = e^{j m \pi / 10}, \qquad s_1 = e^{j (m \pi / 10 + 0.35 \pi a)} ,

and the branch metric is Re(r0 conj(s0)) + Re(r1 conj(s1)). Larger metrics are
better.

Branch metrics
~~~~~~~~~~~~~~

Every angle that a branch needs is a multiple of 9 degrees. Sample 0 needs the
even multiples and sample 1 the odd ones. We form the projection onto angle
n x 9 degrees from 7-bit constants.

.. math::

   P(r, n) = \left\lfloor \frac{r_I C_n + r_Q S_n}{64} \right\rfloor, \qquad n = 0 \ldots 19 ,

.. list-table:: Projection constants, C_n = round(64 cos(9n degrees)) and S_n = round(64 sin(9n degrees))
   :header-rows: 1

   * - Angle index
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - Magnitude
     - 64
     - 63
     - 61
     - 57
     - 52
     - 45
     - 38
     - 29
     - 20
     - 10
     - 0

C_n is the magnitude of index n for n up to 10, and the negative magnitude of
index 20 - n above. S_n is the magnitude of index abs(10 - n). The angles from 180
to 351 degrees are never computed, because we take P(r, n + 20) = -P(r, n). Note
that this negates the floored value, which is not the floor of the negated sum.

Each step therefore needs ten projections of sample 0, E_j = P(r0, 2j), and ten of
sample 1, O_j = P(r1, 2j + 1), for j = 0 to 9. Each 8-bit sample is multiplied by
its five magnitudes with shift-add terms (64, 61, 52, 38, 20 for sample 0 and 63,
57, 45, 29, 10 for sample 1), and each projection is one sum of two products. The
sum is at most 128 x 90 in magnitude, so every projection lies in -180 to 179.

The branch metric of state m and bit b is

.. math::

   BM(m, b) = \sigma_0 E_{m \bmod 10} + \sigma_1 O_{j_1}, \qquad n_1 = (2m + 7a) \bmod 40, \quad j_1 = \frac{(n_1 \bmod 20) - 1}{2} ,

with sigma_0 = -1 for m of 10 or more and sigma_1 = -1 for n1 of 20 or more, +1
otherwise. Both angles of state m + 10 are those of state m turned by pi, so
BM(m + 10, b) = -BM(m, b), and only the 20 metrics of states 0 to 9 are stored.
Branch metrics lie in -360 to 360 (10 bits signed).

State metrics
~~~~~~~~~~~~~

A state metric is stored as its distance d below the best state of the same
step, 0 to 511 (9 bits), with 0 for the best state. One forward step is

.. math::

   u(m') = \max_{b} \left( BM_k(m, b) - d_k(m) \right), \qquad d_{k+1}(m') = \min\left(511, \max_{s} u(s) - u(m')\right) ,

where the maximum runs over the two branches into m', from m' - 7 with bit 1
and from m' + 7 with bit 0. The backward step is the same with the two branches
out of m, to m + 7 with bit 1 and to m - 7 with bit 0, and BM_k(m, b) of the
state itself. The candidates u lie in -871 to 360 (11 bits signed) and the
distances before saturation in 0 to 1231.

- The forward recursion starts at the head with d = 0 for state 0 and 511 for
  every other state.
- The backward recursion starts at the tail (after bit N - 1) with d = 0 for
  every state.

The datapath does not form d between steps. It keeps the raw candidates u of the
last step and their maximum M, and each compare-select forms the distance of its
two neighbours itself. Because

.. math::

   BM - \min(511, M - u) = \max(BM - 511, BM + u - M) ,

this is exact, so no step needs a normalization stage of its own. The difference
M - u lies in 0 to 1231 and is saturated by forcing its low nine bits to ones
when either of its two upper bits is set. Start values are loaded as M = 511 and
u = 511 - d, which is the bitwise inverse of the stored distance.

Soft output
~~~~~~~~~~~

For bit k the soft value is

.. math::

   L_k = \max_{m} \left( BM_k(m, 0) - \alpha_k(m) - \beta_{k+1}(m - 7) \right) - \max_{m} \left( BM_k(m, 1) - \alpha_k(m) - \beta_{k+1}(m + 7) \right) ,

where alpha and beta are the forward and backward distances. A positive value
means that bit 0 is the more likely. Each term lies in -1382 to 360, so L lies in
-1742 to 1742. It is sent as 12 bits signed (bit_llr) and is never saturated.

Schedule
~~~~~~~~

A burst of N = 8 x (detector_beats + 1) bits has W = floor(detector_beats / 4) + 1
windows. Window w covers bits 32w to 32w + L - 1, where L is 32 for every window
but the last, which holds N - 32(W - 1) bits (8, 16, 24 or 32). The work is done
in passes, one trellis step every three cycles.

1. The checkpoint pass runs the backward recursion from the zero tail after bit
   N - 1 down to bit 32 and writes beta_k into word 32 + k/32 - 1 for every k that is a
   multiple of 32. It is skipped for N = 8 to 32.
2. For each window, from the head, the backward pass starts from beta of bit
   32w + L, runs L - 1 steps down to bit 32w + 1 and writes beta of bit
   32w + j + 1 into word j. Window 0 starts from the metrics that the checkpoint
   pass has just formed, the last window from the zero tail, and every other
   window from the checkpoint in word 32 + w.
3. The forward pass of the same window starts from the start values (window 0) or
   from word 63 and runs L steps. Step k reads word k - 32w, or the checkpoint word
   32 + w at the last step of the window, and emits one soft value. At the last bit
   of the burst zero takes the place of the word read.
   After its last step the pass saves the forward metrics into word 63.

The tail is never stored, because the passes that would read it start from zero
or take zero in its place.

.. list-table:: Metric buffer words
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 30
     - backward metrics of the current window, word j = beta of bit 32w + j + 1
   * - 32 to 32 + W - 2
     - checkpoints, word 32 + w = beta of bit 32(w + 1)
   * - 63
     - forward metrics at the start of the next window

Compare-select groups
~~~~~~~~~~~~~~~~~~~~~

Seven compare-select lanes serve the 20 states in three groups, one group per
cycle. Every new metric depends only on the states m - 7 and m + 7 of the last
step, so the states are grouped as runs of the chain 0, 7, 14, 1, 8 and so on, in
which each state is the neighbour of the next. Lane i of group g serves the state
at place 7g + i of the chain.

.. list-table:: Groups
   :header-rows: 1

   * - Group
     - Step cycle
     - States, lane 0 first
   * - 0
     - 0
     - 0, 7, 14, 1, 8, 15, 2
   * - 1
     - 1
     - 9, 16, 3, 10, 17, 4, 11
   * - 2
     - 2
     - 18, 5, 12, 19, 6, 13

A group writes its new u over the old ones, so the three old values that a later
group of the same step still reads are kept: state 2 (read by state 9), state 0
(read by state 13) and state 11 (read by state 18). The copies of states 2 and 11
are read in the cycle after they are taken and follow their state in every cycle.
In group 2, lane 6 repeats lane 5, so its result joins the maximum without
changing it and is not stored.

In each cycle a lane forms the saturated distances of its two neighbours from M,
subtracts them from its two branch metrics and keeps the larger candidate. The
branch metrics of all 20 branches of states 0 to 9 are registered once per step,
and each lane picks its two from them by group and direction. A branch of states
10 to 19 enters as the inverse of its base value, and the missing one is added in
the lane's subtraction.

The maximum of a step is kept as two partial maxima, one over lanes 0 to 3 and one
over lanes 4 to 6 and the earlier groups. They are joined in the next cycle, next to
the selection of the neighbour metrics, so the loop carries only two levels of
maximum after the survivors. The joined value is stored as M in group 0 and used by
groups 1 and 2. This compare-select, partial maximum and saturation is the loop of
the detector and must close in one cycle.

The soft value is shared the same way. In a forward step each lane's two
candidates are registered, and in the next cycle, less the backward metric of the
lane's state, they are its bit 1 and bit 0 terms, which go into two partial maxima
per bit. The difference of the joined maxima is taken in the cycle after the terms
of group 2.

Written metrics
~~~~~~~~~~~~~~~

In the three cycles after a step, every state of that step is the minus neighbour
of exactly one lane, so the lanes form all 20 saturated distances once: in the
compare-select of the next step, or in a flush after the last step of a pass, in
which the lanes run without storing. Each macro takes the seven distances of one
of these cycles straight from the lanes, lane i in bits 9i + 8 to 9i, and bit 63 is
zero. A write therefore takes one macro, and a read takes all three.

.. list-table:: Metric word layout
   :header-rows: 1

   * - Macro
     - Written in cycle
     - States, bits 8 to 0 first
   * - u_mb0
     - 8
     - 13, 0, 7, 14, 1, 8, 15
   * - u_mb1
     - 9
     - 2, 9, 16, 3, 10, 17, 4
   * - u_mb2
     - 10
     - 11, 18, 5, 12, 19, 6 (bits 62 to 54 repeat state 6)

Step pipeline
~~~~~~~~~~~~~

A step flows through a fixed pipeline, counted from the cycle in which its word
request is on detector_read. Steps of a pass follow each other every three cycles,
so group 0 of the next step runs in the cycle after group 2.

.. list-table:: Step pipeline
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - word request (detector_read, detector_address = k)
   * - 1
     - first step of a backward pass reads its start metrics from the buffer
   * - 3
     - word register loads detector_data
   * - 4
     - branch metrics load, first step loads its start metrics, forward steps read their backward metrics
   * - 5
     - first step of a backward pass before a forward pass with stored start metrics reads word 63
   * - 5 to 7
     - compare-select of groups 0 to 2
   * - 6 to 8
     - soft-value terms of groups 0 to 2 in forward steps
   * - 8 to 10
     - distances of the step written to u_mb0, u_mb1 and u_mb2 when due
   * - 9
     - forward steps load their soft value
   * - 10
     - forward steps push their soft value into the output queue

The word register holds for cycles 4 to 6, and the branch metric registers follow
it, so they hold the step's metrics for cycles 5 to 7. A forward step's backward
metrics are read in cycle 4 and stay in the buffer's capture registers until the
next read is captured, which covers the terms in cycles 6 to 8. Within a pass,
reads fall in cycle 1 of the step modulo three and each write in its own cycle, so
no two accesses to a macro meet.

A backward pass issues no read after its start, so word 63, which it reads in its
first step, waits in the capture registers for the forward pass that follows,
which then needs no read of its own before its first backward metrics.

Between passes, the first request of a pass comes six cycles after the last request
of the pass before it, or seven cycles where a forward pass follows a backward pass:

- a backward pass reads its checkpoint in cycle 7 after the earlier pass's last
  request, before the forward pass before it writes word 63 in cycles 8 to 10. The
  read is captured at the end of cycle 8, when that pass's last terms are done, and
  the compare-select starts in cycle 11, after the flush,
- it reads word 63 in cycle 11, after the last of those writes,
- a forward pass reads its first backward metrics in cycle 11, after the backward
  pass has written them in cycles 8 to 10, and loads its start metrics at the end of
  that cycle, after the flush.

Without stall, the time from the cycle of detector_start to the cycle of
detector_done is 9N + 4W - 83 cycles for N above 32 and 6N + 14 cycles up to 32. It
is made of three cycles for each of the S1 + 2N - W steps (S1 = N - 32 in the
checkpoint pass), three more cycles between passes, or four before a forward pass,
and 13 cycles of start-up and pipeline.

.. list-table:: Detector time without stall
   :header-rows: 1

   * - Bits
     - Cycles (formula and unit testbench)
   * - 8
     - 62
   * - 32
     - 206
   * - 40
     - 285
   * - 944
     - 8,533

In the top-level testbench's full-load run, every 944-bit bank is released 8,599
cycles after the port cycle of its last data sample (66 cycles of tracking and
hand-over, then 8,533 in the detector), within the 9,000 cycles that full load
allows.

Output and stall
~~~~~~~~~~~~~~~~

Soft values pass through an eight-entry queue to the output register (bit_valid,
bit_llr, bit_last). The queue presents an entry in cycle t + 1 only if it held one
and bit_stall was low in cycle t, so a stall from llr_output never loses or
repeats a bit. A forward step is issued only while fewer than eight forward steps
are issued and not yet presented, so the queue never overflows. A held step waits
for the next cycle of its pass's three-cycle grid, so it never meets the flush of
the step before it. A forward pass also starts only when every earlier soft value
has been presented. With the decoder always ready the limit is never reached, so
the queue costs no time.

bit_last is high with the last bit of the burst. detector_done is high for one
cycle in the cycle after that bit was presented, so the bank can be released.

Timing
~~~~~~

The compare-select loop and the soft-value terms are the detector's longest paths.
They were timed after placement at the slow corner with the 5% derate and 0.25 ns
of setup uncertainty, on the current floorplan.

.. list-table:: Detector paths after placement
   :header-rows: 1

   * - Path
     - Slack (ns)
   * - group select to partial maximum (compare-select loop)
     - +0.90
   * - soft-value partial maximum to soft-value partial maximum (terms)
     - +0.99
   * - group select to state metric
     - +1.00
   * - word register to branch metric register
     - +1.38
   * - partial maximum to metric buffer data input
     - +3.06

The loop therefore keeps about 11% of the 8.33 ns period. Hold at the metric-buffer
inputs is not judged here, because the macros' early clock comes only with the
clock tree.

Interface
~~~~~~~~~

.. list-table:: trellis_detector ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1
     - clk_core and the synchronized core reset
   * - scan_en, scan_mode
     - in
     - 1
     - scan_en opens the clock gate, scan_mode forces the SRAM enables off
   * - unit_enable
     - in
     - 1
     - from slot_control, registered on the free clock
   * - detector_start
     - in
     - 1
     - one-cycle pulse that starts a burst while the detector is idle
   * - detector_beats
     - in
     - 7
     - beats minus one, taken with detector_start
   * - detector_done
     - out
     - 1
     - one-cycle pulse after the last bit was presented
   * - detector_read, detector_address
     - out
     - 1, 10
     - word request to the read bank, word k for bit k
   * - detector_data
     - in
     - 32
     - {Q1, I1, Q0, I0}, valid exactly three cycles after the request
   * - bit_valid, bit_llr, bit_last
     - out
     - 1, 12, 1
     - soft value of one bit, signed, positive for bit 0
   * - bit_stall
     - in
     - 1
     - registered stall from llr_output

Every output comes from a flop. detector_data is taken into the word register in
the cycle it is valid and not looked at otherwise. unit_enable must be high from
the cycle before detector_start until detector_done. The enable register is the
only register on the free clock, and every other register sits behind the
unit's clock gate (clock_gate, with scan_en on its test enable). The sequencer,
the step tokens, the queue pointers and the output valid are reset by rst_n. The
datapath registers have no reset.

Metric buffer wrapper
~~~~~~~~~~~~~~~~~~~~~

sram_64x64 holds one RM_IHPSG13_1P_64x64_c2_bm_bist. It ties the BIST pins off,
A_BM to all ones (every bit written), A_DLY to 1 and A_REN to the inverse of
write, and it drives A_MEN with enable and not scan_mode.

.. list-table:: sram_64x64 ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - macro and capture clock
   * - scan_mode
     - in
     - 1
     - forces the macro enable off
   * - enable, write, address
     - in
     - 1, 1, 6
     - access in the cycle they are applied
   * - write_data
     - in
     - 64
     - written at the end of that cycle
   * - read_data
     - out
     - 64
     - capture register

A read applied in cycle t drives A_DOUT in cycle t + 1, and the capture register
takes it at the end of that cycle, so read_data is valid from cycle t + 2 until
the next read is captured. The read latency is two cycles. The detector drives
enable, write and address from registers, which it loads one cycle before the
access, and each macro has an enable of its own. The write data come from the
compare-select lanes in the cycle of the write.

Verification
~~~~~~~~~~~~

The unit testbench models the read bank with its three-cycle latency and drives
garbage on detector_data in every cycle in which the data is not valid. It runs
fourteen bursts of 8, 16, 24, 32, 40, 272, 480 and 944 bits from CPFSK words
(amplitude 64 and 150 with noise), from random words and from words of full-scale
and near-zero samples. The stall patterns are none, random (35%), long runs of up
to 300 cycles and every other cycle. It compares every soft value and bit_last
with the model, checks that no bit follows a stall cycle and that detector_done
follows the last bit, and drops unit_enable between bursts. It also measures the
cycles from detector_start to detector_done of each burst and fails where they
lie below the model's lower bound for that length or above its upper bound plus
the stall cycles it drove. It runs in the event simulator and in Verilator.

The model's own check (running the detector model as a script) builds ideal
CPFSK words at amplitude 64 with Gaussian noise of standard deviation 0, 8 and
16 per component and shows no bit error over 944 bits, the same as a floating-
point max-log detector.
