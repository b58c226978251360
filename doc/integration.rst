Raker-RIC integration
=====================

``ric`` is delivered to the chip as a hardened block of 2811.98 by 1762.56 um on sky130hd, with its seven SRAM macros inside. These notes describe release 1.0, commit bc5ce9e, whose views were written and read back from a clean checkout (run record Release 1.0). Every figure below comes from that layout. Its signals use met1 to met4, its supply grid met4 and met5, and its supply pins are the met5 straps. The ports and their behaviour are given in the interface document (Raker-RIC interface), and the clock tree, power grid and timing budgets in the specification (Raker-RIC specification, Clock tree, Power and Timing).

Release 1.1
-----------

Release 1.1 adds the INT_RATE register at 0x028 and changes ID to 0x52494302 (interface, Registers and Packet interrupt rate). It is an ECO on the final layout of release 1.0, so nothing changes at the pins: outline, pin shapes, pin order, supply straps and the abstract are those of release 1.0 (the abstract ric.lef is identical byte for byte), and the clock trees keep their cells and places. The chip sees these changes:

- software: the ID value, and INT_RATE, which sets INT_STATUS.PACKET once every 2^SHIFT packets; with INT_RATE at its reset value 0 the interrupt behaves as in release 1.0
- the netlists, SPEF and timing views, which hold the ECO's new and repaired cells
- the self-contained SDC of each mode, whose pclk port budgets now refer to another register's clock pin for the mean pclk arrival, since the four new flops join the pclk tree

``make handoff`` writes release 1.1's views into ``build/ric_eco/handoff/`` beside those of release 1.0, and reads them back with the same checks. The figures of release 1.1 are in the run record Release 1.1, and those below are release 1.0's.

Release 1.2
-----------

Release 1.2 lowers the block's power on the sustained workload by resizing release 1.1's clock network in place (specification, Release 1.2 power ECO). Function, registers, ID and the register map are release 1.1's, and nothing changes at the pins: outline, pin shapes, pin order and supply straps are those of release 1.1. The abstract differs from release 1.1's only in the antenna metal areas of pin dsp_data[18] (met3 area 5.41 to 5.61 um\ :sup:`2`), whose net the router moved aside while it routed the ECO's nets. The chip sees these changes:

