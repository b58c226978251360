Release 1.7
===========

Release 1.7 of ``ric`` adds three clock buffers to release 1.6's final layout as an ECO, so that every pin of the core clock's network keeps its transition within 0.5 ns at the slow corner (specification, Release 1.7; run record Release 1.7 clock slew ECO). RTL, registers, ID, ports, pins and outline are release 1.6's, and release 1.6's placement stands but for 15 listed cells.

Release run
-----------

In a fresh clone of 5fbcc30 beside the locked limits, with an empty build folder, the run was ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, ``make slew-tests`` and ``make fixes-unit``, on 2026-12-24 from 10:58 to 11:41 UTC. CI ran from another fresh clone of the same commit from 10:59 on. ``make signoff`` built release 1.0's floorplan, release 1.6's layout and release 1.7's ECO and ended with status 0 at 11:35 (37 minutes)::

   SIGNOFF PASS ric_slew: 31 passed; not applicable: rebuilt, levels, faults

The record check compared the run's figures with the rows of the record run at 909c55c and passed 23 of 23 items. The final DEF has the digest 0276a3ca... of the record run's working tree. Every project check beside it passed with no FAIL line: frozen table (15 moved), supply sources, floorplan and chains, scan shift through eight chains, the X check, clock gate rules, clock reports at both corners (no clock network pin over 0.5 ns, worst 0.444 ns at the slow corner), the clock layer report (801 of 801 nets), equivalence and the spare check (70 clusters, 111 clock needs met). ``make handoff`` (11:35 to 11:38) read every view back with 31 PASS lines and no FAIL. ``make slew-tests`` then passed (11:38 to 11:40), the clock reports rejecting a heavy trunk, a heavy branch, a met2 trunk wire and a close neighbour, and the frozen table check a table without a moved cell, and ``make fixes-unit`` passed (11:40 to 11:41). Nothing was repaired between the steps. The lines are in ``runs/excerpts/release_1_7.txt``.

``.ci/run`` passed in a fresh clone of 5fbcc30 with an empty home folder in 8.1 minutes, 9 steps, while the release run went on beside it.

Commit 8f9518e, after the release run, rewords the comments of ``flow/slew_config.tcl``; the ECO's first stage reran on it and the final DEF kept the digest 0276a3ca.

Results
-------

Figures of the record run at 909c55c, which the release run repeated; timing at ss_100C_1v60 with OCV and aging for setup and at every corner for hold, clock figures from the project's clock report.

=============================================  =======================  =======================
Figure                                         Release 1.6              Release 1.7
=============================================  =======================  =======================
worst clock network pin, slow corner           0.590 ns (19 over)       0.444 ns (none over)
setup slack                                    +0.683 ns                +0.683 ns
hold slack, ff_n40C_1v95                       +0.131 ns                +0.140 ns
clk insertion, slow corner                     3.437 ns                 3.434 ns
clk skew, slow and fast corner                 0.464 ns, not run        0.514, 0.173 ns
pclk insertion and skew, slow corner           0.850, 0.012 ns          0.850, 0.012 ns
clock-pin slew, typical corner (sign-off)      134 ps                   134 ps
static IR drop                                 0.346%                   0.346%
power, workload                                94.808 mW                94.963 mW
placed cells                                   37,361                   37,468
=============================================  =======================  =======================

Release 1.6's clock figures in this table are the current clock report's on its final DEF, with the vias counted; its record gave 3.359 ns and 0.381 ns with vias as shorts.

Views
-----

``make handoff`` wrote these views into ``build/ric_slew/handoff/``; the first 12 hex digits of each SHA-256:

::

   1bb9f6c563f6 ric.gds
   c7999e98e675 ric.lef
   79b0d1b0c840 ric.v
   ab15a4bc643a ric_clock_layers.rpt
   90094e1807d1 ric_ff_n40C_1v95.lib
   15571cee8706 ric_ff_n40C_1v95.spef
   32d16abfccca ric_func.sdc
   2207047b7153 ric_pg.v
   90a4d3b3da1d ric_shift.sdc
   99a5f2847b65 ric_spare_report.rpt
   9c966f817f82 ric_ss_100C_1v60.lib
   74731178e21a ric_ss_100C_1v60.spef
   ed2eacb8d2bc ric_timing_func_ff_n40C_1v95.rpt
   299bb1215e9e ric_timing_func_ss_100C_1v60.rpt
   436cc6a5de7e ric_timing_func_tt_025C_1v80.rpt
   d1f18cca1658 ric_timing_shift_ff_n40C_1v95.rpt
   b2ec0977c652 ric_timing_shift_ss_100C_1v60.rpt
   7c1727eb0fe8 ric_tt_025C_1v80.lib
   475958bb3f1d ric_tt_025C_1v80.spef
