Release 1.5
===========

Release 1.5 of ``ric`` is release 1.4's layout with the bus error interrupt added as an all-layer
ECO: INT_STATUS bit 2 ERROR, INT_ENABLE bit 2 and ID 0x52494304, with a second spare cluster beside
the register file (specification, Release 1.5 ECO; run record Release 1.5 ECO). It needs a new base
mask set. Releases 1.0 (bc5ce9e), 1.1 (d0f95ea), 1.2 (ffaf264), 1.3 (1386478) and 1.4 (41cff76)
still build from it with ``make gds``, ``make eco-gds``, ``make power-gds``, ``make spare-gds`` and
``make metal-gds``.

Release run
-----------

In a fresh clone of 74045e5, with an empty build folder and the locked limits beside it, the run was
``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, a comparison of every earlier
release's views with the digests in its release record, and the 25 bad-input test targets, on
2026-12-22 and 23 from 22:54 to 00:31 UTC on an otherwise idle machine. The sign-off runs of
ric_metal, ric_spare and ric_error ended by 23:33, those of ric_power, ric_eco and ric by 23:56, and
``make signoff`` ended with status 0 at 23:56 (61.3 minutes)::

   SIGNOFF PASS ric: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ric_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_power: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_spare: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_metal: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ric_error: 31 passed; not applicable: rebuilt, levels, faults

ric_error's record check compared the run's figures with the rows of the record run at f6664dc and
passed. Every project check on the six layouts passed within that one run, with no FAIL line. On
release 1.5 these were the frozen table, supply sources, floorplan and chains (chain 7 of 143 flops),
scan shift through all eight chains, the X check, clock reports at both corners, the clock layer
report (748 of 748 nets), equivalence, clock gate rules, the timing table, the spare check (69
clusters, 5 spares in use, 3 freed) and the mask change report (22 layers differ, none of met5 or
via4). Both band checks passed::

   PASS band hold slack: 0.146 -> 0.150 ns, +3.8 ps within 20 ps
   PASS band clk latency: 2.874 -> 2.874 ns, +0.0 ps within 20 ps
   PASS band clk skew: 0.384 -> 0.384 ns, +0.0 ps within 20 ps
   PASS band setup slack: 0.698 -> 0.698 ns, +0.0 ps within 20 ps

Release 1.5's final DEF has the digest c32ed981... of the record run's working tree, and release
1.4's the digest c1633557... of its own records. ``make handoff`` (23:56 to 00:15) read every view
of the six releases back with 200 PASS lines and no FAIL, and release 1.5's abstract equals release
1.4's byte for byte. The views of releases 1.0 to 1.4 equal the digests in their release records but
for the GDS and the clock layer report, which carry the time at which they were written (16 of 18
files for releases 1.0 to 1.2, 17 of 19 for 1.3, 18 of 20 for 1.4). The 25 bad-input test targets
then passed (00:15 to 00:31), those of earlier releases and the 12 of release 1.5 among them:
test-bus-error-runs, test-error-count, test-error-cones, test-eco-cones-unchanged,
test-error-frozen-check, test-error-patch-name, test-error-route-crossing, test-error-scan-list,
test-error-timing-check, test-error-spare-check, test-error-mask-report and test-error-fit. The
checks, the hand-off and the tests ran in one clone at one commit with nothing repaired. The lines
are in ``runs/excerpts/release_1_5.txt``.

A first attempt at a88ffa1 was cloned under the build cache, away from the locked limits, so
sign-off's lock check had nothing to compare and gave not applicable. It was stopped after
ric_error, ric_metal and ric_spare had passed, and the run above was made again from a clone beside
the locked limits.

Results
-------

Figures of release 1.4's release run and of this run, timing at ss_100C_1v60 with OCV and aging for
setup and at every corner for hold.

=============================================  =======================  =======================
Figure                                         Release 1.4              Release 1.5
=============================================  =======================  =======================
setup slack                                    +0.698 ns                +0.698 ns
hold slack, ff_n40C_1v95                       +0.146 ns                +0.150 ns
clk insertion, slow corner                     3.294 ns                 3.294 ns
clk skew, slow and fast corner                 0.409, 0.118 ns          0.409, 0.118 ns
pclk insertion and skew, slow corner           0.928, 0.051 ns          0.941, 0.036 ns
clock-pin slew, typical corner                 137 ps                   137 ps
static IR drop                                 0.345%                   0.345%
power, workload                                94.689 mW                94.696 mW
placed cells                                   33,725                   33,779
cells added, removed, resized, moved           0, 0, 0, 0               79, 25, 0, 0
nets_rerouted                                  18                       239
masks that differ from the release before      mcon, met1 to met4,      16 drawn layers from nwell
                                               via to via3              to met4, base layers too;
                                                                        met5 and via4 unchanged