- power: 94.686 mW on the sustained workload in sign-off's power check, against release 1.1's 98.224 mW, which lowers the block's current and its static drop (0.345%)
- the netlists, which hold 621 clock cells at smaller sizes, 21 more balancing pads and 78 more hold buffers
- the SPEF, the Liberty timing models and the timing reports: the mean clk arrival at the registers moves from 3.020 to 3.033 ns at the slow corner and from 0.946 to 0.954 ns at the fast one, the latest from 3.237 to 3.293 ns, and the pclk skew from 0.015 to 0.051 ns (project's clock report)
- the self-contained SDC of each mode, whose port budgets refer to the mean clock arrival of the new tree

``make handoff`` writes release 1.2's views into ``build/ric_power/handoff/`` beside those of releases 1.0 and 1.1, and reads them back with the same checks. The figures of release 1.2 are in the run record Release 1.2 power ECO.

Release 1.3
-----------

Release 1.3 adds 68 clusters of spare cells, 1,088 cells in all, to the base layers of release 1.2's layout, so that a later fault can be fixed in metal and vias alone (specification, Release 1.3 spare ECO). Function, registers, ID and the register map are release 1.2's. Nothing changes at the pins: outline, pin shapes, pin order and supply straps are release 1.2's, and the abstract ric.lef is identical to release 1.2's byte for byte. Every input of a spare is tied to its cluster's tie cell and every output is open, so the spares draw leakage only. The chip sees these changes:

- the netlists, which hold the spare cells and their 68 tie nets (spare_<c>_lo), and the SPEF with those nets
- the Liberty timing models and timing reports, whose figures equal release 1.2's within a few picoseconds
- the self-contained SDC of each mode, whose port budgets name another register as the reference of the mean clk arrival, since the arrivals moved by under a picosecond
- the spare report, ``ric_spare_report.rpt``, a new view

The spare report lists every cluster with its number, region, centre in um and tie net, and for each cluster the leaf clock buffers whose input nets can clock its spare flops: for clk ungated, for each clock gate whose registers the cluster serves, and for pclk where it serves pclk registers, the net, the leaf buffer, the Manhattan distance from the cluster's centre to the leaf's input pin, the net's worst slew at the typical corner and the room left under 150 ps. It also names the register farthest from any cluster and counts the stuck-at faults that the tied spares leave untestable. A metal-only change takes its gates and flops from the clusters nearest the logic that it changes, cuts each used input from the tie net, and clocks a used flop through its cluster's clkbuf_4, whose input it joins to the listed leaf input net of the right clock and gate. It must keep the clock rule on any wire that it adds to that net, time the added wire and buffer against the room given, and take the flop onto a scan chain. No cell can move or be resized in such a change.

``make handoff`` writes release 1.3's views into ``build/ric_spare/handoff/`` beside those of releases 1.0 to 1.2, and reads them back with the same checks. The figures of release 1.3 are in the run record Release 1.3 spare ECO.

Release 1.4
-----------

Release 1.4 makes a write to ID, STATUS, PACKETS or FRAMING complete with pslverr high, where release 1.3 answers it with pslverr low, and changes ID to 0x52494303 (interface, Registers). The write still changes nothing, and every other register and the streams behave as in release 1.3. The change is made in metal and vias alone on release 1.3's final layout, by wiring eight of release 1.3's spare cells in cluster 01 (specification, Release 1.4 metal ECO), so the base masks of release 1.3 serve again. Nothing changes at the pins: outline, pin shapes, pin order and supply straps are release 1.3's, and no cell is added, moved or resized. The chip sees these changes:

- software: the ID value, and pslverr on a write to a read-only register
- eight masks: mcon, met1 to met4 and via to via3, while li1, met5, via4 and every base layer stay release 1.3's
- the netlists, which differ only in the 26 pins that the change moves, on the eight used spares and two gates of the register file, and the SPEF, which differs in the 18 nets that the change touches and in the coupling capacitance of their neighbours (334 nets in all in the extraction at the typical corner that the spare report step writes)
- the Liberty timing models and timing reports
- the spare report, ``ric_spare_report.rpt``, rewritten with the spares in use
- the mask change report, ``ric_mask_changes.rpt``, a new view

The mask change report compares the GDS of releases 1.3 and 1.4 layer by layer, as each mask is made from the merged shapes of the flattened top cell. It lists every layer that differs with its count of differing shapes, and any layer present in one GDS only, and it fails when a layer below mcon differs. On the release layouts it gives:

===============  ==============  =================
Layer            GDS layer       Differing shapes
===============  ==============  =================
mcon             67/44           46
met1             68/20           85
via              68/44           111
met2             69/20           105
via2             69/44           81
met3             70/20           52
via3             70/44           24
met4             71/20           12
===============  ==============  =================

The other 44 layers of the GDS, li1 (67/20), via4 (71/44) and met5 (72/20) among them, are unchanged. The spare report's title names release 1.4, and it gives a row for each used spare with its cell, the net that its output drives and its input nets. Those eight spares are no longer available to a later change. Cluster 01 keeps its nor2_b, xor2, buf_4, dlygate4sd3_1, both flops and clkbuf_4 tied, and its tie cell stays in use, since the used a21oi has an input on it.

``make metal-handoff`` writes release 1.4's views into ``build/ric_metal/handoff/`` beside those of releases 1.0 to 1.3, and reads them back with the same checks. It also fails unless the abstract ric.lef equals release 1.3's, which it compares file to file. The figures of release 1.4 are in the run record Release 1.4 metal ECO.

Release 1.5
-----------

Release 1.5 adds INT_STATUS bit 2 ERROR and INT_ENABLE bit 2, and changes ID to 0x52494304 (interface, Registers and Bus errors). ERROR is set by every APB transfer that completes with pslverr high and is cleared by a write of 1 with pstrb bit 0, and irq is high while any INT_STATUS bit is set together with its INT_ENABLE bit. Firmware that enables bit 2 learns of every error response, also where the bus bridge drops pslverr. Ports, pins, modes and every other register are release 1.4's.

Release 1.5 is an all-layer ECO on release 1.4's final layout (specification, Release 1.5 ECO), so it needs a new base mask set. The mask change report (``ric_mask_changes.rpt`` among the views) compares each layer of release 1.5's GDS with release 1.4's and fails on met5 or via4. These drawn layers differ:

===============  ==============  =================
Layer            GDS             Polygons changed
===============  ==============  =================
nwell            64/20           4
diff             65/20           182
poly             66/20           295
licon1           66/44           2,506
li1              67/20           178
mcon             67/44           760
met1             68/20           1,356
via              68/44           1,750
met2             69/20           1,339
via2             69/44           736
met3             70/20           540
via3             70/44           233
met4             71/20           116
nsdm             93/44           4
psdm             94/20           52
npc              95/20           133
===============  ==============  =================

The pin, short and boundary layers nwell.pin, pwell.pin, li1.pin, met1.pin, poly.short and boundary (236/0) change with the cells. tap, hvtp, dnwell, via4 and met5 are unchanged, so the grid's straps and the taps are release 1.4's. The counts are of merged polygons that differ, from the run record Release 1.5 ECO.

The new flops are on chain 7, the pclk chain, which grows from 141 to 143 flops. Chains 0 to 6 keep their 826 or 827 clk flops. ERROR's flop lies between u_cdc.status_packets[13] and u_cdc.status_framing[12], and INT_ENABLE bit 2's between u_regs.prdata[15] and u_cdc.captured_packets_changed. Test patterns for release 1.4 do not apply to release 1.5, since chain 7 is two bits longer.

The register file has a second spare cluster, 69, centred at (292.10, 59.84) um, 55 um from cluster 01 and 11 to 49 um from the INT_STATUS and INT_ENABLE flops. It holds the sixteen cells of release 1.3's kind, tied and unclocked, and the spare report lists it with its clock sources. Release 1.5 frees release 1.4's three ID gates in cluster 01 (spare_01_a21oi, spare_01_inv_b and spare_01_nand2_b), which the report lists as freed. Cluster 01's other five used spares keep release 1.4's error term. The report therefore counts 1,104 spares in 69 clusters, 5 in use. A later change of the size of release 1.5 can be built in metal from clusters 01 and 69 together (specification, Release 1.5 ECO).

``make error-handoff`` writes release 1.5's views into ``build/ric_error/handoff/`` beside those of releases 1.0 to 1.4, and reads them back with the same checks. It also fails unless the abstract ric.lef equals release 1.4's. The figures of release 1.5 are in the run record Release 1.5 ECO.

Release 1.6
-----------

Release 1.6 mends three faults of release 1.5's RTL. Registers, ID (0x52494304), ports, pins and the outline are release 1.5's, so software cannot tell the two releases apart by ID. What changes at the ports:

- A write of CTRL.ENABLE 0 applies whole to the first firing that the input stage starts after the core holds it. Up to two beats of that firing can already be in the skid buffer, and they wait there until ENABLE is 1 (interface, DSP stream).
- A lane codes a firing in at most 1,026 cycles (834 with five lanes) on every input, whenever the packetizer grants its writes, also on escapes with long carried runs.
- After rst_n the first status transfer starts 96 clk cycles after the core reset synchronizer releases, and the configuration copy is applied at most 102 clk plus 5 pclk cycles after rst_n is released (1.4 us at the nominal clocks, against about 0.26 us before). PACKETS and FRAMING keep their values from before the reset until that transfer. pclk may run at any period from 25 to 400 ns (interface, Ports and Reset and start-up).

Release 1.6 is a new layout of the patched RTL with the stages of releases 1.0, 1.2 and 1.3 (specification, Release 1.6), so every mask changes. Sign-off holds its pins, pin order and outline to release 1.0's floorplan, which releases 1.1 to 1.5 kept, so the abstract's pins and outline are those of earlier releases. The netlists, parasitics, Liberty and timing views, scan chains and spare clusters are new. Test patterns and spare change lists of earlier releases do not apply. The SDC files are unchanged.

``make handoff`` writes release 1.6's views into ``build/ric_fixes/spare/handoff/`` with the spare report, and reads them back with the checks described below. The release run at 8b39d38 wrote and read them back, and their digests are in the run record Release 1.6. The scan chains are eight, seven of clk with 858 or 859 flops and one of pclk with 143, and the 70 spare clusters have 1,120 cells, none in use.

Release 1.7
-----------

Release 1.7 adds three clock buffers to release 1.6's layout as an ECO (specification, Release 1.7), so that every pin of the core clock's network keeps its transition within 0.5 ns at the slow corner. RTL, registers, ID, ports, pins, outline, SDC files and scan chains are release 1.6's, and no start cell is removed. Base layers change where the three buffers, 20 balancing pads and 85 hold buffers stand and where 15 cells moved beside them, and the routing of the touched nets changes. The netlists, parasitics, Liberty and timing views are new.

The core clock's latency moves with the tree: at the slow corner the project's clock report gives 2.921 to 3.434 ns (mean 3.061 ns) against 2.974 to 3.437 ns on release 1.6 with the same report, and the skew 0.514 ns. The spare clusters are release 1.6's, 70 with 1,120 cells, none in use, and the spare report lists the clock sources of the new layout. A spare change list must be drawn against release 1.7's spare report.

``make handoff`` writes release 1.7's views into ``build/ric_slew/handoff/`` with the spare report, and reads them back with the checks described below. The release run at 5fbcc30 wrote and read them back, and their digests are in the run record Release 1.7.

Views
-----

``make handoff`` writes the views and the timing reports from the final layout into ``build/ric/handoff/``, then reads every one of them back in OpenROAD and keeps its verdicts in ``build/ric/reports/handoff_check.rpt``. ``SHA256SUMS`` in the same folder lists the digest of each view and report. The GDS is read back with KLayout: one top cell ric whose shapes span exactly the abstract's outline, as many placed cells and macros as the final DEF, and a label on its layer for every pin of the abstract. ``make test-handoff-check`` shows the check failing on a SPEF without one net, on an abstract without one pin, on a timing report with one section emptied and another dropped, and on a GDS without the label of one pin.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written by
   * - ric.gds
     - layout, top cell ric, with the kit's cell and SRAM layouts; pin shapes on datatypes 16 and 20
     - KLayout, from the final DEF
   * - ric.lef
     - abstract: CLASS BLOCK, pins on their layers with antenna areas, obstructions
     - the layout tool's write_abstract_lef
   * - ric.v
     - logical netlist without taps, decap and fill, and without supply ports
     - the layout tool's write_verilog
   * - ric_pg.v
     - power-aware netlist with VDD and VSS ports and every cell but the fill, for LVS and power-aware simulation
     - the layout tool's write_verilog
   * - ric_ss_100C_1v60.lib, ric_tt_025C_1v80.lib, ric_ff_n40C_1v95.lib
     - timing model of the functional mode, cell ric in library ric_<corner>
     - write_timing_model, one corner a session
   * - ric_ss_100C_1v60.spef, ric_tt_025C_1v80.spef, ric_ff_n40C_1v95.spef
     - parasitics of every routed net, with the kit's maximum, nominal and minimum RC rules
     - the layout tool's extraction
   * - ric_func.sdc, ric_shift.sdc
     - the block's constraints of the two modes, each one file
     - from ``constraints/``, with the reference registers named
   * - ric_timing_<mode>_<corner>.rpt
     - timing of the final layout with its parasitics and the derates, described below
     - OpenROAD's timer, one mode and corner a session
   * - ric_clock_layers.rpt
     - every clock net above the leaf buffers with its routed layers, lengths and narrowest widths, and the spacing check
     - the project's clock layer report

The netlists, SPEF and constraints name the same instances as the layout. The timing model takes the functional constraints without their driving cells, which write_timing_model would count into every arc of the clock ports.

Timing reports
~~~~~~~~~~~~~~

The timing views carry the derates only in their checks, so the block's own timing with every derate is handed over as reports. Each report is made in a session of its own from the final DEF, the hand-off SPEF of its corner and the hand-off constraints of its mode, with propagated clocks and SIGNOFF_ROLE set to the corner's role. The cells are timed with the kit's Liberty of the corner, and the SRAMs with their typical view under the SRAM derates.

.. list-table::
   :header-rows: 1

   * - Report
     - Role
     - Worst setup slack (ns)
     - Worst hold slack (ns)
   * - ric_timing_func_ss_100C_1v60.rpt
     - slow
     - 0.626 (clk)
     - 0.462 (clk)
   * - ric_timing_func_tt_025C_1v80.rpt
     - typical
     - 3.126 (inputs)
     - 0.248 (clk)
   * - ric_timing_func_ff_n40C_1v95.rpt
     - fast
     - 3.922 (inputs)
     - 0.123 (inputs)
   * - ric_timing_shift_ss_100C_1v60.rpt
     - slow
     - 5.009 (inputs)
     - 0.462 (clk)
   * - ric_timing_shift_ff_n40C_1v95.rpt
     - fast
     - 9.965 (inputs)
     - 0.123 (inputs)

No endpoint has negative slack in any report. Each report begins with the files it read and the count of drivers without parasitics, which are the outputs that drive nothing (the check of each SPEF finds every loaded net annotated). Its sections are headed by their names in brackets:

.. list-table::
   :header-rows: 1

   * - Section
     - Content
   * - summary
     - for each path group, the worst slack and the total negative slack of setup and of hold, and the number of endpoints below zero
   * - clock insertion
     - for clk and pclk, the earliest, latest and mean arrival over the register and SRAM clock pins and their spread, from the late and from the early arrivals; the three SRAM clock pins of unused ports are tied low and listed apart
   * - coder loop
     - functional mode only: for each lane, the worst setup slack into the coder's loop registers and its startpoint, the worst setup slack from the forwarding registers, and the worst hold slack into the loop, with the worst path of each kind in full
   * - setup GROUP, hold GROUP
     - the three worst paths of the group, one for each endpoint, with the clock paths expanded and the slew, load and input pin of every stage

.. list-table:: Path groups
   :header-rows: 1

   * - Group
     - Paths
   * - clk, pclk
     - register to register within the clock, SRAMs included
   * - inputs
     - from every input port but the clocks, resets included
   * - outputs
     - to every output port
   * - clk_to_pclk, pclk_to_clk
     - the crossings, bounded to 12.5 ns by the constraints, with no hold check
   * - asynchronous
     - recovery and removal checks of the registers behind the reset synchronizers

In the shift mode test_mode bypasses the reset synchronizers, so the reset paths start at the ports and fall in the inputs group, and the asynchronous group is empty. A dash in the summary marks a group without paths of that check.

The coder loop registers are range_q, state_q and lps_ranges of each lane's coder, which hold the range, the state of the current bin and the range_lps values looked up a cycle ahead. The first column takes every register path into them, and the second only those from the forwarding registers W and C (work_word and copy_word). At ss_100C_1v60 the loop has 1.026 ns of setup slack at worst (lane 3, from the coder's context register), and the paths from W and C 5.030 ns.

