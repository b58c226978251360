# Raker-RIC

Raker-RIC is the lossless range-image compressor of an automotive lidar sensor chip. It takes 16-bit range samples from the ranging DSP on a 64-bit valid/ready stream (16 MS/s, four channels a beat), predicts each sample from its causal neighborhood with the median edge detector, codes the residual in four lanes of context-adaptive binary arithmetic coding, and sends one CRC-protected packet per firing of 256 channels to the Ethernet MAC on a 32-bit stream. Configuration is APB4 on its own 40 MHz clock. The block is one flat level, `ric`, on sky130hd at an 80 MHz core clock, with seven SRAM macros in a fixed die of 2.81 by 1.76 mm.

![routed layout](doc/img/routed.png)

The final layout of release 1.1 (`make eco-picture-routed`): release 1.0's layout with the INT_RATE ECO, whose cells stand in a window along the south edge, 249 to 1,020 um in x and 11 to 161 um in y.

## Releases

**Release 1.0** is commit `bc5ce9e`: the signed-off layout of the RTL frozen at `8f77f61`, in the outline fixed at RTL freeze, with the views for chip integration. In a fresh clone of that commit, beside the locked limits and with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS` with nothing open, every project check passed, and `make handoff` wrote every view and read each one back. `.ci/run` passed in another fresh clone, of `4a899ff`, which adds the release record to it. The run, the digests of the views and what it did not check are in the run record Release 1.0 (`runs/release_1_0.rst`).

**Release 1.1** is commit `d0f95ea`. It adds the INT_RATE register at 0x028: INT_STATUS.PACKET is set once every 2^SHIFT packets instead of at every status transfer that sees PACKETS change, and ID reads 0x52494302 (interface, Registers and Packet interrupt rate). With INT_RATE at its reset value 0 the interrupt behaves as in release 1.0. It is a functional ECO on release 1.0's final database (specification, Release 1.1 ECO): release 1.0's RTL, testbench, model and scripts stay as released, so `make gds` still builds release 1.0, and release 1.1's RTL, model and testbench changes are the patches in `eco/`, which make applies to a copy of the tree under `build/eco`. The ECO has its own sign-off configuration, `signoff/ric_eco.toml`, with the same limits, a frozen table of the start cells it may remove or add to a clock tree, and its own goals. Nothing changes at the pins: the outline, pins and abstract are release 1.0's. The integration notes (section Release 1.1) say what changes for the chip: the register map, the netlists, parasitics and timing views. In a fresh clone of `d0f95ea` with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` built both layouts and gave `SIGNOFF PASS` on both configurations with nothing open, every project check passed on both layouts, and `make handoff` wrote the views of both releases and read each one back. `.ci/run` passed in another fresh clone of `d0f95ea`. The release run, the digests of both releases' views and what it did not check are in the run record Release 1.1 (`runs/release_1_1.rst`), and the ECO itself in the run record Release 1.1 ECO (`runs/eco_release_1_1.rst`).

## Targets and results

Release 1.0's figures come from its release run at `bc5ce9e`, which equal those of the sign-off run of `577be7e` that moved the outline (run record Fixed outline at the origin). Release 1.1's come from the release run at `d0f95ea` (run record Release 1.1), which equal those that the ECO configuration's record run wrote at `2979898` (run record Release 1.1 ECO). Sign-off timing is at ss_100C_1v60 with 5% OCV and the 4% aging derate for setup, and at every corner for hold, with the SRAMs' typical-only view derated by 10% (their figures are estimates). Clock insertion and skew come from the project's clock report (`make report-clock`, `make eco-report-clock`), the double width and spacing of the clock nets from its clock layer report.

| Target | Limit | Release 1.0 | Release 1.1 | State |
|---|---|---|---|---|
| Core clock setup, slow corner, OCV and aging | 12.5 ns | +0.798 ns | +0.798 ns | met |
| Hold and removal at every corner (4% early clock derate at ff) | 0 | +0.119 ns at ff_n40C_1v95 | +0.111 ns at ff_n40C_1v95 | met |
| APB clock, scan shift at 20 MHz | 25 ns, 50 ns | met in both modes | met in both modes | met |
| Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%) | as listed | sign-off sdc and slack pass | the same | met |
| Max transition, data and clock | 0.75 ns, 0.5 ns | no violation | no violation | met |
| clk insertion delay, slow corner | 3.5 ns | 3.237 ns | 3.237 ns | met |
| clk skew, slow and fast corner | 0.6 ns | 0.379 ns, 0.101 ns | 0.379 ns, 0.101 ns | met |
| pclk insertion and skew, slow corner | (reported) | 0.912 ns, 0.009 ns | 0.925 ns, 0.015 ns | reported |
| Clock nets above the leaves on met3/met4, double width and spacing | every net | 727 of 727 | 727 of 727 | met |
| Static IR drop per rail, 5 mW per SRAM | 2% | 0.348% | 0.348% | met |
| Power, workload | (reported) | 98.209 mW | 98.224 mW | reported |
| Starting utilization, aspect | 46%, 1.6:1 | 45.97%, 1.601:1 | unchanged | met |
| Die, fixed at RTL freeze | at most 4,960,000 um2 | 2811.98 x 1762.56 um, 4,956,283 um2 | unchanged | met |
| DRC, LVS, antennas, router | clean | clean | clean | met |
| Sustained coding rate, worst-case workload | 16 MS/s | 19.64 MS/s | 19.64 MS/s | met |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (patched RTL) | met |
| Mutants, all and control | 26/30, 14/20 | 29/30, 18/20 | 29/30, 18/20 (patched RTL) | met |
| Placed cells | at most 66,000 (about 33,000 estimated) | 32,331 | 32,538 | met |
| Cell area | (reported) | 353,119 um2 | 354,404 um2 | reported |
| ECO: cells added, removed, resized, moved | 276, 47, 0, 0 | | 226, 19, 0, 0 | met |
| ECO: nets rerouted | 548 | | 464 | met |

