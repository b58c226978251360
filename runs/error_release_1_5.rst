Release 1.5 ECO
===============

The ECO of release 1.5 adds INT_STATUS bit 2 ERROR and INT_ENABLE bit 2 to release 1.4's final
database and changes ID to 0x52494304 (specification, Release 1.5 ECO). The count of spares that
preceded it showed that release 1.4's spares cannot build the change in metal alone (run record
Release 1.5 spare count), so it is an all-layer ECO with release 1.1's method and a second spare
cluster for the register file. The stages ran at f6664dc in the working tree, from release 1.4's
final layout as its release runs left it, in about 80 seconds from the cone step to GDS. The
sign-off figures come from the run of ``signoff run signoff/ric_error.toml --record`` at f6664dc on
that layout, SIGNOFF PASS with 30 checks, which wrote ric_error's rows of ``runs/signoff.csv``
(``runs/excerpts/error_record_f6664dc.txt``). A run without ``--record`` just before it on the same
layout gave the same figures and failed only the record check, since ric_error had no rows yet. The
stage reports are excerpted in ``runs/excerpts/error_stages_f6664dc.txt``, with the crossing nets
and the whole timing table.

Cones and cells
---------------

The cone step compared the 122 register inputs of ric_regs in release 1.5's synthesized netlist with
release 1.4's layout netlist, with 1,012 tied spares and the scan ports left out. The solver found
four inputs changed and two flops new:

=====================================  ===================================================
Register                               Change
=====================================  ===================================================
u_regs.interrupt_status[2]             new, ERROR, sdfrtp_1
u_regs.interrupt_enable[2]             new, INT_ENABLE bit 2, sdfrtp_1
u_regs.prdata[0] to [2]                D: ID 0x52494304, and bit 2 reads ERROR and its enable
u_regs.irq                             D: ERROR with its enable joins the interrupt
=====================================  ===================================================

=============================================  ===========  ==================================================
Cells                                          Count        What
=============================================  ===========  ==================================================
copied                                         49           the new cones, named ``err_``
new flops                                      2            as above
new spare cluster                              16           cluster 69
repair buffers                                 12           eight buf_2 and four buf_1 on long new nets
removed                                        25           release 1.4's cones of the changed inputs
freed spares                                   3            spare_01_a21oi, spare_01_inv_b, spare_01_nand2_b
decap and fill cleared by the plan             54, 18       under the new cells and the cluster
fill cleared by the repair                     93           around the buffers, filled again
=============================================  ===========  ==================================================

The 28 nets left with no pin were deleted, among them release 1.4's metal_read_bit_0,
metal_read_bit_0_n and metal_offset_id_n. The repair found no hold to mend: the worst hold at the
fast corner in the flow's timing stayed +0.140 ns before and after it.

Clock, scan and cluster
-----------------------

Only clknet_leaf_4_pclk, a clkbuf_16, had 25 ps of room under 135 ps at the typical corner, so both
flops joined it. In the first trial they had joined clknet_leaf_0_pclk, which has 12.5 ps of room,
and its worst clock pin slew went from 122.5 to 144.5 ps, past release 1.2's rule, so the plan stage
now chooses the leaf by its room. The leaf's slew on release 1.5:

=====================  ===========  ===========  ===========  ===========
Leaf                   Sinks        Typical      Slow         Limit
=====================  ===========  ===========  ===========  ===========
release 1.4            19           92.8 ps      144.0 ps     135 ps, 0.45 ns
release 1.5            21           107.8 ps     167.2 ps
=====================  ===========  ===========  ===========  ===========

``make error-timing`` tabled the clock arrival of every pclk register on both layouts, late at
ss_100C_1v60 and early at ff_n40C_1v95 with the flow's derates. pclk's insertion went from 0.983 to
0.997 ns and its skew from 60 to 47 ps at the slow corner and from 20 to 13 ps at the fast one. The
largest change at one register was 28.2 ps late, on the sinks of leaf 4, and 9.8 ps early. The
project's clock report gives pclk 0.941 ns of insertion and 36 ps of skew at the slow corner, against
0.928 ns and 51 ps in release 1.4, and clk is unchanged at 3.294 ns and 0.409 ns.

The flops joined chain 7 between adjacent pclk flops: INT_ENABLE bit 2's after u_regs.prdata[15] and
ahead of u_cdc.captured_packets_changed, ERROR's after u_cdc.status_packets[13] and ahead of
u_cdc.status_framing[12]. Chain 7 holds 143 flops. Both reset pins are on net1847, the synchronized
APB reset of their neighbours. In the flow's timing the new links' hold is +0.299 and +0.320 ns at
their scan inputs and +0.333 and +0.367 ns at the next flops'. The new flops' pins have at least
+0.294 ns of hold and +4.50 ns of setup, and the four changed D pins at least +0.307 ns and +7.16 ns.

