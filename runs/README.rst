Layout runs
===========

Each row is a back-end run from a placed design at N_BINS = 6 with seven SRAMs, up to
release 1.1 with about 65,700 placed cells in a core of 2,053 x 1,285 um. Slack is in ns: setup at the slow corner,
hold as the worse of the two corners, both after the step named in the stage column.
Overflow counts the tracks over the router's adjusted capacity at global route, and
DRC the router's markers after detailed routing. Area is standard-cell area without
fill, with utilization over the core including the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - channels_60 (record Burst buffer channels)
     - clock tree; global route stopped
     - +1.097
     - 0
     - +0.100
     - 8,317
     - not routed
     - 992,328 um2, 55%
   * - channels_120 (record Burst buffer channels)
     - GDS
     - +1.000
     - 0
     - +0.084
     - 78
     - 0
     - 997,096 um2, 56%
   * - flow_120 (make gds at commit 81e1900, first whole sign-off)
     - GDS
     - +0.891
     - 0
     - +0.082
     - 94
     - 0
     - 987,908 um2, 55%
   * - final (make gds at commit b8beb20, second whole sign-off)
     - GDS, SIGNOFF PASS
     - +0.962 (func), +0.801 (shift)
     - 0
     - +0.043
     - 92
     - 0
     - 994,629 um2, 55.5%

   * - unread_out (make gds at commit 33aea2b, RTL without the unread registers)
     - GDS
     - +0.461
     - 0
     - +0.066
     - 80
     - 0
     - not kept
   * - guides_off (record Closure at the fixed outline)
     - global route stopped on overflow
     - +0.736
     - 0
     - +0.101
     - 78
     - not routed
     - not kept
   * - setback_20
     - global route stopped on overflow
     - +0.829
     - 0
     - +0.100
     - 190
     - not routed
     - not kept
   * - setback_60
     - global route stopped on overflow
     - +0.828
     - 0
     - +0.100
     - 1
     - not routed
     - not kept
   * - west_halo_40 (commit 7767998)
     - GDS
     - +0.817
     - 0
     - +0.058
     - 0
     - 0
     - not kept
   * - eco (commit 4934b43, kit Liberty of the 64x64 SRAM, ECO stage)
     - GDS, sign-off failed only on bench cases then being changed
     - +1.010 (sign-off +0.933)
     - 0
     - +0.139 (sign-off +0.133)
     - 0
     - 0
     - 993,840 um2, 55.5%
   * - signed (make signoff at commit 6555ab7)
     - GDS, views, SIGNOFF PASS, own checks passed
     - +0.933 (func), +1.138 (shift, reset bound)
     - 0
     - +0.133
     - 0
     - 0
     - 993,840 um2, 55.5%
   * - release 1.0 (make signoff on a clean checkout of commit fead860, empty build folder)
     - GDS, views, SIGNOFF PASS (also with --release), own checks passed
     - +0.933 (func), +1.138 (shift, reset bound)
     - 0
     - +0.133
     - 0
     - 0
     - 993,845 um2, 55.5%
   * - revision (make signoff --record at commit 77cb851: reset trees, decap, ECO margin 0.9 ns)
     - GDS, views, SIGNOFF PASS, own checks passed; not a clean checkout
     - +0.740 (func), +6.381 (shift)
     - 0
     - +0.122
     - 0
     - 0
     - 994,193 um2, 55.5%
   * - release 1.1 (make signoff on a clean checkout of commit d10c3cd, empty build folder)
     - GDS, views, SIGNOFF PASS (also with --release), own checks passed
     - +0.740 (func), +6.381 (shift)
     - 0
     - +0.122
     - 0
     - 0
     - 994,193 um2, 55.5%
   * - release 2.0 first pass (make signoff --record at commit b19e3e8, folded RTL, core 1,873 x 1,172 um)
     - GDS, views, sign-off failed only on the locked die-area goal (pending), own checks passed
     - +0.845 (func), +6.617 (shift)
     - 0
     - +0.117
     - 0
     - 0
     - 744,354 um2, 55%
   * - release 2.0 at the RTL freeze (make signoff --record at commit c46b8ef, RTL 6ca0a13, bank 0 set back 20.16 um)
     - GDS, views, SIGNOFF OPEN on the pending die-area goal alone, own checks passed
     - +0.760 (func), +6.805 (shift)
     - 0
     - +0.113
     - 0
     - 0
     - 744,272 um2, 55.4%
   * - layout cells (make signoff --record, committed as d49a4ab: grouped ties, scan-enable tree, gate-ordered chains, 150 ps clock slew aim)
     - GDS, views, SIGNOFF PASS, own checks passed; not a clean checkout
     - +0.798 (func), +6.296 (shift)
     - 0
     - +0.118
     - 0
     - 0
     - 731,552 um2, 54.8%
   * - release 2.0 (make signoff on a clean checkout of commit d49a4ab, empty build folder)
     - GDS, views, SIGNOFF PASS (also with --release), own checks passed
     - +0.798 (func), +6.296 (shift)
     - 0
     - +0.118
     - 0
     - 0
     - 731,552 um2, 54.8%
   * - release 2.1 trial (make gds in a work tree: the 19 new gates, no SRAM lead, 190 ps slew aim, no 16x cells; core 2.88 um too wide)
     - GDS, power with the layout tool's extraction
     - +0.872 (func, after the ECO)
     - 0
     - +0.138
     - 0
     - 0
     - not recorded
   * - release 2.1 (make signoff --record, committed as 75a9255: release 2.0's core, Metal3 adjustment 0.45)
     - GDS, views, SIGNOFF PASS, own checks passed (footprint the same as release 2.0's); not a clean checkout
     - +0.763 (func), +5.658 (shift)
     - 0
     - +0.124
     - 0
     - 0
     - 734,449 um2, 55.0%
   * - release 2.1 (make signoff on a clean checkout of commit 75a9255, empty build folder)
     - GDS, views, SIGNOFF PASS (also with --release), own checks passed
     - +0.763 (func), +5.658 (shift)
     - 0
     - +0.124
     - 0
     - 0
     - 734,449 um2, 55.0%

   * - release 2.2 first plan (make gds at commit c14bf94: 31 islands of 23 spares; partial sign-off runs, all passed)
     - GDS
     - +0.874 (flow, after the ECO)
     - 0
     - +0.136
     - 1, then 0 after the second route
     - 0
     - not recorded
   * - release 2.2, 38 islands without unit guides (make gds, not committed)
     - GDS
     - +0.888 (flow)
     - 0
     - +0.124
     - 1, then 0
     - 0
     - not recorded
   * - release 2.2 guides (make gds at commit ebf5661)
     - GDS
     - +0.866 (flow)
     - 0
     - +0.136
     - 0
     - 0
     - not recorded
   * - release 2.2 (make signoff --record at commit c93eb25, committed as 5aee984: second spare plan)
     - GDS, views, SIGNOFF PASS, own checks passed after fe59da2; not a clean checkout
     - +0.821 (func), +5.576 (shift)
     - 0
     - +0.127
     - 3, then 0
     - 0
     - 748,926 um2, 55.6%
   * - release 2.3 ECO trials on release 2.2's record build (record Release 2.3)
     - metal-only ECO to the final database
     - +0.890 (flow)
     - 0
     - +0.125 to +0.128
     - 0
     - 0
     - 748,926 um2, 55.6% (unchanged)
   * - release 2.3 (make signoff at commit 79884b8: sign-off failed only its record item; signoff --record on that build, committed in e1293e4)
     - GDS, views, SIGNOFF PASS, own checks passed
     - +0.821 (func), +5.575 (shift)
     - 0
     - +0.111
     - 0
     - 0
     - 748,926 um2, 55.6%
   * - release 3.0 global-route trials (record Release 3.0): guides, decoders kept, adjustments, spare plans, status box
     - global route, 16 runs from synthesis
     - not recorded for each trial
     - 0
     - not recorded for each trial
     - 7 down to 0
     - routed only where 0
     - not recorded
   * - release 3.0, decoders kept from every repair (make gds before commit 4f37b79; its record sign-off was stopped)
     - GDS, sign-off electrical failed (one A_BIST_DIN slew 0.641 ns)
     - +0.878 (flow)
     - 0
     - +0.133
     - 0
     - 0
     - not recorded
   * - release 3.0 (signoff --record at commit 4f37b79, committed as 4f14512)
     - GDS, views, SIGNOFF PASS, own checks passed
     - +0.641 (func), +5.431 (shift)
     - 0
     - +0.113
     - 0
     - 0
     - 771,055 um2, 56.6%
   * - release 3.0 (make signoff at commit 4f14512 from a clean checkout)
     - GDS, views, SIGNOFF PASS (31 passed, record 19 of 19), own checks passed
     - +0.641 (func), +5.431 (shift)
     - 0
     - +0.113
     - 0
     - 0
     - 771,055 um2, 56.6%
   * - release 3.0.1, release 3.0's layout with the testbench's self-test phases (make signoff at commit d6414dd from a clean checkout; final DEF byte for byte release 3.0's)
     - GDS, views, SIGNOFF PASS (31 passed, record 19 of 19), own checks passed
     - +0.641 (func), +5.431 (shift)
     - 0
     - +0.113
     - 0
     - 0
     - 771,055 um2, 56.6%
   * - release 3.0.1 (signoff --release on that build)
     - SIGNOFF PASS at release (31 passed; tb/ alone: mutants 27 of 30, control 19 of 20)
     - +0.641 (func), +5.431 (shift)
     - 0
     - +0.113
     - 0
     - 0
     - 771,055 um2, 56.6%
   * - release 3.1 RTL with release 3.0's islands (make signoff at commit c67aecd, whose design is 9e78062's)
     - GDS, views, SIGNOFF PASS (31 passed); own floorplan check failed (3 islands over 100 um)
     - +0.786 (func), +5.472 (shift)
     - 0
     - +0.125
     - 0
     - 0
     - 773,023 um2, 56.7%
   * - release 3.1 global-route trials (record Release 3.1): a guide for the sample input, a partial blockage, adjustments, islands planned again, 38 and 40 islands
     - global route, 11 runs from synthesis
     - +0.73 to +0.85 (global route)
     - 0
     - not recorded for each trial
     - 1 to 26 tracks; 0 in the kept run
     - routed only where 0
     - not recorded
   * - release 3.1 (make signoff at commit 80d5f4a from a clean checkout; final DEF byte for byte the trial kept)
     - GDS, views, SIGNOFF PASS (31 passed, record 19 of 19), own checks passed
     - +0.700 (func), +5.117 (shift)
     - 0
     - +0.119
     - 0
     - 0
     - 773,949 um2, 56.8%
   * - release 3.1 (signoff --release on that build)
     - SIGNOFF PASS at release (31 passed; tb/ alone: mutants 27 of 30, control 19 of 20)
     - +0.700 (func), +5.117 (shift)
     - 0
     - +0.119
     - 0
     - 0
     - 773,949 um2, 56.8%

The reset trees and the decap are recorded in Reset trees and Decap in the rows.
The whole sign-off runs are recorded in Whole sign-off runs, and the release runs in
Release 1.0, Release 1.1, Release 2.0, Release 2.1, Release 2.2, Release 2.3, Release 3.0, Release 3.0.1 and Release 3.1. The spare plan's figures are in
``spare_plan.txt``, written by ``make spare-plan``. The trials of release 2.1's clock tree
and its power breakdown are in Clock and idle power. The cells that release 2.0's layout adds, and
what was recovered, are in Cells that the layout adds. The folded design's synthesis, floorplan and first full pass
are in Folded synthesis, Release 2.0 floorplan and Release 2.0, first full pass and the freeze; its rows
are at N_BINS = 6 with about 49,100 placed cells in a core of 1,873 x 1,172 um. The SRAM clock lead and the tree settings are described in the record SRAM clocks and the tree, and the bin count in the record First synthesis and the bin count.
