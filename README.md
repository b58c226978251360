# Raker-RIC

Raker-RIC is the lossless range-image compressor of an automotive lidar sensor chip. It takes 16-bit range samples from the ranging DSP on a 64-bit valid/ready stream (16 MS/s, four channels a beat), predicts each sample from its causal neighborhood with the median edge detector, codes the residual in four lanes of context-adaptive binary arithmetic coding, and sends one CRC-protected packet per firing of 256 channels to the Ethernet MAC on a 32-bit stream. Configuration is APB4 on its own 40 MHz clock. The block is one flat level, `ric`, on sky130hd at an 80 MHz core clock, with seven SRAM macros in a fixed die of 2.81 by 1.76 mm.

![routed layout](doc/img/routed.png)

The final layout of release 1.4 (`make metal-picture-routed`): release 1.3's layout, whose 68 clusters of spare cells `doc/img/spares.png` rings, with eight spares of cluster 01 wired into the register file in metal and vias alone, which this scale does not show. The logic fills the middle band between the two rows of SRAMs; release 1.1's INT_RATE ECO stands in a window along the south edge, 249 to 1,020 um in x and 11 to 161 um in y.

## Releases

**Release 1.0** is commit `bc5ce9e`: the signed-off layout of the RTL frozen at `8f77f61`, in the outline fixed at RTL freeze, with the views for chip integration. In a fresh clone of that commit, beside the locked limits and with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS` with nothing open, every project check passed, and `make handoff` wrote every view and read each one back. `.ci/run` passed in another fresh clone, of `4a899ff`, which adds the release record to it. The run, the digests of the views and what it did not check are in the run record Release 1.0 (`runs/release_1_0.rst`).

**Release 1.1** is commit `d0f95ea`. It adds the INT_RATE register at 0x028: INT_STATUS.PACKET is set once every 2^SHIFT packets instead of at every status transfer that sees PACKETS change, and ID reads 0x52494302 (interface, Registers and Packet interrupt rate). With INT_RATE at its reset value 0 the interrupt behaves as in release 1.0. It is a functional ECO on release 1.0's final database (specification, Release 1.1 ECO): release 1.0's RTL, testbench, model and scripts stay as released, so `make gds` still builds release 1.0, and release 1.1's RTL, model and testbench changes are the patches in `eco/`, which make applies to a copy of the tree under `build/eco`. The ECO has its own sign-off configuration, `signoff/ric_eco.toml`, with the same limits, a frozen table of the start cells it may remove or add to a clock tree, and its own goals. Nothing changes at the pins: the outline, pins and abstract are release 1.0's. The integration notes (section Release 1.1) say what changes for the chip: the register map, the netlists, parasitics and timing views. In a fresh clone of `d0f95ea` with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built both layouts and gave `SIGNOFF PASS` on both configurations with nothing open, every project check passed on both layouts, and `make handoff` wrote the views of both releases and read each one back. `.ci/run` passed in another fresh clone of `d0f95ea`. The release run, the digests of both releases' views and what it did not check are in the run record Release 1.1 (`runs/release_1_1.rst`), and the ECO itself in the run record Release 1.1 ECO (`runs/eco_release_1_1.rst`).

**Release 1.2** is commit `ffaf264`. It lowers the power on the sustained workload from release 1.1's 98.224 mW to 94.686 mW by resizing release 1.1's clock network in place: 318 leaf buffers go from clkbuf_16 or clkbuf_8 to clkbuf_8 or clkbuf_4, all 274 clock gate copies from sdlclkp_4 to sdlclkp_1 and 29 group buffers to clkbuf_8 or clkbuf_4, each at its own lower-left corner, with 21 balancing pads and 78 hold buffers added (specification, Release 1.2 power ECO). Function, registers, ports and pins are release 1.1's, and ID stays 0x52494302. It is an ECO on release 1.1's final database: the scripts of releases 1.0 and 1.1 stay as they are, so `make gds` and `make eco-gds` still build them, and the power ECO's stages write `build/ric_power/`. Its sign-off configuration, `signoff/ric_power.toml`, has the same limits, a frozen table that keeps logic, pins, pin order, outline and placement with the six cells that the clock spacing stage moved as exceptions, and its own goals. The integration notes (section Release 1.2) say what changes for the chip: power, the netlists, parasitics, Liberty and timing views. In a fresh clone of `ffaf264` with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built the three layouts and gave `SIGNOFF PASS` on the three configurations with nothing open, every project check passed on the three layouts, and `make handoff` wrote the views of the three releases and read each one back; the views of releases 1.0 and 1.1 equal their recorded digests but for the GDS and the clock layer report. `.ci/run` passed in another fresh clone of `ffaf264`. The release run, the digests of release 1.2's views and what it did not check are in the run record Release 1.2 (`runs/release_1_2.rst`). The power ECO itself is in the run record Release 1.2 power ECO (`runs/power_release_1_2.rst`).

**Release 1.3** is commit `1386478`. It adds 68 clusters of spare cells to the base layers of release 1.2's layout, so that a later fault can be fixed in metal and vias alone: each cluster holds two inv_2, two nand2_2, two nor2_2, an a21oi_2, an o21ai_2, a mux2_2, an xor2_2, a buf_4, a dlygate4sd3_1, two sdfrtp_1, a clkbuf_4 to clock them and a conb_1 whose LO ties every spare input, clock and reset included (specification, Release 1.3 spare ECO). 64 clusters sit at the free room nearest the logic centroids of 64 equal regions of release 1.2's placed logic, and four more were added so that every register lies within 200 um of a cluster with a usable leaf input of its own clock. Function, registers, ports, pins and the abstract are release 1.2's, and ID stays 0x52494302. It is an ECO on release 1.2's final database: the scripts of releases 1.0 to 1.2 stay as they are, and the spare ECO's stages write `build/ric_spare/`. Its sign-off configuration, `signoff/ric_spare.toml`, has the same limits, a frozen table that keeps logic, pins, pin order, outline, placement and the clock tree with the spares (spare_*) as exceptions, and its own goals. The integration notes (section Release 1.3) say what changes for the chip and how the spare report, a new hand-off view, serves a later metal-only change. In a fresh clone of `1386478` with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built the four layouts and gave `SIGNOFF PASS` on the four configurations with nothing open, every project check passed on the four layouts, and `make handoff` wrote the views of the four releases and read each one back; the views of releases 1.0 to 1.2 equal their recorded digests but for the GDS and the clock layer report, and release 1.3's abstract is release 1.2's byte for byte. `.ci/run` passed in fresh clones of `1386478` and of `5aeef4b`, which splits CI into three lanes. The commits after `1386478` split CI into three lanes (`5aeef4b`), hand CHECK_STAGE to the layout tool in the floorplan checks of releases 1.1 and 1.2 (`d3f2455`, which leaves their results unchanged), and change documents. The release run is in the run record Release 1.3 (`runs/release_1_3.rst`), and the spare ECO itself in the run record Release 1.3 spare ECO (`runs/spare_release_1_3.rst`).

**Release 1.4** is commit `41cff76`. A write to ID, STATUS, PACKETS or FRAMING now writes nothing and completes with pslverr high instead of low, and ID reads 0x52494303 (interface, Registers); every other register and both streams behave as in release 1.3. It is the block's first metal-only change: eight spare cells of release 1.3's cluster 01 are wired into the register file in metal and vias alone, so release 1.3's base masks serve again (specification, Release 1.4 metal ECO). Its RTL, model and testbench changes are the patches `eco/ro_error_*.patch`, which apply after release 1.1's in a tree of their own, and the change list `eco/metal_changes.tsv` names every spare used and every pin whose net changes. Its sign-off configuration, `signoff/ric_metal.toml`, has the same limits, a frozen table that keeps pins, pin order, outline, placement, base layers, the clock tree and met5 and via4 with no exception, and goals of no cell added, removed, resized or moved, at most 18 nets rerouted and at most 95.0 mW. The integration notes (section Release 1.4) list the eight masks that change, from the mask change report, a new hand-off view beside the rewritten spare report; the abstract is release 1.3's byte for byte. In a fresh clone of `f3bb0e2` with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built the five layouts and gave `SIGNOFF PASS` on the five configurations with nothing open in 97.5 minutes, and every project check on releases 1.0 to 1.3 passed. The hand-off then overwrote release 1.4's final database through a fault of the Makefile, after sign-off had judged it; `41cff76` mends the fault, and in the same clone the layout was restored from its route stage, with the digest that sign-off had recorded, and release 1.4's checks, the hand-off and the bad-input tests ran again (every check of release 1.4's layout passed, the hand-off read every view back with the abstract equal to release 1.3's, and the views of releases 1.0 to 1.3 equal their recorded digests but for the GDS and the clock layer report). A second release run, from a fresh clone of `5378e51` (41cff76's scripts and sources with the records added), passed whole without repair: `make signoff SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS` on the five configurations and every project check passed in 47.5 minutes, `make handoff` read every view back with the same digests but for the GDS and the clock layer report, and the 13 bad-input test targets passed. `.ci/run` passed in fresh clones of `d829bf9` and `41cff76`, in 13.0 minutes each. Both release runs and the repair are in the run record Release 1.4 (`runs/release_1_4.rst`), and the metal ECO itself in the run record Release 1.4 metal ECO (`runs/metal_release_1_4.rst`).

## Targets and results

Release 1.0's figures come from its release run at `bc5ce9e`, which equal those of the sign-off run of `577be7e` that moved the outline (run record Fixed outline at the origin). Release 1.1's come from the release run at `d0f95ea` (run record Release 1.1), which equal those that the ECO configuration's record run wrote at `2979898` (run record Release 1.1 ECO). Release 1.2's come from the power ECO configuration's record run at `6497428` (run record Release 1.2 power ECO), which the release run at `ffaf264` (run record Release 1.2) held within the record check's 2%, on the same final DEF byte for byte. Release 1.3's come from the spare ECO configuration's record run at `49a43a2` (run record Release 1.3 spare ECO), which the release run at `1386478` (run record Release 1.3) held within the record check's 2%, on the same final DEF byte for byte. Release 1.4's come from the metal ECO configuration's record run at `3dd5ea9` (run record Release 1.4 metal ECO), which the release run at `f3bb0e2` (run record Release 1.4) held within the record check's 2%, on the same final DEF byte for byte; the band against release 1.3 is `make metal-check-band` on the release run's two reports. Sign-off timing is at ss_100C_1v60 with 5% OCV and the 4% aging derate for setup, and at every corner for hold, with the SRAMs' typical-only view derated by 10% (their figures are estimates). Clock insertion and skew come from the project's clock report (`make report-clock`, `make eco-report-clock`, `make power-report-clock`, `make spare-report-clock`, `make metal-report-clock`), the double width and spacing of the clock nets from its clock layer report, and the clock-pin slew from sign-off's clocks check.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | State |
|---|---|---|---|---|---|---|---|
| Core clock setup, slow corner, OCV and aging | 12.5 ns | +0.798 ns | +0.798 ns | +0.698 ns | +0.698 ns | +0.698 ns | met |
| Hold and removal at every corner (4% early clock derate at ff) | 0 | +0.119 ns at ff_n40C_1v95 | +0.111 ns at ff_n40C_1v95 | +0.146 ns at ff_n40C_1v95 | +0.146 ns at ff_n40C_1v95 | +0.146 ns at ff_n40C_1v95 | met |
| APB clock, scan shift at 20 MHz | 25 ns, 50 ns | met in both modes | met in both modes | met in both modes | met in both modes | met in both modes | met |
| Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%) | as listed | sign-off sdc and slack pass | the same | the same | the same | the same | met |
| Max transition, data and clock | 0.75 ns, 0.5 ns | no violation | no violation | no violation | no violation | no violation | met |
| Clock-pin slew, typical corner (sign-off) | 150 ps | 96 ps | 96 ps | 137 ps | 137 ps | 137 ps | met |
| clk insertion delay, slow corner | 3.5 ns | 3.237 ns | 3.237 ns | 3.293 ns | 3.294 ns | 3.294 ns | met |
| clk skew, slow and fast corner | 0.6 ns; release 1.2 slow at most 0.479 ns | 0.379 ns, 0.101 ns | 0.379 ns, 0.101 ns | 0.409 ns, 0.118 ns | 0.409 ns, 0.118 ns | 0.409 ns, 0.118 ns | met |
| pclk insertion and skew, slow corner | (reported) | 0.912 ns, 0.009 ns | 0.925 ns, 0.015 ns | 0.927 ns, 0.051 ns | 0.927 ns, 0.051 ns | 0.928 ns, 0.051 ns | reported |
| Clock nets above the leaves on met3/met4, double width and spacing | every net | 727 of 727 | 727 of 727 | 748 of 748 | 748 of 748 | 748 of 748 | met |
| Static IR drop per rail, 5 mW per SRAM | 2% | 0.348% | 0.348% | 0.345% | 0.345% | 0.345% | met |
| Power, sustained workload (SRAMs at Liberty power plus 5 mW each) | releases 1.2 to 1.4: at most 95.0 mW | 98.209 mW | 98.224 mW | 94.686 mW | 94.688 mW | 94.689 mW | met |
| Starting utilization, aspect | 46%, 1.6:1 | 45.97%, 1.601:1 | unchanged | unchanged | unchanged | unchanged | met |
| Die, fixed at RTL freeze | at most 4,960,000 um2 | 2811.98 x 1762.56 um, 4,956,283 um2 | unchanged | unchanged | unchanged | unchanged | met |
| DRC, LVS, antennas, router | clean | clean | clean | clean | clean | clean | met |
| Sustained coding rate, worst-case workload | 16 MS/s | 19.64 MS/s | 19.64 MS/s | 19.64 MS/s | 19.64 MS/s | 19.64 MS/s | met |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (patched RTL) | 100%, 100% (patched RTL) | 100%, 100% (patched RTL) | 100%, 100% (RTL with both patches) | met |
| Mutants, all and control | 26/30, 14/20 | 29/30, 18/20 | 29/30, 18/20 (patched RTL) | 29/30, 18/20 (patched RTL) | 29/30, 18/20 (patched RTL) | 29/30, 18/20 (RTL with both patches) | met |
| Placed cells | at most 66,000 (about 33,000 estimated) | 32,331 | 32,538 | 32,637 | 33,725 | 33,725 | met |
| Cell area | (reported) | 353,119 um2 | 354,404 um2 | 349,291 um2 | 360,777 um2 | 360,777 um2 | reported |
| Release 1.1 ECO: cells added, removed, resized, moved | 276, 47, 0, 0 | | 226, 19, 0, 0 | | | | met |
| Release 1.1 ECO: nets rerouted | 548 | | 464 | | | | met |
| Release 1.2 ECO: cells added, removed, resized, moved | 621, 0, 621, 6 | | | 99, 0, 621, 6 | | | met |
| Release 1.2 ECO: nets rerouted | 4,354 | | | 1,395 | | | met |
| Release 1.3 ECO: cells added, removed, resized, moved | exactly 1,088; 0, 0, 0 | | | | 1,088, 0, 0, 0 | | met |
| Release 1.3 ECO: nets rerouted | 340 | | | | 157 | | met |
| Release 1.3: setup, hold, clk insertion and skew against release 1.2 | within 20 ps | | | | 0, 0, +1, 0 ps | | met |
| Spares: clusters, cells, share of release 1.2's cell area | (reported) | | | | 68, 1,088, 3.3% | 68, 1,088, 3.3%; 8 in use | reported |
| Spares: every register within reach of a cluster with a usable leaf input of its clock | 200 um | | | | farthest register 198.3 um; every need met within 193.8 um | farthest register 198.3 um | met |
| Release 1.4 ECO: cells added, removed, resized, moved | 0, 0, 0, 0 | | | | | 0, 0, 0, 0 | met |
| Release 1.4 ECO: nets rerouted | 18 | | | | | 18 | met |
| Release 1.4: setup, hold, clk latency and skew against release 1.3 | within 20 ps | | | | | 0, -0.1, 0, +0.1 ps | met |
| Release 1.4: touched nets' slew and load at the slow corner | 0.75 ns; driver's limit | | | | | worst 0.468 ns (eco_net_33063), every load within its limit | met |
| Release 1.4: masks that differ from release 1.3's | mcon and up only | | | | | mcon, met1 to met4, via to via3; li1, via4, met5 and every base layer unchanged | met |

Release 1.1's ECO goals are derived in the specification (Release 1.1 ECO) from the size of the patch. Its cells: 129 cells copied from the new netlist's cones of six changed register inputs, four new scan flops (SHIFT) joined to scan chain 7 and to the nearest pclk leaves, 93 buffers of the repair after routing, and 19 cells of release 1.0's old cones swept; 5,269 decap and fill cells were deleted in the window to make room, and the finish stage fills again. Hold lost 8 ps: the closest check is now the removal of the new flops at the presetn synchronizer's output.

Release 1.2's goals are derived in the specification (Release 1.2 power ECO) from the candidate list. The clock network's share fell from 16.43 to 12.88 mW: 318 leaf buffers, the 274 gate copies and 29 group buffers took smaller sizes, 21 balancing pads and 78 hold buffers were added, and the clock spacing stage moved six cells beside spacing faults of the rerouted clock nets. Setup lost 0.10 ns to the slower leaves, and the estimate made from the list before any change (94.658 mW) was 0.03 mW from sign-off's reading of the result.

Release 1.3's goals are derived in the specification (Release 1.3 spare ECO) from the clusters. The plan stage split release 1.2's 30,217 placed logic cells into 64 regions by bisection and put each cluster in a window of four rows at the free room nearest its region's centroid, preferring windows with the region's clock sources near; the place stage deleted 1,104 decap and 68 fill cells under the planned cells, and the legalizer, with every start cell locked, moved no spare from its planned place. Only the 68 tie nets were routed; the router moved 89 neighbours' wires aside, and the spacing stage found no fault. Timing, insertion and skew equal release 1.2's within a picosecond, and power rose by the spares' leakage, 3 uW. The spare report lists, for each cluster, the nearest leaf input of every clock that it needs: 118 needs, all within 193.8 um and with 30 to 124 ps of slew room at the typical corner.

Release 1.4's goals are derived in the specification (Release 1.4 metal ECO) from the change list. Eight spares of cluster 01, whose centre lies 4 and 9 um (Manhattan) from the two flops whose inputs change, make the read-only write error and ID bit 0 from the nets of the APB input buffers and three nets of release 1.3's decode, and 26 pins move. Only the 18 nets that the list touches were routed: every other net was held as special wiring for the route, and the 748 upper clock nets' met3 and met4 wires were covered by their extra spacing. The final DEFs of releases 1.3 and 1.4 differ in those 18 nets alone, and the mask change report finds eight metal and via layers changed and no layer below mcon. A first change list loaded the o2bb2ai_1 before prdata[0] to 0.755 ns at the slow corner, so the list now moves that gate's input rather than loading its output, and the worst touched net is at 0.468 ns.

Sign-off's mutants check lists three survivors, which its bench cannot catch because it may only use the ports. The project answers them beside it: the clock gate rule runs (`make check-gates`) catch a lane's gate held open (14), and proofs show that 90 and 108 change neither the lane's gate enable nor any port of the packer (`make check-lane-gate`, `make check-packer-queue`). The run record Answers to the mutant survivors gives each answer with its bad input and what it assumes. The same three survive on the patched RTL, which releases 1.1 and 1.2 share; sign-off's draw holds no mutant on the new INT_RATE logic, whose runs are instead seen to fail on two wrong versions of it (`make test-int-rate-runs`).

The design is one flat level, so the check of flat timing across a hierarchy does not apply.

## State

Closed: the specification, the reference model, the RTL (frozen at release 1.0), the top-level testbench, the layout to GDS in the fixed outline in both modes and all three corners, the hand-off views, every sign-off check and every target above, release 1.0, release 1.1 (INT_RATE) as a functional ECO, release 1.2 (power recovery) as an ECO that resizes cells in place, release 1.3 (spare cells) as an ECO that adds tied cells in the base layers, and release 1.4 (write error on read-only registers) as a metal-only ECO that wires spares. Releases 1.1 to 1.4 each gave SIGNOFF PASS on every configuration in one clean-checkout run, release 1.2's with the power goal of 95.0 mW met at 94.686 mW, and releases 1.3 and 1.4 with it still met at 94.688 and 94.689 mW. Release 1.4's own checks, hand-off and bad-input tests ran after a repair of its layout in the same clone, not within that one run (Releases, above).

Open: nothing is pending. Sign-off's mutants check passes with three survivors that only the project's own checks answer (above).

Left out by the checks, as each run record says: the SRAMs' timing, power and drop rest on a typical-only view and are estimates; density rules and metal fill; scan capture, which no equivalence proof covers; and the double spacing of the clock nets, which only the project's own report measures. For release 1.1's ECO: the scope of the cone search (u_regs and u_cdc only) rests on an argument in the specification, not a proof, and the equivalence checks of the whole final netlist against the patched RTL are what show the patch complete; the clock gate rules run on the patched RTL leave out the registers run. For release 1.2: the data cells were not resized, since the list's data step offers only 0.18 mW for 5,416 cells and 10,028 nets (specification, Release 1.2 power ECO), against the plan's 0.3 mW; the power estimate (`make power-estimate`) reads the activity of release 1.1's sign-off workload and needs that run's folder. The ECOs' bad-input tests that need a routed layout (`make test-eco-cones`, `make test-eco-frozen-check`, `make test-power-frozen-check`, `make test-power-places-check`) are not in CI. Why release 1.1's first ECO attempt routed half the nets again is now found: a legalization under the tie cells' padding with the start cells unlocked (run record Release 1.2 power ECO, Incremental route). For release 1.3: no spare was put to use, so whether a later metal-only change closes timing with a listed clock source rests on its distance and slew room, which leaves out the added wire and buffer; the untestable fault count (6,936, two per signal pin of every spare) is not from a fault simulator; for 29 of the 68 clusters the nearest ungated clk leaf input lies beyond 200 um, where the cluster serves no ungated register; the spare check takes each cluster's needs from the report and proves them and every register's service against the DEF, but not the regions, which only the plan stage knows; the equivalence tool alone would pass a spare with an input moved onto a live net, and only the project's netlist step, which refuses it, guards that case; the spares' bad-input tests (`make spare-tests`) need a routed layout and are not in CI. For release 1.4: the mask change report compares merged polygons, not text labels, and no check judges the changed metal's density; the spare report still counts the used spares' pins among the 6,936 untestable faults; the stage checks compare cell places, masters and the cell count with the start, and sign-off's frozen check and goals cover the names; in the equivalence test of R25 the planted input moved to LO leaves the proof undecided (unmatched registers) rather than giving a counterexample; the bad-input tests that need a routed layout (`make test-metal-route-clock`, `make test-equivalence-used-spare`, `make test-metal-spare-check`, `make test-mask-report`, `make test-metal-check-band`) are not in CI.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs four lanes side by side, each printed whole when it ends. One checks the generated tables, runs the reference model's tests and the unit tests of the RTL's modules, runs the clock gate rules and the lane gate and packer queue proofs, and sees the packetizer's region assertion fire on a short region. Another takes the flow through placement with the floorplan check, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout, and runs the scan shift and X checks, each with its bad-input test. The third runs `signoff run signoff/ric.toml --only lock,design,bench,coverage,mutants`, then applies the release 1.1 patches and runs the patched model's tests, `signoff run signoff/ric_eco.toml --only lock,design,bench`, `make test-int-rate-runs`, and the lock and design checks of `signoff/ric_power.toml` and `signoff/ric_spare.toml`. The fourth applies both patch sets of release 1.4, runs the model's tests, `signoff run signoff/ric_metal.toml --only lock,design,bench`, and `make test-ro-error-runs`. CI took 13.0 minutes in four lanes in a fresh clone of `d829bf9` with an empty HOME, beside the first part of the release run of release 1.4, and 12.4 minutes at `9ee4692`. In three lanes it had taken 13.7 minutes in a fresh clone of `5aeef4b` with an empty HOME, beside the release run of release 1.3 on the same machine, and 12.0 minutes at `9b5c54c` with the machine otherwise idle; in two lanes, at `1386478`, it had taken 20.2 minutes beside the same run, which is why the lanes were split.

`make gds` builds release 1.0's layout to GDS in `build/ric/`. `make eco-gds` builds it and then runs the ECO stages of release 1.1 on its final database into `build/ric_eco/`, a database a stage; `make eco-tree` alone applies the patches. `make power-gds` runs the power ECO's stages of release 1.2 on release 1.1's final database into `build/ric_power/`: `make power-list` writes the candidate list, and `make power-estimate` prices it with the activity of release 1.1's sign-off workload. `make spare-gds` runs the spare ECO's stages of release 1.3 on release 1.2's final database into `build/ric_spare/`: `make spare-plan` writes the regions, clusters and windows, and `make spare-report` the spare report on the final layout. `make metal-gds` runs the metal ECO's stages of release 1.4 on release 1.3's final database into `build/ric_metal/`: `make metal-tree` applies both patch sets, `make metal-edit` moves the pins of the change list (`eco/metal_changes.tsv`), `make metal-route` routes the touched nets with every other wire held and keeps the result only when the rule check, the clock layer report and the touched nets' slews and loads pass, `make metal-spare-report` writes the spare report with the spares in use and `make metal-mask-report` the mask change report. `make signoff` builds the five layouts, runs the sign-off command on the five configurations three at a time, each with its own output folder, and the project's own checks on the five layouts beside them (`make eco-checks`, `make power-checks`, `make spare-checks` and `make metal-checks` for the ECOs'), and fails if any fails; `make signoff SIGNOFF_FLAGS=--release` holds all five to the release bars. `make handoff` writes the views for chip integration of the five releases (GDS, LEF, Liberty for three corners, netlists, SPEF, SDC, the timing reports of the final layout under the derates, the clock layer report, for releases 1.3 and 1.4 the spare report, and for release 1.4 the mask change report) to `build/ric/handoff/`, `build/ric_eco/handoff/`, `build/ric_power/handoff/`, `build/ric_spare/handoff/` and `build/ric_metal/handoff/`, reads each one back, and fails unless release 1.4's abstract equals release 1.3's. The ECOs' bad-input tests are `make test-eco-cones` (the cone search finds a planted change), `make test-eco-frozen-check` and `make test-power-frozen-check` (each frozen table check rejects a table without one of its cells), `make test-power-places-check` (the power ECO's route stage stops when an unlocked legalization has moved start cells) `make test-int-rate-runs` (the int_rate run fails on two wrong versions of the patched RTL), and `make spare-tests` (the spare frozen table check rejects a table without spare_*, the spare check a floating spare input and a deleted cluster, the floorplan and scan checks a spare flop clocked from a leaf while on no chain, and the equivalence flow a spare input off its tie net). Release 1.4's are `make test-ro-error-runs` (the registers run fails on release 1.3's RTL and two wrong versions of release 1.4's), `make test-metal-route-clock` (the route stage stops on a planted wire beside a clock wire), `make test-equivalence-used-spare` (a used spare with an input on the tie cell's HI passes, and fails when that input moves to LO), `make test-metal-spare-check` (the spare check rejects a used spare's pin off its listed net and an unlisted spare off its tie net), `make test-mask-report` (the mask change report fails an enlarged poly shape and an enlarged diff shape) and `make test-metal-check-band` (the 20 ps band check rejects a 50 ps shift).

Tools needed: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions, OpenROAD, Verilator, SBY with Yices, the Z3 solver's Python module for the ECO's cone search, KLayout (also for the mask change report), ImageMagick for the routed pictures, and Python 3. The flow reads the sky130A PDK with its SRAM macros under `$PDK_ROOT` and the sky130hd platform files of OpenROAD-flow-scripts under `$FLOW_HOME`. The sign-off command's lock check compares `signoff/ric.limits.toml` with the team's locked copy of the limits, which must stand beside the checkout, and fails without it. `build/` is a scratch folder and is never committed.

## Documents

- `doc/specification.rst`: the specification, with the coding, lane pipeline, floorplan, clock tree, power and timing budgets, the Release 1.1 ECO, the Release 1.2 power ECO with its candidate list, estimate and the derivation of its frozen table and goals, the Release 1.3 spare ECO with its clusters, regions, reach, clock sources and goals, and the Release 1.4 metal ECO with its change list, loads, held-wire route, mask report and goals.
- `doc/interface.rst`: ports, streams, registers (with the release that brought each) and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration, what releases 1.1 to 1.4 change, how the spare report serves a later metal-only change, and the masks that release 1.4 changes.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `eco/`: the patches of releases 1.1 and 1.4 to the RTL, the reference model and the testbench, their design files, and release 1.4's change list.
- `runs/`: the table of runs (`table.csv`) and a record of each run that decided something.
