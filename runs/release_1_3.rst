Release 1.3
===========

Release 1.3 of ``ric`` is commit 1386478: release 1.2's signed-off layout with 68 clusters of tied
spare cells added to its base layers (specification, Release 1.3 spare ECO; run record Release 1.3
spare ECO), with the views of the four releases for chip integration. Releases 1.0 (bc5ce9e), 1.1
(d0f95ea) and 1.2 (ffaf264) still build from it with ``make gds``, ``make eco-gds`` and
``make power-gds``.

Run
---

In a fresh clone of 1386478, with an empty build folder and the locked limits beside it, the release
run was ``make signoff SIGNOFF_FLAGS=--release`` on 2026-12-21 from 21:40 UTC, with
``make handoff`` in the same clone from 21:54, once the four layouts were built and the first
sign-off run had begun, until 22:23. ``make signoff`` built release 1.0, the ECOs of releases 1.1
and 1.2 and the spare ECO of release 1.3 from the checkout in 14 minutes, ran the sign-off command
with the release bars on the four configurations and the project's checks on the four layouts, and
took 214 minutes in all; each sign-off run ended with its DRC check, 41 to 49 minutes after it began. Two CI
runs shared the machine for the first hour. The sign-off command ended::

   SIGNOFF PASS ric: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ric_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_spare: 31 passed; not applicable: rebuilt, levels, faults

The four reports mark the run as a release, with no check left unrun. The record checks held
release 1.0's figures to the rows of 577be7e in ``runs/signoff.csv``, release 1.1's to those of
2979898, release 1.2's to those of 6497428 and release 1.3's to the rows that the spare ECO's own
record run wrote at 49a43a2. The spare ECO's plan, final DEF and spare report in this clone equal,
byte for byte, those of that record run.

Every project check passed on the four layouts. On releases 1.0 to 1.2, the same checks as in
their release runs (run record Release 1.2). On release 1.3's: the frozen table against the spare
report and the spacing stage's report, the supply feed points, the floorplan check and the scan
structure and shift through all eight chains (5,924 flops, the 136 spare flops on their tie nets
left out), the X check of the patched RTL, the clock report at both corners, the clock layer report
(748 upper clock nets), the equivalence of the final netlist with the patched RTL through release
1.1's synthesized netlist (1,088 spare cells left out, every input tied), the clock gate rules on
the patched RTL and the spare check. ``make handoff`` wrote the views of the four releases and read
each one back. The lines are in ``runs/excerpts/release_1_3.txt``.

After the release run, in the same clone, ``make test-power-frozen-check``,
``make test-power-places-check``, ``make test-eco-frozen-check``, ``make test-eco-cones``,
``make test-int-rate-runs``, ``make test-handoff-check`` and ``make spare-tests`` passed: the three
frozen table checks rejected a table without one of their entries (a moved cell, a swept cell, the
spare pattern), the power ECO's route stage stopped after an unlocked legalization had moved start
cells, the cone search reported a planted swap, the int_rate run failed on both wrong versions of
the patched RTL, the hand-off read-back rejected its four bad inputs, the spare check rejected a
floating spare input and the loss of cluster 65, the floorplan and scan checks rejected a spare
flop moved to a leaf's clock net while on no chain, and the equivalence flow refused a spare input
moved to scan_en.

``.ci/run`` passed in a fresh clone of 1386478 with an empty HOME, beside the release run: 8 steps
passed and 0 failed, in 20.2 minutes, over the 20-minute aim. Its flow lane, with the model and unit
tests in it, ran last, so the lanes were split in three at 5aeef4b, and a fresh clone of that commit
passed in 13.7 minutes beside the same release run. At 9b5c54c, after the release run, it passed in
12.0 minutes.

Targets against results
-----------------------

Every target of release 1.0 was met again on release 1.3's layout, in both modes and at every
corner. Timing is sign-off's, at ss_100C_1v60 with 5% OCV and 4% aging for setup and at every corner
for hold; clock insertion and skew are the project's clock report's.

=============================================  =======================  ==========================================
Target                                         Limit                    Release 1.3
=============================================  =======================  ==========================================
setup, ss_100C_1v60, 5% OCV and 4% aging       0 ns                     +0.698 ns
hold and removal, every corner                 0 ns                     +0.146 ns at ff_n40C_1v95
against release 1.2: setup, hold, insertion,   20 ps                    0, 0, +1 and 0 ps
skew
APB clock, scan shift at 20 MHz                25 ns, 50 ns             met in both modes
port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns)   as listed                met
max transition, data and clock                 0.75 ns, 0.5 ns          no violation
clock-pin slew, typical corner                 150 ps                   137 ps
clk insertion delay, slow (own report)         3.5 ns                   3.294 ns
clk skew, slow and fast (own report)           0.6 ns                   0.409 ns, 0.118 ns
clock nets above the leaves, met3/met4, 2x     every net                748 of 748, width and spacing
static drop per rail, fed at strap ends        2%                       0.345%
power, sustained workload                      95.0 mW                  94.688 mW (release 1.2: 94.686 mW)
die, fixed at RTL freeze                       4,960,000 um2            4,956,283 um2, unchanged
DRC, LVS, antennas, router                     clean                    clean
sustained coding rate                          16 MS/s                  19.64 MS/s
coverage, lines and branches                   90%                      100%, 100%
mutants, all and control                       26/30, 14/20             29/30, 18/20
placed cells                                   at most 66,000           33,725
cells_added, removed, resized, moved           1,088 exactly, 0, 0, 0   1,088, 0, 0, 0
nets_rerouted                                  340                      157
every register within 200 um of a cluster      200 um                   farthest 198.3 um
with a usable source of its clock
=============================================  =======================  ==========================================

