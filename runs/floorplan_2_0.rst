Release 2.0 floorplan
=====================

The folded netlist needs a core of about 1,873 x 1,172 um, in which release 1.1's
burst-buffer column (1,025 um with its channels) fills 87% of the height. The macro
placement was drawn again: the burst buffer as two facing pairs side by side on the
north edge, the metric buffer on the east edge, the pins where they were. Each trial
below ran the flow from the floorplan to global routing (``make gds``, which stops at
global routing while overflow remains) and was judged by the router's congestion
report and the unit picture (``make unit-picture``). The first trials ran on release
1.1's netlist in its own outline while the folds were being merged, the later ones on
the partly and the fully folded netlists.

.. list-table:: Floorplan trials
   :header-rows: 1

   * - Netlist (synthesized cells)
     - Floorplan
     - Overflow after global routing
     - Where
   * - release 1.1 (57,821)
     - pairs 80 um apart, stack flush under the north pins 160 um down, 60 um metric channels, stack 60.48 um back from the east edge
     - 132 tracks on 94 edges
     - the strip east of u_mb2, nets from the upper wrappers down to the detector
   * - release 1.1
     - stack 90.72 um back from the east edge
     - 28 tracks on 16 edges
     - the street between the pairs, beside u_bb1
   * - detector, estimator and tracking folded (46,086)
     - street 100 um
     - 3 tracks on 3 edges
     - the strip east of u_mb2
   * - fully folded (41,098)
     - street 90 um, stack 80.64 um back
     - 892 tracks on 287 edges
     - the 65 um gap between u_bb3 and the stack, the only way south from the north pins but for the east strip
   * - fully folded
     - stack moved low on the east edge in MX, pins facing north, detector guided onto it
     - 22 tracks on 14 edges
     - the street and the west edge beside u_bb1, bank 0's nets out of the channel mouth
   * - fully folded
     - street 120 um
     - 11 tracks on 10 edges
     - east of u_bb3, north-south nets crossing the detector's guide
   * - fully folded
     - 60 um corridor between the detector's guide and the burst buffer
     - 1 track after the incremental route of the repairs, 0 after the full reroute
     -
   * - frozen RTL (41,035), core 2.4 um narrower
     - the same
     - 4 tracks after the incremental route, 1 after the full reroute
     - the 10 um die margin west of u_bb1, nets leaving the west end of bank 0's channel
   * - frozen RTL
     - bank 0 20.16 um back from the west core edge, the strip kept clear
     - 1 track after the incremental route, 0 after the full reroute
     -

The corridor floorplan routed the fully folded netlist to GDS with no marker after
detailed routing (commit cff2593), and the set-back bank 0 does the same for the frozen
RTL (commit c8d3b6b). The corridor run's timing at each stage, slow corner setup and fast corner hold in func mode, with
the SDC's 5% derate and uncertainty::

    place     slow_setup_wns_ns 0.972
    cts       slow_setup_wns_ns 0.901   fast_hold_wns_ns 0.100
    route     detailed_route_slow_setup_wns_ns 0.726   detailed_route_fast_hold_wns_ns 0.096
    final     slow_setup_wns_ns 0.889   fast_hold_wns_ns 0.124

Placed timing is 11.7% of the 8.33 ns period, inside the 5% that the fold had to keep,
so no path needed an RTL change. The floorplan check (``make check-floorplan``) holds
the new plan: bank 1 a street east of bank 0, the stack at its setback and height in
MX, the channels and their soft blockages. Its fault test gained a case that moves
u_bb2 off its street, and the turned-macro case now starts from MX.

Not checked here: the density of the free area against release 1.1's was read from
the unit picture only, not measured.
