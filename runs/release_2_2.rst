Release 2.2
===========

Release 2.2 is release 2.1 with spare cells in its base layers, so that a later functional
change can be made in the metal layers alone. It is a drop-in replacement for release 2.1
(75a9255): the RTL (frozen at 09721b3), the function, the ports, pins, outline, macro places and
supply stripes, the testbench, the constraints, the clocks and the limits are release 2.1's.
It holds:

- 950 spare cells in 38 islands of 25 (six inverters, two buffers, eleven 2-input and complex
  gates, two scan flops with reset and two antenna diodes), each island with its own eight tie
  cells, fixed before the first global placement (the specification, section Spare cells);
- guides for slot_control and the register port at their release 2.1 places, which hold them
  among the islands planned for their likely changes;
- checks that hold the layout to the plan (the floorplan check in CI), and own checks that count
  the spare flops apart (gated flops, scan chains, the power split);
- two new hand-off views: the spare-cell map and the spares' clock and reset taps.

Closure
-------

Every build below ran the flow from placement to GDS in about two and a half minutes; the slack
is the flow's own (estimated wires up to the tree, extracted after routing), setup at the slow
corner and hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Build
     - Place
     - Tree
     - Global route
     - Final
     - Overflow, notes
   * - release 2.1 (75a9255)
     - +0.937
     - +0.760
     - +0.709
     - +0.858 / +0.124
     - 0
   * - first plan: 31 islands of 23, 40 um edge band (c14bf94)
     - +0.941
     - +0.754
     - +0.769
     - +0.874 / +0.136
     - 1 track after the repairs' route, 0 after the second route
   * - 38 islands of 25, no guides (between 557aa16 and ebf5661)
     - not read
     - +0.479
     - +0.735
     - +0.888 / +0.124
     - 1, then 0; slot_control and the register port placed in the north
   * - guides for slot_control and the register port (ebf5661)
     - +0.933
     - +0.817
     - +0.712
     - +0.866 / +0.136
     - 0; tracking_loops_3 140 um from the nearest tracking register
   * - second plan from ebf5661's layout (1c85eff, the release's flow)
     - +0.879
     - +0.807
     - +0.743
     - +0.890 / +0.136
     - 3, then 0

The first plan's build went through every sign-off check that touches the layout
(``--only`` runs: structure, placement, constrained, clocks, slack, electrical, equiv, rtl,
gatesim, LVS, DRC, antenna, routing, grid, power and IR), and all passed. Its islands changed
little: setup and hold stayed within 20 ps of release 2.1's at every stage, and the one track
of overflow after the repairs' incremental route (beside slot_control, not at an island) went with the flow's
second route, as the flow provides.

An independent reading of that plan worked three changes through it (design review, rows SP1 to
SP14) and found that none fitted one island. The second form raised the count to 2%, the
dense units' weight to four, the inverters to six an island and cut the edge band to 20 um.
Its build placed slot_control and the register port in the north, among the estimator, with
their six and three islands left behind in the south: the placer is free to put these
unguided units on either side of the detector, and the new obstacles tipped it. The
placement picture of that build showed it, and after the tree the detector's add-compare-select
path (token_valid[5] to partial_high[0], about 400 um in both layouts) read +0.479 ns. That is
a class of fault, islands standing where their unit no longer is, so the floorplan now fixes
both units with guides at their release 2.1 places and the floorplan check requires every
island within 100 um of a register of its unit. The guides moved part of the tracking loops to
the north-east, which left one tracking island 140 um from its unit, so the islands of the
unguided units were planned a second time on that build's layout (``make spare-plan``, runs
``spare_plan.txt``). The build of that plan passed the check and is the release's flow; the
placement picture ``runs/placement_units.png`` shows its islands in black.

After the tree the repairs put 330 cells before SRAM inputs (release 2.1: 253), and the
sign-off's port skew rose from 0.093 to 0.140 ns (limit 0.5 ns), as the register port's
registers now stand in a 60 um wide box.

Figures, release 2.1 beside release 2.2
---------------------------------------

