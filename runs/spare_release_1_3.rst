Release 1.3 spare ECO
=====================

The spare ECO of release 1.3 adds 68 clusters of tied spare cells to release 1.2's final database
(specification, Release 1.3 spare ECO). The sign-off figures below come from the run of
``signoff run signoff/ric_spare.toml --record`` at 49a43a2 in the working tree, on the layout that
``make spare-gds`` built there from the committed scripts: SIGNOFF PASS with 30 checks. The
commits after 49a43a2 up to the release change the plan's report and the checks, not the plan: the
plan stage wrote the same ``spare_plan.tsv``, byte for byte, after each of them.

Regions and clusters
--------------------

The plan stage split release 1.2's 30,217 placed logic cells (24,293 gates and 5,924 registers)
into 64 regions of 472 or 473 cells and put one cluster in each. Four more were added so that
every register is served: one for 32 u_cdc registers south of the lane 2 SRAM, and three for u_input
registers (28 beside the row buffer SRAM, 5 at the west edge and one alone on the block's centre
line). From ``build/ric_spare/reports/spare_plan.rpt``, by the unit with most registers in each
region:

==========================  ==========  ========================  ==========================
Unit                        Registers   Clusters of its regions   Clusters added for reach
==========================  ==========  ========================  ==========================
lane0, lane1, lane2, lane3  1,184 each  15, 11, 12, 14            0
packetizer                  539         6                         0
input                       430         4                         3
cdc                         154         1                         1
regs                        61          1                         0
reset_core, reset_apb       2 each      0                         0
==========================  ==========  ========================  ==========================

The windows are four rows (10.88 um) high and 16.1 to 21.6 um wide, 19.9 um on average. Their
centres lie a median 29 um from their regions' centroids. Regions 3 and 9, whose centroids fall on
the lane 2 SRAM, have their clusters at its north edge, 130 and 235 um away.

Cells
-----

=============================================  =======  ==========================================
Change                                         Cells    Note
=============================================  =======  ==========================================
inv_2, nand2_2, nor2_2                         136      two of each in every cluster
a21oi_2, o21ai_2, mux2_2, xor2_2               68       one of each in every cluster
buf_4, dlygate4sd3_1                           68       one of each in every cluster
sdfrtp_1                                       136      two in every cluster, clock and reset tied
clkbuf_4                                       68       one in every cluster, input tied
conb_1                                         68       one in every cluster, LO on spare_<c>_lo
decap cells deleted under the planned cells    1,104    the finish stage fills the core again
fill cells deleted under the planned cells     68
moved by the legalizer or the spacing stage    0
=============================================  =======  ==========================================

The legalizer, run with every start cell locked and the tie cells' padding set, left every spare at
its planned place, inside its window (``reports/spare_place.rpt``: spares_outside 0,
spares_moved_by_legalization 0). The spacing stage found no spacing fault, so no start cell moved,
and the frozen table excepts spare_* alone.

Route
-----

The route stage routed the 68 tie nets in one incremental global and detailed route. The global
router found one antenna violation on them and mended it with a layer jumper, and the antenna check
then found none. Sign-off counts 157 nets rerouted: the 68 tie nets and 89
neighbours whose wires the router moved aside. The clock layer report finds all 748 upper clock nets
at double width and spacing, so no neighbour of a clock net was left closer than the rule.

Clock sources
-------------

From the spare report (``build/ric_spare/reports/spare_report.rpt``), the needs of the 68 clusters
and the nearest leaf input of each, on the final layout extracted at the typical corner:

===================================  =======  ===================  ===============  ==============
Clock                                Needs    Largest distance     Least room       Within 40 um
===================================  =======  ===================  ===============  ==============
clk ungated                          26       177.0 um             86.0 ps          17
clk behind the lane 0 gate           22       193.8 um             30.5 ps          14
clk behind the lane 1 gate           22       171.1 um             41.5 ps          14
clk behind the lane 2 gate           19       129.4 um             52.9 ps          15
clk behind the lane 3 gate           18       121.2 um             71.7 ps          13
clk behind the input stage's gate    1        19.1 um              63.1 ps          1
clk behind packet buffer A's gate    4        125.4 um             42.2 ps          3
clk behind packet buffer B's gate    4        102.8 um             36.1 ps          2
pclk                                 2        69.3 um              46.9 ps          1
===================================  =======  ===================  ===============  ==============

