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

Release 2.0's idle figure holds the 1.155 mW of u_register_port (0.686), u_slot_control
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

Trials for release 2.1
----------------------

Each trial ran ``make gds`` from one placed database, in a work tree of its own, then ``make
power`` with parasitics that the layout tool extracted with the platform's rules (not the
sign-off's extraction, which the release figures use). Release 2.0's layout, extracted the same
way, reads 24.49 / 12.26 / 3.31 mW (full, acquisition, idle) with a tree of 5.605 / 3.749 / 1.529
mW, where the sign-off's parasitics give 24.23 / 12.11 / 3.24 and 5.493 / 3.682 / 1.510, so the
trial figures run about 1% high. Trials from "gates" on share the placement of the RTL with the
register port, register file and slot_control gates (commit 08ac725 without its sample input
change); they differ from the clock tree on. That placement's core is 1,873.92 um wide, 2.88 um
wider than release 2.0's, since the floorplan then still derived the outline from the netlist's
cell area; the footprint check found it, and the release keeps release 2.0's core. Tree is the
top's split (tree cells only). Slack is after the ECO stage, setup at slow and hold at fast in
func.

.. list-table:: Trial layouts (mW: full / acquisition / idle)
   :header-rows: 1
   :widths: 24 10 14 12 20 20

   * - Trial
     - Tree cells
     - Tree builder's latency
     - Setup, hold
     - Standard cells
     - Tree
   * - release 2.0 (slew aim 150 ps, SRAM lead 0.75 ns, all sizes)
     - 1,089
     - 1.48 to 2.33 ns
     - +0.893, +0.126
     - 24.49 / 12.26 / 3.31
     - 5.605 / 3.749 / 1.529
   * - gates: release 2.0's tree settings
     - 1,167
     - 1.42 to 2.29 ns
     - +0.848, +0.132
     - 23.32 / 10.66 / 1.87
     - 5.252 / 3.210 / 1.161
   * - gates, slew aim 190 ps
     - 1,124
     - 1.20 to 2.03 ns
     - +0.871, +0.125
     - 22.88 / 10.33 / 1.60
     - 4.868 / 2.879 / 0.889
   * - as above with a skew bound of 0.3 ns
     - the same tree as the line above, cell for cell in its figures
     -
     -
     -
     -
   * - gates, 190 ps, SRAM lead 0.5 ns
     - 1,121
     - 1.57 to 2.18 ns
     - +0.866, +0.136
     - 22.63 / 10.19 / 1.46
     - 4.553 / 2.734 / 0.747
   * - gates, 190 ps, no 16x cells
     - 1,115
     - 1.11 to 1.98 ns
     - +0.881, +0.127
     - 22.18 / 10.47 / 1.59
     - 4.195 / 2.996 / 0.862
   * - gates, 190 ps, no 16x, lead 0.5 ns
     - 1,165
     - 1.29 to 1.90 ns
     - +0.887, +0.132
     - 22.38 / 10.40 / 1.54
     - 4.384 / 2.947 / 0.823
   * - gates, 190 ps, no 16x, lead 0.25 ns
     - 1,142
     - 1.79 to 2.14 ns
     - +0.874, +0.127
     - 22.27 / 10.40 / 1.56
     - 4.258 / 2.923 / 0.835
   * - gates, 190 ps, no 16x, no lead (taken)
     - 1,051
     - 1.76 to 1.93 ns
     - +0.872, +0.138
     - 21.28 / 9.37 / 1.27
     - 3.291 / 1.937 / 0.553
   * - the same on release 2.0's core with the Metal3 adjustment at 0.45 (the release layout)
     - 1,082
     - 1.53 to 1.73 ns
     - +0.871, +0.123
     - 21.35 / 9.33 / 1.37
     - 3.182 / 1.863 / 0.646
   * - gates, 190 ps, no 16x or 8x, no lead
     - 1,318
     - 2.58 to 2.74 ns
     - +0.831, +0.130
     - 21.58 / 9.65 / 1.53
     - 3.545 / 2.207 / 0.819
   * - gates, 190 ps, 16x allowed, no lead
     - 1,072 at the tree stage
     - 1.46 to 1.64 ns
     - global route left one track over on one gcell edge in the detector, so the trial
       stopped there
     -
     -
   * - gates, 190 ps, no 16x, sinks' insertion delays ignored
     - stopped after the tree
     - 0.87 to 3.30 ns
     - a skew of 2.4 ns, which hold repair could only buy back with cells on every path
     -
     -

