# Raker-RIC

Raker-RIC is the lossless range-image compressor of an automotive lidar sensor chip. It takes 16-bit range samples from the ranging DSP on a 64-bit valid/ready stream (16 MS/s, four channels a beat), predicts each sample from its causal neighborhood with the median edge detector, codes the residual in four lanes of context-adaptive binary arithmetic coding, and sends one CRC-protected packet per firing of 256 channels to the Ethernet MAC on a 32-bit stream. Configuration is APB4 on its own 40 MHz clock. The block is one flat level, `ric`, on sky130hd at an 80 MHz core clock, with seven SRAM macros in a fixed die of 2.81 by 1.76 mm.

![routed layout](doc/img/routed.png)

The final layout of release 1.0, after the clock spacing ECO stage (`make picture-routed`).

## Release 1.0

Release 1.0 is commit `bc5ce9e`: the signed-off layout of the RTL frozen at `8f77f61`, in the outline fixed at RTL freeze, with the views for chip integration. In a fresh clone of that commit, beside the locked limits and with an empty build folder, `make signoff SIGNOFF_FLAGS=--release` gave `SIGNOFF PASS` with nothing open, every project check passed, and `make handoff` wrote every view and read each one back. `.ci/run` passed in another fresh clone, of `4a899ff`, which adds the release record to it. The run, the digests of the views and what it did not check are in the run record Release 1.0 (`runs/release_1_0.rst`), and the integration notes describe the views.

## Targets and results

The figures come from the release run of `bc5ce9e`. They equal those of the sign-off run of `577be7e` that moved the outline (run record Fixed outline at the origin). Sign-off timing is at ss_100C_1v60 with 5% OCV and the 4% aging derate for setup, and at every corner for hold, with the SRAMs' typical-only view derated by 10% (their figures are estimates).

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock setup, slow corner, OCV and aging | 12.5 ns | +0.798 ns | met |
| Hold at every corner (4% early clock derate at ff) | 0 | +0.119 ns at ff_n40C_1v95 | met |
| APB clock, scan shift at 20 MHz | 25 ns, 50 ns | met in both modes | met |
| Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%) | as listed | sign-off sdc and slack pass | met |
| Max transition, data and clock | 0.75 ns, 0.5 ns | no violation | met |
| clk insertion delay, slow corner | 3.5 ns | 3.237 ns (`make report-clock`) | met |
| clk skew, slow and fast corner | 0.6 ns | 0.379 ns, 0.101 ns | met |
| Clock nets above the leaves on met3/met4, double width | every net | 727 of 727 | met |
| Same nets at double spacing | 0.600 um | 727 of 727 after the ECO stage (2 places under it before) | met |
| Static IR drop per rail, 5 mW per SRAM | 2% | 0.348%, each met5 strap fed at its two ends | met |
| Starting utilization, aspect | 46%, 1.6:1 | 45.97%, 1.601:1 | met |
| Die, fixed at RTL freeze | at most 4,960,000 um2 | 2811.98 x 1762.56 um at the origin, 4,956,283 um2 | met |
| DRC, LVS, antennas, router | clean | clean | met |
| Sustained coding rate, worst-case workload | 16 MS/s | 19.64 MS/s | met |
| Coverage, lines and branches | 90% | 100%, 100% | met |
| Mutants, all and control | 26/30, 14/20 | 29/30, 18/20, survivors answered by own checks | met |
| Placed cells | at most 66,000 (about 33,000 estimated) | 32,331 | met |

The sign-off command gave `SIGNOFF PASS` on that layout (30 checks passed, none open, the record within its tolerance), and the project's own checks passed on it. The block is signed off. The size estimate is about 33,000 placed cells, the count of four lanes in the sign-off run of `db81c84`, which replaced the first estimate of about 37,000 made before trial synthesis (specification, Floorplan).

Sign-off's mutants check lists three survivors, which its bench cannot catch because it may only use the ports. The project answers them beside it: the clock gate rule runs (`make check-gates`) catch a lane's gate held open (14), and proofs show that 90 and 108 change neither the lane's gate enable nor any port of the packer (`make check-lane-gate`, `make check-packer-queue`). The run record Answers to the mutant survivors gives each answer with its bad input and what it assumes.

The design is one flat level, so the check of flat timing across a hierarchy does not apply.

## State

Closed: the specification, the reference model, the RTL (frozen), the top-level testbench with its ten runs, the layout to GDS in the fixed outline in both modes and all three corners with an ECO stage for the clock spacing, the hand-off views with the timing reports under the derates, every sign-off check and every target above, and release 1.0.

Open: nothing is pending. Sign-off's mutants check passes with three survivors that only the project's own checks answer (below the table).

Left out by the checks, as each run record says: the SRAMs' timing, power and drop rest on a typical-only view and are estimates; density rules and metal fill; scan capture, which no equivalence proof covers; and the double spacing of the clock nets, which only the project's own report measures.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated tables, runs the reference model's tests and the unit tests of the RTL's modules, runs the clock gate rules and the lane gate and packer queue proofs, sees the packetizer's region assertion fire on a short region, runs `signoff run signoff/ric.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement with the floorplan check, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout, and runs the scan shift and X checks, each with its bad-input test. It takes about fourteen minutes.

`make gds` builds the layout to GDS in `build/ric/` in about three minutes. `make signoff` builds it and runs the sign-off command and the project's own checks (about 35 minutes); `make signoff SIGNOFF_FLAGS=--release` holds it to the release bars. `make handoff` writes the views for chip integration (GDS, LEF, Liberty for three corners, netlists, SPEF, SDC, the timing reports of the final layout under the derates, and the clock layer report) to `build/ric/handoff/` and reads each one back.

Tools needed: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions, OpenROAD, Verilator, SBY with Yices, KLayout, ImageMagick for the routed picture, and Python 3. The flow reads the sky130A PDK with its SRAM macros under `$PDK_ROOT` and the sky130hd platform files of OpenROAD-flow-scripts under `$FLOW_HOME`. The sign-off command's lock check compares `signoff/ric.limits.toml` with the team's locked copy of the limits, which must stand beside the checkout, and fails without it. `build/` is a scratch folder and is never committed.

## Documents

- `doc/specification.rst`: the specification, with the coding, lane pipeline, floorplan, clock tree, power and timing budgets.
- `doc/interface.rst`: ports, streams, registers and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `runs/`: the table of runs (`table.csv`) and a record of each run that decided something.
