Release 1.0
===========

Release 1.0 of ``ric`` is commit bc5ce9e: the signed-off layout of the RTL frozen at 8f77f61 in
the outline fixed at RTL freeze, with the views that chip integration takes.

Run
---

In a fresh clone of bc5ce9e beside the locked limits, with an empty build folder, the release run
was ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make test-handoff-check``.
It took 40 minutes, 29 of them in the sign-off command and 15 of those in DRC. The sign-off command ended::

   SIGNOFF PASS ric: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report marks the run as a release with nothing open, and its record check held the figures to
``runs/signoff.csv`` from the run of 577be7e (17 of 17).

Every project check passed on the same layout: the supply feed points, the floorplan and scan
targets with the fixed outline, scan shift through all eight chains, the X check, the clock report
at both corners, the clock layer report, the equivalence of the final netlist with the RTL, the
clock gate rules, and the lane gate and packer queue proofs. ``make handoff`` wrote every view and
read each one back, and ``make test-handoff-check`` saw the read-back reject its four bad inputs.
The list of results is in ``runs/excerpts/release_1_0.txt``.

``.ci/run`` passed in another fresh clone of fc0ea17 with an empty HOME: 7 steps passed and 0 failed, in 14 minutes. The release commit adds only the GDS read-back of the hand-off and its bad input, which CI does not run. It passed again in a fresh clone of 4a899ff, the commit that added this record to the release: 7 steps passed and 0 failed, in 13.5 minutes.

Two earlier attempts did not make the release. The first, at commit 013e6c6, passed the same
release run, but CI then failed on that commit: the packetizer's unit test drove close_words in a
way that the new region assertion rejects, and the test was corrected in e330468. The second, at
bc5ce9e, was spoiled by a stopped run in the same folder whose DRC process had gone on writing into
it, and the command ended with ``SIGNOFF ERROR`` for files that it had not written. This run was made
in a new folder with no other run on the machine.

Targets against results
-----------------------

=============================================  =======================  ==========================================
Target                                         Limit                    Result
=============================================  =======================  ==========================================
setup, ss_100C_1v60, 5% OCV and 4% aging       0 ns                     +0.798 ns
hold, every corner, 4% early clock derate      0 ns                     +0.119 ns at ff_n40C_1v95
APB clock, scan shift at 20 MHz                25 ns, 50 ns             met in both modes
port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns)   as listed                met
max transition, data and clock                 0.75 ns, 0.5 ns          no violation
clk insertion delay, slow (own report)         3.5 ns                   3.237 ns
clk skew, slow and fast (own report)           0.6 ns                   0.379 ns, 0.101 ns
clock nets above the leaves, met3/met4, 2x     every net                727 of 727, width and spacing
static drop per rail, fed at strap ends        2%                       0.348%
starting utilization, aspect                   46%, 1.6:1               45.97%, 1.601:1
die, fixed at RTL freeze                       4,960,000 um2            4,956,283 um2 (2811.98 x 1762.56 um)
DRC, LVS, antennas, router                     clean                    clean
sustained coding rate                          16 MS/s                  19.64 MS/s
coverage, lines and branches                   90%                      100%, 100%
mutants, all and control                       26/30, 14/20             29/30, 18/20
placed cells                                   at most 66,000           32,331
=============================================  =======================  ==========================================

Views
-----

The digests of the views, from ``SHA256SUMS`` in ``build/ric/handoff/``::

   d92253009b1826267c97606392bcceadc5d9eb9615e20ddafbb7145785d2274a  ric.gds
   b88bf6b97e1d667213efe6895173bd53e6fc2d06e0a80342387b59a220c375b9  ric.lef
   afcce2118d3409bb032e962e38f3887a51f306790f6142b1b384bd7a5bf2a641  ric.v
   79d6b9446ba6220bb006440c0e9bc76fe37d7032c58f20496893b0a2666f9e2f  ric_clock_layers.rpt
   38787da042e4ff61ed2d9b00b3314ca08f073c1025d70e64b2918d800703b0da  ric_ff_n40C_1v95.lib
   1f033ff25c4ffa31acb0225d378c25f8405a120e3428d006415531d3ceb3902c  ric_ff_n40C_1v95.spef
   a5500a7f9833f20fbeab78ad9a6da74857944d8537e802915e754f55ac40954d  ric_func.sdc
   3789f022c02c9fa2971e20dc12ba89e5614b93603f6801541ed7d7037172d940  ric_pg.v
   9c86f500c14159e978d53fc168f5ee919c5ff81da2d9eb70ce37e7162389f67f  ric_shift.sdc
   94cfd8e822641839a4e34534c3bef80f08a50c70e68af97b943e496aae0e7472  ric_ss_100C_1v60.lib
   00416eb689d4e4443e93aa4205306c2f4df005ecc685f3b1b427cc1656126f65  ric_ss_100C_1v60.spef
   c4c9f0f345bc5c3c389c437eb4dcc019c32e751d21457a810b1b51385bd064ce  ric_timing_func_ff_n40C_1v95.rpt
   92457159b93a0588d5218d0fc593e946de80c8f60580d0a2b374db3ad7ba9871  ric_timing_func_ss_100C_1v60.rpt
   db1815da475af3b6b1fb849f8b5632a309fe31711f02ee5a285a40100c893452  ric_timing_func_tt_025C_1v80.rpt
   86cad2dd23c5951379805ce362f8a7ec207d4386cfec8de8bb6ea8cffd07b44c  ric_timing_shift_ff_n40C_1v95.rpt
   00a8ccc751bab5054e5489cab7fa9d83c1fe80f1bdfdaedf93dda9b2be621082  ric_timing_shift_ss_100C_1v60.rpt
   39537a4dca4200c07e01f14c5baf99641a6f9f82122533c4de71575338449101  ric_tt_025C_1v80.lib
   700f6a72e012b89755d5f94407c8c6aeb411510f0f2fc853f2e53c319a8b68b9  ric_tt_025C_1v80.spef

The GDS carries the time at which it was written in its structure headers, and the clock layer
report its own run time, so these two digests change from run to run. Every other view was
identical, byte for byte, to the one that the first attempt below wrote from the same RTL and
scripts.

What the run did not check
--------------------------

- The SRAMs have a typical Liberty view only, derated at every corner, and no power or current
  view, so every timing, power and drop figure through them is an estimate.
- The GDS has no metal fill, and density rules were not checked. Fill is left to the chip, which
  fills its whole die at once.
- Scan capture is not proved. The equivalence checks hold scan_en and test_mode at 0, and the scan
  shift check only simulates the chains.
- The clock nets' double spacing is measured by the project's own clock layer report only. Sign-off's
  routing check holds them to the LEF's single spacing, and no DRC deck was given the double rule.
- Sign-off's mutants check lists survivors 14, 90 and 108. They are answered by the project's clock
  gate rule runs and two proofs, which sign-off does not read.
