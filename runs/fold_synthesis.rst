Folded synthesis, bin count and power before layout
====================================================

The folded RTL of release 2.0 was synthesized with the flow's settings at the slow
corner, units kept apart (``make synth``, then ``make unit-counts``), on main after
the five folds were merged (commit b19e3e8). Release 1.1's counts are those of its
signed-off netlist (commit d10c3cd). Cells are logic cells, without buffers, ties
and macros.

.. list-table:: Cells and flops per unit at N_BINS = 6
   :header-rows: 1

   * - Unit
     - Release 1.1 cells
     - Release 1.1 flops
     - Aim
     - Folded cells
     - Folded flops
   * - trellis_detector
     - 17,157
     - 1,725
     - 12,000
     - 11,873
     - 1,262
   * - correlator_bank
     - 6,890
     - 826
     - 3,000
     - 3,056
     - 519
   * - peak_search
     - 1,952
     - 201
     - 1,000
     - 876
     - 137
   * - sync_correlator and ls_estimator
     - 9,047 + 7,869
     - 850 + 585
     - 10,500
     - 4,749 + 7,140
     - 552 + 472
   * - tracking_loops
     - 9,763
     - 1,048
     - 8,700
     - 8,270
     - 827
   * - the rest (burst_buffer, llr_output, sample_input, slot_control, top)
     - 5,143
     - 1,482
     - 5,200
     - 5,134
     - 1,482
   * - total
     - 57,821
     - 6,717
     - 40,400
     - 41,098
     - 5,251

The RTL was then changed once more before its freeze at commit 6ca0a13, where
slot_control stops the capture in the cycle that peak_found is accepted (design review
C1). Synthesis of the frozen RTL gave 41,035 cells with the same 5,251 flops:
trellis_detector 11,776, tracking_loops 8,301, ls_estimator 7,124, sync_correlator
4,704, correlator_bank 3,078, peak_search 885 and the rest 5,167 (slot_control 690).
These differ from the table by synthesis noise, and the outline of the freeze comes
from this synthesis.

Every unit lands within about 20% of its aim. The shared estimator and sync
correlator miss theirs by 13% (11,889 against 10,500), because the derotation, the
CORDIC at two iterations a cycle and the ten sync accumulators must keep their rate,
and the estimator's multiplier went down to 20 x 9 bits instead of being removed. The
detector, bank, peak search and tracking loops meet their aims. Synthesis reports
42,731 cells with 5,251 registers and an area of 1,085,637 um2, and estimates the
8.33 ns clock met with 0.16 ns to spare (latest path in ls_estimator, word_count to
phase_low). The same RTL moves by up to about 200 cells a unit between syntheses,
because sizing follows timing.

Two deviations from the plan's fold are kept. Each of the bank's two carry-save trees
serves six popcounts, not three, because one magnitude path takes one bin a cycle and
a four-tree bank would leave every tree idle half the time; a three-popcount version
synthesized at 4,984 cells for the bank. The derotator runs on one multiplier with the
three-product complex multiply, since release 1.1 already had two.

Bin count
---------

``make bins`` synthesized the RTL at 6 and 12 bins and took the legal count whose
placed estimate, synthesized cells times release 1.1's ratio of placed to synthesized
cells (68,130 / 57,821), comes nearest 31,000::

    cells at 6 bins 41098, at 12 bins 43359, 377 a bin
    N_BINS  6: about 41098 synthesized, 48425 placed  <- nearest
    N_BINS 12: about 43359 synthesized, 51090 placed
    choice N_BINS 6

A folded bin costs 377 cells, against 941 in release 1.1, and six bins stay, since even
the smallest legal count comes out above 31,000.

Power on the synthesized netlist
--------------------------------

``make power POWER_DIR=build/power_synth`` simulated the synthesized netlist with the
testbench's workload, acquisition and idle cases and summed power at the typical
corner, with wire loads from the cells alone and no clock tree::

    load           total mW  macros mW   cells mW    window ns  time at X of full load
    full             20.489      3.773     16.716       204718       0.5%
    acquisition       8.627      0.991      7.636       102359       0.7%        45.7%   bound 65%, pass
    idle              1.437      0.001      1.436       102359       0.7%         8.6%   bound 15%, pass
    POWER PASS

Acquisition-only is 45.7% of full load, below the 60% at which the bank would have
been changed first, and idle is 8.6%. The bank takes 3.23 mW of the acquisition load.
The clock split, which reads the clock tree, failed on this netlist, which has none
("no clock net driven at the top"); it runs on the routed netlist in the sign-off.

The gated-flop share at placement (``make gated-flops`` on the placed netlist) is
4,759 of 5,251 flops (90.63%), against 92.76% in release 1.1 and a floor of 90%. The
492 ungated flops did not change (register port 311, slot_control 154 and the rest),
while the fold removed 1,466 gated ones, so the margin is now 33 flops.
