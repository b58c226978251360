Release 1.2
===========

Release 1.2 of ``ric`` is commit ffaf264: release 1.1's signed-off layout with its clock network
resized in place to lower the power of the sustained workload (specification, Release 1.2 power
ECO; run record Release 1.2 power ECO), with the views of the three releases for chip integration.
Releases 1.0 (bc5ce9e) and 1.1 (d0f95ea) still build from it with ``make gds`` and
``make eco-gds``.

Run
---

In a fresh clone of ffaf264, with an empty build folder and the locked limits beside it, the release
run was ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, on 2026-12-21 from 17:09
UTC. ``make signoff`` built release 1.0, the ECO of release 1.1 and the power ECO of release 1.2
from the checkout, ran the sign-off command with the release bars on the three configurations and
the project's checks on the three layouts, and took 159 minutes; each sign-off run ended with
its DRC check, 45 to 50 minutes after it began. ``make handoff`` was started in the same clone at
19:04, while the sign-off command ran on release 1.2, and took 21 minutes; the release script's own
``make handoff`` then found every view up to date. A CI run shared the machine for the first 18
minutes. The sign-off command ended::

   SIGNOFF PASS ric: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ric_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_power: 31 passed; not applicable: rebuilt, levels, faults

The three reports mark the run as a release, with no check left unrun. The record checks held
release 1.0's figures to the rows of 577be7e in ``runs/signoff.csv``, release 1.1's to the rows of
2979898 and release 1.2's to the rows that the power ECO's own record run wrote at 6497428. The
power ECO's final DEF in this clone equals, byte for byte, the one of that record run.

Every project check passed on the three layouts. On release 1.0's and release 1.1's, the same
checks as in their release runs (run record Release 1.1). On release 1.2's: the frozen table against
the spacing stage's report, the supply feed points, the floorplan and scan targets on the final
database, scan structure and shift through all eight chains (5,924 flops), the X check of the
patched RTL, the clock report at both corners, the clock layer report (748 upper clock nets), the
equivalence of the final netlist with the patched RTL through release 1.1's synthesized netlist,
and the clock gate rules on the patched RTL. ``make handoff`` wrote the views of the three
releases and read each one back. The lines are in ``runs/excerpts/release_1_2.txt``.

After the release run, in the same clone, ``make test-power-frozen-check``,
``make test-power-places-check``, ``make test-eco-frozen-check``, ``make test-eco-cones``,
``make test-int-rate-runs`` and ``make test-handoff-check`` passed: the power ECO's frozen table
check rejected a table without a moved cell, its route stage stopped after an unlocked legalization
had moved start cells, release 1.1's frozen table check rejected a table without a swept cell, the
cone search reported a planted swap of two gate inputs, the int_rate run failed on both wrong
versions of the patched RTL, and the hand-off read-back rejected its four bad inputs.

``.ci/run`` passed in another fresh clone of ffaf264 with an empty HOME, beside the release run:
8 steps passed and 0 failed, in 18.2 minutes.

Targets against results
-----------------------

Every target of release 1.0 was met again on release 1.2's layout, in both modes and at every
corner. Timing is sign-off's, at ss_100C_1v60 with 5% OCV and 4% aging for setup and at every corner
for hold; clock insertion and skew are the project's clock report's.

=============================================  =======================  ==========================================
Target                                         Limit                    Release 1.2
=============================================  =======================  ==========================================
power, sustained workload                      95.0 mW                  94.686 mW (release 1.1: 98.224 mW)
setup, ss_100C_1v60, 5% OCV and 4% aging       0 ns                     +0.698 ns
hold and removal, every corner                 0 ns                     +0.146 ns at ff_n40C_1v95
APB clock, scan shift at 20 MHz                25 ns, 50 ns             met in both modes
port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns)   as listed                met
max transition, data and clock                 0.75 ns, 0.5 ns          no violation
clock-pin slew, typical corner                 150 ps                   137 ps
clk insertion delay, slow (own report)         3.5 ns                   3.293 ns
clk skew, slow and fast (own report)           0.6 ns, slow 0.479 ns    0.409 ns, 0.118 ns
clock nets above the leaves, met3/met4, 2x     every net                748 of 748, width and spacing
static drop per rail, fed at strap ends        2%                       0.345%
die, fixed at RTL freeze                       4,960,000 um2            4,956,283 um2, unchanged
DRC, LVS, antennas, router                     clean                    clean
sustained coding rate                          16 MS/s                  19.64 MS/s
coverage, lines and branches                   90%                      100%, 100%
mutants, all and control                       26/30, 14/20             29/30, 18/20
placed cells                                   at most 66,000           32,637
cells_added, removed, resized, moved           621, 0, 621, 6           99, 0, 621, 6
nets_rerouted                                  4,354                    1,395
=============================================  =======================  ==========================================

