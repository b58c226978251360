Release 1.2 power ECO
=====================

The power ECO of release 1.2 resizes release 1.1's clock network in place on its final database
(specification, Release 1.2 power ECO). The sign-off figures below come from the run of
``signoff run signoff/ric_power.toml --record`` at 6497428 in the working tree, on the
layout that ``make power-gds`` built there from the committed scripts: SIGNOFF PASS with 30 checks.
The power ECO's stages gave the same final DEF, byte for byte, in two builds from the same start.

Where the power went
--------------------

Power by class on the sustained workload, from sign-off's instance table (``power/instances.tsv``)
of release 1.1's release run and of the record run, summed by ``flow/power_classes.py`` with the
roles of the candidate list. A cell's switching power is that of the net that it drives.

==================================  ==========  ==========  ==========  ==========
Class                               Cells 1.1   mW 1.1      Cells 1.2   mW 1.2
==================================  ==========  ==========  ==========  ==========
clock branch clkbuf_16              14          0.808       14          0.794
clock gate sdlclkp_1                0           0.000       274         1.316
clock gate sdlclkp_4                274         2.057       0           0.000
clock group clkbuf_16               64          2.073       35          1.443
clock group clkbuf_4                0           0.000       20          0.112
clock group clkbuf_8                0           0.000       9           0.200
clock leaf clkbuf_16                376         9.858       62          1.888
clock leaf clkbuf_4                 0           0.000       79          0.681
clock leaf clkbuf_8                 4           0.012       239         5.007
clock pad clkbuf_2                  382         1.478       403         1.295
clock trunk clkbuf_16               2           0.141       2           0.141
data cells                          275,931     3.242       276,747     3.245
flops                               5,924       19.665      5,924       19.672
macros (Liberty)                    7           23.891      7           23.891
SRAM allowance, 7 x 5 mW                        35.000                  35.000
total                               282,978     98.224      283,815     94.686
==================================  ==========  ==========  ==========  ==========

The clock network fell from 16.43 to 12.88 mW. The estimate, made on the start's wires before any
change, gave 94.658 mW; sign-off reads 94.686 mW on the routed result, 0.03 mW more, with the 21
pads and 78 hold buffers in it. The flops, the macros and the data cells are unchanged within a few
microwatts.

Cells
-----

=============================================  =======  ====================================================
Change                                         Cells    Where
=============================================  =======  ====================================================
leaf clkbuf_16 to clkbuf_8                     239      loads of 43 to 75 fF
leaf clkbuf_16 to clkbuf_4                     75       loads of 3 to 44 fF
leaf clkbuf_8 to clkbuf_4                      4        the four leaves below the input stage's row-buffer gate
gate copy sdlclkp_4 to sdlclkp_1               274      every copy; each drives one leaf buffer
group clkbuf_16 to clkbuf_8                    9
group clkbuf_16 to clkbuf_4                    20
balancing pads added (clkbuf_2)                21       at the inputs of 21 leaves 0.15 to 0.22 ns early
hold buffers added                             78       71 clkbuf_1 and 7 buf_1
moved by the spacing stage                     6        by one or three sites along their rows
=============================================  =======  ====================================================

Of the 621 resized cells, 352 stand mirrored or turned (FS, FN or S). Each kept its lower-left
corner, and the resize stage checks that for every cell. The 62 heaviest leaves (74 to 88 fF), the
14 branch buffers, 35 group buffers, the trunk and the 382 pads of release 1.0 keep their sizes.
The balancing stage deleted 211 decap and fill cells round the 21 leaves' inputs; the finish stage
filled the core again.

The spacing stage found 8 places where the rerouted clock nets came closer than twice the minimum
spacing to another net, at the pins of two group buffers, two gate copies and two of release 1.0's
pads, and cleared them in one round by moving those six cells by one or three sites:

