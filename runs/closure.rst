Closure at the fixed outline
============================

The die stays at 2,073.60 x 1,307.88 um, the outline of the RTL freeze, which the limits
now hold as a goal. Every fix below stays inside it. The layout runs are from
``make gds``; the sign-off figures are from the whole run recorded at the end.

Unread registers
----------------

Synthesis removed 157 register bits that nothing read. Five registers were wholly unread
and came out of the RTL (commit 33aea2b): the estimator's phase estimate est_phase (16 bits)
and its accumulator fit_phase (28), the peak search's found_magnitude (8), and the busy
flags of the tracking loops and the detector (1 each). The phase row of the fit keeps its
slot in the estimator's schedule, so its latency of 151 cycles is unchanged, and its weights
left the generated table. The 103 bits that synthesis still removes are all trimmed from
wider values and stay:

.. list-table::
   :header-rows: 1

   * - Class
     - Registers
     - Bits
   * - write data above the widest register field (bit 11)
     - u_register_port core_data[31:12], hold_data[31:12]
     - 40
   * - product bits below the kept rounding
     - ls_estimator product_low[4:0], peak_search product_low[3:0], Farrow channels'
       product_low[3:0]
     - 17
   * - low sum bits that the CORDIC input drops
     - ls_estimator segment_i[1:0], segment_q[1:0]
     - 4
   * - sync correlator values used in part
     - bin_code[5], minus_bar[8:0], reach_fraction[6:0], smaller[0..2][0]
     - 20
   * - tracking values used in part
     - carrier_loop offset[1:0] and [11:8], tracking_angle theta_start[9:6]
     - 10
   * - metric word bits beyond the 180 stored
     - u_mb2 capture[63:52]
     - 12

Global routing overflow
-----------------------

The route stage's comment said that overflow stopped it, but the router accepts a route
whose gcells exceed their adjusted capacity while free tracks remain, and the stage went on.
It now reads the overflow from the router's congestion report and stops before detailed
routing if any remains. A trap showed on the way: a route that leaves no overflow writes the
markers of the route before it into its report, so the stage clears the old markers first.

With the new RTL and the old floorplan (33aea2b) the repair step's global route left 80
tracks on 36 gcell edges in three groups (``runs/congestion_before.png``):

- east of u_mb2, in the 10 um die margin: about 220 nets join the wrappers of u_mb0 and
  u_mb1 to the detector below u_mb2 and must pass the macro row at one end,
- at the south-west corner of u_mb2, where the rest of them turn,
- beside u_bb3, from logic placed in the rows under the burst-buffer column that reached
  the bank 1 channel round the macro's corners.

The fixes, each at its cause:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after the repairs
   * - unit guides taken off after global placement (see the clock tree below)
     - 78 tracks, 35 edges
   * - soft blockage under the burst-buffer column, metric stack 20.16 um back from the east
       edge with the strip beside each macro kept clear
     - 190 tracks, 55 edges: the bank group is gone, but the strip drew more nets than it
       holds
   * - stack 60.48 um back
     - 1 track at the south-west corner of u_mb2
   * - west halos of the metric macros 40 um
     - 0 after the first route; the incremental route of the repairs left 1 track inside the
       detector (``runs/congestion_after.png``)

The incremental route of the repairs gets only a few passes, so where it leaves overflow the
stage routes every net again, and that route left none. A region adjustment that was meant
to give the cell-free halos more capacity cut it instead (57 tracks) and was dropped.

ECO stage
---------

``flow/eco.tcl`` runs between routing and finishing with its own database (``6_eco.odb``)
and reports. It times func and shift at both corners in one session on extracted wires,
repairs slew, capacitance, fanout, setup and hold (hold margin 0.1 ns, as at the tree
stage), routes the touched nets again, and stops on overflow, router markers or antenna
violations. The platform's 64x64 SRAM Liberty gave the SRAM outputs a max_capacitance of
6.4e-14 pF, so the first ECO run saw 180 capacitance misses that sign-off, which reads 64 fF,
did not; the flow now reads the kit's copy, which differs in nothing else.

.. list-table:: ECO on the layout of commit 4934b43 (eco_before.rpt, eco_after.rpt)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func setup, slow
     - +1.010 ns
     - +1.010 ns
   * - func hold, fast
     - +0.063 ns
     - +0.139 ns
   * - shift hold, fast
     - +0.063 ns
     - +0.139 ns
   * - slew, capacitance, fanout misses
     - 0, 0, 0
     - 0, 0, 0
   * - cells added, moved or resized, nets routed again
     - 
     - 525, 41, 72
   * - router markers, antenna violations
     - 
     - 0, 0

The worst hold slack of the last signed-off layout, +0.043 ns at the u_bb0 data inputs
(fast corner), came from the halo change with nothing repairing it after routing. The
sign-off now reads +0.133 ns (commit 4934b43).

Clock tree
----------

The late branches of the old tree were the detector's: its 1,544 registers behind one gate
spread over 0.355 ns at the tree stage, with paths of up to 18 cells that ran between y = 336
and 745 um. Those are the edges of the detector's placement guide. A guide is a region, and
the placer keeps every cell that is not a member out of it, so the tree's buffers were
legalized onto the region's edges, far from their sinks. The guides now come off after the
last global placement.

