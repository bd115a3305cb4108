Whole sign-off runs
===================

Two whole runs of the sign-off command were made on the flow's final database, in both
modes (func, shift) at the slow, typical and fast corners.

First run
---------

The first run (``make gds`` at commit 81e1900) failed on three things only. Every other
check passed or failed only because its row still stood on the pending list.

- structure: 20 unread inputs, cfg_wdata[12] to cfg_wdata[31]. No writable register has
  a field above bit 11, so synthesis keeps no flop for them. They are now listed under
  ``[[allow]]`` with that reason, and the interface document says that write-data bits
  of unlisted fields are ignored.
- record: runs/signoff.csv had no row yet.
- drc: one marker of the kit's deck::

      fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
      (different net) is 1.8 um' at (1279.00, 928.65) in karnali_bdm

The marker sat at the north-west corner of u_mb2 (placed at 1279.04, 863.46, top edge at
927.82 um). The top halo of each 64x64 macro started at the macro's west edge, and the
west halo stopped at its top edge, so the corner between them was open. A fill cell in
row 243 (y 929.88 um) sat there with its n-well closer to the macro's n-well than the
rule allows. The top halo now also covers that corner.

.. list-table:: First run figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack (func, slow)
     - 0.835 ns
   * - hold slack (func, fast)
     - 0.082 ns
   * - static IR drop
     - 0.106%
   * - power (workload)
     - 25.47 mW
   * - DRC markers
     - 1 (NW.b1)

Second run
----------

The second run (``make gds`` and the sign-off command at commit b8beb20) ended in
SIGNOFF PASS. Its summary lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  antenna      1 of 1 items passed, 55 s
    PASS  bench        16 of 16 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  parasitics   3 of 3 items passed, 103 s
    PASS  electrical   19 of 19 items passed, 104 s
    PASS  corners      12 of 12 items passed, 105 s
    PASS  slack        39 of 39 items passed, 106 s
    PASS  macros       11 of 11 items passed, 114 s
    PASS  constrained  19 of 19 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 180 s
    PASS  sdc          23 of 23 items passed, 181 s
    PASS  exceptions   3 of 3 items passed, 181 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  gatesim      24 of 24 items passed, 265 s
    PASS  power        4 of 4 items passed, 302 s
    PASS  routing      6 of 6 items passed, 343 s
    PASS  ir           2 of 2 items passed, 379 s
    PASS  mutants      2 of 2 items passed, 403 s
    PASS  lvs          11 of 11 items passed, 496 s
    PASS  rtl          7 of 7 items passed, 512 s
    PASS  drc          3 of 3 items passed, 1504 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS karnali_bdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Second run figures, against the first
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, worst mode and corner
     - 0.835 ns
     - 0.801 ns (shift, slow); 0.962 ns in func
   * - hold slack, worst mode and corner
     - 0.082 ns
     - 0.043 ns (func, fast)
   * - clock skew at the register leaves
     -
     - 0.414 ns
   * - port registers from the mean arrival
     -
     - 0.185 ns
   * - static IR drop
     - 0.106%
     - 0.117%
   * - power (workload)
     - 25.47 mW
     - 25.41 mW
   * - placed cells
     - 67,641
     - 67,903
   * - DRC markers
     - 1
     - 0

The worst paths of the second run, from the sign-off command's timing reports::

    func, slow corner, setup (slack 0.962 ns)
    Startpoint: u_trellis_detector.token_backward[6]$_DFF_P_
    Endpoint: u_trellis_detector.u_llr_combiner.group[2][2]$_DFFE_PP_
         8.6698   data arrival time
         9.6314   data required time

    func, fast corner, hold (slack 0.043 ns)
    Startpoint: u_burst_buffer.u_bb0.request_data[24]$_DFFE_PP_
    Endpoint: u_burst_buffer.u_bb0.u_macro

The hold path is an SRAM data input, as review finding R11 expected. Its margin comes
from the SRAM clock lead (0.63 ns of the 0.75 ns aimed at, at the slow corner) and the
hold cells that the tree stage put in front of the SRAM inputs.

The halo change moved placement enough to take 0.04 ns from the fast-corner hold
slack, which the flow does not repair after detailed routing. Density rules were not
checked, since the configuration does not ask for them and no metal fill is drawn.
The SRAMs are the kit's black boxes in DRC and LVS.

The project's own checks then ran on the same final netlist: the scan shift bench
through all eight chains (PASS, 2,838 output bits), the four-state reset bench (no
unknown control output), the gated-flop count (92.76%), the equivalence proof of the
routed netlist against the synthesized one and of that against the RTL (EQUIVALENT,
exit 0, both), and the power script (POWER PASS, acquisition-only 51.1%, idle 11.5%).

Third run: make signoff after closure
-------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at commit 6555ab7 rebuilt nothing of the layout
(its stages' inputs were unchanged since 4934b43), wrote and checked the views, ran the
whole sign-off and the own checks, and renewed ``runs/signoff.csv``. It took 36 min 10 s::

    PASS  slack        39 of 39 items passed, 128 s
    PASS  clocks       16 of 16 items passed, 219 s
    PASS  routing      6 of 6 items passed, 350 s
    PASS  ir           2 of 2 items passed, 469 s
    PASS  lvs          11 of 11 items passed, 545 s
    PASS  mutants      2 of 2 items passed, 706 s
    PASS  drc          3 of 3 items passed, 1766 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS karnali_bdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    own checks passed
    make signoff passed: SIGNOFF PASS karnali_bdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths::

    setup/func/slow   0.933 ns  u_trellis_detector.u_acs_unit.survivor[7][2] to metric[12][8]
    hold/func/fast    0.133 ns  u_llr_output.product_low[14] to u_tracking_loops.u_tracking_angle.z1[0]/SCD
    hold/func/slow    0.376 ns  u_burst_buffer.u_bb2.request_data[22] to u_bb2.u_macro/A_DIN[22]
    setup/shift/slow  1.138 ns  rst_core_n to u_trellis_detector.u_llr_queue.read_pointer[2]/RESET_B (8 ns bound)

The SRAM data inputs no longer bind hold. The own checks' power figures were
acquisition-only 53.8% and idle 11.9% of 25.45 mW.
