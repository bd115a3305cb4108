First synthesis and the bin count
=================================

The first synthesis of the full RTL ran at the slow corner with the flow's settings
(registers kept under their RTL names, inferred clock gates, the technology LEF for
wire estimates). Buffers, ties and macros aside, it gave 59,736 cells at
N_BINS = 8, against about 31,000 in the plan. The bin count was then set by the rule
of the plan: synthesize at 6 and 12 bins, fit a line, and take the legal count
nearest the planned size.

.. list-table:: ``make bins``
   :header-rows: 1

   * - N_BINS
     - Cells
   * - 6
     - 57,704 (measured)
   * - 8
     - 59,587 (from the line)
   * - 12
     - 63,352 (measured)

A bin costs about 941 cells, so no legal count comes near 31,000, and 6 is the
nearest. Pull-in falls from about +/-200 kHz to about +/-150 kHz. The locked size
limit is 62,000 cells, and the netlist stays well inside the 1.5 times that the size
check allows.

.. list-table:: Cells per unit, synthesis at N_BINS = 6 (``make unit-counts``)
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Flops
   * - trellis_detector
     - 9,200
     - 17,050
     - 1,725
   * - tracking_loops
     - 4,500
     - 9,706
     - 1,048
   * - sync_correlator
     - 800
     - 9,053
     - 850
   * - ls_estimator
     - 3,500
     - 7,938
     - 585
   * - correlator_bank
     - 7,050
     - 6,932
     - 826
   * - peak_search
     - 700
     - 1,965
     - 201
   * - burst_buffer
     - 700
     - 1,257
     - 378
   * - llr_output
     - 400
     - 1,195
     - 225
   * - top with register_port
     - 1,500
     - 1,166
     - 315
   * - sample_input
     - 600
     - 816
     - 410
   * - slot_control
     - 400
     - 680
     - 154
   * - total
     - 29,350
     - 57,758
     - 6,717

The plan's bank row is 450 + 1,100 per bin at six bins. The detector's
add-compare-select with its 20-way maximum and normalization is about 7,000 cells on
its own. The sync correlator holds ten accumulators, a CORDIC and the hand-off
multiply, which the plan's 800 cells could not hold. The whole netlist, with buffers
and ties, is 60,258 cells and 1,299,397 um2 with the macros. Synthesis estimated the
clock met with 0.13 ns to spare.

What was not done: no unit was resized or restructured to approach the planned
count, since that would cut function.