Release 2.1's figures are those of its record; release 2.2's come from the ``--record`` run
(sign-off figures, ``make power``, ``make clock-report`` and the own checks).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1 (75a9255)
     - Release 2.2 (5aee984)
   * - placed cells (sign-off), standard-cell area
     - 47,585, 734,449 um2
     - 48,746 (1,254 spares and ties), 748,926 um2
   * - die, core
     - 1,891.20 x 1,194.48 um, 1,871.04 x 1,171.80 um
     - the same (footprint check)
   * - clock gates, flops behind them
     - 175, 98.40% of 5,251
     - 175, 98.40% of 5,251 (76 spare flops counted apart)
   * - clk_core mean arrival, sign-off, slow / typical / fast
     - 1.589 / 0.993 / 0.651 ns
     - 1.623 / 1.021 / 0.673 ns
   * - clock skew, port skew, clock slew at typical (sign-off)
     - 0.284 ns, 0.093 ns, 109 ps
     - 0.313 ns, 0.140 ns, 111 ps
   * - setup slack, func, slow
     - +0.763 ns
     - +0.821 ns
   * - shift, slow: worst of setup and recovery
     - +5.658 ns
     - +5.576 ns
   * - hold slack, fast
     - +0.124 ns
     - +0.127 ns
   * - static drop, worst rail
     - 0.082%
     - 0.072%
   * - wire length, vias
     - 2,761,346 um, 369,961
     - 2,807,513 um, 375,277
   * - standard-cell power, full / acquisition / idle (``make power``)
     - 21.10 / 9.19 / 1.31 mW
     - 21.08 / 8.99 / 1.14 mW
   * - sign-off power check, workload
     - 21.38 mW
     - 21.31 mW
   * - decap_8, decap_4, fill cells
     - 55,441, 9,225, 22,813
     - 54,439, 9,085, 22,459
   * - hand-off, worst; burst time
     - 22; 8,604 cycles
     - 22; 8,604 cycles
   * - coverage, lines and branches; mutants caught
     - 97.12%, 94.78%; 93.3% and 100%
     - 97.12%, 94.78%; 93.3% and 100%

Structure and the allow list
----------------------------

The sign-off's structure check reports no constant output and no unread input on the spares:
their outputs have no net, and their inputs are read by the spares themselves. An ``[[allow]]``
entry for them therefore fails the check. A trial configuration with two such entries
(``constant_output`` and ``unread_input``, names ``spare_*``) gave::

    FAIL  structure    6 of 7 items passed, 12 s
            pass constant_output: 0 unlisted constant outputs
            pass unread_input: 0 unlisted unread inputs
            fail listed: 2 [[allow]] names that match no finding: constant_output spare_*, unread_input spare_*

The configuration carries no entry for the spares and says why in a comment.

Power
-----

``make power`` on the record run's routed netlist with the sign-off's typical parasitics, the
same bench runs and windows as release 2.1 (mW):

.. list-table::
   :header-rows: 1

   * - Load
     - Release 2.2
     - Release 2.1
     - Change
   * - full (workload, 204.7 us)
     - 21.08
     - 21.10
     - -0.02
   * - acquisition (102.4 us), share of full
     - 8.99, 42.7%
     - 9.19, 43.6%
     - -0.20
   * - idle (102.4 us), share of full
     - 1.14, 5.4%
     - 1.31, 6.2%
     - -0.17

The changes over 0.1 mW:

- The free clock's tree is smaller: 21 trunk cells and 37 leaves drawing 0.516 mW at every load,
  against 30 and 58 drawing 0.659 mW in release 2.1 (``make clock-power``). Its loads, the gates
  and free flops of slot_control and the register port, now stand in the two guide boxes. This
  gives the -0.16 and -0.15 mW of the top's tree in acquisition and idle.
- At full load the detector reads +0.10 mW and the rest of the top -0.11 mW. The detector's own
  cells number 11,519 after the tree where release 2.1's repairs after the tree left 11,077:
  there they remapped about 440 of its gates into top-level cells (595 named remap*). The
  power moved between the two rows, and the total changed by -0.02 mW.

