Release 1.4
===========

Release 1.4 of ``ric`` is release 1.3's layout with eight spare cells of cluster 01 wired into the
register file in metal and vias alone, so that a write to a read-only register completes with pslverr
high and ID reads 0x52494303 (specification, Release 1.4 metal ECO; run record Release 1.4 metal
ECO), with the views of the five releases for chip integration. Releases 1.0 (bc5ce9e), 1.1
(d0f95ea), 1.2 (ffaf264) and 1.3 (1386478) still build from it with ``make gds``, ``make eco-gds``,
``make power-gds`` and ``make spare-gds``.

Second release run
------------------

In a fresh clone of 5378e51, whose scripts, configurations and sources are 41cff76's (it adds only
records, the README and the picture), with an empty build folder, the run was ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and the 13 bad-input test targets, on 2026-12-22
from 14:13 to 15:24 UTC on an otherwise idle machine. The five layouts were built by 14:20; the
sign-off runs of ric_metal, ric_power and ric_spare ended at 14:42, those of ric and ric_eco at 15:00,
and ``make signoff`` ended with status 0 at 15:00 (47.5 minutes)::

   SIGNOFF PASS ric: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ric_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_metal: 31 passed; not applicable: rebuilt, levels, faults

Every project check on the five layouts passed within that one run, with no FAIL line, among them
the mask change report (8 metal and via layers differ, no base layer) and the band check (setup
+0.0, hold -0.1, clk latency +0.0 and skew +0.1 ps against release 1.3). Release 1.4's final DEF has
the digest c1633557... of the record run and of the first release run. ``make handoff`` (15:00 to
15:15) read every view back with 166 PASS lines and no FAIL; release 1.4's abstract equals release
1.3's byte for byte, and the views of every release equal the digests in its release record but for
the GDS and the clock layer report (16 of 18 files for releases 1.0 to 1.2, 17 of 19 for 1.3, 18 of
20 for 1.4). The 13 bad-input test targets then passed (15:15 to 15:24). This run closes the gap of
the first run below: the checks, the hand-off and the tests ran in one clone at one commit with
nothing repaired. Its lines are in ``runs/excerpts/release_1_4_second.txt``.

First release run
-----------------

In a fresh clone of f3bb0e2, with an empty build folder and the locked limits beside it, the release
run was ``make signoff SIGNOFF_FLAGS=--release`` on 2026-12-22 from 05:36 to 07:14 UTC (97.5
minutes). It built release 1.0, the ECOs of releases 1.1 and 1.2, the spare ECO of release 1.3 and
the metal ECO of release 1.4 from the checkout in about 15 minutes, then ran the sign-off command
with the release bars on the five configurations, three at a time with five jobs each, and the
project's checks on the five layouts beside them. The runs of ric_metal, ric_spare and ric_power
ended at 06:35 to 06:39, and those of ric_eco and ric at 07:12 and 07:14, each with its DRC check.
The sign-off command ended::

   SIGNOFF PASS ric: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ric_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_metal: 31 passed; not applicable: rebuilt, levels, faults

The five reports mark the run as a release, with no check left unrun. The record checks held each
release to its rows in ``runs/signoff.csv``, release 1.4's to those that the metal ECO's record run
wrote at 3dd5ea9. The metal ECO's final DEF in this clone equals that record run's byte for byte,
and release 1.3's final DEF equals release 1.3's release run's.

Two earlier release runs of release 1.4 were stopped. The first, at 02e2555, had no rule to make the
patched tree and its synthesized netlist before sign-off, so ric_metal's run found neither; 7d65e58
added them. The second, at 7d65e58, ran the five sign-off runs at once beside the hand-off and ran
the machine out of memory: the kernel stopped the layout session of ric_spare's routing check.
f3bb0e2 runs them three at a time, with the hand-off held back until two runs are left.

Repair after the sign-off
-------------------------

Every project check on releases 1.0 to 1.3, and every check on release 1.4's layout that ran beside
the sign-off runs, passed: supply feed points, floorplan, scan shift through the eight chains, X
check, clock reports, clock layer report, equivalence, clock gate rules, the spare check with the
change list and the mask change report. The hand-off, started at 06:39, then broke release 1.4's
layout. Its sub-make for the metal ECO, in a hash folder of its own, took release 1.3's spare plan
and, through it, release 1.2's power ECO as out of date, and ran the power ECO's stages again with
``build/ric_metal`` as their build folder, which overwrote ``build/ric_metal/final.odb`` and
``final.def`` with release 1.2's layout at 07:04, 26 minutes after sign-off had judged release 1.4's.
The band check at the end of ``make signoff``, which compares the DEF's date with its report's,
failed on it, and so did the hand-off of release 1.4.

