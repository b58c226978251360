Release 1.6
===========

Release 1.6 of ``ric`` mends three faults of release 1.5's RTL and is a new layout of the patched RTL with the stages of releases 1.0, 1.2 and 1.3 and release 1.6's settings (specification, Release 1.6; run record Release 1.6 mends and layout). It needs a new mask set. Its pins, pin order and outline are release 1.0's. Releases 1.0 to 1.5 still build with ``make signoff-chain``, as at 74045e5.

Release run
-----------

In a fresh clone of 8b39d38 beside the locked limits, with an empty build folder, the run was ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, ``make fixes-tests`` and ``make fixes-unit``, on 2026-12-23 from 15:19 to 16:09 UTC. CI ran from another fresh clone of the same commit from 15:52 on. ``make signoff`` built release 1.0's floorplan and release 1.6's layout and ended with status 0 at 15:49 (30 minutes)::

   SIGNOFF PASS ric_fixes: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the run's figures with the rows of the record run at b6594a4 and passed 23 of 23 items. The final DEF has the digest 19da75e7... of the record run's working tree. Every project check beside it passed with no FAIL line: supply sources, floorplan and chains (clk chains of 858 or 859 flops), scan shift through eight chains, the X check, clock gate rules, clock reports at both corners, the clock layer report (779 of 779 nets), equivalence and the spare check (70 clusters, farthest register 193.9 um). ``make handoff`` (15:49 to 15:52) read every view back with 31 PASS lines and no FAIL. The eight targets of ``make fixes-tests`` then passed (15:52 to 16:07), each check seen to reject every bad input that it is given, the clock gate rules and the floorplan stage's pin copy among them, and ``make fixes-unit`` passed (16:07 to 16:09), with the four answers to the mutant survivors. Nothing was repaired between the steps. The lines are in ``runs/excerpts/release_1_6.txt``.

``.ci/run`` passed in a fresh clone of 8b39d38 with an empty home folder in 7.9 minutes, 9 steps, while the release run went on beside it.

Results
-------

Figures of the record run at b6594a4, which the release run repeated; timing at ss_100C_1v60 with OCV and aging for setup and at every corner for hold, clock figures from the project's clock report.

=============================================  =======================  =======================
Figure                                         Release 1.5              Release 1.6
=============================================  =======================  =======================
setup slack                                    +0.698 ns                +0.683 ns
hold slack, ff_n40C_1v95                       +0.150 ns                +0.131 ns
clk insertion, slow corner                     3.294 ns                 3.359 ns
clk skew, slow and fast corner                 0.409, 0.118 ns          0.381, 0.139 ns
pclk insertion and skew, slow corner           0.941, 0.036 ns          0.847, 0.011 ns
clock-pin slew, typical corner                 137 ps                   134 ps
static IR drop                                 0.345%                   0.346%
power, workload                                94.696 mW                94.808 mW
sustained rate                                 19.64 MS/s               19.69 MS/s
placed cells                                   33,779                   37,361
spare clusters, cells, in use                  69, 1,104, 5             70, 1,120, 0
=============================================  =======================  =======================

Release 1.6's power is judged on the workload run's random scenes, as release 1.5's was on the whole run, and its rate is the lower of the random scenes and the escapes with carried runs (specification, Release 1.6, Sign-off configuration and goals).

Views
-----

The digests of release 1.6's views, from ``SHA256SUMS`` in ``build/ric_fixes/spare/handoff/``::

   bee2a708422afbce8fc78861cb1cdb27992a6abeb22eafb55d2bd933aa1202d6  ric.gds
   286780807ee439b1aa0bbfeb8c62ffb3824a9625c5753996d5c329f788b52b9d  ric.lef
   ac461df7732dd072ad1702f427c3033ae1b8a85e91d86506a95841b6496dcce3  ric.v
   094c93850373723bdf38452af8e70eabf7fb7b6a21f97cdf75653ae4b7336b53  ric_clock_layers.rpt
   0ccaf79f1868c9e00819144c3eadb125dda545c1f3e13636cec6e10716c59c4e  ric_ff_n40C_1v95.lib
   78ebcd3c741a6197c5fb6eff2512b5f96d818b2630fea7c065ad7423143fc1f3  ric_ff_n40C_1v95.spef
   3d236cb9078694708313924f50d8f1484e3b160229b09f61fe49581ded6ed0a5  ric_func.sdc
   2555fbcbfb2b29da43df111b9127f8456bd5cbde2499cc3b27d6eb37548b1fe1  ric_pg.v
   de2fa6e85ccdf16994953dba6db81a04adf5622c29db52e7dd88a600d1d16cf8  ric_shift.sdc
   7fdfaa058d505cf0a8094a10fe3e24f73bca2559f85bc73ef50eaa26eadb19ac  ric_spare_report.rpt
   70d0eb77e7109b385d8eb161f60db3bf7cc4fc0df65e650a553298c142ed74d5  ric_ss_100C_1v60.lib
   0f6c4df6b8fc57e89e49d7e180068115706b3edeff3ad6402a035f80743c7caa  ric_ss_100C_1v60.spef
   98eacf1c7226552e63d923fa8f2c630f6b5b2bf4e85ead1ab68ec6218cf99e25  ric_tt_025C_1v80.lib
   a7bfd48c5a27d2447265f0db919826fc11ade350b5463873b7143f4d8484256f  ric_tt_025C_1v80.spef

The GDS and the clock layer report carry the time at which they were written, so a rebuild gives other digests for those two. The five timing reports are listed in the same file.

Not checked
-----------

- The views of releases 1.0 to 1.5 were not rebuilt in this run; they stand as released at 74045e5.
- The abstract's pins and outline are held to release 1.0's by sign-off's frozen check; the LEF as a whole was not compared with release 1.5's.
- The weaknesses listed under Release 1.6 in the release history stand.