.. list-table:: Clock insertion in the timing reports (ns)
   :header-rows: 1

   * - Corner
     - clk, late
     - clk, early
     - pclk, late
     - pclk, early
   * - ss_100C_1v60
     - 3.043 to 3.429, skew 0.386
     - 2.656 to 2.993, skew 0.337
     - 0.935 to 0.945, skew 0.010
     - 0.820 to 0.829, skew 0.009
   * - tt_025C_1v80
     - 1.613 to 1.811, skew 0.198
     - 1.459 to 1.638, skew 0.179
     - 0.510 to 0.516, skew 0.006
     - 0.461 to 0.467, skew 0.006
   * - ff_n40C_1v95
     - 1.077 to 1.205, skew 0.129
     - 0.936 to 1.047, skew 0.111
     - 0.345 to 0.349, skew 0.004
     - 0.301 to 0.305, skew 0.004

A report session fails, and with it ``make handoff``, when a command fails or a section comes out empty. The check reads every report back, and fails on a missing or empty section, a summary line that it can't read, and a path section whose first path does not have the slack that the summary gives.

Outline and pins
----------------

The outline is fixed: the die runs from (0, 0) to (2811.98, 1762.56) um, and the LEF's SIZE, its origin and the GDS's top cell all use these coordinates, so an instance placed at (x, y) has its die corner at (x, y). The core inside runs from (10.12, 10.88) to (2802.32, 1754.40) um. A later ECO or netlist keeps outline and pins where they are.

