Burst buffer channels
=====================

The burst buffer column holds two facing pairs of 512x32 SRAMs, each pair around one
channel that opens east. With the flow's 60 um channels, global routing after the clock
tree stopped with 8,317 tracks of overflow on 2,693 gcells. About 4% of the die asked for
more than detailed routing can fill, worst at 211% near (345.6, 1108.8) um, just under
the pin edge of u_bb0, and the router counted 233 tracks across the edge of the bank 0
channel for 527 nets that must cross it. The congestion map (route_congestion.rpt) lists
gcells in the two burst channels (x 0 to 450 um, y 500 to 650 and 1,000 to 1,150 um) and
almost nothing else. The metric buffer channels were clean.

Cause
-----

Too many nets cross the edge of each channel. Each 512x32 has 191 pins on its channel
edge, 111 of them tied, each with its own tie cell, so a pair fills its channel with
about 500 cells besides the request and capture registers. We counted the nets that have
pins both inside a channel (macros and cells between the pair, mouth included) and
outside it:

.. list-table::
   :header-rows: 1

   * - Database
     - Bank 0 (u_bb0, u_bb1)
     - Bank 1 (u_bb2, u_bb3)
   * - placed
     - 262
     - 365
   * - after the tree and repair
     - 355
     - 393
   * - after the tree, buffers joined to their bands
     - 317
     - 375

A 60 um mouth has 143 tracks on each of Metal3 and Metal5, and the router counted 233
across the bank 0 channel at the flow's layer adjustments (Metal3 0.5, Metal5 0.15).
The placed design alone, before the tree, already overflowed (2% of the die, worst
205%), so the floorplan does not route at any later step.

Tries that did not cure it:

- Repair, hold and clock buffers whose nets end only in one channel band now join that
  band's region (the clock tree step does this), which cut the crossings by 5 to 11%.
  Global routing still overflowed over 4% of the die.
- Lower adjustments (Metal2 0.3, Metal3 0.15, Metal4 0.15, Metal5 0.15) left 4% of the
  die over, worst 212%.

Fix
---

The channel must be wider. With macro_channel at 120 um in a scratch copy of the flow's
settings (the only change; it also widens the metric buffer channels), the column still
fits the core (4 x 191.34 + 2 x 120 + 20 = 1,025 um of 1,285 um), placement and the tree
ran unchanged, and the placed design routed globally without overflow.

.. list-table:: Slack in ns (setup at the slow corner, hold at slow and fast)
   :header-rows: 1

   * - Step
     - 60 um channels
     - 120 um channels
   * - placed, ideal clocks
     - +0.999 / -0.571 / -0.244
     - +0.774 / -0.565 / -0.241
   * - after the tree and repair
     - +1.097 / +0.224 / +0.100
     - +1.138 / +0.248 / +0.100
   * - global route
     - stopped, 8,317 overflow
     - +0.847 / +0.214 / +0.042, 78 overflow
   * - global route after repair
     -
     - +1.097 / +0.249 / +0.100, 73 overflow
   * - detailed route, extracted
     -
     - +1.000 / +0.220 / +0.084

Detailed routing of the 120 um run ended with no router marker and no antenna violation.
The remaining overflow is on about 30 gcell edges of Metal2 and Metal4 at the corners of
u_mb2 (x 1,260 to 1,281 um and 2,059 to 2,074 um, y 857 to 929 um) and at the west die
edge beside u_bb3, and each of these edges still had free tracks. The final database holds
68,700 cells and 110,027 fill cells, with 997,096 um2 of cell area and 56% utilization
with the macros. Sign-off's slack, electrical and clocks checks passed on it (setup slack
0.896 ns, hold slack 0.067 ns), and the equivalence check found the routed netlist equal
to the synthesized one.

The flow's settings now carry the 120 um channel. Its own run from a fresh synthesis
reached GDS with the same picture: 94 tracks of overflow on 49 gcell edges outside the
channels at global route, no router marker or antenna violation, and +0.891 ns of setup
with +0.191 and +0.082 ns of hold after detailed routing, at 67,641 cells and 55%.

Open
----

- Fast-corner hold after routing is 0.082 to 0.084 ns, positive but under the 0.1 ns margin.
- The kit's main DRC rules (no extra rules, no density) ran on the GDS of the run before
  the last repair change and found 24 markers, all metal1_pin_Offgrid inside the kit's
  own SRAM cell RM_IHPSG13_1P_BLDRV. The final GDS was not checked again, and LVS was
  not run.