41cff76 gives that sub-make the targets of releases 1.2 and 1.3 and of the metal reports as up to
date, and holds each sign-off report to the digest of the DEF that it judged rather than to dates.
In the same clone, pulled to 41cff76, the final database and DEF were copied again from the route
stage's ``routed.odb`` and ``routed.def``, whose DEF has the digest c1633557... that ric_metal's
sign-off report records for the final DEF it judged, and the files that the power stages had
written into the folder were deleted. The metal ECO's GDS, spare report and mask change report were
made again from it, then the checks of release 1.4's layout, ``make handoff`` and the bad-input
tests ran again.

From 07:29 to 08:04 UTC, at 41cff76: the GDS, spare report and mask change report were made again
(PASS mask changes: 8 metal and via layers differ, no base layer); every check of release 1.4's
layout passed, the band check among them (setup 0.0, hold -0.1, clk latency 0.0 and skew +0.1 ps
against release 1.3's report of the same run); ``make handoff`` wrote release 1.4's views and read
them back with 31 PASS and no FAIL, with the abstract equal to release 1.3's; and the 13 bad-input
test targets passed, release 1.4's six among them (the registers run on release 1.3's RTL and both
wrong versions, the route stage on a planted wire beside pclk, the used spare on LO, the spare
check's two faults, the mask report's poly and diff shapes, and the band check's 50 ps shift).

Targets against results
-----------------------

Every target of release 1.0 was met again on release 1.4's layout, in both modes and at every
corner. Timing is sign-off's, at ss_100C_1v60 with 5% OCV and 4% aging for setup and at every corner
for hold; clock insertion and skew are the project's clock report's.

=============================================  =======================  ==========================================
Target                                         Limit                    Release 1.4
=============================================  =======================  ==========================================
setup, ss_100C_1v60, 5% OCV and 4% aging       0 ns                     +0.698 ns
hold and removal, every corner                 0 ns                     +0.146 ns at ff_n40C_1v95
against release 1.3: setup, hold, latency,     20 ps                    0, -0.1, 0 and +0.1 ps
skew
changed pclk paths, setup at ss, hold at ff    0 ns                     +7.062 ns, +0.340 ns (flow extraction)
APB clock, scan shift at 20 MHz                25 ns, 50 ns             met in both modes
port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns)   as listed                met
max transition, data and clock                 0.75 ns, 0.5 ns          no violation
clock-pin slew, typical corner                 150 ps                   137 ps
clk insertion delay, slow (own report)         3.5 ns                   3.294 ns
clk skew, slow and fast (own report)           0.6 ns                   0.409 ns, 0.118 ns
clock nets above the leaves, met3/met4, 2x     every net                748 of 748, width and spacing
static drop per rail, fed at strap ends        2%                       0.345%
power, sustained workload                      95.0 mW                  94.689 mW (release 1.3: 94.688 mW)
die, fixed at RTL freeze                       4,960,000 um2            4,956,283 um2, unchanged
DRC, LVS, antennas, router                     clean                    clean
sustained coding rate                          16 MS/s                  19.64 MS/s
coverage, lines and branches                   90%                      100%, 100%
mutants, all and control                       26/30, 14/20             29/30, 18/20
placed cells                                   at most 66,000           33,725
cells_added, removed, resized, moved           0, 0, 0, 0               0, 0, 0, 0
nets_rerouted                                  18                       18
masks below mcon                               unchanged                unchanged; mcon, met1 to met4 and
                                                                        via to via3 differ
=============================================  =======================  ==========================================

Views
-----

