Reset trees
===========

In release 1.0 the core reset reached its farthest flop,
u_trellis_detector.u_llr_queue.read_pointer[0], through 35 buffers. That was the
binding path of the shift mode (+1.138 ns against the 8 ns bound from rst_core_n), and
the recovery path from the synchronizer in func (+1.345 ns). The core reset has 599
reset pins, not the 6,717 of all flops, since the other flops take no reset.

Cause
-----

We traced the net from the bypass mux through every buffer at each saved stage of the
release build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Repeaters
     - Depth to the reset pins
   * - scan stitching (synthesis netlist, placed)
     - 121
     - 2 to 8
   * - design repair
     - 132
     - 2 to 23
   * - placement after timing repair
     - 142
     - 2 to 28
   * - clock tree and its repair
     - 152
     - 2 to 35
   * - final
     - 153
     - 2 to 35

Synthesis had already split the net by fanout alone, before any placement, into an
unbalanced tree of 1x and 2x buffers. The layout tool's design repair then cut every long
net ahead of a reset pin with small buffers, named load_slew, about every 80 to 120 um,
because it checks nets into set and reset pins against coupling noise (the tool warns
with RSZ-9971 where it can't cure one). Timing repair later added rebuffer cells on the same
branches. The string to read_pointer[0] ran from the mux at the middle of the die
(1,043, 786 um) east and south to the detector at (1,961, 552 um). So the order of the
steps made the string: a tree planned by fanout before placement, then patched for noise
and slew on the placed wires. Region edges and the scan bypass had no part in it, as
the bypass mux sits ahead of the whole string in both modes.

Fix
---

``flow/reset_tree.tcl``, run in the placement step after global placement and before
design repair, finds each reset's bypass mux by query (the mux2 that the reset pin
reaches through buffers, with scan_mode at its select). It removes the synthesized
repeaters behind it and builds a tree from the placed reset pins. The pins are cut into
groups of at most 8 (the library's fanout limit) and at most 200 um of half perimeter,
each group split across the longer side of its box, with one buffer at the centre of each
group, level by level, up to a root buffer beside the mux. Leaves are 4x buffers and
branches 16x. The two synchronizer stages are moved beside the mux, and one 16x buffer
beside the pin drives the synchronizer and the bypass. The tree's cells and nets are
marked dont_touch, so that later repairs keep it as built.

Two earlier tries failed the noise check. With 8x branches the tool flagged a 1.35 mm
branch (0.70 of the supply), and with groups cut by count alone it flagged a 1.38 mm leaf
net behind a 4x buffer, which joined seven pins across the die. The 16x branches and the
200 um leaf span cleared every RSZ-9971 warning in all steps.

Results
-------

``make reset-report`` walks each tree on the final database and times it with the
layout tool's extraction, without derate. Before is the release 1.0 build (fead860),
after is the build of the revision at commit 77cb851, on which make signoff passed.

.. list-table:: core reset (599 pins)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision
   * - buffers in the tree
     - 153
     - 129, and 1 at the pin
   * - depth from the mux
     - 2 to 35
     - 4 for every pin
   * - latest arrival, func, slow / fast
     - 8.057 / 3.374 ns
     - 3.214 / 1.392 ns
   * - arrival spread, slow / fast
     - 5.359 / 2.221 ns
     - 0.187 / 0.113 ns
   * - recovery slack, func, slow / fast
     - +1.483 / +5.360 ns
     - +6.153 / +7.278 ns
   * - removal slack, func, slow / fast
     - +0.872 / +0.317 ns
     - +1.228 / +0.467 ns
   * - bound from rst_core_n, shift, slow / fast
     - +1.280 / +5.229 ns
     - +6.479 / +7.331 ns

.. list-table:: cfg reset (5 pins)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Revision
   * - buffers, depth
     - 1, depth 1
     - 4, depth 2 (three groups, as the pins lie up to 290 um apart)
   * - arrival spread, slow
     - 0.005 ns
     - 0.018 ns
   * - recovery / removal slack, func, fast
     - +38.626 / +0.263 ns
     - +38.535 / +0.336 ns

The depth of 4 equals the logarithm of 599 to the base 8, rounded up. At sign-off (5% OCV,
the sign-off's extraction) the least recovery slack in func at the slow corner rose
from +1.3448 to +6.0663 ns, and the shift mode's least setup slack rose from +1.1378 ns,
set by the reset bound, to +6.3808 ns (make signoff at commit 77cb851).

The reset report is the flow's own timing and was checked against the sign-off only at
those two figures. The tree is built for the flops' positions after global placement,
so a later large move of its pins would lengthen its leaf nets. No such move was seen
(every leaf within the noise check in every later step).