Every one of the 118 needs has a source within 200 um with room, and each of the 5,924 registers
lies within 200 um of a cluster with a usable source of its own clock. The report also gives the
nearest ungated clk leaf input of every cluster: for 29 of the 68 it lies beyond 200 um, where the
cluster serves no ungated register. A first plan, which took every cluster's site by its region's
centroid alone and counted clk as needed everywhere, left eight needs beyond 200 um (up to 420 um);
the plan now weighs the sources in the choice of site and adds clusters until every register is
served. Lines of the report::

   spares 1088
   cluster 66 region reach centre 305.37 1267.52 tie spare_66_lo cells 16
   need 01 pclk -
   source 01 pclk - net clknet_0_pclk leaf clkbuf_leaf_0_pclk distance 32.18 slew 0.1031 room 0.0469
   farthest u_input.memory_mask\[0\]$_DFFE_PP_ 119.37 1279.76 cluster 66 distance 198.31
   untestable 6936

Results
-------

Figures of release 1.2's record run (run record Release 1.2 power ECO) and of the spare ECO's
record run; timing at ss_100C_1v60 with OCV and aging for setup and at every corner for hold; clock
insertion and skew from the project's clock report.

=============================================  =====================  =====================
Figure                                         Release 1.2            Release 1.3
=============================================  =====================  =====================
setup slack                                    +0.698 ns              +0.698 ns
hold slack, ff_n40C_1v95                       +0.146 ns              +0.146 ns
clk insertion, slow corner                     3.293 ns               3.294 ns
clk skew, slow and fast corner                 0.409, 0.118 ns        0.409, 0.118 ns
pclk insertion and skew, slow corner           0.927, 0.051 ns        0.927, 0.051 ns
clock-pin slew at the typical corner           137 ps                 137 ps
power, workload                                94.686 mW              94.688 mW
static IR drop                                 0.345%                 0.345%
DRC, LVS, antennas                             clean                  clean
placed cells                                   32,637                 33,725
cell area                                      349,291 um\ :sup:`2`   360,777 um\ :sup:`2`
wire length                                    1,547,918 um           1,552,590 um
=============================================  =====================  =====================

The frozen figures were cells_added 1,088, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 157, against the bounds 1,088 (exactly), 0, 0, 0 and 340. Setup and hold slack equal
release 1.2's within a picosecond (+0.697661 against +0.697767 ns, and +0.145961 ns at both), and
insertion and skew within a picosecond, well inside the 20 ps band, so no neighbour's route had to
be held. Power rose by 3 uW, the spares' leakage, and cell area by 11,486 um\ :sup:`2` (3.3%). The
tie nets add 4.7 mm of wire.

From the sign-off report of the record run (the whole of it is in
``runs/excerpts/spare_record_49a43a2.txt``)::

   PASS  equiv        6 of 6 items passed, 152 s
   PASS  frozen       7 of 7 items passed, 322 s
           note: logic: frozen.except allows 136 changes
           note: clock_tree: frozen.except allows 136 changes
   PASS  antenna      1 of 1 items passed, 338 s
   PASS  placement    4 of 4 items passed, 440 s
   PASS  slack        45 of 45 items passed, 560 s
   PASS  routing      6 of 6 items passed, 617 s
   PASS  power        4 of 4 items passed, 653 s
   PASS  clocks       16 of 16 items passed, 698 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  lvs          11 of 11 items passed, 1270 s
   PASS  drc          3 of 3 items passed, 2627 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS ric_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check's 136 allowed changes in logic and clock_tree are the spare flops, each taken as a
new register and clock sink (design review, R19).

Checks of the project's own
---------------------------

``make spare-checks`` passed on this layout: the frozen table against the spare report and the
spacing stage's report, the supply feed points, the floorplan check (all eight chains from scan_in
to scan_out, 5,924 flops, with the 136 spare flops on their tie nets left out), the scan structure
and the shift of 256 bits through every chain, the X check of the patched RTL, the clock reports at
both corners, the clock layer report (748 upper clock nets), the equivalence of the final netlist
with the patched RTL through release 1.1's synthesized netlist (1,088 spare cells left out, every
input tied), the clock gate rules on the patched RTL, and the spare check. ``make spare-tests``
saw each bad input rejected: the frozen table check a table without spare_*, the spare check a
spare input left floating (spare_01_nand2_b B) and the loss of cluster 65 (32 registers beyond
200 um, the farthest at 549 um), the floorplan and scan checks a spare flop on a leaf's clock net
and on no chain, and the equivalence flow a spare input moved to scan_en.

Not checked
-----------

A spare was never put to use here: no metal-only change was made, so whether a later change can
close timing with the listed sources rests on the slew room and distances above, not on a trial.
The slew room is the net's slew at the typical corner against 150 ps, without the added wire and
buffer. The untestable fault count is two per signal pin of every spare, uncollapsed, and was not
compared with a fault simulator. As in earlier releases, the SRAM figures rest on typical-only views,
metal fill, density and scan capture were not checked, and the clock nets' double spacing is
measured only by the project's clock layer report. The spare cells' leakage is in sign-off's power
figure, which was not split by class for this release.