=============================================  ===============  =======================================
Cell                                           Move             Reason
=============================================  ===============  =======================================
clk_group_lane2_1_2                            +0.46 um in x    spacing fault at its output pin
clk_group_packetizer_3_2                       +0.46 um in x    the same
g_lane[1].u_lane.u_gate.u_cell_clone_48        +0.46 um in x    spacing fault at its clock input pin
g_lane[3].u_lane.u_gate.u_cell_clone_3         +0.46 um in x    the same
clk_pad_132                                    -1.38 um in x    spacing fault at its output pin
clk_pad_194                                    -1.38 um in x    the same
=============================================  ===============  =======================================

These six are the [frozen] table's exceptions (``signoff/ric_power.frozen.toml``), generated from
the stage's report. The list is complete because the frozen check passes with it: no other start
cell moved. ``make power-check-frozen`` holds the committed table to the report, and
``make test-power-frozen-check`` sees it reject a table without clk_group_lane2_1_2.

The clock tree is not among the kept items: its check compares the master of every tree cell, and
the ECO resizes 621 of them. The logic check, which is kept, allows sizes and buffers only, and
holds every register and sink.

Incremental route
-----------------

Release 1.1's first ECO attempt repaired the new nets before its route and then saw the router
route 17,089 of 33,032 nets again. The cause was found by rebuilding that attempt and varying one
step at a time from release 1.1's database before its route stage (``joined.odb``), counting the
nets whose wiring in the DEF differs from the start:

========================================================================  ==============  ============
Steps before the route stage                                              Nets rerouted   Cells moved
========================================================================  ==============  ============
none (release 1.1's route stage)                                          335             0
placement estimate only                                                   335             0
repair with every start cell held, buffers legalized with all others      337             0
locked
legalization with nothing locked and no padding on the tie cells          335             0
legalization with nothing locked and the tie cells' padding of one site   14,647          8,707
repair, then legalization with nothing locked, with that padding          18,668          11,205
the earlier attempt rebuilt: repair after the new cells' legalization     17,031          10,402
========================================================================  ==============  ============

In release 1.0's final layout 54 fill cells abut the 59 tie cells (conb_1), which the flow pads by
one site on each side before every legalization. Under that padding the placement is illegal
(``DPL-0011 Padding check failed (54)``), so any legalization that runs with the padding set and
the start cells not locked moves the tie cells, and the rows, 95.8% full with decap and fill,
spread the moves over the whole block: 8,700 to 11,200 logic cells, some by over 800 um. Every net
on a moved cell is routed again. A repair legalizes its own buffers, so a repair run while the
padding was still set from the new cells' legalization did the same. The don't-touch flag does not
hold a cell's place; only the LOCKED status does. Whether the edits ran inside or outside the
incremental global route, and the placement estimate, made no difference.

The power ECO's stages therefore lock every cell that they do not own before any step that can
place cells, set the tie cells' padding only around such a locked legalization and clear it at
once, and keep each start cell's place and master from their start and stop before the route if
any other cell differs. ``make test-power-places-check`` runs the route stage after a legalization
under the padding with nothing locked and sees it stop (555 start cells changed).

With these rules the route stage destroyed the wires of the 935 nets on the resized cells' pins and
routed them again. The global router's incremental route left an overflow of 40 on them and
rerouted them with the nets round the congestion. The balance stage routed 42 nets and the hold
stage 156, and the spacing stage 16. Sign-off counts 1,395 nets rerouted in all.

Results
-------

Figures of release 1.1's release run (run record Release 1.1) and of the power ECO's record run,
timing at ss_100C_1v60 with OCV and aging for setup and at every corner for hold; clock insertion
and skew from the project's clock report.

=============================================  =====================  =====================
Figure                                         Release 1.1            Release 1.2
=============================================  =====================  =====================
power, workload                                98.224 mW              94.686 mW
setup slack                                    +0.798 ns              +0.698 ns
hold slack, ff_n40C_1v95                       +0.111 ns              +0.146 ns
clk insertion, slow corner                     3.237 ns               3.293 ns
clk skew, slow and fast corner                 0.379, 0.101 ns        0.409, 0.118 ns
pclk insertion and skew, slow corner           0.925, 0.015 ns        0.927, 0.051 ns
clock-pin slew at the typical corner           96 ps                  137 ps
static IR drop                                 0.348%                 0.345%
DRC, LVS, antennas                             clean                  clean
placed cells                                   32,538                 32,637
cell area                                      354,404 um\ :sup:`2`   349,291 um\ :sup:`2`
wire length                                    1,543,532 um           1,547,918 um
=============================================  =====================  =====================

The frozen figures were cells_added 99, cells_removed 0, cells_resized 621, cells_moved 6 and
nets_rerouted 1,395, against the bounds 621, 0, 621, 6 and 4,354. Sign-off counts 99 cells added,
the 21 pads and 78 hold buffers. Setup lost 0.10 ns: the gate copies and leaves are slower, and the
path that limits the period is still release 1.0's, from the input stage's output register to a
lane's gradient registers, now with a later launch clock. The closest hold check at ff_n40C_1v95
gained 35 ps, since the hold stage repaired every endpoint under the flow's margin of 0.1 ns. The
clock-pin slew at the typical corner rose from 96 to 137 ps, within the list's 135 ps on the flow's
extraction and within sign-off's 150 ps. Cell area fell by 5,113 um\ :sup:`2`.

From the sign-off report of the record run (the whole list is in
``runs/excerpts/power_record_6497428.txt``)::

   PASS  equiv        6 of 6 items passed, 164 s
   PASS  antenna      1 of 1 items passed, 296 s
   PASS  frozen       6 of 6 items passed, 501 s
   PASS  electrical   19 of 19 items passed, 542 s
   PASS  slack        45 of 45 items passed, 546 s
   PASS  routing      6 of 6 items passed, 615 s
   PASS  power        4 of 4 items passed, 692 s
   PASS  clocks       16 of 16 items passed, 736 s
   PASS  ir           2 of 2 items passed, 841 s
   PASS  lvs          11 of 11 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 2835 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS ric_power: 30 passed; not applicable: rebuilt, levels, faults, record

An earlier sign-off run, on the layout of 9b8862d, whose hold stage ran the repair with the cells
held but not locked, passed every check but the record, which had no row for ric_power yet: power
94.684 mW, setup +0.698 ns, hold +0.131 ns, 74 hold buffers, nets_rerouted 1,395. Locking every cell
before the repair, as the incremental route rules ask, gave 78 hold buffers and the layout above.

Checks of the project's own
---------------------------

``make power-checks`` passed on this layout: the frozen table against the spacing stage's report,
the supply feed points, the floorplan check (outline, macros, keep-outs, pin sides, routing layers,
and all eight chains from scan_in to scan_out, 5,924 flops), the scan shift of 256 bits through
every chain, the X check of the patched RTL, the clock reports at both corners, the clock layer
report (748 upper clock nets, the 21 pads' nets among them, at double width and spacing), the
equivalence of the final netlist with the patched RTL through release 1.1's synthesized netlist,
and the clock gate rules on the workload and backpressure runs of the patched RTL.

Not checked
-----------

The SRAM figures rest on typical-only views and are estimates, as in releases 1.0 and 1.1. Metal
fill and density rules, and scan capture, were not checked. The double spacing of the clock nets is
measured only by the project's clock layer report. The data cells were not resized: the list's
data step (5,416 cells, 0.18 mW in the estimate) stays unapplied, against the plan's expectation of
about 0.3 mW (specification, Release 1.2 power ECO). The estimate reads the activity of release
1.1's sign-off workload, so ``make power-estimate`` needs that run's folder. The rerouted-net counts
of the incremental route experiment come from the project's comparison of DEF wiring, not from
sign-off's count, which differs in method (release 1.1's route stage: 335 against sign-off's 185
for the route alone).