Every layer from li1 to met5 is obstructed over the whole block, so the chip routes nothing across it. Signal pins sit at the die edge and are reached from outside.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west
     - met3
     - clk, rst_n
     - y 56.10, 59.50
   * - west
     - met3
     - dsp_data[63:0], dsp_last, dsp_ready, dsp_valid
     - y 790.50 to 1014.90
   * - east
     - met3
     - mac_data[31:0], mac_last, mac_ready, mac_valid
     - y 810.90 to 926.50
   * - south
     - met2
     - pclk, presetn, paddr, penable, pprot, prdata, pready, psel, pslverr, pstrb, pwdata, pwrite, irq
     - x 104.65 to 394.45
   * - south
     - met2
     - scan_en, test_mode, scan_in[7:0], scan_out[7:0]
     - x 433.09 to 487.83

Positions are pin centers, and bus bits run in order with bit 0 at the south end of a west or east group and at the west end of a south group. A met3 pin is 0.80 by 0.30 um and touches the west or east die edge, on a pitch of 3.40 um. A met2 pin is 0.14 by 0.485 um and touches the south edge, on a pitch of 3.22 um. Each pin carries the antenna areas of its net inside the block, for the chip's antenna check.

Supply
------

VDD and VSS are met5 straps 3.20 um wide that cross the whole block from west to east, 29 of each on a pitch of 60 um. VSS straps are centered at y = 25.88 + 60k um and VDD straps at y = 55.88 + 60k um, for k from 0 to 28. Each strap is a pin shape over its whole length, with a 1.60 um square shape at each end, where sign-off feeds it. Inside, the met1 rails join met4 straps of 1.60 um on a 40 um pitch, which join the met5 straps, and the straps cross the SRAMs' met4 vccd1 and vssd1 pins.

