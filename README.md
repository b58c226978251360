# Raker-RIC

Raker-RIC is the lossless range-image compressor of an automotive lidar sensor chip. It takes 16-bit range samples from the ranging DSP on a 64-bit valid/ready stream (16 MS/s, four channels a beat), predicts each sample from its causal neighborhood with the median edge detector, codes the residual in four lanes of context-adaptive binary arithmetic coding, and sends one CRC-protected packet per firing of 256 channels to the Ethernet MAC on a 32-bit stream. Configuration is APB4 on its own 40 MHz clock. The block is one flat level, `ric`, on sky130hd at an 80 MHz core clock, with seven SRAM macros in a fixed die of 2.81 by 1.76 mm.

![routed layout](doc/img/routed.png)

The final layout of release 1.7 (`make slew-picture-routed`), with the logic in the middle band between the two rows of SRAMs and the APB registers by their pins on the south edge.

## Releases

| Release | Commit | Change | Record |
|---|---|---|---|
| 1.0 | bc5ce9e | signed-off layout of the RTL frozen at 8f77f61 | run record Release 1.0 |
| 1.1 | d0f95ea | INT_RATE register, functional ECO | run record Release 1.1 |
| 1.2 | ffaf264 | lower power, clock network resized in place | run record Release 1.2 |
| 1.3 | 1386478 | 68 clusters of spare cells in the base layers | run record Release 1.3 |
| 1.4 | 41cff76 | write error on read-only registers, in metal only | run record Release 1.4 |
| 1.5 | 74045e5 | bus error interrupt (INT_STATUS and INT_ENABLE bit 2), all-layer ECO with a second spare cluster | run record Release 1.5 |
| 1.6 | 8b39d38 | three RTL mends (a transfer applies at one firing start, a lane's 16 cycles a sample on carried runs, the status bus after a short rst_n), laid out as a new run of the patched RTL | run record Release 1.6 |
| 1.7 | 5fbcc30 | every clock network pin within 0.5 ns at the slow corner, three clock buffers added as an ECO on release 1.6 | run record Release 1.7 |

Releases 1.1 to 1.5 are ECOs, each on the final database of the one before. Release 1.6 is a new layout of the patched RTL with the stages of releases 1.0, 1.2 and 1.3 (specification, Release 1.6). Release 1.7 is an ECO on release 1.6's final database that adds three clock buffers and keeps its RTL (specification, Release 1.7), and `make signoff` and `make handoff` now build and judge release 1.7, with release 1.6 built on the way. The ECO scripts and patches of releases 1.1 to 1.5 stay in the tree outside those targets (`make signoff-chain` and `handoff-chain`), and ran at `74045e5`. The release history gives each release's account, figures and tests.

## Targets and results

| Target | Limit | Release 1.0 | Release 1.7 | State |
|---|---|---|---|---|
| Core clock setup, slow corner, OCV and aging | 12.5 ns | +0.798 ns | +0.683 ns | met |
| Hold and removal, every corner (4% early derate at ff) | 0 | +0.119 ns at ff_n40C_1v95 | +0.140 ns at ff_n40C_1v95 | met |
| APB clock, scan shift at 20 MHz | 25 ns, 50 ns | met in both modes | met in both modes | met |
| Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%) | as listed | sign-off sdc and slack pass | the same | met |
| Max transition, data and clock | 0.75 ns, 0.5 ns | no violation | no violation; clock network at most 0.444 ns (slow corner) | met |
| Clock-pin slew, typical corner | 150 ps | 96 ps | 134 ps | met |
| clk insertion delay, slow corner | 3.5 ns | 3.237 ns | 3.434 ns | met |
| clk skew, slow and fast corner | 0.6 ns; release 1.2 slow at most 0.479 ns | 0.379 ns, 0.101 ns | 0.514 ns, 0.173 ns | 0.6 ns met; over release 1.2's 0.479 ns |
| pclk insertion and skew, slow corner | (reported) | 0.912 ns, 0.009 ns | 0.850 ns, 0.012 ns | reported |
| Clock nets above the leaves on met3/met4, double width and spacing | every net | 727 of 727 | 801 of 801 | met |
| Static IR drop per rail, 5 mW per SRAM | 2% | 0.348% | 0.346% | met |
| Power, sustained workload (random scenes) | from release 1.2: at most 95.0 mW | 98.209 mW | 94.963 mW | met |
| Die and utilization, fixed at RTL freeze | 4,960,000 um2; 46%, 1.6:1 | 4,956,283 um2; 45.97%, 1.601:1 | unchanged; pins, pin order and outline of release 1.0, placement of release 1.6 but for 15 cells | met |
| DRC, LVS, antennas, router | clean | clean | clean | met |
| Sustained coding rate, worst-case workload | 16 MS/s | 19.64 MS/s | 19.69 MS/s (carried runs) | met |
| Lane cycles a firing, four lanes, writes granted | 1,026 (specification) | | mean 1,026, longest 1,029 | met |
| Coverage, lines and branches | 90% | 100%, 100% | 99.80%, 99.55% (patched RTL) | met |
| Mutants, all and control | 26/30, 14/20 | 29/30, 18/20 | 28/30, 16/20 (patched RTL) | met |
| Placed cells | at most 66,000 (about 33,000 estimated) | 32,331 | 37,468 | met |
| Spares: clusters, cells, in use | (reported) |  | 70, 1,120, 0 | reported |
| Spares: every register within reach of a cluster with a usable leaf input of its clock | 200 um |  | farthest register 193.9 um | met |