pclk's insertion and skew at the slow corner were 0.927 and 0.051 ns (release 1.1: 0.925 and
0.015 ns), and the cell area 349,291 um\ :sup:`2` (354,404 um\ :sup:`2`).

Views
-----

The digests of release 1.2's views, from ``SHA256SUMS`` in ``build/ric_power/handoff/``::

   9194fe95cd7fd7c92af6e23a75476549c7f87a51751add7c7e056bc28aa56532  ric.gds
   e69beb0213ac3d48502db0f1f2c9bb08813c1ed70053088d9293efe43e980c90  ric.lef
   e5983b6178f64e468a4d5a069502a2398762625b29f9a885aa9cc1c4312b8c86  ric.v
   bcd43c3222094381c9748a941b4905c0e0a56d39e5f26e81f766244ee1219fc6  ric_clock_layers.rpt
   0dae6fe05a8ed0071ff42ab581187adb0893f7075b42946f85afc88956286d57  ric_ff_n40C_1v95.lib
   327c1989b330357f9864ee0272bc35acfae796278d6a7368eecf2ac56bf99fbe  ric_ff_n40C_1v95.spef
   ea6ffc701ac31551b0e7e230b8f84ff45a02558a3f7101f135923a7dd61959c1  ric_func.sdc
   058ea82b3589635ad015446b08c3ea33655550a8425e2e059a1f930c51643057  ric_pg.v
   1053d37fee9bb53f85345f0b9f618b670cac5fd2321b568d55791fc7dfc0b912  ric_shift.sdc
   911cdfa7ffa72c3393ba65de168ca943e4777c54d2f9f9b5b22c838d18dc2c88  ric_ss_100C_1v60.lib
   7233bdb20556ef890f2045ff550f4bf987b05c792a5c0e7a1519f500a3729061  ric_ss_100C_1v60.spef
   ff9158ec6dfa7f0bf39c4b50560550d87d93d3e9232f29518301f4a6b2ed3ccc  ric_timing_func_ff_n40C_1v95.rpt
   f53ca0a3c9ac2142afd7812f7e6e042cef1f76b2a872d8cfd2d7a4d0a3aaf556  ric_timing_func_ss_100C_1v60.rpt
   2dbd668ca2dffe5eedc50c4f7614d7c9ecbac7a2b2cb8c56f5a0b9f528409f8c  ric_timing_func_tt_025C_1v80.rpt
   9de44fd0176a26b01a51adf59d5debae6ac195c4fddf750e7cb0b4dfae4275a0  ric_timing_shift_ff_n40C_1v95.rpt
   d5558f520a2e1a624d1105954bd06bf8d9f304f29dfc112d047a6fa915a8458e  ric_timing_shift_ss_100C_1v60.rpt
   95909a4e423de16a167b8e9c455e247b4b47c2df1661d53b499312c0192b726e  ric_tt_025C_1v80.lib
   2967db80a5a4fefb9f4699292cc79385910c4ebfe938f71744560da3382b8d2f  ric_tt_025C_1v80.spef

The abstract ``ric.lef`` differs from release 1.1's only in the antenna metal areas of pin
dsp_data[18], whose net the router moved aside. The views of releases 1.0 and 1.1, written in the
same run to ``build/ric/handoff/`` and ``build/ric_eco/handoff/``, equal the digests in the run
records Release 1.0 and Release 1.1 but for the GDS and the clock layer report, which carry the time
at which they were written. Each of the three hand-offs read its views back with 31 PASS and no
FAIL.

What the run did not check
--------------------------

- The SRAMs' timing, power and drop rest on a typical-only view and are estimates.
- Density rules and metal fill were not checked, and the GDS has no metal fill.
- Scan capture is not proved by any equivalence check.
- The double spacing of the clock nets is measured only by the project's clock layer report.
- Sign-off's mutants check keeps the three survivors of release 1.0, which the project's own checks
  answer (run record Answers to the mutant survivors).
- The data cells were not resized: the candidate list's data step (5,416 cells, 0.18 mW in the
  estimate) was left unapplied (specification, Release 1.2 power ECO).
- The power estimate of the candidate list rests on the activity of release 1.1's sign-off workload
  and was made before the release run; it is not part of ``make signoff``.
- The clock gate rules on the patched RTL leave out the registers run, as in release 1.1.
