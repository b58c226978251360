Release 1.7 clock slew ECO
==========================

Release 1.6's final layout passed the sign-off command's slew check at ss_100C_1v60, yet 18 pins of the core clock's network were over the constraints' 0.5 ns limit on clock paths. Read with that run's own slow-corner parasitics, the worst were::

   0.5549 clk_group_lane0_1_5/A
   0.5367 clk_group_lane0_1_3/A
   0.5367 clk_group_lane0_1_4/A
   0.5355 clk_group_lane0_1_2/A
   0.5319 clk_group_lane0_1_1/A
   0.5188 clk_branch_lane0_3/A
   ...
   0.5027 clk_branch_input_3/A

The timer's own report of slew violators, with the same constraints, listed none of them. The project's clock report checked only the sinks' slews, so it did not see them either.

Cause
-----

Two nets carried too much load for one clkbuf_16, whose edge at the slow corner grows by about 1.45 ns per pF:

=============================  =========  ===============  ======================================
Driver                         Wire       Load             Loads
=============================  =========  ===============  ======================================
clk_trunk_1                    1,245 um   338 fF           all 15 branch buffers (7.45 fF each)
clk_branch_lane0_1             1,877 um   350 fF           5 group buffers, 600 to 1,350 um away
=============================  =========  ===============  ======================================

Release 1.2's power stage judges slews only where it makes a cell smaller, and both drivers were already clkbuf_16; its list gave 0.543 ns at their loads and left them. The flow's extraction also took the vias as shorts, since the technology LEF gives the cut layers no resistance. The clock nets run on met3 and met4 with many jogs (87 via3 cuts on one 1.8 mm branch of a trial layout), so the vias add 5 to 12% to the far pins' slews.

Check
-----

The clock report now holds every pin of both clock networks to the 0.5 ns limit, with each via at the kit's resistance per cut for the corner's RC corner (res_high at the slow corner: mcon 18.61, via 11.85, via2 and via3 6.623, via4 0.7377 ohm). On release 1.6's final DEF it fails::

   8300 clock network pins, 19 over 0.50 ns, worst 0.5897 ns at clk_group_lane0_1_5/A
   FAIL clk slow network slew: 19 of 8300 pins over, worst 0.5897 ns at clk_group_lane0_1_5/A, limit 0.50
   PASS clk slow insertion delay: 3.437 ns, limit 3.50

A new bad input loads lane 2's first branch net by 0.3 pF, and the check must fail on it (``test-clock-reports``).

Trials
------

Two trial layouts of the whole flow, in a copy of the build folder with the tree builder changed, tried the shape before the ECO. Figures are the clock report's at the slow corner with res_high vias.

===========================================================  =====================  ==========  =========
Trial                                                        Worst clock pin        Insertion   Skew
===========================================================  =====================  ==========  =========
release 1.6                                                  0.590 ns, 19 over      3.437 ns    0.464 ns
second spine driver, lane 0's first branch in two            0.600 ns, 3 over       3.292 ns    0.405 ns
the same and a repeater for the farthest group               0.477 ns, 0 over       3.372 ns    0.481 ns
===========================================================  =====================  ==========  =========

In the second trial the branch buffer with groups 3 to 5 drove 1,845 um of wire to the group beside lane 0's state memory, 1,350 um from the tap, and that group's input stayed at 0.60 ns. The repeater 900 um out cured it. The tree builder of release 1.6 was left as it was, and the same three buffers went into an ECO on release 1.6's final database (specification, Release 1.7).

ECO runs
--------

The first ECO run kept release 1.6's fill and cleared it only near the three new buffers. Its hold stage added 84 buffers, and the legalizer, with every other site filled, put them into the cleared sites, up to 330 um from their nets. Sign-off failed::

   FAIL  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 110 pins over; worst hold9577/A 3.128 ns (at most 0.75)
   FAIL  goals        4 of 5 items passed
         fail power_mw: 95.001 (at most 95)

The ECO's first stage now removes every decap and fill cell of the start, and the finish stage fills the core again. The hold stage then added 85 buffers, each within 37 um of the shortest way between its driver and its load, and sign-off at 909c55c ended SIGNOFF OPEN with 30 checks passed and only the record open.

Results
-------

Sign-off figures of the run at 909c55c; clock figures from the project's clock report of the same layout.

=============================================  ======================  ======================
Figure                                         Release 1.6             Release 1.7
=============================================  ======================  ======================
worst clock network pin, slow corner           0.590 ns (19 over)      0.444 ns (0 over)
the same, sign-off's slow parasitics           0.555 ns (18 over)      0.429 ns (0 over)
clk insertion, slow corner                     3.437 ns                3.434 ns
clk skew, slow corner                          0.464 ns                0.514 ns
setup slack                                    +0.683 ns               +0.683 ns
hold slack, ff_n40C_1v95                       +0.131 ns               +0.140 ns
power, workload                                94.808 mW               94.963 mW
clock buffers added, pads, hold buffers                                3, 20, 85
cells moved (frozen exceptions)                                        15
placed cells                                   37,361                  37,468
=============================================  ======================  ======================

The release 1.6 column's clock figures are the new clock report's on release 1.6's final DEF, so they differ from the figures in release 1.6's record, which took the vias as shorts. The worst pin of release 1.7 is clk_group_lane1_2_5/A, on a branch net that the ECO did not touch. The three buffers cost about 0.17 mW and the 20 pads 0.05 mW, so the power margin falls from 0.19 to 0.04 mW.

Not checked
-----------

The sign-off figure in the second row is a reading of the sign-off run's slow-corner parasitics with the project's walk of the clock networks, outside any committed target. The pads follow release 1.6's balance settings without a trial of fewer. The tree builder still makes release 1.6's tree, so a new layout would need the same three buffers again.
