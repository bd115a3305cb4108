SRAM clocks and the tree
========================

The SRAM inputs need about 0.9 ns of hold at the slow corner, so their clock pins are
taken about 0.75 ns ahead of the mean register arrival. The tree step sets a latency of
-0.75 ns on the seven SRAM clock pins and has the tree builder build that latency as
skew, then removes it before timing. The pins stay on their own unit's gated branch, so
each unit keeps exactly one clock gate. Leaf clusters hold 8 pins (the library's fanout
limit) and the skew bound is 0.15 ns, which the builder did not reach: register arrivals
spread over about 0.45 ns at the slow corner, mostly a few late branches in the burst
buffer and the detector. The registers on port paths stay within 0.5 ns of the mean.

.. list-table:: Tree step of the 120 um run (cts_sram_clocks.rpt), ns
   :header-rows: 1

   * - Corner
     - Register mean
     - SRAM pins
     - Lead
   * - slow
     - 1.946
     - 1.166 to 1.254
     - 0.692 to 0.780
   * - fast
     - 0.907
     - 0.569 to 0.643
     - 0.264 to 0.337

On the routed database, with extracted wires, the clock report gives a lead of 0.759 ns
at the slow corner and 0.315 ns at the fast one, with the registers spread over 0.463 and
0.191 ns (func and shift alike).

The flow's own run at 120 um, from the later synthesis, came out a little short of the
aim: 0.640 to 0.678 ns at the tree step and 0.629 ns (fast 0.278 ns) on the routed
database, with 0.271 ns of register spread. Hold still met at both corners.

With balanced clocks about 374 SRAM inputs would have missed hold by up to 0.72 ns. With
the lead, the repairs after the tree (hold margin 0.1 ns, both corners) put 90 cells in
front of SRAM inputs in the 120 um run and 148 in the 60 um run, and hold met at both
corners.

Earlier tries, which were dropped:

- The SRAM clock pins were taken off the tree and rejoined afterwards through a buffer,
  fed from the net of the unit's gated branch that gave the right lead. For the burst
  buffer even the gate's own output came too late, because the tree builder delays that
  gate to balance its short branch, so the gate had to be copied beside each SRAM. That
  gave leads of 0.67 to 0.82 ns, but the equivalence check of the routed netlist against
  synthesis ended inconclusive, with the four copied gates left without a partner.
- Copies hung straight on trunk nets, with their long wires, slowed the whole tree: the
  register mean went from 1.914 to 2.266 ns.
- Joining buffers to the channel bands after hold repair moved them far enough to break
  hold (-0.47 ns at the slow corner). They now join before repair, and those that repair
  adds join afterwards, followed by another setup and hold repair.