The chip joins each strap at its west and east ends with met5 at the same height, since met5 is obstructed everywhere else.

The static drop limit is 2% (36 mV of 1.8 V) on each rail, from the chip's supply to any cell of the block. Fed at the two ends of every strap, the block's own grid drops as follows at the typical corner, with every net at the default activity of 0.1 and each SRAM at 5 mW (139.2 mW, 77 mA in all):

.. list-table::
   :header-rows: 1

   * - Rail
     - Fed at strap ends
     - Fed over whole straps
   * - VDD
     - 11.81 mV (0.66%)
     - 2.47 mV (0.14%)
   * - VSS
     - 11.82 mV (0.66%)
     - 2.58 mV (0.14%)

The block takes 0.7% of the limit. The chip's network must hold the strap ends within 1.3% (23 mV) of the supply on each rail while the block draws its full current. Sign-off feeds the same strap ends, with the power of its simulated workload (98.2 mW), and reads 0.35%.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Sinks
   * - clk
     - clk, west
     - 12.5 ns (80 MHz)
     - 5,794 register and SRAM clock pins
   * - pclk
     - pclk, south
     - 25 ns (40 MHz)
     - 137 register clock pins

clk and pclk are asynchronous. Every path between them passes a held bus or a synchronizer inside the block and is bounded to 12.5 ns, with no hold check.

