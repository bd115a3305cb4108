Clock and idle power
====================

Where release 2.0's clock network and its always-on logic spend their power, and why each part
toggles in idle. The figures come from release 2.0's routed layout (commit d49a4ab; the build of
``make signoff`` at 5140a5e, whose layout equals it) and its three ``make power`` runs with the
sign-off's typical parasitics: workload (full load, 204.7 us), acquisition and idle (102.4 us
each), the same bench runs and windows as the release record. ``make clock-power`` runs
``scripts/clock_power.py`` on them. The script traces the clock network from the clock ports
through buffers, inverters and clock gates to the flip-flops, SRAM clock pins and gates, and books
each cell's power from the power run's instance report. A tree cell's power includes the switching
of the net that it drives, so the charge of the sinks' clock pins is booked to the tree here; the
top's split of ``make power`` books that share to the flip-flops instead, which is why the tree
reads 6.823 mW here and 5.493 mW there at full load (the difference, 1.330 mW, is the split's
"flop clock pins"). A flip-flop's own clock power is its internal power with every other pin at
rest.

Totals of release 2.0 (standard cells): 24.23 mW at full load, 12.11 mW in acquisition and
3.24 mW in idle.

Clock tree by level
-------------------

The trunk is every tree cell that no gate stands above and that drives no sink; leaves drive
flip-flops, SRAM clock pins or gates; branches stand behind a gate and drive no sink.

.. list-table:: Release 2.0 clock tree, 1,089 cells (mW)
   :header-rows: 1

   * - Clock, part
     - Cells
     - Full
     - Acquisition
     - Idle
   * - clk_core trunk
     - 33
     - 0.635
     - 0.635
     - 0.635
   * - clk_core leaves on the free clock
     - 68
     - 1.046
     - 1.046
     - 1.046
   * - clk_core branches behind gates
     - 271
     - 2.171
     - 1.221
     - 0.000
   * - clk_core leaves behind gates
     - 700
     - 2.912
     - 1.465
     - 0.000
   * - clk_cfg trunk and leaves
     - 17
     - 0.059
     - 0.059
     - 0.059
   * - all
     - 1,089
     - 6.823
     - 4.425
     - 1.740

The tree's nets switch 43.5 pF: 15.6 pF of flip-flop clock pins, 10.8 pF of other pins (tree
cells' inputs, gates and SRAMs) and 17.1 pF of wire. By cell, 76 buf_16 take 1.643 mW and 253
buf_8 take 2.232 mW at full load, over half of the tree, although most of them drive one other
tree cell. The free-clock part is 12 levels deep: the tree builder balances the 434 free flops
and the nine unit gates against the deepest subtrees behind the gates, and those carry the SRAM
clock lead of 0.75 ns, so the free part is padded with chains of single 8x and 16x buffers. The
tree builder reported an insertion delay of 1.48 to 2.33 ns (clock tree stage, SRAM pins
included).

Domains
-------

Each unit has one unit gate, and the gates that synthesis infers on its register banks (147 in
all) stand behind it, so a unit that is off stops its whole subtree: the gates are nodes of the
tree, not leaves. The share is of the cycles in which the unit gate's output runs.

.. list-table:: Release 2.0 clock domains: unit gate, gates behind it, their subtrees and their flops' clock pins (mW, share of cycles on)
   :header-rows: 1

   * - Unit
     - Gates
     - Flops
     - Full
     - Acquisition
     - Idle
   * - u_trellis_detector
     - 38
     - 1,261
     - 3.866 (69.5%)
     - 0.003 (0%)
     - 0.003 (0%)
   * - u_tracking_loops
     - 1
     - 826
     - 3.352 (92.8%)
     - 0.002 (0%)
     - 0.002 (0%)
   * - u_burst_buffer (with its four SRAM clocks)
     - 29
     - 377
     - 1.604 (100%)
     - 1.513 (97.3%)
     - 0.002 (0%)
   * - u_sample_input
     - 83
     - 408
     - 1.361 (100%)
     - 1.329 (97.3%)
     - 0.150 (0%)
   * - u_llr_output
     - 1
     - 224
     - 0.668 (69.5%)
     - 0.002 (0%)
     - 0.002 (0%)
   * - u_correlator_bank
     - 1
     - 512
     - 0.149 (6.5%)
     - 2.222 (97.3%)
     - 0.002 (0%)
   * - u_peak_search
     - 1
     - 129
     - 0.043 (6.5%)
     - 0.625 (97.3%)
     - 0.002 (0%)
   * - u_ls_estimator
     - 1
     - 471
     - 0.041 (1.5%)
     - 0.002 (0%)
     - 0.002 (0%)
   * - u_sync_correlator
     - 1
     - 551
     - 0.041 (1.5%)
     - 0.002 (0%)
     - 0.002 (0%)
   * - clk_core free clock: trunk, leaves, the nine unit gates' clock pins and 434 flops
     - 9
     - 434
     - 2.805
     - 2.803
     - 2.799
   * - clk_cfg: its tree and 58 flops
     - 0
     - 58
     - 0.089
     - 0.089
     - 0.089