.. list-table:: ``make clock-report``, clk_core, slow corner
   :header-rows: 1

   * - Layout
     - Stage
     - Spread
     - Mean arrival
     - SRAM lead
     - Depth
   * - 33aea2b
     - tree
     - 0.355 ns
     - 2.081 ns
     - 0.760 ns
     - 18
   * - 33aea2b
     - final
     - 0.410 ns
     - 1.909 ns
     - 0.729 ns
     - 18
   * - 4934b43
     - tree
     - 0.084 ns
     - 1.886 ns
     - 0.724 ns
     - 13
   * - 4934b43
     - final
     - 0.195 ns
     - 1.727 ns
     - 0.676 ns
     - 13

At the fast corner the final spread is 0.071 ns; clk_cfg spreads by 0.008 ns. Shift has the
same tree and the same figures. The residual at the slow corner stays: the tree is balanced
on placement estimates to 0.084 ns, and the routed wires of the longest branches add the
rest. The latest registers are the burst-buffer capture registers in the west channel bands
(1.838 ns), behind their unit gate and their own inferred gates, and the earliest are the
free-running slot_control registers next to the clock pin (1.644 ns). The layout tool's
own repair of a routed tree counted the SRAM lead as skew and undid its round, so it is not
used. Sign-off's clocks check passes, with port registers within 0.055 ns of their mean.

Shift mode's binding path
-------------------------

The worst setup path of shift is not a clock path: it runs from the rst_core_n port through
the scan bypass of the reset synchronizer (scan_mode selects the pin) and a 40-cell buffer
tree to the reset pin of u_trellis_detector.u_llr_queue.read_pointer[2], against
``set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]`` in
``constraints/shift.sdc``. Its slack was +1.138 ns in the run of commit 4934b43 and again in the run of 6555ab7.

make signoff
------------

``make signoff`` ran the sign-off command with its exit ignored and returned the own checks'
status alone. It now runs every step and fails unless the last verdict line is SIGNOFF PASS
with exit 0 and every own check passed, and it names what failed. SIGNOFF_CONFIG and
SIGNOFF_ARGS let a faulty configuration show that. A copy of the configuration whose limits
file says cells = 31000 (``build/bad/``, not committed) failed the lock check, and
``make signoff SIGNOFF_CONFIG=build/bad/karnali_bdm.toml SIGNOFF_ARGS="--only lock"
SIGNOFF_DIR=build/signoff/bad`` ended with exit 2 and::

    make signoff failed: sign-off (SIGNOFF FAIL karnali_bdm (not signed off): 0 passed;
    failed: lock; ..., exit 1)

In that run the own power check passed on the reports of the run before, although its
netlist path named a folder that held no netlist: the power rules follow file dates, so a
missing intermediate with a newer report is not rebuilt. At commit b66e908 the power rules
follow an input stamp over the netlist, parasitics, bench, libraries, script and windows, and
the stamp stops on a missing input. ``make power POWER_NETLIST=build/nonexistent/final.v
POWER_SPEF=build/nonexistent/typ.spef POWER_DIR=build/power_final`` then failed with::

    sha256sum: build/nonexistent/final.v: No such file or directory
    an input of power_power_final is missing
    make: *** [tools/power.mk:47: build/stamps/power_power_final.sha] Error 1

Figures read by the goals
-------------------------

The bench already printed the worst hand-off of each run, but the workload's three bursts
all won on the on-time candidate, so the goal read 22 cycles. The workload now has one burst
won by each candidate (slips 0, -1 and +1), and the goal reads 25 cycles and 5,865 cycles.

Surviving mutants
-----------------

Of the sign-off's draw, 16 (bin 0's half_re[0]) and 111 (the sync level flag) are now caught
by the run thresholds, which puts bursts on both sides of PEAK_THRESHOLD and
SYNC_THRESHOLD. 14, the correlator bank's gate with its test pin inverted, shows at no port,
because the RTL drives scan_out with 0; ``tests/mutants/scan_gates_tb.sv`` catches it with
the rule that every clock gate passes the clock while scan_en is high. 94 was proved
equivalent to the original tracking unit from reset (``make -f tools/mutant_equiv.mk
mutant-equiv``). 13 is now proved equal to the original (``make mutant-proofs``). Its miss condition
differs only when a peak is accepted in the last of the 64 drain cycles, and the harness
``tests/mutants/proofs/slot_miss`` runs the original and the mutated slot control on the same
inputs beside the sample input, correlator bank and peak search, with free correlations,
register values, strobes and resets and the interface's sample spacing as the one assumption.
abc pdr proved it in 159 s, and the same harness found the window floor lowered to 3
(``slot_offset_low``) different at step 21 in 7 s.

15 and 108 stay open. 15 differs only with samples in consecutive cycles, which the interface
rules out, and 108 only if the frequency estimate or the fraction changes in the cycle before
the angle is done. No legal sequence was found for either. Their closed-loop harnesses
(``farrow_hold``, ``sync_reach``) gave no answer:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Engine
     - Result
   * - 108
     - abc pdr
     - time-out after 3000 s
   * - 108
     - abc scorr, then pdr
     - time-out after 2100 s
   * - 108
     - abc dprove
     - undecided after 834 s
   * - 15
     - abc pdr
     - stopped after 43 min without an answer
   * - 15
     - abc dprove
     - undecided after 328 s
   * - 15
     - abc scorr, then pdr
     - time-out after 3600 s

The equivalence checker had given no answer for 13, 15 and 108 within its budget.
``sh tests/mutants/run.sh`` shows each directed run passing on the RTL and failing on its
mutant.

Not done
--------

- The requirements' estimate of about 31,000 cells is not met: the design has about 58,000
  synthesized and 68,000 placed cells at six bins, the smallest legal count (runs record
  First synthesis). The planned size is taken from the first synthesis.
