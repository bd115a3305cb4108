Design review
=============

The plan was read by reviewers who had no part in it and who had only the
requirements and the plan. Each finding below is a failing case that they worked
through, with the fix that the plan now carries and the test or run that covers
it. A second reading of the plan added S1 to S3, and a reading of the fold of
release 2.0, with the documents of release 1.1 at hand, added A1 to A4. C1 was found by a unit testbench during the fold. A reading of release 2.1's power plan, with the RTL and constraints at hand to work cases, added P1 to P5. A reading of release 2.2's spare plan, with the layout's spare map, the RTL and release 2.1's sign-off timing at hand, worked three changes through the islands (a reset value in the register file, a saturating counter in slot_control and a polarity at the LLR output) and added SP1 to SP14. A reading of release 2.3's change plan, with the patch, the change file, release 2.2's netlist and a trial of the change at hand, worked its cases (a counter at 0xFFFE and 0xFFFF with an event, an event and a read in one cycle, reset, a full counter's gate shut, scan shift through the new flop, a term with no spare of its kind) and added E1 to E8. An independent reading of release 3.0's memory self-test plan and specification, with the RTL of release 2.3 and the kit's SRAM datasheets, models and Liberty at hand, worked the first and last operations of each March element on both macro kinds, a start with a window armed, a reset in the entry cycle, scan shift with a test running and the slowest test read, and added M7 to M13 to the plan's M1 to M6. Bench runs
are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back bursts with 928 data bits: the detector still holds the read bank when the next preamble is found, and the old rule dropped every second burst.
     - serious
     - Banks are free, filling, full or reading. A search takes a free bank when it opens, and a burst is dropped only when no bank is free.
     - bench run workload (zero drops, FIGURE burst_cycles at most 12,288)
   * - R2
     - Under decoder backpressure the next capture wrote the bank that the detector was still reading.
     - serious
     - As R1. No search opens without a free bank, and the slot is counted as dropped.
     - bench run backpressure (stall over 6,000 cycles, older burst's LLRs match, DROP_COUNT checked)
   * - R3
     - Stale delay-line and tree state near the last peak gave a false preamble when the next search opened.
     - serious
     - After each opening peak_search ignores the bank for 128 entries plus its pipeline depth and restarts its noise estimate.
     - bench run windows (burst at the end of one window, then at the start of the next, then an empty slot with MISS_COUNT checked)
   * - R4
     - The hand-off budget left out the wait for the late sync candidate, 19 + 6K cycles at K = 3.
     - serious
     - Three compared candidates (K = 1), giving 19, 22 or 25 cycles in release 1.1 and 16, 19 or 22 in release 2.0.
     - bench runs workload and offsets (every burst's LAST_HANDOFF against the table and 32, FIGURE handoff_cycles, 22 in release 2.0's workload run)
   * - R5
     - Bursts were capped at 1,008 bits against "up to 1,024".
     - serious
     - Data field of up to 944 bits, and the next search may open during the previous burst's last data bits.
     - bench run workload (944 data bits, back to back)
   * - R6
     - A registered llr_ready sends every beat twice.
     - serious
     - llr_ready drives the output register's load enable and the skid select directly.
     - bench run backpressure (random ready and ready toggling every cycle, exact beat order)
   * - R7
     - A reset of one domain changed address or data that the other domain was sampling.
     - serious
     - Address, write data, write enable and read data registers have no reset and load only when an access starts.
     - bench run resets (each reset at every cycle of a read and of a write, at the minimum length)
   * - R8
     - The data length was read live, and zero was legal.
     - serious
     - The length is held as beats minus one and copied per bank when the burst is found.
     - bench run lengths (length changed every slot and in each phase of the slot, 8 and 944 bits)
   * - R9
     - A facing pair of 64x64 macros had a dead-end channel with 250 to 276 nets through one mouth.
     - serious
     - All three 64x64 macros in one orientation, each with its own channel on its pin side (R0 with the channel below in release 1.1, MX with the channel above in release 2.0).
     - global routing of the placed design, no overflow in any macro channel (runs record Burst buffer channels)
   * - R10
     - Acquisition-only power would have been about 84% of full load.
     - serious
     - The bank evaluates on every second sample with a 128-entry delay line.
     - the power script on the routed netlist with extracted parasitics and the three bench activities: acquisition-only 51.1% and idle 11.5% of full load in release 1.1
   * - R11
     - SRAM input hold fails with balanced clocks.
     - serious
     - SRAM clock pins taken about 0.75 ns ahead of the register leaves.
     - clock-tree stage and final reports of release 1.1: SRAM clock pins 0.63 ns ahead at the slow corner, 119 hold cells left on SRAM inputs, hold met at both corners (runs record SRAM clocks)
   * - R12
     - The outline was sized on pre-scan area.
     - minor
     - 53% is taken on the scan-inserted netlist.
     - scripts/check_floorplan.py at the floorplan
   * - R13
     - Halos and blockages left no room for the capture registers in the channels.
     - minor
     - A placement region for each wrapper inside its channel.
     - scripts/check_floorplan.py, and the sign-off electrical check on the routed design
   * - R14
     - A binary adder tree costs about 1,400 cells per bin.
     - minor
     - Carry-save compressor trees, with the unit table corrected from the first synthesis.
     - per-unit counts of the first synthesis in runs/
   * - R15
     - A regular strap pitch can miss the 64x64's 18.9 um VDDARRAY! band.
     - minor
     - Metal5 straps placed per instance from the pin geometry.
     - the flow's unconnected-supply check in CI
   * - R16
     - The unit-enable paths cross up to 1.9 mm.
     - minor
     - They are register-to-register paths, and each gate's enable stays in its unit.
     - placed timing of the enable paths
   * - R17
     - The residual after the bank reaches +/-75 kHz, not 25 kHz.
     - minor
     - Estimator and sync correlator designed for +/-75 kHz.
     - bench run offsets (bin midpoints, +/-75 kHz residual, pull-in edges)
   * - R18
     - The 256 preamble samples span 129 capture words when the first sample is odd.
     - minor
     - Read 129 words and align the segments.
     - bench run offsets (bursts at both sample parities)
   * - S1
     - The three sync candidates depend on the refined timing, which arrives after most of the sync word has passed, when capture has stopped.
     - serious
     - Five offsets (-2 to +2) around the bank's timing accumulate from the first sync sample, replaying the samples that passed before confirmation from the 16-sample delay line. The refined timing then picks the three compared.
     - bench runs workload and offsets (bursts at each candidate)
   * - S2
     - A full-length burst right after idle cannot be searched, because the strobe's path to the enables takes cycles and there is no earlier strobe.
     - serious
     - The strobe leads the first preamble sample by at least SEARCH_OFFSET samples (minimum 4), and each strobe serves the burst that follows it.
     - bench run workload (its first burst follows idle with the minimum lead)
   * - S3
     - A false preamble in noise always became a burst and hid a real one later in the window.
     - serious
     - The winning sync magnitude is compared against SYNC_THRESHOLD times the signal level. A failure cancels the hand-off and resumes the search or frees the bank.
     - bench run windows (a preamble followed by a wrong sync word is rejected, REJECT_COUNT checked, and a later burst in the same window is found)
   * - L1
     - Found at global routing, not in the review: each facing pair of 512x32 macros sends 320 to 390 nets through a 60 um channel mouth of about 233 tracks, and the placed design overflowed by 8,317 tracks.
     - serious
     - Macro channels of 120 um. In release 1.1 the burst-buffer column grows to 1,025 um of the 1,285 um core height.
     - global route of release 1.1's flow run: 94 tracks of overflow outside the channels, no router marker after detailed routing (runs record Burst buffer channels)
   * - A1
     - A three-cycle trellis step on groups of 7, 7 and 6 states leaves no cycle for the normalization. Group 0 of the next step needs the maximum of all 20 new metrics and the saturated distance min(511, M - u), and as a stage of its own beside the worst path of release 1.1 (survivor to metric) it makes the step four cycles: 4 x 2,770 + 4 x 61 + 10 = 11,334 cycles at 944 bits, against a release budget of 9,000.
     - serious
     - The saturation moves into the next compare-select, which is exact because BM - min(511, M - u) = max(BM - 511, BM + u - M). The step is timed at the detector's trial synthesis before the schedule is built on it, and the detector keeps its two-cycle step if it does not close.
     - the detector's trial synthesis and placed timing (the compare-select loop closes with +0.90 ns after placement, so the step is three cycles and a 944-bit burst takes 8,533 cycles), and the detector unit testbench's bit-exact runs against the model
   * - A2
     - Back-to-back 944-bit bursts with a ready decoder, SEARCH_OFFSET 16, SEARCH_LENGTH 2,048 and the preamble at slot sample 1,416 (a lead of 1,400 samples). The window of slot k + 1 needs the bank of burst k - 1, which ended 12,288 - 3 x 1,400 = 8,088 cycles before it opens. Release 1.1 frees that bank after about 5,900 cycles, but a detector of 8,600 to 9,000 cycles does not, so one burst in three is dropped at settings that the interface allows.
     - serious
     - The interface and integration notes state the rule D + S + 3L <= 12,288 cycles with the model's upper bound on release 2.0's D, 9,036 cycles, which allows a lead of up to 1,084 samples with a ready decoder.
     - bench run windows, its full-load part (back-to-back 944-bit bursts with no drop at 985 samples, the largest lead that the model's release bound and margin allow, then a drop counted in DROP_COUNT at 1,354 samples, the smallest lead past it), and bench run workload (FIGURE burst_cycles, 8,604 cycles)
   * - A3
     - The interpolator rails cannot share a multiplier. A countdown-1 event (mu + step < 0) with samples three cycles apart keeps each rail's multiplier busy in all three cycles, so one shared multiplier would need six products in three cycles, and moving a Horner step would change the model's arithmetic.
     - minor
     - The rails keep a multiplier each, and the tracking aim is raised from 7,000 to 8,700 cells. The derotator forms its complex product from three products on one multiplier-accumulator, and each rail's multiplier-accumulator takes its three Horner steps in the three cycles of the firing event.
     - the tracking unit testbench at three-cycle spacing with countdown-1 events (67 in its cases, counted against the model), and the unit's synthesized cell count
   * - A4
     - LAST_HANDOFF changes although the registers were to stay as they are. A burst won by the on-time candidate reads 22 in release 1.1 and 19 once R, G and the fraction bars are formed before the last sync sample.
     - minor
     - The register keeps its meaning, and the interface and integration notes publish the new table as a change of release 2.0.
     - bench runs workload and offsets (every burst's LAST_HANDOFF against the model's count and 32), and scripts/compare_cases.py, which lets only the hand-off count of a burst differ from release 1.1
   * - C1
     - Found while folding the peak search, not in the review: when peak_found meets the sample_valid of an odd sample that is still being captured, that sample's capture write lands on the estimator's first read of the bank and wins it, so the estimator reads a wrong word and COLLISION counts. With peak_found at t + 11 it happens at ten cycles a sample and at repeating gaps of 3, 3 and 4 cycles, which the interface allows. By the same timing release 1.1 (t + 7) would collide at six cycles a sample; that was worked out, not simulated.
     - serious
     - slot_control drops capture_enable in the cycle that peak_found is accepted. The samples from that cycle on lie after the 129 words that the estimator reads.
     - unit testbench capture (a preamble at every spacing from 3 to 12 cycles, gaps of 3, 3 and 4 in every rotation and random gaps, at every peak_found offset, checking for a collision and every word the estimator reads: 27 of 305 preambles failed before the fix, none after)
   * - P1
     - Release 2.0's power stood in the plan twice: 24.71, 12.03 and 3.16 mW in the measured table (the RTL freeze's layout) and 24.23, 12.11 and 3.24 mW in the release 2.1 aims (the release layout), so the aims and estimates had no single base.
     - minor
     - The aims and estimates rest on the release layout's figures, and the measured table gives release 2.1 with release 2.0's release figures beside it.
     - ``make power`` in release 2.1's ``make signoff``, against release 2.0's record
   * - P2
     - The plan called the new gate enables short paths of one clock. peak_found (from the peak search) reaches the peak bin's gate and, through the accepted peak and the new slot, four of slot_control's gates, and handoff_load (from the sync correlator) the hand-off gate. Each ends at a gate whose clock arrives about 0.6 ns ahead of the leaves, which leaves about 7.3 ns.
     - minor
     - The plan names these paths and the time they keep, and holds them to the sign-off's gating checks. The enables of the slot count and index gates could drop peak_found (the index enable equals the sample strobe), but the RTL was frozen with them as they are.
     - the sign-off's slack check (setup and gating at every corner) of release 2.1
   * - P3
     - Without the SRAM clock lead all 176 switching inputs of the four 512x32 macros need about 0.65 ns of delay at the slow corner, and hold cells that stay out of the channel regions send their nets out through the channel mouths and back, which overflowed in release 2.0's first floorplans.
     - serious
     - None in the plan. The channel bands take repair and hold buffers whose nets end only in the band (clock tree stage), and the route is judged at global routing before the lead is dropped.
     - global route of the trial and release layouts: no overflow at the channel mouths (runs records Clock and idle power and Release 2.1)
   * - P4
     - The SRAM inputs need 0.92 to 1.02 ns of hold at the slow corner at a clock slew of 190 ps, not about 0.9 ns, and the read path keeps about 0.75 ns less slack without the lead.
     - minor
     - The plan gives both.
     - the sign-off's hold and setup checks of release 2.1
   * - P5
     - Wording against the RTL: 301 of the 311 free flops of the register port and file go behind gates, not 311; the register port's gates do not open in reset (their registers have none); the register port's read data loads at an access's end; the slew aim leaves 10 to 20% of margin at typical, not a fifth.
     - minor
     - The plan and the power estimate were corrected.
     - the sign-off's clock-slew figure of release 2.1 (clocks check)
   * - SP1
     - Three changes worked through the first plan (31 islands of 23 spares, 4 inverters each) fit no single island: LOOP_GAINS[3:0] from 0xC to 0xB takes 6 inverters against 4; a saturating 12-bit slot_count takes 11 tree gates and a block against 2 NAND2, 2 NOR2 and 2 AND2; negating one LLR lane takes 5 XOR-type cells against one XOR2 and one XNOR2. The next islands were 71 to 236 um away, two of them in other units.
     - serious
     - The aim rose to 2% (38 islands of 25 spares, 6 inverters each), and the register port, slot_control and the LLR output count four times instead of twice, so they hold 6, 3 and 5 islands. The LOOP_GAINS change now fits one island, the lane's negation takes the XOR2 and XNOR2 of three of the LLR output's five islands, and the claim that one island serves one change is gone.
     - ``make spare-plan`` (runs/spare_plan.txt) and the floorplan check's count by kind in every island
   * - SP2
     - The cell counts came from the RTL. 64 of the 68 configuration flops already have an inverter at D or after Q, and slot_count's incrementer already has a carry out, so the reset change and the saturation need two cells or none.
     - minor
     - The recipes of the specification (section Spare cells) take existing inverters and carry nets first.
     - not covered (the next functional change's ECO)
   * - SP3
     - A reset-value change named "one inverter after Q" but not its loads. With the read mux left on the old polarity LOOP_GAINS reads back inverted bits; with the hold mux left, the bits flip on every write to another register.
     - serious
     - The recipe says that the inverter after Q takes every functional load of Q, and that the scan chain stays on the raw Q. A change's sign-off proves the new netlist against the edited RTL.
     - not covered here; the equivalence steps of the change's own sign-off
   * - SP4
     - The polarity row gave one inverter for an LLR sign, but a lane is a 6-bit two's complement number: one inverted bit turns +5 into -27, six give -x-1 and the excluded code -32.
     - serious
     - A one-bit signal's polarity and a lane's sign are separate rows. The sign takes a negation (about nine cells a lane, from the LLR output's islands); all eight lanes need new base layers.
     - the specification's table of likely changes; not covered by a run
   * - SP5
     - "An XOR2 where a register bit chooses" assumed a free register bit. CONTROL has bit 0 only, and a new bit needs a spare flop, a read-mux term and a 1.3 mm wire from the register file to the LLR output (1.74 ns through four BUF4), and the port would no longer come straight from a register.
     - serious
     - A register-chosen polarity is out of the plan and needs new base layers. The one-bit polarity goes on the D of the register that drives the port.
     - not covered
   * - SP6
     - A spare flop had no clock, reset or scan-enable tap, and in the layout 381 of 723 clock leaves and 63 of 111 reset leaves already drive eight loads.
     - serious
     - The hand-off view ``karnali_bdm.spare_taps.csv`` gives for each island the nearest leaf of the free clk_core, of a gated clk_core, of clk_cfg and of each reset tree that drives fewer than eight loads. A used spare flop stays off the chains (SCE tied low) unless the change stitches it and writes new patterns.
     - the sign-off's rebuilt check of the view; skew and hold of a tapped flop rest on the change's own sign-off
   * - SP7
     - The loss table left out the spare's own delay and covered one stage only.
     - minor
     - ``make spare-wire-delay`` also gives each spare's own delay against the two registers joined directly (0.04 ns inverter to 0.16 ns MUX2), and the specification adds it a stage.
     - ``make spare-wire-delay``
   * - SP8
     - The 40 um edge band pushed the LLR output's islands away from its registers, which stand within 40 um of the south edge, onto busier tiles.
     - minor
     - The band is 20 um, and the LLR output's five islands stand among its registers.
     - the floorplan check (every island within 100 um of a register of its unit)
   * - SP9
     - The counters load behind clock gates, and slot_count's gate shares its enable term with another gate, so "block the increment" needs a term of its own into the gate's enable.
     - minor
     - The recipe says so.
     - not covered (the gating proof of the change's own sign-off)
   * - SP10
     - A reset change inverts the stored value of scan cells, and a used spare changes the test model; nothing said that patterns must be written again.
     - minor
     - The integration notes (section Spare cells and metal-only changes) ask for new patterns after every metal-only change.
     - not covered
   * - SP11
     - The floorplan check would fail on every layout with a used spare, while the gated-flop check left out every spare flop with a tied clock, so a used spare flop left without a clock would pass.
     - minor
     - The gated-flop check counts a spare flop with a tied clock and a loaded output as an ungated flop. The floorplan check's spare rules are for an unchanged release; the change's own configuration must name its used spares.
     - the gated-flop check's test (case spare_used); the floorplan check's ECO form is not written
   * - SP12
     - Each island ties a flop's CLK on the same tie net as the inverters, so an ECO that rips the net's wire and routes only the new pins could leave CLK open.
     - minor
     - The notes say that the tie net of every taken pin is routed again whole and that no tie cell goes while a pin is on its net.
     - the routing and LVS checks of the change's own sign-off
   * - SP13
     - The antenna diodes stand in the islands, but new wires also end on existing cells far from them.
     - note
     - The plan says the island diodes serve receivers in the islands; elsewhere a jumper to a higher metal near the receiver mends the rule.
     - the antenna check of the change's own sign-off
   * - SP14
     - The distances were to the nearest island of any unit, while those to the unit's own islands were 411 and 422 um for the register port and slot_control. The plan also named a slot_control mode bit that does not exist.
     - note
     - The table gives both. slot_control and the register port are guided to fixed boxes and their islands spread over them (85 and 115 um at most). The example is gone.
     - ``make spare-plan`` and the floorplan check's distance from each island to its unit's registers

   * - E1
     - The layout step of the equivalence ended without an answer after its 517 s search, twice. With the step term in the counters' load condition, the synthesized counter inputs took count + step while the changed netlist keeps release 2.2's count + event behind the gate, and 48 counter inputs differed wherever a full counter's gate is shut. With that fixed, the flag's flop still had no partner: it is the spare instance spare_register_port_1_sdfrbpq_1_0 in the layout and count_saturated in the synthesis, with the same output net.
     - serious
     - The patch keeps the event as the counters' load condition, so the gate alone holds a full counter. The layout job's copy of the netlist gives the spare flop its register's instance name (EQUIV_RENAMES in the Makefile, a rename in the equivalence hook); the layout keeps the spare's name.
     - ``make equiv-final RELEASE=2.3`` (both steps EQUIVALENT) and the sign-off's equiv and rtl checks of release 2.3
   * - E2
     - No test of the new function was in the tree. Reaching 0xFFFF takes 65,535 events, so no run of the locked testbench saturates a counter. The locked testbench masks STATUS with 0x1F, so a run in which STATUS[5] read 1 would fail there.
     - serious
     - tests/saturation holds a ports-only testbench (MISS_COUNT to 0xFFFF by real misses, the flag, its stickiness, reset and reads in an event's cycle) and a preload testbench (DROP_COUNT, REJECT_COUNT and BURST_COUNT's wrap from preloaded values). The locked testbench stays as it is; none of its runs comes near 0xFFFF.
     - ``make saturation-test`` in CI on the patched RTL, and on the final netlist in the release run; the extra bench of release 2.3's sign-off; the patch's own mutant run
   * - E3
     - A term with no spare of its kind: the plan said an or2 is an inverter and a nand2, which gives an and2. register_port_4 has no nand2 left after the change, and register_port_1, named for a later or2, gives its only one to the flag.
     - minor
     - The plan gives or2 = nor2 + inverter, and2 = nand2 + inverter, nand2 = and2 + inverter, lists what register_port_1 and 4 keep, and names register_port_0 for a later change's kinds.
     - not covered (the next change's mapping and its floorplan check)
   * - E4
     - The STATUS decode is taken by its synthesis name _0654_, checked only for a nor2 driver, while the plan said every existing net is found by structure.
     - minor
     - The plan says that the decode is taken by name and that the equivalence step proves it. The start is also held to release 2.2's placed-cell digest.
     - the equivalence steps and the cell digest check of ``make RELEASE=2.3``
   * - E5
     - The ECO stage checked no timing and no fanout: it timed func and wrote slacks but stopped only on router markers and antennas. The new chain link had 0.125 ns of hold at the fast corner, against the flow's margin of 0.1 ns.
     - minor
     - The stage stops when a path through a touched net has less than 0.9 ns of setup at the slow corner or 0.1 ns of hold at the fast corner in func, or a touched driver more than eight loads. Shift is left to the sign-off's slack check.
     - the ECO stage (seen to stop with the setup margin raised to 3 ns) and the sign-off's slack and electrical checks
   * - E6
     - The plan's wire column counted the new nets alone, not the branches that existing nets gain (190 to 205 um on each carry net, 79 to 195 um on the event nets).
     - minor
     - The table gives the measured slack of each path beside its estimate.
     - ``build/flow_2_3/reports/eco_metal_paths.rpt``
   * - E7
     - The releases paragraph said every output bit and cycle stays as in release 2.2, but chain 4 grows to 743 flops and scan_out[4] shifts one cycle later. The link choice was called the least lengthening one, which another link beats.
     - minor
     - The paragraph keeps function in func mode and names chain 4's extra flop; the integration notes give the chain table and the need for new patterns. The word "least" is gone.
     - the scan shift test on the final netlist (chain 4 of 743 flops)
   * - E8
     - The release 2.3 rule named a digest script and digest that were not yet in the tree, so make RELEASE=2.3 stopped before the change.
     - minor
     - The script and the digest (eco/release_2_2_cells.digest) are committed, and CI runs the digest's fault test.
     - ``make eco-checks-test`` in CI; ``make signoff`` from a clean checkout

   * - M1
     - A test read never reaches the comparison: the wrapper's capture register loads only after a functional read, and it runs on burst_buffer's unit gate, which is shut in the idle state that a start requires (the detector's likewise). A fault-free run would flag every macro, or compare X in simulation.
     - serious
     - read_pending follows the macro's own BIST multiplexer, so a test read loads the capture register. The wrappers run on a macro clock gate of their own in each unit, opened by the unit's enable register or its test enable register, so in a test only the wrappers see clock edges.
     - the fault-free run of the memory self-test bench on the RTL and the final netlist (``make mbist-test``, and the extra bench of release 3.0's sign-off), and its state_equal case, which compares every other register of both units before and after a test
   * - M2
     - The locked testbench writes all ones to every non-writable address from 0x00 to 0x1F and to 0x20, 0x2A and 0x3F, then reads 0. With MBIST_CONTROL at 0x20 the read-back fails, and the write starts a test in the middle of the bench.
     - serious
     - MBIST_CONTROL, MBIST_STATUS and MBIST_FAIL are at 0x30, 0x31 and 0x32, and the start is a write of 1 that reads 0.
     - the locked testbench, unchanged, on release 3.0 (make function and the sign-off's bench)
   * - M3
     - A window armed before CONTROL.enable falls opens during a test: SEARCH_OFFSET 1,000, a strobe with enable 1, enable written 0 and a start some 80 cycles later. At about cycle 3,000 the window opens, bank 0 fills and the capture drives A_MEN high while A_BIST_EN is 1.
     - serious
     - A start is taken only with no window pending or open, besides CONTROL.enable 0, both banks free, and the detector and LLR output empty.
     - the refused_window case of the memory self-test bench
   * - M4
     - The test read is untimed, and no clock samples A_BIST_EN. The kit's Liberty gives A_DOUT arcs from A_CLK alone and A_BIST_EN no timing group, and the macro model selects its clock with A_BIST_EN, so a separately gated A_BIST_CLK arriving 1.0 ns after A_CLK would fail the read at 120 MHz while sign-off passes.
     - serious
     - A_BIST_CLK is tied to the A_CLK net in each wrapper, with no clock gate of the test's own at the macros, so the A_CLK arcs time the test read and a change of A_BIST_EN switches between equal clocks. A_MEN and A_BIST_MEN stay low in the cycles round the change.
     - the sign-off's timing of the test read in func at the slow corner (record Release 3.0), and the project's SRAM simulation model's check of the clock edges round each A_BIST_EN change (M13) in every run of the memory self-test bench
   * - M5
     - The added cells push the starting utilization out of the floorplan check's band: release 2.3 starts at 53.03% of a fixed core of about 2,192,000 um2, which leaves about 21,000 um2 up to 54%, and the planned 1,500 cells, heavy in scan flops at 63.5 um2, come to about 54.1%.
     - serious
     - memory_bist has an area budget of about 21,000 um2 at first synthesis, and any excess is taken from memory_bist's own design or from the spare plan, never by moving the outline or widening the band.
     - the floorplan check at the fixed outline, and the unit counts at first synthesis (record Release 3.0)
   * - M6
     - Shared nets across the metric stack leave the channels twice: the 64x64 macros block Metal1 to Metal4 over 784 um, so each of 74 shared data and control nets runs round the macro ends, through the strip east of the stack that overflowed first in the release 2.0 floorplan trials.
     - minor
     - The data go as a background number and a polarity and are decoded beside each macro's pins, so about 20 nets cross each group, and the channels are read at global route first.
     - the global-route congestion of the first placement (record Release 3.0)
   * - M7
     - A_MEN can be 1 at the first macro clock edge after A_BIST_EN rises: the 512x32 wrapper's request enable had no reset and loads only on the wrapper's clock, so after a reset during a burst-buffer access, after a scan test and then a reset, or after power-up and a reset, it held 1 (or X) into the test's entry.
     - serious
     - The request enable has an asynchronous reset, so A_MEN is low after any reset although the unit's clock has not run.
     - the SRAM simulation model's check of the clock edges round each A_BIST_EN change in every run of the memory self-test bench, and its reset_during and state_equal cases
   * - M8
     - The cycle in which the first failure and the flags load was not pinned down, and the obvious reading (a registered compare in the check block, the sequencer's count a cycle later, decoded as u - 2) reports element 5 failures one address high; the shared nets had no compare enable.
     - minor
     - The compare is combinational in the check block, the compare enable is a shared net, the flags load at the end of the compare cycle, and the status block's record a cycle later with the sequencer's count, which MBIST_FAIL decodes as count - 3. The specification gives the cycles.
     - the planted-fault cases of the memory self-test bench, whose first failure must equal the reference model's, on one macro of each kind
   * - M9
     - A_BIST_EN changed while the macro clock was high at every exit (and at entry when the start fell in the burst buffer's enable tail), with no timing check on that pin in the kit's Liberty.
     - minor
     - At exit the sequencer clears the test enable first and the BIST enable two cycles later, once the unit's test enable register has stopped the macro clock; at entry the start rule's enable terms (M10) keep the macro clock stopped when A_BIST_EN rises.
     - the SRAM simulation model's check, which also fails a change of A_BIST_EN while the macro's clock pin is high
   * - M10
     - "In a test only the wrappers see clock edges" was false when the start came within the burst buffer's three-cycle enable tail after a missed window: pair_data and the select pipes still clocked in the first entry cycles.
     - minor
     - The start rule also needs slot_control's enables of the burst buffer and the detector off.
     - the state_equal case of the memory self-test bench
   * - M11
     - The structure as planned did not fit the area budget: a reading estimated about 34,000 um2; the first synthesis gave about 27,900 um2 with scan flops at their own area and a floorplan utilization of 54.09%, outside the band.
     - serious
     - No failing-bit encoder (MBIST_FAIL has no bit field), one decoder for each facing pair of burst-buffer macros, the background terms formed once in each sequencer, one first-failure record in the status block, the sequencers' state folded into their operation counters: memory_bist came to 17,700 um2 in synthesis and the utilization to 53.94%.
     - the unit counts at first synthesis and the floorplan check at the fixed outline (record Release 3.0)
   * - M12
     - A host following the interface's procedure could poll for done forever after a core reset during a test, and a refused bit from a repeated start stayed next to done.
     - minor
     - The interface says that busy = 0 with done = 0 means no test ran or a reset stopped it, and that refused tells of the last start request and stays until a start is taken.
     - the reset_during case of the memory self-test bench
   * - M13
     - The coverage named for M4, a check in the SRAM model round each A_BIST_EN change, did not exist in the kit's models, which is what hid M7.
     - minor
     - The project's SRAM simulation model checks, at every clock edge of each macro, that A_MEN and A_BIST_MEN are 0 at the edges before and after an A_BIST_EN change and that A_BIST_EN does not change while the clock pin is high.
     - every run of the memory self-test bench on the RTL and the final netlist

Results at release 2.0
----------------------

These are the results of the tests and runs that the rows A1 to A4 and C1 name, from a clean
checkout of release 2.0's commit (d49a4ab) with an empty build folder: its ``make signoff``
(SIGNOFF PASS, 31 passed, with the bench runs), ``make unit`` and
``scripts/compare_cases.py``, all run there.

.. list-table::
   :header-rows: 1
   :widths: 6 94

   * - Id
     - Result
   * - A1
     - The detector unit testbench passed. The sign-off's worst setup path is the detector's
       compare-select (token_valid[5] to partial_high[0]) with +0.798 ns at the slow corner,
       so the three-cycle step holds. Bench run workload passed with FIGURE burst_cycles
       8,604.
   * - A2
     - Bench run windows passed: 1,018 beats, none mismatched, and DROP_COUNT read 1 at the
       end of the full-load part, as expected. Bench run workload passed with FIGURE
       burst_cycles 8,604.
   * - A3
     - The tracking unit testbench passed, with its countdown-1 events at three-cycle
       spacing. Tracking synthesizes to 8,301 cells (the same netlist, since the RTL is
       frozen).
   * - A4
     - Bench runs workload and offsets passed, with every burst's LAST_HANDOFF checked, and
       FIGURE handoff_cycles read 22 and 19 to 22 across the runs. ``scripts/compare_cases.py``
       found 0 of 10 cases different from d10c3cd outside handoff_cycles.
   * - C1
     - The capture unit testbench passed, with no collision and every word that the
       estimator reads correct.