Cluster 69 stands at (292.10, 59.84) um, 73.3 um from the register file's centroid, 55.0 um from
cluster 01, and 11.2 to 49.3 um from the INT_STATUS and INT_ENABLE flops. A first plan, which judged
each window by its nominal centre, put it at (368.9, 92.5) um, 164 um from cluster 01, and the plan
now judges the centre of the packed cells.

Route
-----

The route stage routed 194 nets with every other wire held: 112 that the patch and the joins touch
and 82 held nets whose met1 lies over a new cell. The repair stage routed 60 nets, 38 of them
crossing its buffers. Neither stage left a rule or antenna violation, and release 1.1's incremental
route was not used. The first trial took only the new cells' met1 shapes, as the plan worded the
rule, and the router then stopped on 30 li1 pins that held met1 wires shut in, so the rule now takes
the cells' whole footprint on met1.

Exceptions
----------

Sign-off's frozen check compares every start cell's place and master, and every sink of the clock
trees, with release 1.4's final DEF. Its exceptions are generated from the patch and place reports
(``signoff/ric_error.frozen.toml``): the two new flops and the two spare flops of cluster 69
(clock_tree), and the 25 removed cells (placement), which are 20 of release 1.1's ``eco_`` copies,
eco__24109_, _39462_ of release 1.0 and three repair buffers. The list is complete because the check
passes with it. ``make error-check-frozen`` holds the committed table to the reports, and
``make test-error-frozen-check`` sees it reject a table without _39462_.

Mask change report
------------------

Against release 1.4's GDS, 22 of 52 layers differ. The drawn ones are nwell, diff, poly, licon1, li1,
mcon, met1, via, met2, via2, met3, via3, met4, nsdm, psdm and npc, and the others are pin, short
and boundary layers. via4, met5, tap, hvtp and dnwell are unchanged::

   via4.drawing           71/44                  5161         5161          0  frozen  same
   met5.drawing           72/20                  2847         2847          0  frozen  same
   PASS mask changes: 22 layers differ, none of met5 via4

Results
-------

Figures of release 1.4's sign-off run at e61a599, on its layout as released, and of release 1.5's, timing at ss_100C_1v60 with
OCV and aging for setup and at every corner for hold.

=============================================  =====================  =====================
Figure                                         Release 1.4            Release 1.5
=============================================  =====================  =====================
setup slack                                    +0.698 ns              +0.698 ns
hold slack, ff_n40C_1v95                       +0.146 ns              +0.150 ns
clk latency and skew (band check)              2.874, 0.384 ns        2.874, 0.384 ns
clock-pin slew, typical corner                 137 ps                 137 ps
static IR drop                                 0.345%                 0.345%
power, workload                                94.689 mW              94.696 mW
DRC, LVS, antennas, router                     clean                  clean
placed cells                                   33,725                 33,779
cell area                                      360,777 um\ :sup:`2`   361,168 um\ :sup:`2`
wire length                                    1,553,016 um           1,555,276 um
=============================================  =====================  =====================

The frozen figures were cells_added 79, cells_removed 25, cells_resized 0, cells_moved 0 and
nets_rerouted 239, against the bounds 118, 57, 0, 0 and 282. The band check found setup, clk latency
and skew unchanged and hold 3.8 ps better. The block's worst hold is release 1.4's path, which the
ECO does not touch.

The project's checks on release 1.5's layout passed: frozen table, supply sources, floorplan and
chains, scan shift through all eight chains (chain 7 of 143 bits), X check of the patched RTL, clock
reports at both corners, clock layer report (748 of 748 nets), equivalence with the patched RTL and
the synthesized netlist, clock gate rules, timing table, spare check (69 clusters, 5 spares in use,
3 freed, every register within 198.3 um of a cluster), mask change report and band check. ``make
error-handoff`` wrote and read back release 1.5's views, and its abstract equals release 1.4's. The
bad-input tests test-error-frozen-check, test-error-patch-name, test-error-route-crossing,
test-error-scan-list, test-error-timing-check, test-error-spare-check, test-error-cones,
test-eco-cones-unchanged, test-error-count and test-error-mask-report passed.

Not checked
-----------

- The flops stand 44 and 51 um from the mean of their pins, since the register file's rows seldom
  hold a free run of 25 sites. No placement nearer was tried.
- The leaf's room is judged on release 1.4's layout with a margin from the first trial, not
  predicted for the new wire, and the stage that measures the result runs after the route.
- The pclk arrival table uses the flow's extraction and derates, not sign-off's timing.
- The nets_rerouted bound adds the stages' counts, so a net that two stages route counts twice.
- As before, the SRAM figures rest on a typical-only view, density and metal fill are not checked,
  scan capture is not proved, and the clock nets' double spacing is measured only by the project's
  own report.