The lead is what made the tree deep: it asks every register behind the burst buffer's and the
detector's gates to come 0.75 ns after their SRAM clock pins, and the tree builder balances every
other subtree and the free clock against those. Without it the hold repair puts 294 to 302 cells
in front of SRAM inputs, against 12 with release 2.0's tree settings and 88 to 239 in the other
trials with a lead, and those switch only with the data. The 16x cells stood mostly as single padding stages with
inputs of 17 to 44 fF; without them the tree builder used more 2x and 4x cells and fewer levels of
padding. Without 8x cells as well it needed 2.6 ns of insertion and more cells. The measured gain
of each step, beside the plan's estimate (specification, section Power plan):

.. list-table:: Measured gain of each change (trial layouts, mW: full / acquisition / idle)
   :header-rows: 1

   * - Change
     - Estimate
     - Measured
   * - gates on the register port, register file and slot_control (19)
     - 1.3 / 1.3 / 1.3
     - 1.17 / 1.60 / 1.44
   * - slew aim 190 ps and no 16x cells
     - 0.6 / 0.4 / 0.2
     - 1.14 / 0.19 / 0.28
   * - no SRAM clock lead
     - 0.8 / 0.5 / 0.3
     - 0.90 / 1.10 / 0.32
   * - all three
     - 2.7 / 2.2 / 1.8
     - 3.21 / 2.89 / 2.04
   * - all three, release layouts with the sign-off's parasitics (24.23 / 12.11 / 3.24 to
       21.10 / 9.19 / 1.31 mW, records Release 2.0 and Release 2.1)
     - 2.7 / 2.2 / 1.8
     - 3.13 / 2.92 / 1.93

The gates came out near their estimate at full load and above it in acquisition and idle, where
the free-clock leaves that they freed made up more of the tree than estimated. The slew aim and
cell sizes saved more at full load and less in acquisition than estimated. The trials with a lead
of 0.25 and 0.5 ns, which should fall between their neighbours, show that the tree builder's
choices move a tree by a few tenths of a mW from run to run, so the split between the second and
third changes is rough; their sum is not.

Two forms of a fourth change, for the 0.15 mW that the sample input's inferred gates draw in idle
while their enables follow smp_valid, were tried and left (specification, section Power plan):
with the unit's enable register in the delay line's load condition, synthesis gave the delay line
no gates (its report counted 457 bits in small sets), and the trial layout drew 22.74 / 10.70 /
1.10 mW, 1.46 and 1.33 mW more than the taken trial at full load and in acquisition for 0.17 mW
less in idle; with the sample in the unit gate's own enable, the front end's unit bench failed in
Verilator.

Release 2.1 by level and domain
-------------------------------

``make clock-power`` on release 2.1's ``make signoff`` (the ``--record`` run at commit 75a9255),
beside release 2.0 (mW, full / acquisition / idle):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 2.1
     - Release 2.0
   * - clk_core trunk
     - 30 cells, 0.226 at every load
     - 33 cells, 0.635
   * - clk_core leaves on the free clock
     - 58 cells, 0.433 at every load
     - 68 cells, 1.046
   * - branches behind gates
     - 231 cells, 1.067 / 0.515 / 0.005
     - 271 cells, 2.171 / 1.221 / 0.000
   * - leaves behind gates
     - 746 cells, 2.489 / 1.186 / 0.015
     - 700 cells, 2.912 / 1.465 / 0.000
   * - clk_cfg
     - 17 cells, 0.009 at every load
     - 17 cells, 0.059
   * - all tree cells, with their nets
     - 1,082 cells, 4.224 / 2.368 / 0.687
     - 1,089 cells, 6.823 / 4.425 / 1.740
   * - free flops' clock pins
     - 84 flops, 0.204 at every load
     - 492 flops, 1.155
   * - register port and file behind their 11 gates
     - 301 flops, 0.017 / 0.017 / 0.018
     - on the free clock
   * - slot_control behind its 8 gates
     - 107 flops, 0.084 / 0.083 / 0.083
     - on the free clock

The free clock's tree is 8 levels deep where it was 12, and no 16x cell is left (271 buf_2,
59 buf_4, 80 buf_8, 585 inv_2, 46 inv_4, 41 inv_8). The sample input's inferred gates still draw
0.155 mW in idle, as in release 2.0.