The spares and their ties (1,254 cells) draw 0.156 uW, leakage only, at each load
(``make spare-power``).

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on the working build at commit c93eb25 ended in
``SIGNOFF PASS karnali_bdm: 30 passed; not applicable: frozen, levels, faults, record`` and
wrote ``runs/signoff.csv``. Its own checks first failed on the spare flops (the scan check
found 76 registers on no chain, and the power split 5,327 flops in its clock-pin report
against 5,251 in the units); both were fixed at commit fe59da2 and ``make signoff-own`` then
passed on the same build.

make signoff
------------

Commit 5aee984 was cloned into a fresh folder beside the lock, whose ``build`` link pointed to
an empty folder, and these runs were made there on 2026-12-24 and 25. ``make signoff`` did every
step from synthesis on, each stage printing "inputs of ... changed", and took 2,789 s (46 min
29 s). Excerpt of its log::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 0 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  crossings    6 of 6 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  slack        39 of 39 items passed, 280 s
    PASS  power        4 of 4 items passed, 302 s
    PASS  rtl          7 of 7 items passed, 484 s
    PASS  clocks       16 of 16 items passed, 501 s
    PASS  lvs          11 of 11 items passed, 596 s
    PASS  ir           2 of 2 items passed, 696 s
    PASS  gatesim      24 of 24 items passed, 995 s
    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  drc          3 of 3 items passed, 2271 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults
    scan_chains: 76 idle spare flops (clock tied low, output open) left off the chains
    scan_chains: 8 chains, lengths 741 742 742 742 742 742 742 58, 5251 registers, 603 with reset, 7 memories
    flip-flops that no clock reaches, matching spare_*: 76, left out of the share
    gated 5167 of 5251 (98.40 %), minimum 90.0 %
    FOOTPRINT SAME: outline, pins in order, blockages, macros and supply stripes
    Verdict: EQUIVALENT (exit 0) ... (synthesized netlist against the RTL)
    Verdict: EQUIVALENT (exit 0) ... (routed netlist against the synthesized one)
    CLOCK SPLIT PASS: the parts add up to the top's total within 0.0005 mW
    POWER PASS
    own checks passed
    make signoff passed: SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

``rebuilt`` found the eight committed views, the spare map and taps among them, equal to the
ones just built, and ``record`` found the figures within 2% of ``runs/signoff.csv``. Of the
sign-off's 96 figures all but the RTL simulation time equal those of the ``--record`` run, so
the flow gave the same layout from a clean start, and ``make power`` gave the same three
figures. The bench's hand-off and burst figures are 22 and 8,604 cycles. The kit's extra DRC
rules ran with no marker; density was not checked.

Beside it, in the same clone, ``scripts/compare_cases.py`` found 0 of 10 cases at d10c3cd that
differ or are missing, apart from handoff_cycles. The RTL, the cases, the model, the testbench
and the constraints are release 2.1's (no change under ``rtl``, ``tests/cases``, ``model``,
``tb`` or ``constraints`` since 75a9255). ``make unit``, ``make gating-proofs`` and ``make
mutant-proofs`` were not run for this release, since none of their inputs changed.

signoff --release
-----------------

``signoff run signoff/karnali_bdm.toml --release -j 8 --out build/signoff/release`` then ran
on the same build folder and took 1,158 s (19 min 18 s). Excerpt with the notes that say what
was left out::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 1 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 134 s
    PASS  rtl          7 of 7 items passed, 598 s
            note: not a full proof: 427 of 17296 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 1025 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          11 of 11 items passed, 1150 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 31 passed; not applicable: frozen, levels, faults

Not run or not checked for this release: density, dynamic drop, glitch power, a metal-only
change on the release (the next job's), and the timing of a spare flop on a clock tap.

After the release
-----------------

On the clean build's final DEF the floorplan check first failed its chain rule, which followed
buffers, inverters and cells named ``dlygate_*`` only, and broke at the resized scan-input
buffers (sg13g2_dlygate4sd3_1) on chains 2 and 4; its spare rules passed. With the rule taking
every delay cell it passed on that DEF (69,321 items), and the 1,254 spare and tie cells stand in
the final DEF with the place, orientation and status they had when they were created
(``4_0_spares``). ``make signoff-own`` now also runs the check on the final DEF, and passed on
the record build. Neither change touches a build input of the release.