The ECO's goals are derived in the specification (Release 1.1 ECO) from the size of the patch. Its cells: 129 cells copied from the new netlist's cones of six changed register inputs, four new scan flops (SHIFT) joined to scan chain 7 and to the nearest pclk leaves, 93 buffers of the repair after routing, and 19 cells of release 1.0's old cones swept; 5,269 decap and fill cells were deleted in the window to make room, and the finish stage fills again. Hold lost 8 ps: the closest check is now the removal of the new flops at the presetn synchronizer's output.

Sign-off's mutants check lists three survivors, which its bench cannot catch because it may only use the ports. The project answers them beside it: the clock gate rule runs (`make check-gates`) catch a lane's gate held open (14), and proofs show that 90 and 108 change neither the lane's gate enable nor any port of the packer (`make check-lane-gate`, `make check-packer-queue`). The run record Answers to the mutant survivors gives each answer with its bad input and what it assumes. The same three survive on the patched RTL; sign-off's draw holds no mutant on the new INT_RATE logic, whose runs are instead seen to fail on two wrong versions of it (`make test-int-rate-runs`).

The design is one flat level, so the check of flat timing across a hierarchy does not apply.

## State

Closed: the specification, the reference model, the RTL (frozen at release 1.0), the top-level testbench, the layout to GDS in the fixed outline in both modes and all three corners, the hand-off views, every sign-off check and every target above, release 1.0, and release 1.1 (INT_RATE) as an ECO with SIGNOFF PASS on both configurations in one clean-checkout run.

Open: nothing is pending. Sign-off's mutants check passes with three survivors that only the project's own checks answer (above).

Left out by the checks, as each run record says: the SRAMs' timing, power and drop rest on a typical-only view and are estimates; density rules and metal fill; scan capture, which no equivalence proof covers; and the double spacing of the clock nets, which only the project's own report measures. For the ECO: the scope of the cone search (u_regs and u_cdc only) rests on an argument in the specification, not a proof, and the equivalence checks of the whole final netlist against the patched RTL are what show the patch complete; the clock gate rules run on the patched RTL leave out the registers run; two of the ECO's own bad-input tests (`make test-eco-cones`, `make test-eco-frozen-check`) need the routed layout and are not in CI; and why a repair before routing made the router route half the nets again was not found (run record Release 1.1 ECO, Earlier attempts).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs two lanes side by side, each printed whole when it ends. One checks the generated tables, runs the reference model's tests and the unit tests of the RTL's modules, runs the clock gate rules and the lane gate and packer queue proofs, sees the packetizer's region assertion fire on a short region, takes the flow through placement with the floorplan check, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout, and runs the scan shift and X checks, each with its bad-input test. The other runs `signoff run signoff/ric.toml --only lock,design,bench,coverage,mutants`, then applies the release 1.1 patches and runs the patched model's tests, `signoff run signoff/ric_eco.toml --only lock,design,bench` and `make test-int-rate-runs`. It took 13.2 minutes in a fresh clone of `d0f95ea` with an empty HOME, beside a release run on the same machine.

`make gds` builds release 1.0's layout to GDS in `build/ric/`. `make eco-gds` builds it and then runs the ECO stages on its final database into `build/ric_eco/`, a database a stage; `make eco-tree` alone applies the patches. `make signoff` builds both layouts and runs the sign-off command on both configurations and the project's own checks on both layouts (`make eco-checks` for the ECO's), and fails if any fails (84 minutes from an empty build folder in the release run of release 1.1, with CI sharing the machine for part of it); `make signoff SIGNOFF_FLAGS=--release` holds both to the release bars. `make handoff` writes the views for chip integration of both releases (GDS, LEF, Liberty for three corners, netlists, SPEF, SDC, the timing reports of the final layout under the derates, and the clock layer report) to `build/ric/handoff/` and `build/ric_eco/handoff/`, and reads each one back. The ECO's bad-input tests are `make test-eco-cones` (the cone search finds a planted change), `make test-eco-frozen-check` (the frozen table check rejects a table without a swept cell) and `make test-int-rate-runs` (the int_rate run fails on two wrong versions of the patched RTL).

Tools needed: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions, OpenROAD, Verilator, SBY with Yices, the Z3 solver's Python module for the ECO's cone search, KLayout, ImageMagick for the routed picture, and Python 3. The flow reads the sky130A PDK with its SRAM macros under `$PDK_ROOT` and the sky130hd platform files of OpenROAD-flow-scripts under `$FLOW_HOME`. The sign-off command's lock check compares `signoff/ric.limits.toml` with the team's locked copy of the limits, which must stand beside the checkout, and fails without it. `build/` is a scratch folder and is never committed.

## Documents

- `doc/specification.rst`: the specification, with the coding, lane pipeline, floorplan, clock tree, power and timing budgets, and the Release 1.1 ECO with the derivation of its frozen table and goals.
- `doc/interface.rst`: ports, streams, registers (with the release that brought each) and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration, and what release 1.1 changes.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `eco/`: release 1.1's patches to the RTL, the reference model and the testbench, and the ECO's design file.
- `runs/`: the table of runs (`table.csv`) and a record of each run that decided something.