Insertion delay from the port, with the constraints' derates and a sky130_fd_sc_hd__buf_4 driving the port, on the final layout, from the project's clock report (run record Fixed outline at the origin):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
     - Skew (ns)
   * - clk
     - ss_100C_1v60, late arrivals
     - 2.858
     - 3.237
     - 3.020
     - 0.379
   * - clk
     - ff_n40C_1v95, early arrivals
     - 0.903
     - 1.004
     - 0.946
     - 0.101
   * - pclk
     - ss_100C_1v60, late arrivals
     - 0.902
     - 0.912
     - 0.906
     - 0.009

The timing views give the same trees as min_clock_tree_path and max_clock_tree_path arcs on the clock pins, without derates and without a driver. At zero input transition they are 2.71 to 3.06 ns (ss), 1.49 to 1.68 ns (tt) and 1.00 to 1.12 ns (ff) for clk, and 0.63 to 0.64, 0.36 to 0.37 and 0.25 ns for pclk. With ideal clocks at the chip, OpenSTA takes that tree as part of the block's clock and expects the clock pin to be reached earlier by it (the path shows a macro clock tree delay). With propagated clocks, every check counts from the clock pin as the chip's tree reaches it.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. The hand-off constraints name, as the reference pin of each port delay, the register that sign-off's helper finds nearest that mean over the three corners. Its arrival in the hand-off timing is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - clk
     - g_lane[2].u_lane.u_coder.context_valid[237]$_DFFE_PP0P_/CLK
     - 2.968
     - 1.601
     - 1.048
   * - pclk
     - u_cdc.bus_enable$_DFFE_PP_/CLK
     - 0.881
     - 0.488
     - 0.325

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - dsp_valid, dsp_data, dsp_last
     - clk
     - 5.0, 0.0
     -
   * - dsp_ready
     - clk
     -
     - 5.0, 0.0
   * - mac_ready
     - clk
     - 6.8, 0.0
     -
   * - mac_valid, mac_data, mac_last
     - clk
     -
     - 6.8, 0.0
   * - paddr, psel, penable, pwrite, pwdata, pstrb, pprot
     - pclk
     - 11.3, 0.0
     -
   * - prdata, pready, pslverr, irq
     - pclk
     -
     - 11.3, 0.0
   * - scan_in, scan_out
     - none
     - at most 12.5 to the first register
     - at most 12.5 from the last register
   * - rst_n, presetn
     - none
     - at most 12.5 to the synchronizers, no hold check
     -