The digests of release 1.4's views, from ``SHA256SUMS`` in ``build/ric_metal/handoff/``::

   0ff4b2a394413ca4860f1d7245b7f84c318c4c38d52c35bf3bf87299772fca28  ric.gds
   e69beb0213ac3d48502db0f1f2c9bb08813c1ed70053088d9293efe43e980c90  ric.lef
   6306dd494398721599197cc79bf07124a3802f5f49121daae3e614939ded0bbf  ric.v
   30f5d0d64377b93003529389f5baade4ba916b7247c1e919db5c03f2a9277eec  ric_clock_layers.rpt
   6407f37e6242bd02cad24505899a6b0bb6cbb4a5d9c498c72189e03830d4d012  ric_ff_n40C_1v95.lib
   ac66a49fbe2c4b727349a13f55c73ef18ddc925f8b4750f401d95c546f6746eb  ric_ff_n40C_1v95.spef
   be0c434aa47df9cb47cd1e92635966fe6c4ab0ba26b99641a63a196078696a6e  ric_func.sdc
   37b3ea1538ea51d6ec336d2559c595d53b21c3fbb36a7b495faf46bfb0a3f9ee  ric_mask_changes.rpt
   65ac84be569225326e68594556240d7befcb635feeff146fc2a49408a7080b95  ric_pg.v
   d0759cc0faad7a0bf612713a24a9a417abbfdfeaf8eab623ff7ccba974585e75  ric_shift.sdc
   096df9189d31933673e8c6383279f7a01c25267643d058fbe93f15b128eb9e0b  ric_spare_report.rpt
   aea4dab4ee437a5c0e3314945c89e075c23a69232a7f3b207184484ab49f6fa7  ric_ss_100C_1v60.lib
   c9bc2df29eca4b7fe8a105b86bad42bc6ab0b5398a7f7cb71f2d2d44f69b45ea  ric_ss_100C_1v60.spef
   ba9386f02c0bbc0435af41d2270d45f658e83ec4d02672ef76bfc3116ee545cd  ric_timing_func_ff_n40C_1v95.rpt
   6fd388d595e43f75dc456f1fbceba49cf6600a4d551175036ecb4160b070c8d5  ric_timing_func_ss_100C_1v60.rpt
   a0bcddcad1d57936c23fd4d65b8b46ed561618695806dd9cc4d0aa76f8c30e23  ric_timing_func_tt_025C_1v80.rpt
   750c244403b51f7ac810ca57601322012e613bce26ae07eebd892dcb53003a91  ric_timing_shift_ff_n40C_1v95.rpt
   c84b3dde1b7d2b1d9b0cf61fdf2c0f9defc935a595f3c7267f95384baec503e8  ric_timing_shift_ss_100C_1v60.rpt
   f1eb3c7be08d15e49c349ea8e5a7c2ac0d81437297f8c4926da4ca198b3fc896  ric_tt_025C_1v80.lib
   97f75f44ec9086c801ac29979d7609e54f3c841d1c7106a626fdfc9fef5fd268  ric_tt_025C_1v80.spef

The abstract ``ric.lef`` is release 1.3's byte for byte. The views of releases 1.0 to 1.3, written in
the same clone, equal the digests in their run records but for the GDS and the clock layer report,
which carry the time at which they were written (16 of 18 files each for releases 1.0 to 1.2, 17 of
19 for release 1.3). ``.ci/run`` passed in fresh clones of d829bf9 (13.0 minutes, beside the release
run's first part) and 41cff76 (13.0 minutes, beside the repair), with an empty HOME: 9 steps passed
and 0 failed.

What the run did not check
--------------------------

- The SRAMs' timing, power and drop rest on a typical-only view and are estimates.
- Density rules and metal fill were not checked, and the GDS has no metal fill; the mask change
  report compares merged polygons and not text labels.
- Scan capture is not proved by any equivalence check.
- The double spacing of the clock nets is measured only by the project's clock layer report.
- Sign-off's mutants check keeps the three survivors of release 1.0 (14, 90 and 109, release 1.0's
  108), which the project's own checks answer (run record Answers to the mutant survivors).
- In the first release run, the checks of release 1.4's layout, its hand-off and the bad-input tests
  ran after the repair above, at 41cff76; the second release run, at 5378e51, ran them without repair.
- ``make -n signoff`` is no dry run: its recipe calls make again, and make runs such lines under -n.
  Twice during development it started real sign-off runs in the development build. Use
  ``make -n`` only on single targets.
- The hand-off's sub-makes run release 1.3's spare plan and report again; their content is unchanged.
- The bad-input tests that need a routed layout ran in this clone after the release run and are not
  in CI.