=============================================  =======================  =======================

Views
-----

The digests of release 1.5's views, from ``SHA256SUMS`` in ``build/ric_error/handoff/``::

   f0b00eb76f9d22556f0238c285e205f0ac2bf81adfb386c132465c6dab59771f  ric.gds
   e69beb0213ac3d48502db0f1f2c9bb08813c1ed70053088d9293efe43e980c90  ric.lef
   427b4803af4a30ae8e00a2690a44fc60e23c6caa45f8f3a91af552ef7f32da21  ric.v
   12d66b646791c3ed0505425f595eac8c8d8755bc285ec9379f7f24b170cd673e  ric_clock_layers.rpt
   c57213f3404ac9bf5dd5485e1fc54a6a501436f2c878dd684c1f7cda1e6cd898  ric_ff_n40C_1v95.lib
   264ade32e589def7e54b41f7ff642b1e4aa7954456c6675f242e0fa755766085  ric_ff_n40C_1v95.spef
   9ebb07acb06ec995dd8793916f03bde2d277cb932add0e67a2d881f906def915  ric_func.sdc
   ff6b23ca004f34e9269e05bc61da74f3fcc927699bba981eb55d34dc1dca05f5  ric_mask_changes.rpt
   c5fcb875b6ac3d9e45e586a15d859ee9f0fcbc70278a3ad56c2f2e79a2277da5  ric_pg.v
   9b1965c20fed237e54165311ecdbf3c36334524045638dd94ac8d3ac453260c8  ric_shift.sdc
   88153793b842acb1fb72d828b58412e3f669d978a11cd344bfc6b05a278f69a8  ric_spare_report.rpt
   d43e1e70c24d030fef3f71b33678bf64e4ea222b3689b68f1d650cc7a833d791  ric_ss_100C_1v60.lib
   dcaa57574c126de3fc5e7244e21edacd3530a9faacc99d6f4a6b23881f3424e4  ric_ss_100C_1v60.spef
   3d9f80a785c7f7a65eb0293b316a6fbec0b57ac0bf87da419e8aa0e9a2b8905d  ric_timing_func_ff_n40C_1v95.rpt
   6313714babf8c40ddb27c10190006c5882d07eb294041a946035115ace848ce8  ric_timing_func_ss_100C_1v60.rpt
   ce23e4a507ad73e44469465c740e74a37139519f00a985feb719d6ab6ca26a73  ric_timing_func_tt_025C_1v80.rpt
   8b3088f7376f8ad0baf152c0d46ad5da245ca2b12f730649e6cf66c615a2af7a  ric_timing_shift_ff_n40C_1v95.rpt
   06b6b33b3aa82fe01d5fcd39f5a9a5bd805a915969763dc03bee36fab89bbd1c  ric_timing_shift_ss_100C_1v60.rpt
   01eff857c689736b117d6e3de5d2cd784eab44070a58e348e057173229194fd3  ric_tt_025C_1v80.lib
   aa9306946d6fdbc0fd01416735c5bb9af325542ceb053fb2916dd9d59134f09f  ric_tt_025C_1v80.spef

The abstract ``ric.lef`` is release 1.4's byte for byte. ``.ci/run`` passed in a fresh clone of
74045e5 with an empty HOME in 12.6 minutes, beside the first attempt of the release run: 10 steps
passed and 0 failed.

What the run did not check
--------------------------

- The SRAMs' timing, power and drop rest on a typical-only view and are estimates.
- Density rules and metal fill were not checked, and the GDS has no metal fill. The mask change
  report counts merged polygons that differ, not their area, and does not compare text labels.
- Scan capture is not proved by any equivalence check, and test patterns of release 1.4 do not fit
  release 1.5's chain 7.
- The double spacing of the clock nets is measured only by the project's clock layer report.
- The fit of a later change in clusters 01 and 69 judges cells, not the reach or slew of the nets.