The cell area is 360,777 um\ :sup:`2` (release 1.2: 349,291 um\ :sup:`2`), of which the spares
take 11,486 um\ :sup:`2`.

Views
-----

The digests of release 1.3's views, from ``SHA256SUMS`` in ``build/ric_spare/handoff/``::

   8e89e97cfdf4ac09c6d1dd18eb5bb0fd6f4141e80b7ac4d62d8aa79fd94704de  ric.gds
   e69beb0213ac3d48502db0f1f2c9bb08813c1ed70053088d9293efe43e980c90  ric.lef
   fe1d5f048d13e884455a4767083a0315e20ae3986a2e3f6f621002589ebcdce7  ric.v
   2828f5d760c2622ab8004e48483644eb93bc34d17bf14efa57d778f8ed846a4d  ric_clock_layers.rpt
   c61c1995a5a000b3b21b171c695451c7ba62b23de597f2de6690631a8da06f38  ric_ff_n40C_1v95.lib
   9569229c73dd597c10bf1635d94bf286bab4d27bd116f2a699c38073302419d0  ric_ff_n40C_1v95.spef
   31e0d0f9ffe69f0f29a624c7ecebc3cf0a5725f361663d392775da8b17f5a7c3  ric_func.sdc
   99296017c022ec1f50a5817e5204e9b9bd96017436985632a835727c8a559a88  ric_pg.v
   b1e7de54f72b5e1bb4fd719aa04602e877b88df857cf5db23f1d038f87793357  ric_shift.sdc
   f8c97ec1400b679a9c59cb5aeede86338269135a51e3dfc49e92d9ba4287c75e  ric_spare_report.rpt
   f839dcf47b74d2252b121fdd9a69312459041b4539e4c6c73108fbad31cc963d  ric_ss_100C_1v60.lib
   37c139495264ac0ba024c84cdfba37795ef45de0ec3104b0ef4d74b067e74d09  ric_ss_100C_1v60.spef
   099f3105da0e409ee1ccb84bc2b67ce4f7034d40678ef29739a6c318ba142546  ric_timing_func_ff_n40C_1v95.rpt
   8ec401bedffbbd81ed44842830001b88eb7a11550396703592123e0513f74d07  ric_timing_func_ss_100C_1v60.rpt
   f21cb0171593fdf64326d183306425eb557e9eb51889da46e3d95da4357238ac  ric_timing_func_tt_025C_1v80.rpt
   92142b8bd93ea564e3ed7ce79df2cf5460bd15b1f1c30107957e37746c0a4e17  ric_timing_shift_ff_n40C_1v95.rpt
   4e34b4cae4be7a548c8e1f5238e20c5ea25bacdbed374c525635777da6124ac9  ric_timing_shift_ss_100C_1v60.rpt
   2e156b2f71b190a33942e3e50058ca87df83f338673d6d090c03dea7e16fb0ae  ric_tt_025C_1v80.lib
   31f6843e0a04b39cfa7938cdcb41714b6f51ce11240dc06272a654193e700e44  ric_tt_025C_1v80.spef

The abstract ``ric.lef`` is release 1.2's byte for byte. The views of releases 1.0, 1.1 and 1.2,
written in the same run to ``build/ric/handoff/``, ``build/ric_eco/handoff/`` and
``build/ric_power/handoff/``, equal the digests in the run records Release 1.0, Release 1.1 and
Release 1.2 (16 of 18 files each) but for the GDS and the clock layer report, which carry the time at
which they were written. Each of the four hand-offs read its views back with 31 PASS and no FAIL.

What the run did not check
--------------------------

- The SRAMs' timing, power and drop rest on a typical-only view and are estimates.
- Density rules and metal fill were not checked, and the GDS has no metal fill.
- Scan capture is not proved by any equivalence check.
- The double spacing of the clock nets is measured only by the project's clock layer report.
- Sign-off's mutants check keeps the three survivors of release 1.0, which the project's own checks
  answer (run record Answers to the mutant survivors).
- No spare was put to use, so a later metal-only change's timing with a listed clock source was not
  tried; the report's slew room leaves out the added wire and buffer.
- The untestable fault count of the spares is two per signal pin, uncollapsed, not a fault
  simulator's.
- The bad-input tests that need a routed layout, the spares' among them, ran in this clone after
  the release run and are not in CI.