The three metric SRAMs take their clock behind the trellis detector's gate, and the four burst
buffer SRAMs behind the burst buffer's, so no SRAM clock runs while its unit is off. Within the
burst buffer all four run while it is on: in acquisition the three unselected SRAMs draw
0.038 mW each of SRAM power with their clocks running. The clock pins of the 156 gates draw
0.53 mW at full load, 0.43 mW in acquisition and 0.16 mW in idle, of which 0.15 mW in idle is the
sample input's 83 gates: their clock is off, but their enables follow smp_valid, which the gates'
latches pass while the clock is low.

Ungated flip-flops
------------------

492 of 5,251 flops (9.37%) are on a free clock: 434 on clk_core and 58 on clk_cfg. Their clock
pins draw 1.155 mW at every load.

.. list-table:: Release 2.0 ungated flops by unit and the reason
   :header-rows: 1

   * - Unit
     - Flops
     - Clock pins, mW
     - Why no gate
   * - u_register_port with its register file
     - 311 (253 clk_core, 58 clk_cfg)
     - 0.686
     - Every group has a load condition (write, event, hand-off, access start and end), but synthesis put
       no gate on any of them: its report counts 366 bits with "a late or untimed enable" and 49 in
       small sets, and trials with a weight on power, with gates shut in reset and with a floor of four
       bits changed nothing here. Four are synchronizer stages.
   * - u_slot_control
     - 154
     - 0.398
     - 72 load a next value in every cycle in the RTL (indices, window count, state), so no enable
       exists to gate; 82 have load conditions that synthesis did not gate, as above
   * - unit enable registers and strobes (one to eight per unit)
     - 23
     - 0.061
     - the registers that drive each unit gate and the strobes that must fall while the unit is off
   * - reset synchronizers
     - 4
     - 0.006
     - a synchronizer samples in every cycle

What does not move with the load
--------------------------------

The issue of release 2.0's idle figure is the 1.155 mW of u_register_port (0.686), u_slot_control
(0.463) and the two reset synchronizers (0.006), the same at every load, beside the free clock's
tree (1.740 mW with clk_cfg).

.. list-table:: Release 2.0 always-on units by cell group and clock (mW at every load; idle shown)
   :header-rows: 1

   * - Unit
     - Cell group
     - Clock
     - Cells
     - Idle
     - Why it toggles in idle
   * - u_register_port
     - flop clock pins
     - clk_core
     - 253
     - 0.655
     - free clock; the data rest (no access in idle)
   * - u_register_port
     - flop clock pins
     - clk_cfg
     - 58
     - 0.031
     - free clock at 25 MHz; the data rest
   * - u_slot_control
     - flop clock pins
     - clk_core
     - 154
     - 0.398
     - free clock
   * - u_slot_control
     - flops, data
     - clk_core
     - 154
     - 0.026
     - slot_count, search_index, track_index and delayed_index count the samples, which arrive in
       every third cycle in idle; the rest hold
   * - u_slot_control
     - logic
     - clk_core
     - 525
     - 0.038
     - the counters' adders and the compare of the slot count with the window's opening point
   * - u_reset_sync_core, u_reset_sync_cfg
     - flop clock pins
     - clk_core, clk_cfg
     - 4
     - 0.006
     - free clock, by need

The register port's own logic is flattened into the top and rests in idle (the top's logic draws
0.104 mW in idle in all).

How idle adds up
----------------

Of release 2.0's 3.24 mW in idle, the free clock's tree takes 1.740 mW, the free flops' clock pins
1.155 mW, the sample input's gates 0.150 mW, and slot_control's counters with their logic
0.064 mW; the rest is leakage and the units' enable paths.