An input delay is the time from the clock edge at the reference register to the data at the pin, so the chip's path into the block must deliver the data within the maximum and hold it past the minimum. An output delay is the time that the chip's path from the pin to its own register takes, counted the same way. Every input is driven by sky130_fd_sc_hd__buf_4 and every output loaded with 10 fF in the block's constraints. Every output is driven from a register and every input ends at registers, with no path from port to port.

Resets
------

rst_n resets the clk domain and presetn the pclk domain. Both are active low, may be asserted at any time, and are released inside the block through two-stage synchronizers, so the chip may drive them from any clock domain. The timing views give each a setup arc against its own clock, from the recovery checks of its synchronizer. test_mode bypasses both synchronizers. What the block does during and after each reset is given in the specification (Raker-RIC specification, Clocks, resets and modes).

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
     - Constraints
   * - func
     - 0
     - 0
     - clk 12.5 ns, pclk 25 ns
     - ric_func.sdc
   * - shift
     - 1
     - 1
     - clk and pclk 50 ns, each from its own port
     - ric_shift.sdc

Every flip-flop is on one of eight chains. Chains 0 to 6 hold the clk flops (826 or 827 each) and chain 7 the 137 pclk flops, so scan_in[7] and scan_out[7] belong to pclk. In the shift mode every port, scan ports included, has 12.5 ns (25% of the period) each way on its clock. scan_en reaches the clock gates' SCE pins, and test_mode bypasses the reset synchronizers and deselects the macros.

