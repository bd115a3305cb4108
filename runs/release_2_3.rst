Release 2.3
===========

Release 2.3 is release 2.2's base layers with new metal and via layers. DROP_COUNT, MISS_COUNT
and REJECT_COUNT saturate at 0xFFFF, and STATUS[5] flags an event that found its counter full
(the specification, section Saturating counters). The RTL change is ``eco/register_saturation.patch``
on a copy of the frozen RTL, and the layout change is made on release 2.2's final database by
``flow/eco_metal.tcl`` with the change file ``eco/register_saturation.tcl``. It holds:

- 14 of the register port's spares in use (seven of register_port_4, six of register_port_1,
  one of register_port_3), with the flag flop on the free clk_core leaf, a rst_core_n leaf, a
  scan-enable leaf and chain 4;
- no cell added, moved, resized or removed, checked against the committed digest of release
  2.2's placed cells before and after the change and by the sign-off's ``[frozen]`` table;
- new wires on Via1 to Via4 and Metal2 to Metal5; Metal1's geometry and every base, pin and top
  layer are the same as release 2.2's in the GDS;
- the floorplan check's form for used spares, the saturation testbenches and the patch's own
  mutant run.

Routing the change
------------------

Every trial below ran on release 2.2's record build in a scratch folder, and each took under a
minute. "Changed" counts the existing nets whose DEF wiring differs from release 2.2's; the
trials' slacks are the flow's own extraction, setup at the slow corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Trial
     - Changed nets
     - Result
   * - top routing layer Metal4
     - stopped
     - the router reported 4,825 nets with wire above Metal4 to be routed again
   * - layers as routed (Metal2 to Metal5), wires of all 29 touched existing nets destroyed
     - 33
     - 29 touched and 4 neighbours moved on Metal2 and Metal3; new wire on Metal5 on 9 nets;
       +0.890 / +0.128 ns
   * - as above, Metal5 given no capacity in the incremental global route
     - 33
     - the new nets' guides held Metal1 to Metal3, but the router still took Metal5
   * - a Metal5 obstruction over the die during the global route, ``-first_nets`` the touched
       nets, with and without ``-no_timing``
     - 32, 32
     - Metal5 still taken; with ``-no_timing`` on 22 nets, among them tie nets
   * - the other nets held as special wires in a session from the DEF, top layer Metal4
     - stopped
     - 48,135 nets held; three spare outputs without an access point. Freeing the 113
       nets near the spares that have no Metal5 left two; 165 near nets carry Metal5
   * - only the 19 nets that lost a pin lose their wires (the release's stage)
     - 32
     - 14 new nets; Metal5 on 10 nets; +0.890 / +0.125 ns

The router places the new wires by resistance rather than by the guides' layers, and holding
the other nets fixed shut the spares' pins in. We kept the last form: it moves the fewest
existing wires (the four neighbours by a track or two on Metal2 and Metal3), and Metal5 is the
one layer it changes beyond what a metal-only change in this block needs. The supply straps on
Metal5 and the top metals are untouched.

The change file's first form drove each counter from count + step, as the first patch had it.
The equivalence step of the layout then ended without an answer after 517 s on the 48 counter
inputs (design review, row E1). The patch now keeps the event as the load condition, as release
2.2's incrementers have it, so the gate alone holds a full counter. The layout job's copy of
the netlist gives the spare flag flop its register's name; with both, each equivalence step
took under a minute.

``make eco-picture RELEASE=2.3`` draws what the change adds round the register port's islands,
from the two GDS (Metal2 blue, Metal3 green, Metal4 orange, Metal5 red, removed wire black;
x 940 to 1180 um, y 560 to 960 um, with register_port_1 near the top, register_port_4 in the
middle and register_port_3 at the bottom):

.. image:: eco_wires_2_3.png
   :width: 400
   :alt: wires added and removed by the release 2.3 change

Masks
-----

``make gds-layers`` compares release 2.3's GDS with release 2.2's layer by layer (an exact XOR
of the flattened geometry, ``scripts/gds_layers.py``):

.. code-block:: text

   10/0     Metal2.drawing            1549237    1549387   DIFFERENT     341.492750
   19/0     Via1.drawing              1068034    1068048   DIFFERENT       1.005100
   29/0     Via2.drawing               600037     600103   DIFFERENT       8.341000
   30/0     Metal3.drawing             724256     724418   DIFFERENT     359.902000
   49/0     Via3.drawing               297216     297246   DIFFERENT       2.527000
   50/0     Metal4.drawing             134477     134574   DIFFERENT     320.260200
   66/0     Via4.drawing               183967     183997   DIFFERENT       2.093800
   67/0     Metal5.drawing              58168      58218   DIFFERENT     146.455000
   gds layers: PASS, all 28 --same layers SAME

The masks that change are Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Metal1's
drawing has 14 more shapes, the new Via1 landings, but each lies inside its cell's pin, so the
mask is the same. The sign-off's ``[frozen]`` table counts those landings as Metal1 wiring, so
it holds the top metals and their vias alone. The comparison's own test (``make gds-layers-test``)
plants a Metal2 box, moves and adds a via and changes a via cell's cut in copies of release
2.2's GDS, and passed only when each was reported (10 of 10 cases). The digest check's test
(``make eco-checks-test``, in CI) passed 14 of 14 faulty copies of a DEF.

Timing of the new paths
-----------------------

The flow's extraction after the change (``build/flow_2_3/reports/eco_metal_paths.rpt``), worst
setup at the slow corner and hold at the fast one in func, beside the plan's estimates:

.. list-table::
   :header-rows: 1

   * - Path
     - Estimate, ns
     - Setup, ns
     - Hold, ns
   * - reject event to its gate (through reject_step)
     - 1.2
     - +1.507
     - +0.554
   * - miss event to its gate (through miss_step)
     - 2.0
     - +2.158
     - +0.596
   * - drop event to its gate (through drop_step)
     - 2.6
     - +2.591
     - +0.577
   * - full terms to the flag (through saturation_event)
     - above 1.5
     - +1.998
     - +0.615
   * - flag and read multiplexer to the read data register (through eco_read_status)
     - 2.7
     - +3.409
     - +0.392
   * - flag through chain 4 to last_freq[9] (through count_saturated)
     - not estimated
     - +6.594
     - +0.125

The stage stops when a path through a touched net has less than 0.9 ns of setup or 0.1 ns of
hold, or a touched driver more than eight loads. It was seen to stop with the setup margin
raised to 3 ns. No path needed a repeater.

Figures, release 2.2 beside release 2.3
---------------------------------------

Release 2.2's figures are those of its record; release 2.3's come from its ``--record``
sign-off (``signoff run signoff/karnali_bdm_2_3.toml --record`` on the build of commit 79884b8,
whose ``make signoff`` had failed only the record item) and the own checks of that build's
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (5aee984)
     - Release 2.3
   * - placed cells, standard-cell area
     - 48,746, 748,926 um2
     - the same cells in the same places (``[frozen]``: 0 added, moved, resized, removed)
   * - nets rerouted
     - -
     - 46 (32 existing, 14 new)
   * - synthesized cells (files.synth)
     - 41,195 logic
     - 41,338 logic, 42,779 in all
   * - clock gates, flops behind them
     - 175, 98.40% of 5,251
     - 175, 98.38% of 5,252 (the flag flop on the free clock; 75 idle spare flops apart)
   * - clk_core mean arrival, sign-off, slow / typical / fast
     - 1.623 / 1.021 / 0.673 ns
     - 1.623 / 1.021 / 0.673 ns
   * - clock skew, port skew, clock slew at typical
     - 0.313 ns, 0.140 ns, 111 ps
     - 0.314 ns, 0.140 ns, 111 ps
   * - setup slack, func / shift, slow
     - +0.821 / +5.576 ns
     - +0.821 / +5.575 ns
   * - hold slack, fast
     - +0.127 ns
     - +0.111 ns (flag flop to last_freq[9]/SCD, func and shift)
   * - static drop, worst rail
     - 0.072%
     - 0.072%
   * - wire length, vias
     - 2,807,513 um, 375,277
     - 2,809,470 um, 375,417
   * - standard-cell power, full / acquisition / idle (``make power``)
     - 21.079 / 8.993 / 1.143 mW
     - 21.082 / 8.997 / 1.146 mW
   * - sign-off power check, workload
     - 21.31 mW
     - 21.32 mW
   * - scan chains
     - 741, 742 x 6, 58 flops
     - chain 4 of 743, the others the same
   * - coverage, lines and branches; mutants caught (all, control)
     - 97.12%, 94.78%; 93.3%, 100%
     - 97.44%, 95.06% with the extra bench (97.0% and 94.7% by the locked bench alone);
       93.3%, 95.0%

The power moved by 3 to 4 uW at each load, the flag flop's clock pin on the free clock and
the new wires; no figure changed by 0.1 mW. The control mutants fell from 100% to 95.0% (19 of
20, against a bar of 14): survivor 107 holds the reject gate's full term at 1, so REJECT_COUNT
wraps again. Only a preload reaches REJECT_COUNT's 0xFFFF, and the sign-off's extra bench
uses the ports alone, so the preload bench kills it in ``make saturation-mutants``, which
killed all 32 of the patch's mutants and let the no-change control survive as it must.

Own checks
----------

From the ``make signoff`` of commit 79884b8 (every own check passed):

.. code-block:: text

   scan_chains: 75 idle spare flops (clock tied low, output open) left off the chains
   scan_chains: 8 chains, lengths 741 742 742 742 743 742 742 58, 5252 registers, 604 with reset, 7 memories
   PASS: 8 chains, 2424 output bits and all flop states checked in two phases
   utilization 53.03%, 5252 flops in scan chains, 950 spare cells, 14 of them used by a change
   69222 passed, 0 failed
   PASS eco_layout / PASS spare_still_tied (floorplan check's form for used spares and its fault)
   FOOTPRINT SAME: outline, pins in order, blockages, macros and supply stripes
   saturation ports +test=miss passed (netlist, 17 s)
   saturation ports +test=events passed (netlist, 3 s)
   saturation preload +test=preload passed (netlist, 3 s)
   gds layers: PASS, all 28 --same layers SAME
   gds layers test: 10 passed, 0 failed
   equivalence: EQUIVALENT (synthesis of the patched RTL against it, and the layout against the synthesis)
   POWER PASS

The cell digest check passed before and after the change (``cell digest: SAME (134736 cells
in 315 rows)``), and ``scripts/compare_cases.py`` found 0 of 10 cases different with the model
at release 2.3 (the change shows in none of them, since no case reaches 0xFFFF).

Release runs
------------

A first clean checkout (commit e1293e4, empty build folder) ran ``make signoff`` to SIGNOFF
FAIL: make built release 2.2's layout and the change but not the patched RTL and its
synthesis, which nothing in the ECO reads, so the sign-off found no design files (design,
bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, goals and record
failed) and the own equivalence step no synthesis. The 19 layout checks passed, frozen among
them. Commit f25d58d makes both before the sign-off.

From a clean checkout of f25d58d with an empty build folder, beside the lock:

- ``make signoff``: release 2.2's layout, the change and the views, then ``SIGNOFF PASS
  karnali_bdm_2_3: 32 passed; not applicable: levels, faults`` and ``own checks passed``
  (scan shift with chain 4 of 743, four-state, gated flops 98.38%, the floorplan check's form
  for used spares and its fault case, the footprint, the saturation testbenches on the final
  netlist, the GDS layers against release 2.2's and their fault test, both equivalence steps
  EQUIVALENT, the power at three loads), in 43 min 28 s. The cell digest was SAME before and
  after the change. 100 of the 101 sign-off figures equal the ``--record`` run's, all but the
  RTL simulation time (3.081 against 3.148 s).
- ``signoff run signoff/karnali_bdm_2_3.toml --release``: ``SIGNOFF PASS karnali_bdm_2_3: 32
  passed; not applicable: levels, faults`` in 14 min 19 s (the extra bench not counted, as at
  every release).

Release 2.2's configuration, unchanged, was run again on release 2.2's build at head:
``signoff run signoff/karnali_bdm.toml --release`` gave ``SIGNOFF PASS karnali_bdm: 31
passed; not applicable: frozen, levels, faults`` in 13 min 33 s, on the build in which
release 2.3 was recorded. CI (``make ci``) passed on a clean clone of 677d80c with an empty
home folder in 10 min 4 s.
