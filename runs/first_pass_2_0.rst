Release 2.0, first full pass
============================

The first full pass of the folded design ran ``make signoff SIGNOFF_ARGS=--record`` on
main at commit b19e3e8 (RTL as merged at 0cb81c4, floorplan of runs record Release 2.0
floorplan), with the build folder of the floorplan trials. It synthesized, placed,
stitched the scan chains, built the clock trees, routed, ran the ECO stage, finished
and wrote the GDS, the clock and reset reports and the hand-off views, then ran the
whole sign-off in func and shift and the project's own checks. It took 47 min 15 s, of
which the sign-off's DRC took 40 min.

Verdict lines::

    PASS  slack        39 of 39 items passed, 260 s
    PASS  drc          3 of 3 items passed, 2406 s
            note: density was not checked
    FAIL  goals        3 of 5 items passed, 0 s
            fail die_area_um2/min: 2.2619e+06 (at least 2.7119e+06)
            fail pending/die_area_um2: nothing fails under the pending row karnali_bdm:goals:die_area_um2: remove the row
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL karnali_bdm (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record
    POWER PASS
    own checks passed

The only failing check is the locked die-area goal, which still holds release 1.1's
outline (2,711,900 to 2,712,100 um2), against 2,261,867 um2 for the folded design by the
same rule. It is listed as pending. The pending row first named the goal without its
bound and matched nothing, so the sign-off failed it too; keyed on
``die_area_um2/min`` (commit e1402ee), a run of the goals alone
(``--only placement,bench,goals``) reads ``OPEN goals`` with the row's reason.

.. list-table:: Release 1.1 and the first pass of release 2.0
   :header-rows: 1

   * - Figure
     - Release 1.1 (d10c3cd)
     - Release 2.0, first pass
   * - die, width x height
     - 2,073.60 x 1,307.88 um (2,712,020 um2)
     - 1,893.60 x 1,194.48 um (2,261,867 um2)
   * - core, width x height
     - 2,053.44 x 1,285.20 um (2,639,080 um2)
     - 1,873.44 x 1,171.80 um (2,195,297 um2)
   * - synthesized logic cells, placed cells
     - 57,821, 68,130
     - 41,098, 49,092
   * - cell area (sign-off)
     - 994,193 um2
     - 744,354 um2
   * - setup slack, func, slow corner
     - +0.740 ns
     - +0.845 ns (detector compare-select, token_valid[6] to partial_low[0])
   * - setup slack, shift, slow corner
     - +6.381 ns
     - +6.617 ns (register port, hold_data to core_data)
   * - hold slack, fast corner
     - +0.122 ns
     - +0.117 ns (u_bb1 request_data[8] to A_DIN[8])
   * - recovery, func, slow corner
     - +6.066 ns
     - +5.862 ns
   * - clk_core register arrival, slow, mean and spread
     - 1.584 ns, 0.238 ns
     - 1.831 ns, 0.146 ns (SRAM lead 0.719 ns)
   * - static drop, VDD / VSS
     - 0.082 / 0.071%
     - 0.078 / 0.063%
   * - wire length
     - 3,393,150 um
     - 2,683,660 um
   * - sign-off power, workload
     - 25.45 mW
     - 25.36 mW
   * - standard-cell power, full / acquisition / idle (``make power``, typical corner)
     - 25.12 mW, 51.7%, 12.5%
     - 24.60 mW, 49.1%, 13.7%
   * - flops, gated share
     - 6,717, 92.76%
     - 5,251, 90.63%
   * - hand-off, worst; burst time
     - 25 cycles; 5,865 cycles
     - 22 cycles; 8,604 cycles

The wire length fell by 21% with the cells, and the sign-off's power stayed about the
same: the detector now works for about 70% of each slot instead of 47%, and the tracking
loops and estimator multiply in every step of their schedules. The idle share rose to
13.7% of the 15% bound, because the fold took switching out of the working units but not
out of the ungated clock trunk, slot_control and the register port, which set the idle
load. The gated share is 90.63%, 33 flops above the 90% floor.

The own checks all passed on the final netlist: scan shift through 8 chains, the
four-state reset check, the gated-flop share, the equivalence of the routed netlist with
the RTL in two steps, and the three power figures with the clock split.

Not done in this pass: the density check (the sign-off's note), a run on a clean
checkout, and the release run of the sign-off (``--release``).