Release 1.0's figures come from its release run at `bc5ce9e`. Release 1.7's come from the record run at `909c55c` (run record Release 1.7 clock slew ECO), which the release run at `5fbcc30` (run record Release 1.7) repeated on the same final DEF; the clock figures are the project's clock report of that layout, which counts the kit's via resistances. The figures of releases 1.1 to 1.6 are in the release history.

Sign-off's slew check did not hold the clock networks' pins to the constraints' 0.5 ns limit on clock paths: release 1.6 passed it with 18 such pins at up to 0.555 ns. The project's clock report checks that limit on every pin of both clock networks at both corners (network slew), and stands in for it.

Sign-off's mutants check lists survivors that its bench does not catch from the ports, and the project's own checks answer each of them (run record Answers to the mutant survivors). The design is one flat level, so the check of flat timing across a hierarchy does not apply.

## State

Closed: releases 1.0 to 1.7, each signed off with `SIGNOFF PASS` in a clean-checkout run, with every target of the requirements met and the hand-off views of each. Release 1.7 is the latest release: its release run at `5fbcc30` passed sign-off with the release bars, every project check, the hand-off, the bad-input tests and the unit benches, and CI passed at the same commit (run record Release 1.7). `signoff/pending` is empty.

Open, and left out by the checks: the SRAMs' timing, power and drop rest on a typical-only view and are estimates, density rules and metal fill are not checked, no proof covers scan capture, and only the project's own report measures the double spacing of the clock nets. On releases 1.6 and 1.7, the packer's stack depth of four rests on arithmetic and a stress bench, the 1,026-cycle figure assumes every write is granted, the five-lane figure of 834 cycles comes from a probe with no committed test, the lane gate and packer queue proofs were not redone for the new packer, ID is unchanged from release 1.5, and the chain of releases 1.1 to 1.5 was not rebuilt with the changed scripts. Release 1.7's clk skew at the slow corner, 0.514 ns, is within the 0.6 ns limit but over the 0.479 ns that release 1.2 set itself, its power margin is 0.04 mW, and the tree builder still makes release 1.6's tree without the three buffers. What each release leaves out beyond these is in the release history.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

Its three lanes run the sign-off checks of the bench, coverage and mutants on release 1.6's configuration (release 1.7 has the same RTL and bench), the model and unit tests with the unit benches of the crossing, packer and packetizer, and the flow of the patched RTL through placement with its checks, the equivalence proof and the early sign-off run. Release 1.7's ECO needs release 1.6's routed layout and runs outside CI.

| Target | Action |
|---|---|
| `make slew-gds` | release 1.7's layout to GDS in `build/ric_slew/`, after release 1.6's in `build/ric_fixes/` (base run, `power/`, `spare/`) |
| `make signoff` | builds release 1.7 and signs it off with the project's checks beside it (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make slew-checks`, `slew-tests` | the project's checks on release 1.7's layout and their bad inputs |
| `make fixes-checks`, `fixes-tests`, `fixes-unit` | the same on release 1.6's layout, and the unit benches of the patched RTL |
| `make handoff` | release 1.7's views for chip integration, each read back |
| `make signoff-chain`, `handoff-chain` | releases 1.0 to 1.5 as a chain of ECOs, as run at `74045e5` |

Tools needed: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions, OpenROAD, Verilator, SBY with Yices, the Z3 solver (binary and Python module) for release 1.5's cone step and spare count, KLayout (also for the mask change report), ImageMagick for the routed pictures, and Python 3. The flow reads the sky130A PDK with its SRAM macros under `$PDK_ROOT` and the sky130hd platform files of OpenROAD-flow-scripts under `$FLOW_HOME`. The sign-off command's lock check needs the team's locked copy of the limits beside the checkout. `build/` is never committed.

## Documents

- `doc/specification.rst`: the specification, with each release's ECO.
- `doc/interface.rst`: ports, streams, registers (with the release that brought each) and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration and what each release changes.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `doc/release_history.rst`: the release history.
- `eco/`: the patches of releases 1.1, 1.4, 1.5 and 1.6, and the change lists of the used spares.
- `runs/`: the table of runs (`table.csv`) and a record of each run that decided something.
