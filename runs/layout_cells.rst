Cells that the layout adds
==========================

Release 2.0's frozen RTL (6ca0a13) synthesizes to 41,035 logic cells. Synthesis also
writes 1,478 buffers, two tie cells and the seven SRAMs, so the layout starts from 42,522
instances. In the first full pass of that RTL (the layout of c46b8ef, rebuilt unchanged
at 2776f56), 48,715 instances were placed, the SRAMs included. This record counts the
cells that the layout put in on the way. It sorts them by the step that inserted them and
by the net that they serve, gives the cause of each large class, and records the changes
that were made, what each one gained, and what was left.

Method
------

``make layout-cells`` writes each saved stage of the layout with ``scripts/cell_dump.tcl``.
``scripts/layout_cells.py`` then compares each stage with the power-grid stage, which
holds the synthesized netlist after the scan swap:

- **Added cell.** A cell whose name is not in the power-grid stage. Fill, decap and
  antenna cells are left out.
- **Step.** The first stage that holds the cell, refined by the name that the step gave
  it (hold cells, reset trees, port buffers, ties, the scan-enable tree).
- **Net class.** Found by following the chain of added buffers and inverters back to the
  first cell of the synthesized netlist, port or SRAM that drives it (the root), and
  forward to the loads (the leaves). A cell belongs to:
  - the clock tree, if it is a tree cell or sits on a clock net;
  - the reset trees, if the reset tree built it;
  - scan enable and mode, if its root is scan_en or scan_mode;
  - port paths, if its root is an input port or a leaf is an output port;
  - SRAM outputs or SRAM inputs, if the root or a leaf is an SRAM;
  - scan hops, if every leaf is a scan-data (SCD) pin;
  - high-fanout data nets, if its root net has over 8 leaves, which is the library's
    fanout limit;
  - data paths (8 loads or fewer) otherwise.
  Cells that the repairs add as new logic, rather than as buffers, are counted as "other
  added logic".
- **Unit.** The unit of the root driver.
- **Least.** For the classes that the fanout limit bounds, the fewest cells that could do
  the job: a net with N pins needs at least ceil((N - 8) / 7) buffers, and N tied pins
  need at least ceil(N / 8) tie cells.

The "before" counts come from the same two scripts, run on the stage databases of the
first pass. The "after" counts come from the layout of release 2.0 (runs record Release
2.0). The script counts instances with the SRAMs and without fill, decap and antenna cells;
the sign-off's placed-cell figure counts otherwise and reads 48,709 and 46,713 for the same
two layouts.