The timing views cover the functional mode only. There scan_en and test_mode have no arcs, while scan_in and scan_out have arcs at the functional clocks. Shift timing at the chip takes ric.v, the SPEF and ric_shift.sdc.

Constraints
-----------

ric_func.sdc and ric_shift.sdc are the files of ``constraints/`` with the common file put in their place and the reference registers written out, so they read without any helper script. The derates follow the environment variable SIGNOFF_ROLE (slow, typical or fast). Without it, both the slow corner's aging derate and the fast corner's early clock derate apply.

.. list-table::
   :header-rows: 1

   * - Derate
     - Early
     - Late
   * - cells and nets
     - 0.95
     - 1.05
   * - cells at the slow corner (aging)
     -
     - 1.09
   * - clock cells at the fast corner
     - 0.91
     -
   * - SRAMs
     - 0.90
     - 1.10, and 1.14 at the slow corner

Clock uncertainty is 0.375 ns for setup and 0.05 ns for hold. The transition limit is 0.75 ns on data and 0.5 ns on clocks.

What the views leave out
------------------------

- The SRAMs have a typical Liberty view only, which every corner of the block uses under the derates above, so any figure through them is an estimate. No port path passes through an SRAM, so they enter the timing views only through the minimum period.
- The setup and hold arcs carry the block's derates. The clock tree and clock-to-output arcs carry none, and take the chip's cell derates on the ric instance. No check derate should be put on it.
- write_timing_model leaves out exceptions given with -through or -to, so the crossings' bounds and the functional bound on scan_out are timed there as ordinary paths, and the views can be tighter than the constraints.
- The shift mode has no timing view, and the views hold no power or leakage data.
- The parasitics come from the layout tool's extraction, and the timing reports take the hand-off SPEF too. Sign-off extracts the same layout with OpenROAD and the same rules. It puts the mean clk arrival about 0.1 ns earlier at ss_100C_1v60 (2.862 ns, against 2.968 ns at the reference register here) and reads 0.798 ns of setup slack, 0.17 ns more than the report. The project's clock report, on that extraction, gives the clk late arrivals of the Clocks section above.
- Every slack and arrival in the timing reports that passes through an SRAM, its clock pins among the clock sinks included, comes from the typical view under the SRAM derates, so it is an estimate.
- The timing reports show the three worst paths of each group and check, and the totals of the endpoints below zero. They hold no slew, capacitance or fanout checks, no pulse width checks and no crosstalk, and their derates are flat. The typical corner has a report of the functional mode only, and the shift mode is reported at ss_100C_1v60 and ff_n40C_1v95.
- The timing reports count the port budgets from the reference registers of the hand-off constraints, where sign-off takes the mean clock arrival of each corner, so their port slacks can differ from sign-off's by the distance between the two.
- The GDS holds no metal fill.

A chip signed off with the same sign-off command lists ric as a macro with ric.lef, ric.gds and the three Liberty files by role, and lists the two SRAM masters as macros at the chip level too.
