Design review
=============

The plan was reviewed before any design work, by reading and arithmetic only, against the requirements and the macros' LEF and Liberty views. Each finding below was shown with a failing case. The specification carries the fix, and the last column names the test or run that covers it. A second reading of the plan added S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Restart after firing f with flat data: lane 0 codes channel 252 of f, then channel 0 of f+1 in the same flat context. Channel 0's word is read ahead while channel 252 is coded, and forwarding passes 252's updated word, so a decoder starting at the restart packet fails at its first bin.
     - high
     - The restart sample loads the initial word whatever the read ahead or forwarding holds, and the valid vector and the copy C are cleared in the same cycle (specification, State memory access).
     - bench run ``restart`` (INTERVAL = 1, flat channels 252 and 0, every restart packet decoded alone, COMMAND.RESTART in mid-traffic)
   * - R2
     - Region of 4,096 bits, 10-bit flush. Sample 61 starts at 3,960 bits and ends at 4,020. A rule that decides sample 62 from the count before sample 61 without its worst case codes it normally, and the segment can overrun its region.
     - high
     - The case cannot arise. The worst sample costs 58 bits, not the 88 that the plan assumed, so a segment holds at most 3,722 bits and no bound check or fallback is needed (specification, Segment size). The fallback was removed.
     - model test test_worst_normal_sample; packetizer assertion write_in_region at every word (see R9); bench run ``bound`` on the model's costliest data, compared word for word
   * - R3
     - A registered mac_ready: when it falls the word on the port is lost, and when it rises a word is sent twice. The CRC fails.
     - high
     - mac_ready drives the load enables of the output register and a two-entry skid stage at the east edge directly.
     - bench runs ``backpressure`` and ``images`` seed 2 (random, toggling and long-stall back-pressure); bench assertion that mac_valid, mac_data and mac_last hold while mac_ready is low
   * - R4
     - A register behind a lane's single clock gate sees seven cells in series, 3.50 ns of insertion with the derate before any detour.
     - high
     - Clock gates cloned so that each copy serves a group of nearby registers, a trunk with one buffer fewer than planned, and a balancing step on extracted wires (specification, Clock tree). The 3.0 ns plan was not reached: the built tree measures 3.34 ns against the 3.5 ns limit.
     - ``make report-clock`` over every sink, macro clock pins included, at the slow and fast corners (clock tree run record)
   * - R5
     - rst_n alone leaves the core waiting for a configuration that is never sent. presetn alone within three cycles of a write changes the held bus during the capture.
     - medium
     - Held buses without reset, a copy request after rst_n, reset values sent after presetn once the handshake is idle.
     - bench runs ``core_reset`` (rst_n alone in mid-traffic, no later write, a beat in the first cycle after release) and ``apb_reset`` (presetn 0 to 3 cycles after a write, an access in the first cycle after release)
   * - R6
     - Five lanes need eight macros, and the south row would need 2,882 um against a 2,800 um core.
     - medium
     - The five-lane floorplan is stated, and LANES is chosen at trial synthesis.
     - trial synthesis run record
   * - R7
     - The coder loop has 9.6 ns of raw logic delay, not 10.5, and forwarding from the far side of the macro costs 1.3 to 1.6 ns of it.
     - medium
     - Budget restated, W and C kept beside the loop, range_lps looked up a cycle early.
     - placed slow-corner path report of the coder loop in the trial run record
   * - R8
     - Seven of the nine read-address pins of a state memory sit away from the read-data edge.
     - low
     - Pin sides recorded by orientation, read address routed through the channel on the memory's east side.
     - floorplan check in CI (orientations and pin sides), global-route congestion map of the trial run
   * - S1
     - Samples A and B of one lane share context k and A is a 16-cycle escape. A's write reaches the macro before B starts, so a window that ends when the write lands lets B use the word read before A.
     - high
     - The copy C lives until the read that might have missed its write has been used, and W covers the sample in progress, whatever the sample lengths (specification, State memory access).
     - bench run ``images`` (about 790 k, k and 230 k, m, k cases around 16-cycle escapes); coder unit test with repeated contexts and long samples
   * - S2
     - rst_n alone at beat 24: the DSP resumes with beats 24 to 63, which the block counts from 0, and a packet with a good CRC carries samples on the wrong channels.
     - medium
     - A short firing is padded to 64 beats and a long one cut at beat 63 with its extra beats discarded. Both packets carry the framing-error flag and the next firing is a restart (specification, Framing).
     - bench runs ``core_reset`` (rst_n at beat 24) and ``framing`` (dsp_last early, late and missing)
   * - S3
     - rst_n alone while the MAC has taken part of a packet: the next packet is joined to the broken one, and the lost packet was the restart packet.
     - medium
     - After each rst_n release the block sends the one-word frame 0x5249FFFF with mac_last before its first packet (interface, MAC stream).
     - bench run ``core_reset`` (rst_n during a partly taken packet)
   * - S4
     - A lane releases a run of about 38 bytes of 0xFF at once (the plan's case reached it through the fallback, the model reaches 36 through improbable bins), more than the four-word FIFO, with no stall to the coder.
     - high
     - The packer writes a released run at one byte per cycle and stalls the coder through a registered ready, with room for the outputs in flight (specification, Byte packer).
     - bench run ``bound`` on the ffrun vectors (a 36-byte run) under long MAC stalls; coder and packer unit test with runs longer than the FIFO

Review of the fallback removal
------------------------------

Once the segment fallback had been removed, the specification, the reference model and its tests, and the RTL of the coder, packer and packetizer were read again against the bound that replaced it. The 58-bit bound holds. A sample costs at most 58 bits, so a segment of 64 samples costs at most 3,722 bits, which fits the 4,096-bit region of a lane with four lanes. A search of the context bins written apart from the model's test gave the same 42 bits. The reading added R9.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9
     - With four lanes write_index is 7 bits wide and the region holds 128 words, so the packetizer's assertion that the index lies inside the region can never fail. A 129th word of a segment would wrap onto word 0 of its region, unseen until the close.
     - low
     - The packetizer asserts at each word that the lane's count of words since its close is below the region (write_in_region). The count is close_words, one bit wider than the index, so the netlist is unchanged.
     - assertion write_in_region in every bench run; ``make test-region-assertion``, which cuts the region to 48 words and sees the assertion fire in run ``bound``, whose longest segment is 53 words

Review of release 1.1
---------------------

The plan of release 1.1 (the INT_RATE register as an ECO on release 1.0's final database) was read against the requirements, the plan of release 1.0, and the released RTL, flow, constraints and run records, and worked through at SHIFT 0, 1 and 15, across a wrap of PACKETS, for a write to INT_RATE or a clear of INT_STATUS in the cycle of a status transfer, for presetn alone and in scan shift. The reading added R10 to R13, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - The finish stage fills every gap of three sites or more with decap cells and the rest with fill_1 and fill_2. Decap cells are core cells, so removing the fillers leaves them, and the largest free gap is two sites. With every start cell locked, neither a gate of three sites nor a scan flop of 25 can be legalized.
     - high
     - The ECO deletes the decap and fill cells in a window round u_regs and u_cdc, keeps the taps, and fills the core again after routing (specification, Release 1.1 ECO).
     - the ECO's run record (cells deleted, placed and added), and sign-off's placement and frozen checks on the ECO layout
   * - R11
     - In the cycle in which ric_regs sees the packet flag, PACKETS already holds the new count, so a test of old against new there needs 32 more flops. A test on the new count's low bits alone misses a multiple of 2^SHIFT when one transfer brings two packets.
     - medium
     - The test is made at the capture in ric_cdc, into the packet flag's capture register, from the held bus and the captured count; only the four SHIFT flops are added.
     - bench run ``int_rate`` (PACKET sets counted against PACKETS at SHIFT 0, 1 and 15, and a transfer that brings several packets), and sign-off's crossings check on the ECO netlist
   * - R12
     - The new nets lie in the southwest, beside the clk root, the first trunk segment and the pclk root. The router moves neighbouring wires and the clock trunks, release 1.0 lost the double spacing at 11 places on its first route, and neither sign-off's routing check nor its frozen clock_tree check measures the rule.
     - medium
     - The clock layer report and release 1.0's clock spacing stage run after the ECO's route, and the report is one of the ECO's own checks.
     - the clock layer report on the ECO layout (``make eco-report-clock-layers``): every upper clock net at double width and spacing
   * - R13
     - rst_n pulses for a few cycles while a configuration transfer is in flight. After release the core takes the waiting transfer first, so its first status transfer compares the cleared count with the stale held bus and carries the packet flag: PACKETS falls to 0 and PACKET is set, against the statement that counters cleared by rst_n raise no interrupt. Release 1.0 behaves the same.
     - low
     - The specification and the interface state the case: PACKET can be set once, with PACKETS read as 0, at any SHIFT for which the fall changes a bit at or above SHIFT.
     - bench run ``int_rate_resets`` (rst_n pulsed with a configuration transfer in flight, INT_STATUS and PACKETS checked against that statement)

Review of release 1.2
---------------------

The plan of release 1.2 (power recovery by resizing release 1.1's clock network in place) was read against the requirements, the run records of releases 1.0 and 1.1, the flow's scripts and the Liberty tables. The reading added R14 to R18, and the plan was changed for each. The plan's Liberty figures, the gate copies' setup on GATE at the slow corner after downsizing, and the insertion delay after a gated leaf moves to a smaller gate and buffer were worked through and found sound.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The plan split the 98.2 mW into 35.0 mW of SRAM allowance and 63.2 mW of standard cells. Sign-off counts each SRAM at its Liberty power plus the allowance, and the eleven clocked macro ports draw about 23.6 mW more, so the standard cells draw about 39.6 mW, of which the data cells take about 3.2 mW. The planned 1 to 2 mW from downsizing data cells cannot be had.
     - high
     - The split is taken from sign-off's instance table with the macros apart, about 0.3 mW is expected from the data cells, and the target is set from the clock network (specification, Release 1.2 power ECO).
     - the power ECO's run record: power by class (macros, flops, clock cells by master, data cells) before and after
   * - R15
     - The estimate of 3 to 5 mW from the leaves took every leaf on clkbuf_8 or every leaf on clkbuf_4 at full activity. An average leaf carries about 52 fF, beyond a clkbuf_4 at 135 ps (about 41 fF), the heavy gated groups need clkbuf_16, and the gates are shut for part of the workload. With a fifth of the leaves kept at clkbuf_16, the planned 94.0 mW ends near 95 mW.
     - medium
     - The target is 95.0 mW, and the estimate is made, before any resizing, from a list of every leaf and gate copy with its extracted load, its activity on the workload and the size that meets the slews.
     - the candidate list and estimate (``make power-list``, ``make power-estimate``) in the specification and the run record, against power_mw from sign-off
   * - R16
     - Release 1.0's balancing step routes the whole block again after each round and legalizes with no cell locked, and its clkbuf_2 pads need room where the filled core has at most two free sites (R10). Rerun on release 1.1's database it would route all 33,032 nets, move start cells and bring back the clock spacing faults.
     - high
     - The power ECO has a balancing stage of its own: pads go into room cleared of decap and fill beside the leaf, with every start cell locked, and only the nets of the pads and their leaves are routed again. Hold repair works the same way.
     - sign-off's frozen check on the power ECO's layout (placement, cells_moved and nets_rerouted within their bounds) and the clock report's skew on it
   * - R17
     - Resizing the gate copies and leaf buffers routes several hundred upper clock nets again. Release 1.0's first route of those nets left 11 places under the doubled spacing, and its spacing stage cleared them by moving 13 cells, so a cells_moved bound of 0 fails the frozen placement check.
     - medium
     - The spacing stage is the one step that may move a start cell. Each cell that it moves is a listed exception, generated from its report, and cells_moved is bounded by its count.
     - the clock layer report on the power ECO's layout (``make power-report-clock-layers``) and the frozen table check against the stage's report (``make power-check-frozen``)
   * - R18
     - The frozen check compares each start cell's DEF location, the lower-left corner after orientation, but a master swap keeps the transform's origin, which for a mirrored cell is its right or top edge. A mirrored clkbuf_16 made a clkbuf_8 moves by 4.14 um and an sdlclkp_4 made an sdlclkp_1 by 1.38 um, and each counts as moved. The flow also puts a don't-touch flag on the tree's buffers, which stops a swap.
     - medium
     - The resize stage reads each cell's location before the swap and sets it again after, stops if any location differs, and clears the don't-touch flag for the swap.
     - sign-off's frozen placement check and cells_moved on the power ECO's layout, with 352 of the 621 resized cells in a mirrored or turned orientation (FS, FN or S)

Review of release 1.3
---------------------

The plan of release 1.3 (spare cells in the base layers, as an ECO on release 1.2's layout) was read against the requirements, the records and scripts of releases 1.0 to 1.2, sign-off's description of its frozen check, the cell LEF and the typical Liberty. The reading added R19 to R22, and the plan was changed for each. Sign-off's constrained, crossings, structure and equivalence checks over tied spares, the flops' reset state in both modes, the spares' leakage and static drop, the tie net's 34 loads against the conb_1 limit and the room that clearing decap gives were worked through and found sound. Whether the equivalence tool accepts the spare flops unpaired was left open; the project's equivalence flow now takes them off the layout netlist while they are tied.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Sign-off's frozen check takes every flop of the final netlist as an end point of the logic, and counts every cell with a clock pin as a sink of the clock tree, whatever drives that pin. With logic and clock_tree kept and only the spacing stage's cells excepted, each spare sdfrtp_1 is reported as added in both items, and ric_spare cannot pass.
     - medium
     - The spares (spare_*) are excepted beside the spacing stage's cells, generated from the spare report and the spacing stage's report, and the committed table is held to both.
     - sign-off's frozen check on the spare layout (logic and clock_tree pass with 136 allowed changes), and ``make test-spare-frozen-check``, which sees the frozen table check reject a table without the spare pattern
   * - R20
     - A later metal-only change cannot clock a spare flop from the nearest leaf. The leaves are sized to 135 ps at the typical corner: a clkbuf_8 leaf at 72 fF reaches 150 ps at about 81 fF, and 150 um of wire to a flop adds about 25 fF. 274 of the 380 leaves sit behind gate copies, and the southwest mixes clk and pclk leaves, so the nearest leaf can also carry the wrong clock or gate. base_layers forbids resizing the leaf or adding a buffer.
     - high
     - Each cluster has a tied clkbuf_4, which a later change drives from the input net of a leaf buffer of the right clock and gate. The spare report lists for each cluster the nearest such net of each kind that it needs, with distance and slew room, and cluster sites near those nets are preferred.
     - the spare report and ``make spare-check``: every register within 200 um of a cluster with a usable source of its own clock, every need met within 200 um with room (record run of the spare ECO)
   * - R21
     - The scan and floorplan checks leaving spares out by name would also skip a spare flop that a later change puts to use, which must then join a chain.
     - low
     - A flop is left out only while its name marks it as a spare and its clock pin is on its cluster's tie net.
     - ``make test-spare-scan-check`` and ``make test-spare-floorplan-check``: both checks fail on a spare flop whose clock pin is moved to a leaf net while it is on no chain
   * - R22
     - The plan's 57.5 um of row per cluster was short: from the LEF the cells take 59.3 um, 60.3 um with the tie cell's padding, before the spare clock buffer of R20, and a window of three rows of 20 um loses about two tap sites. A window cut to the plan's figure leaves the locked legalization without room.
     - low
     - Each window is sized from the LEF widths, the padding and the taps (62.1 um of cells with the clock buffer, 63.0 um with the padding).
     - the place stage's report of every spare placed inside its window (``build/ric_spare/reports/spare_place.rpt``), and sign-off's placement and frozen checks on the spare layout

Review of release 1.4
---------------------

The plan of release 1.4 (the read-only write error as a metal-only ECO on release 1.3's spares) was read against release 1.3's layout and spare report, the cells' Liberty views and the flow's scripts. The reading added R23 to R25, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R23
     - The spares are size-2 cells. At the slow corner an a21oi_2 or o21ai_2 reaches the 0.75 ns limit near 38 fF, about 165 um of met3, and a tapped decode net's weak driver can be pushed past its slew or capacitance limit. A metal-only change can neither size nor buffer.
     - high
     - Each flop's term comes from its nearest cluster, and a long branch from the cluster's buf_4. A net is tapped only where its driver keeps its limits with the added wire and pin. The change list comes with a table of each touched net's load and slew before and after, and the route stage stops on a miss (specification, Release 1.4 metal ECO).
     - sign-off's slew and capacitance checks on ric_metal, and the loads table (metal_loads.rpt) in the ECO's record
   * - R24
     - Held wires carry no non-default rule, so the router keeps only the minimum spacing from a held clock wire. On met4 a new wire on the next track would sit 0.47 um from a doubled clock wire, under its 0.60 um.
     - medium
     - Before the route, every upper clock wire on met3 and met4 is covered by an obstruction widened by the extra spacing. After it, the clock layer report stops the stage on a fault, which is cleared by routing again (specification, Release 1.4 metal ECO).
     - the clock layer report on release 1.4's layout, also one of ric_metal's project checks, and ``make test-metal-route-clock``, in which the route stage stops on a planted met4 wire of metal_error 0.47 um beside the pclk net
   * - R25
     - The equivalence flow's rule of leaving out spares whose inputs are all tied also matched the conb_1, which has no input. A used spare with an input on LO, as spare_01_a21oi's B1 is, or on HI would be left undriven and read 0.
     - low
     - A cluster's conb_1 is kept while its HI or LO reaches a used spare, and tie nets may reach the used spares of their own cluster (specification, Release 1.3 spare ECO).
     - equivalence of release 1.4's netlist with the patched RTL (``make metal-check-equivalence``), and ``make test-equivalence-used-spare``: a used spare with an input on HI passes and keeps the tie cell, and fails when that input is moved to LO, since release 1.5 as not equivalent with the xor2 among the suspects

The plan of release 1.5 (the bus error interrupt as a metal-only ECO on release 1.4's layout, with spare flops and a spare clock buffer) was read against the records, change list and scripts of releases 1.3 and 1.4, the register file's RTL, the equivalence flow, the spare check, sign-off's description of its frozen and equivalence checks, and the cells' Liberty views. The reading added R26 to R29, and the plan was changed for each. The count of spares that opened release 1.5 then found that the spares in reach cannot build the change (specification, Release 1.5 ECO, Count of spares), and release 1.5 became an all-layer ECO. The last column says what became of each finding in that ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - The project's equivalence flow pairs registers by name, and the tool has no setting that pairs different names. A used spare flop keeps its spare name in the layout, since the frozen check keys every cell by name, so the proof would end undecided on unmatched registers.
     - medium
     - The change list pairs each used spare flop with its RTL register, and the equivalence flow renames the flop in its own copy of the layout netlist before the proof.
     - does not arise: release 1.5 uses no spare flop, and its new flops keep their RTL names. The equivalence of release 1.5's netlist with the patched RTL passes (``make error-check-equivalence``, sign-off's equiv and rtl). No renaming step or test of it was written
   * - R27
     - Freeing release 1.4's ID gates by moving their inputs to the tie net would leave their outputs on metal_read_bit_0 and metal_read_bit_0_n. The equivalence flow and the spare check count a spare with a connected output as used, and the edit stage cannot take a pin off a net.
     - medium
     - A freed spare returns to its release 1.3 state, every input on its tie net and every output unconnected. A net left with no pin is deleted and counts as touched.
     - the patch stage of release 1.5 frees spare_01_a21oi, spare_01_inv_b and spare_01_nand2_b this way; ``make error-spare-check`` and ``make error-check-equivalence`` pass on its layout, and ``make test-error-spare-check`` sees the spare check fail with spare_01_a21oi's Y left on metal_read_bit_0
   * - R28
     - The pclk source of cluster 01 is the pclk root, clknet_0_pclk. Release 1.4's edit removes every wire of a touched net, and its route stage gives nets that reach no clock pin met1 to met4, which this net would match, so the clock layer report would fail on the root and routing again would repeat the fault.
     - low
     - The route stage routes clock nets on the flow's clock layers, met3 and met4 with the clock rule, and the clock arrival of every pclk register is compared with release 1.4's.
     - reduced to the arrival table: release 1.5 touches no upper clock net, only leaf 4 of pclk. The clock layer report passes on release 1.5's layout (``make error-report-clock-layers``), and ``make error-timing`` tables every pclk register's arrival before and after at both corners
   * - R29
     - Release 1.4's band check reads sign-off's block-wide worst setup and hold. A new scan link from the second spare flop into the next chain element comes to about +0.10 ns of hold at the fast corner against release 1.4's +0.146 ns, so the check would fail although the clk domain is unchanged.
     - low
     - Hold on the new links and the new flops' paths stays at or above release 1.4's worst less 20 ps.
     - the repair stage repairs hold on the new nets with a margin of 0.15 ns; ``make error-timing`` fails when a new path's hold falls more than 20 ps under release 1.4's worst (``make test-error-timing-check`` sees it fail on a leaf over its slew), and ``make error-check-band`` compares sign-off's reports of releases 1.4 and 1.5

Release 1.5 revised
-------------------

The revised plan of release 1.5 (the bus error interrupt as an all-layer ECO on release 1.4's final database, with the method of release 1.1 and a second spare cluster for the register file) was read against the records of releases 1.1, 1.3 and 1.4, the cone, patch and route scripts, the sign-off configurations and the cell LEF. The reading added R30 to R33, and the plan was changed for each. Power, the hold band and the clock tree exceptions gave no finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R30
     - Release 1.0 routed before its finish stage placed decap and fill, so met1 signal wires run over those sites, and the plan holds them. sdfrtp_1 has met1 obstructions and a met1 RESET_B pin, and the cells' li1 pins are reached through met1, so a new cell on a freed site would short a held wire or be shut in, and routing the touched nets again cannot clear a held wire.
     - high
     - Every untouched net with a met1 wire or via over a new cell, or within spacing of its met1, joins the touched nets before the route and is counted in the nets_rerouted bound.
     - the route and repair stages of release 1.5 (82 and 38 such nets), whose rule checks pass; ``make test-error-route-crossing`` plants a met1 wire of an untouched net across the ERROR flop and sees the stage route that net again as a crossing net. The first trial, with met1 shapes alone, ended with 30 pins that the router could not reach
   * - R31
     - The fallback, release 1.1's incremental route, also moves neighbouring nets, and its clock spacing stage moves start cells, against a nets_rerouted bound from the touched nets alone, cells_moved 0 and a placement check that excepts only removed cells.
     - medium
     - The bound counts the neighbours that the route reports, and a spacing fault is cleared by routing the new net again, never by moving a cell.
     - the held-wire route served release 1.5 and the fallback was not used (run record Release 1.5 ECO); no stage moves a start cell, and sign-off's frozen and goals checks of ric_error hold cells_moved at 0 and nets_rerouted at the derived bound
   * - R32
     - Release 1.1's cone step compared two synthesized netlists. On release 1.4's layout netlist it stops twice: the RTL ties scan_out to 0 while the layout drives each from its chain's last flop, and partner flops must share a master, so the layout's sdfrtp_1 finds no dfrtp_1.
     - medium
     - The step leaves out the inserted scan ports and the tied spares, and pairs flops by function after the scan swap.
     - ``make error-cones`` on release 1.4's layout netlist; ``make test-error-cones`` sees a planted fault in a register's cone reported, and ``make test-eco-cones-unchanged`` holds release 1.1's cone list to its digest
   * - R33
     - Copies are named ``eco_`` with their synthesized name, and release 1.4's database already holds release 1.1's copies by that rule. A netlist of nearly the same RTL numbers its cells nearby, and on a taken name the new cone would be wired to release 1.1's cell. New nets are named by a count and can collide as well.
     - medium
     - Release 1.5's copies and nets take the prefix ``err_``, and the patch stage stops on any name already in the database.
     - ``make test-error-patch-name`` plants a cell under the first copy's name and sees the patch stage stop; the cone step with release 1.1's prefix stops on eco__34184_, which the layout holds

Release 1.6
-----------

Three faults of release 1.5's RTL were shown by simulation with failing cases (R34 to R36), and the mends changed the packer's architecture. The revised plan (specification, Release 1.6, and the sections that it names) was then read against the requirements alone, and the reading gave R37 to R41. It gave no high or medium finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - CTRL.ENABLE 0 reaches the core as firing F's first beat enters the skid buffer. dsp_ready judged ENABLE 1 at the boundary, the input stage started F one edge later and made it a restart, and F was coded, so the transfer was applied half at F and half at F+1.
     - high
     - A firing starts only while config_enable is 1, and the enable, interval and restart of a transfer are judged at that edge. Beats already taken wait in the skid buffer.
     - bench run ``restart``, which sweeps the write across the boundary at both beat rates (release 1.5 fails after writes 76 to 96 ns and 40 to 96 ns before the first beat)
   * - R35
     - Escapes whose bypass bits keep the coder emitting one bits in runs of 130 to 265 bits that end in carries, at full rate: the packer stopped taking entries while it wrote each released run a byte a cycle, and a firing took 1,108 to 1,112 cycles with four lanes.
     - high
     - Bytes are written at their place at once, 0xFF tentatively, a carry clears the run from a stack of four, and the next segment starts while the last one's words are written (specification, Byte packer).
     - bench run ``workload`` (34 such firings, at most 1,026 cycles a firing with 16 cycles of variation; release 1.5: 1,126.6); the packer's assertion on waits for room; unit bench ``packer-stress`` and its bad inputs
   * - R36
     - A pulse of rst_n shorter than a clk cycle cuts a status transfer that the pclk side has sampled. The core reloaded the held bus after two clk cycles, at the edge at which the pclk side captured it, and PACKETS read a mix of the old and new counts.
     - medium
     - The core holds status_start low for 96 clk cycles after its reset synchronizer releases, three periods of the slowest pclk. With the hold, the pclk side's configuration transfer after presetn reaches the core before its first status transfer, whose flags would then compare the cleared counts with an unknown bus (sign-off's gate simulation set INT_STATUS.FRAMING after power-up). The first status transfer after a core reset therefore carries no change flag.
     - gate simulation of bench run ``registers`` from random starts; bench run ``int_rate_resets`` (no rst_n with a transfer waiting sets PACKET); unit bench ``cdc`` at pclk 25, 100 and 400 ns (release 1.5: captures 0.44 ns after a change); ``cdc-fault`` shows the configuration direction's measure failing on a bus with a reset
   * - R37
     - The hold was sized from the capture of the cut transfer alone. The core must also see that capture's acknowledge, three clk cycles later, before it may start.
     - low
     - The requirement is written as two pclk periods plus three clk cycles, 838 ns at 400 ns, which 96 cycles (1.2 us) exceeds.
     - unit bench ``cdc`` at pclk 400 ns (closest capture 801 ns after a change)
   * - R38
     - A long firing's extra beats are discarded while a transfer with ENABLE 0 arrives. The interface ended a firing at its last beat, the specification after its last discarded beat, so a bench could not tell whether those beats are taken.
     - low
     - A firing is in progress until its last beat is taken, which for a long firing is the discarded beat with dsp_last.
     - the interface's DSP stream section; not simulated with ENABLE 0 in a long firing
   * - R39
     - A transfer that the core takes at the very edge at which a firing starts had no stated outcome.
     - low
     - A row of Requests that meet: the firing starts with the values held before that edge.
     - bench run ``restart`` sweeps write times across that edge
   * - R40
     - The stack-depth argument gave 197 words for a fifth clear and 128 for a segment; with whole cycles it is 198, and a segment holds at most 117 words. The segment-end wait was given as about 90 words and 170 cycles, where 20 of 32 writes give 81 words and 186 cycles.
     - low
     - The figures are corrected; the conclusions hold.
     - the specification's Byte packer section; unit bench ``packer-stress`` (deepest stack four, waits only after short segments)
   * - R41
     - A carry with no whole word between the held word and the word being assembled would push an empty clear, and the depth argument assumes that every clear holds a word.
     - low
     - No clear is pushed then.
     - unit bench ``packer-stress`` with carries after short runs