By step
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - placement: timing-driven global placement's own repair
     - 2,701
     - 1,833
   * - placement: design repair (slew, capacitance, fanout)
     - 1,692
     - 1,060
   * - placement: setup repair
     - 152
     - 198
   * - placement: port buffers
     - 146
     - 144
   * - placement: reset trees
     - 117
     - 123
   * - placement: tie cells, one for each pin (the design repair's)
     - 1,059
     - 0
   * - placement: tie cells grouped by place, at most 8 pins each
     - 0
     - 817
   * - placement: scan-enable tree
     - 0
     - 793
   * - clock tree
     - 1,341
     - 1,089
   * - after the tree: design and setup repair
     - 474
     - 1,292
   * - after the tree: hold repair
     - 184
     - 80
   * - global route: design, setup and hold repair
     - 216
     - 133
   * - ECO on extracted wires: hold repair
     - 466
     - 96
   * - **added in all**
     - **8,548**
     - **7,658**
   * - synthesized cells that the repairs took out or rebuilt
     - 2,355
     - 3,463
   * - **placed instances (SRAMs included)**
     - **48,715**
     - **46,717**

By net class
------------

Area is the added cells' area in um2.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - Area
     - After
     - Area
     - Least
   * - high-fanout data nets (over 8 loads)
     - 3,147
     - 21,700
     - 2,305
     - 15,524
     - 2,353 before, 1,677 after
   * - clock tree
     - 1,341
     - 19,719
     - 1,089
     - 17,678
     -
   * - tie cells
     - 1,059
     - 7,686
     - 817
     - 5,930
     - 714
   * - scan enable and mode
     - 1,035
     - 6,989
     - 804
     - 8,798
     - 772
   * - data paths (8 loads or fewer)
     - 686
     - 4,897
     - 802
     - 5,532
     -
   * - SRAM inputs
     - 597
     - 5,666
     - 507
     - 4,507
     -
   * - scan hops
     - 285
     - 2,081
     - 39
     - 285
     -
   * - port paths (outputs)
     - 156
     - 1,130
     - 107
     - 780
     -
   * - reset trees
     - 117
     - 2,284
     - 123
     - 2,371
     -
   * - port paths (inputs)
     - 106
     - 945
     - 85
     - 853
     -
   * - SRAM outputs
     - 19
     - 138
     - 17
     - 123
     -
   * - other added logic (rebuilt by setup repair)
     - 0
     - 0
     - 963
     - 9,765
     -

The before count of high-fanout data nets holds the tied reset net: 869 repeaters, with
the tie cell's 4,650 reset pins. Its least is 2,353 with that net counted, and 1,689 without.

By unit (root driver)
---------------------

In the after column the 817 ties and the 793 cells of the scan-enable tree sit in the top,
since their roots are the new tie cells and the scan_en port.

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - u_trellis_detector
     - 2,025
     - 1,237
   * - clock trees
     - 1,341
     - 1,089
   * - u_burst_buffer
     - 1,091
     - 509
   * - top (ties, scan_en, port and reset feeds, top logic)
     - 964
     - 2,223
   * - u_tracking_loops
     - 716
     - 558
   * - u_ls_estimator
     - 679
     - 612
   * - u_sync_correlator
     - 445
     - 376
   * - u_sample_input
     - 273
     - 215
   * - u_correlator_bank
     - 265
     - 249
   * - u_llr_output
     - 234
     - 190
   * - u_register_port
     - 172
     - 123
   * - u_slot_control
     - 130
     - 68
   * - reset trees
     - 117
     - 123
   * - u_peak_search
     - 96
     - 85

Causes and changes
------------------

Each change below was first judged on a trial from the frozen netlist at placement or
after the tree, and then carried through a full pass. The full-pass figures are the
flow's own, at the ECO stage.

**Tie cells (1,059 + 869).**

- *Cause, flops.* Every flop in the library has a reset pin. Synthesis gives the 4,650
  flops that have no reset one tie-high cell, on one net. The timing-driven global
  placement repairs every net, and it hung 869 repeaters on that constant net as if it
  were data.
- *Cause, SRAMs.* The design repair then gave each of the 1,060 tied SRAM pins a tie
  cell of its own.
- *Change.* ``flow/fanout_trees.tcl`` runs in the placement step, after the reset trees
  and before design repair. It removes the old ties and their repeaters. It then groups
  every tied pin by place, at most 8 pins to a group (the fanout limit), and gives each
  group one tie cell at its centre:
  - flop pins are grouped within 150 um of half perimeter;
  - SRAM pins are grouped by macro, at their own places on the macro edge, within
    40 um;
  - pins of cells fenced in an SRAM's channel band are grouped apart from the rest.

  The ties are kept from the later repairs.
- *Gain.* 1,928 cells become 817 (least 714).
- *Trials.* A 60 um span gave 1,386 ties. A 15 um span at the SRAMs gave 1,204 ties.
- *Weakness, listed.* The layout tool warns that 191 of these tie outputs hold
  more pins or wire than it would give one tie. Its own repair, when allowed, gives each
  SRAM pin a tie of its own again (1,666 ties in a trial). No limit of the kit or of the
  sign-off names such a bound. The sign-off's electrical and antenna checks judge the
  ties, and they passed (record Release 2.0).

**Scan enable (1,035).**

- *Cause.* The scan swap puts scan_en on the 5,251 scan flops and 156 clock gates, 5,407
  pins in all. The placement repairs buffered it, with 832 repeaters from global
  placement and 193 from design repair.
- *Change.* A tree cut from the placed pins, like the reset trees. Leaves are 2x buffers
  over at most 8 pins and 200 um, kept within one channel band. Branches are 8x buffers,
  and a 16x root stands by the port. The tree is kept from the later repairs. scan_en is
  held by case analysis in both modes, so only slew, load and fanout bind it.
- *Gain.* 1,035 cells become 804 (least 772), for 1,800 um2 more area, because the
  leaves are 2x.
- *Trials.* 1x leaves saved that area, but the design repair then reported three leaves
  over their slew and load limits. A 100 um leaf span gave 1,003
  cells.

**Scan hops (285).**

- *Cause.* The chains were cut in vertical stripes across the die, whatever the clock.
  241 of the 251 hops that got hold cells (264 of them in the ECO alone) joined flops
  behind two different clock gates. The tree's branches differ by up to its whole spread
  (0.79 ns, with the SRAM lead).
- *Change.* The stitching in ``flow/place.tcl`` takes the flops gate by gate, from west
  to east by each gate's mean place, in stripes of about 110 flops run down and up in
  turn. Band flops are taken apart from their gate's other flops. The whole order is cut
  into seven chains of equal length (741 or 742 flops). A chain changes branch only where
  one gate's flops end.
- *Gain.* 285 cells become 39. ECO hold cells fell from 466 to 96.
- *Checks.* The scan shift test and the floorplan check's chain rules pass on the new
  chains.

**Clock tree (1,341).**

- *Cause.* The tree builder aimed at the library's pace, a slew of 83.6 ps at the slow
  corner. The sign-off bounds the clock-pin slew at 150 ps at the typical corner, and
  measured 65 ps on the first pass.
- *Change.* The tree aims at 150 ps at the slow corner (the tool's option, in
  ``tools/backend_tools.mk``).
- *Gain.* In a tree-only trial, 1,318 cells became 1,104. In the full pass, 1,089 tree
  cells remain and 17,678 um2.
- *Cost.* The insertion delay rose from 1.01–1.81 ns to 1.64–2.44 ns at the slow corner
  (tree-step estimate). The ports' budgets follow the tree, and the integration notes
  give the new arrivals.
- *Not taken: tree without inverters.* 1,112 cells at the tree step, but the repairs
  after the tree put back the difference (1,301 at the end, placed total 47,078 against
  47,139; that trial also had 1x scan-enable leaves and Metal2 at 0.5).
- *Not taken: no SRAM clock lead.* The tree alone shrank to 862 cells and its spread to
  0.18 ns. But the SRAM inputs then needed their 0.9 ns of hold from cells: SRAM-input
  cells rose from 508 to 881, and the total from 47,139 to 47,305 (that trial also built
  the tree without inverters).

**High-fanout data nets (3,147, or 2,278 without the tied reset net).**

- *Cause.* The fanout limit of 8 alone asks for 1,677 buffers on these nets. Synthesis
  buffered them by fanout before placement (1,478 buffers), and the timing-driven
  global placement took those out and buffered again by place.
- *Left, and why.*
  - 2,305 cells remain, 628 over the least. Of the added inverters on these nets, 352 stand
    behind another added inverter: pairs that the timing repair chose for delay.
  - A trial with the placer's own repair off kept
    synthesis's buffers and gave the same total (47,122 against 47,139) and 2,500 um2
    less added area. It was not taken: no gain in count, and 960 nets touched by the ECO.
  - The constraints set no slew, load or fanout limit tighter than the kit's, so no
    repair works to a limit of the project's own.

**Data paths (686 before, 802 after), SRAM inputs (597, 507) and other added logic (963).**

- These are timing repair's cells: buffers for delay and slew, hold cells in front of
  SRAM inputs, and logic rebuilt by setup repair.
- After the tree, setup repair rebuilt 1,108 more synthesized cells than in the first
  pass. It put 963 cells in their place, and the equivalence proof of the routed netlist
  covers that logic.
- They were left, since each answers a path. The hold margin (0.1 ns), the uncertainties,
  the derates and the kit's limits all stay.

**Routing.**

- *Cause.* The first trials with the new ties and tree left one or two tracks of global
  routing overflow at one gcell, at the south-east corner of u_mb0. The vertical column
  east of the metric stack carries the u_mb1 and u_mb2 capture nets up to the detector.
- *Change.* Leaf groups were kept within channel bands. The Metal2 adjustment went from
  0.65 to 0.5 (the sign-off's notes for this kit give 0.65, 0.5 and 0.15), which gives
  Metal2 more room.
- *Gain.* The route leaves no overflow, and detailed routing and the ECO end with no
  router markers and no antenna violations.

Result
------

- *Placed instances.* 48,715 became 46,717 (-1,998, -4.1%), with the SRAMs. The
  requirements' estimate of about 31,000 placed cells is still far off:
  - synthesis alone gives 41,035 logic cells;
  - the layout still adds 7,658 cells. In the classes that the fanout limit bounds, it
    alone asks for 3,163 of them (1,677 + 714 + 772).
- *Standard-cell area.* 744,267 became 731,535 um2 (-1.7%).
- *Timing at the ECO stage of the full pass.*
  - func setup: +0.893 ns (first pass +0.860)
  - hold: +0.126 ns (first pass +0.122)
  - shift setup: +6.434 ns (first pass +6.359)
  - slew, load and fanout: no violations

The sign-off's figures for this layout are in the record Release 2.0.
