Release 2.0, first full pass and the freeze
===========================================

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

Pass at the RTL freeze
----------------------

A unit testbench then showed that a capture write could take the estimator's first read
at legal sample spacings (design review C1). The fix in slot_control is the only RTL
change since, and the RTL froze with it at commit 6ca0a13. Its synthesis gave 41,035
cells and a core 2.40 um narrower, 1,871.04 x 1,171.80 um. The first ``make signoff`` of
it (commit 06b6fc0) stopped at global routing: the full reroute left 1 track of
overflow in the 10 um die margin west of u_bb1, where nets leave the west end of bank
0's channel. Bank 0 now stands 20.16 um back from the west core edge with that strip
kept clear (commit c8d3b6b), and the views were written again. ``make signoff
SIGNOFF_ARGS=--record`` at commit c46b8ef then took 42 min 4 s::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  slack        39 of 39 items passed, 202 s
    PASS  mutants      2 of 2 items passed, 1307 s
    PASS  drc          3 of 3 items passed, 2143 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2/min: 2.259e+06 (at least 2.7119e+06) [open: the locked die-area goal holds release 1.1's outline ...]
    SIGNOFF OPEN karnali_bdm (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record
    POWER PASS
    own checks passed

Every check passed in func and shift at the three corners but the locked die-area
goal, which the pending list holds open. ``make signoff`` still fails, because it asks
for SIGNOFF PASS.

.. list-table:: First pass and the pass at the RTL freeze
   :header-rows: 1

   * - Figure
     - First pass (b19e3e8)
     - At the freeze (c46b8ef)
   * - die, width x height
     - 1,893.60 x 1,194.48 um (2,261,867 um2)
     - 1,891.20 x 1,194.48 um (2,259,001 um2)
   * - core, width x height
     - 1,873.44 x 1,171.80 um (2,195,297 um2)
     - 1,871.04 x 1,171.80 um (2,192,485 um2)
   * - synthesized logic cells, placed cells
     - 41,098, 49,092
     - 41,035, 48,709
   * - setup slack, func, slow corner
     - +0.845 ns
     - +0.760 ns (detector compare-select, token_valid[8] to partial_low[0])
   * - setup slack, shift, slow corner
     - +6.617 ns
     - +6.805 ns (register port); recovery in shift +6.148 ns
   * - hold slack, fast corner
     - +0.117 ns
     - +0.113 ns (scan_in[5] to a scan flop of ls_estimator)
   * - recovery, func, slow corner
     - +5.862 ns
     - +5.837 ns
   * - clk_core register arrival, slow, mean and spread
     - 1.831 ns, 0.146 ns
     - 1.627 ns, 0.210 ns (SRAM lead 0.684 ns)
   * - static drop, VDD / VSS
     - 0.078 / 0.063%
     - 0.088 / 0.072%
   * - sign-off power, workload
     - 25.36 mW
     - 25.38 mW
   * - standard-cell power, full / acquisition / idle
     - 24.60 mW, 49.1%, 13.7%
     - 24.71 mW, 48.7%, 12.8%
   * - gated share
     - 90.63%
     - 90.63% (4,759 of 5,251)
   * - coverage, lines / branches (sign-off)
     -
     - 97.07% / 96.31%

A clean checkout of commit 2776f56 with an empty build folder then ran ``make signoff``
(40 min 8 s). It ended in ``SIGNOFF OPEN karnali_bdm (not signed off): 30 passed; open:
goals``, with ``PASS rebuilt 6 of 6`` and ``PASS record 19 of 19`` against the figures
above, and every own check passed.

Not done: the density check (the sign-off's note) and the release run of the sign-off
(``--release``).
