# Raker-RIC

Raker-RIC is the lossless range-image compressor of an automotive lidar sensor chip. It takes 16-bit range samples from the ranging DSP on a 64-bit valid/ready stream (16 MS/s, four channels a beat), predicts each sample from its causal neighborhood with the median edge detector, codes the residual in four lanes of context-adaptive binary arithmetic coding, and sends one CRC-protected packet per firing of 256 channels to the Ethernet MAC on a 32-bit stream. Configuration is APB4 on its own 40 MHz clock. The block is one flat level, `ric`, on sky130hd at an 80 MHz core clock, with seven SRAM macros in a 2.79 by 1.74 mm core.

![routed layout](doc/img/routed.png)

The routed layout of run route_1, before the clock spacing ECO moved 13 cells by a few micrometres.

## Targets and results

The figures come from `make signoff` in a clean checkout of commit `db81c84` (RTL frozen at `8f77f61`), recorded in `runs/signoff_clean.rst`. Sign-off timing is at ss_100C_1v60 with 5% OCV and the 4% aging derate for setup, and at every corner for hold, with the SRAMs' typical-only view derated by 10% (their figures are estimates).

| Target | Limit | Result | State |
|---|---|---|---|
| Core clock setup, slow corner, OCV and aging | 12.5 ns | +0.746 ns | met |
| Hold at every corner (4% early clock derate at ff) | 0 | +0.130 ns at ff_n40C_1v95 | met |
| APB clock, scan shift at 20 MHz | 25 ns, 50 ns | met in both modes | met |
| Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%) | as listed | sign-off sdc and slack pass | met |
| Max transition, data and clock | 0.75 ns, 0.5 ns | no violation | met |
| clk insertion delay, slow corner | 3.5 ns | 3.337 ns (`make report-clock`) | met |
| clk skew, slow and fast corner | 0.6 ns | 0.489 ns, 0.149 ns | met |
| Clock nets above the leaves on met3/met4, double width | every net | 744 of 744 | met |
| Same nets at double spacing | 0.600 um | 744 of 744 after the ECO stage (11 places under it before) | met |
| Static IR drop per rail, 5 mW per SRAM | 2% | 0.349%, each met5 strap fed at its two ends | met |
| Starting utilization, aspect | 46%, 1.6:1 | 45.97%, 1.601:1 | met |
| DRC, LVS, antennas, router | clean | clean | met |
| Sustained coding rate, worst-case workload | 16 MS/s | 19.64 MS/s | met |
| Coverage, lines and branches | 90% | 100%, 100% | met |
| Mutants, all and control | 26/30, 14/20 | 29/30, 18/20 | met |
| Placed cells | about 37,000 | 32,885 | see below |

The sign-off command gave `SIGNOFF PASS` on that layout (30 checks passed, none open), and the project's own checks passed on it. The block is signed off. The placed count is 11% under the plan's estimate: four lanes were kept because the requirements fix seven SRAM macros (`runs/trial_synthesis.rst`), and no logic is added to reach a size.

The design is one flat level, so the check of flat timing across a hierarchy does not apply.

## State

Closed: the specification, the reference model, the RTL (frozen), the top-level testbench with its ten runs, the layout to GDS in both modes and all three corners with an ECO stage for the clock spacing, the hand-off views, every sign-off check and every target above.

Left out by the checks, as each run record says: the SRAMs' timing, power and drop rest on a typical-only view and are estimates; density rules and metal fill; scan capture, which no equivalence proof covers; and the double spacing of the clock nets, which only the project's own report measures.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated tables, runs the reference model's tests and the unit tests of the RTL's modules, proves that sign-off's surviving mutant of the packer queue changes no port of the packer, sees the packetizer's region assertion fire on a short region, runs `signoff run signoff/ric.toml --only lock,design,bench,coverage,mutants`, takes the flow through placement with the floorplan check, proves the placed netlist equal to the RTL, runs the early sign-off on the placed layout, and runs the scan shift and X checks, each with its bad-input test. It takes about ten minutes.

`make gds` builds the layout to GDS in `build/ric/` in about five minutes. `make signoff` builds it and runs the sign-off command and the project's own checks (about 40 minutes). `make handoff` writes the views for chip integration (GDS, LEF, Liberty for three corners, netlists, SPEF, SDC and the clock layer report) to `build/ric/handoff/`.

Tools needed: the `signoff` command (the project's sign-off), the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their versions, OpenROAD, Verilator, KLayout and Python 3. `build/` is a scratch folder and is never committed.

## Documents

- `doc/specification.rst`: the specification, with the coding, lane pipeline, floorplan, clock tree, power and timing budgets.
- `doc/interface.rst`: ports, streams, registers and what happens when requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review of the plan and the test or run that covers each finding.
- `runs/`: the table of runs (`table.csv`) and a record of each run that decided something.
