Release 1.4 metal ECO
=====================

The metal ECO of release 1.4 wires eight spare cells of cluster 01 into the register file on release
1.3's final database, in metal and vias alone (specification, Release 1.4 metal ECO). A write to ID,
STATUS, PACKETS or FRAMING now completes with pslverr high, and ID reads 0x52494303. The sign-off
figures below come from the run of ``signoff run signoff/ric_metal.toml --record`` at 3dd5ea9 in the
working tree, on the layout that ``make metal-gds`` built there from the committed scripts: SIGNOFF
PASS with 30 checks. An earlier run at 81dcc11 had left the bench out and passed every other check
(its goals failed only for the missing throughput figure), with 18 nets rerouted. The commits after
3dd5ea9 add the mask change report, a CI lane, stage checks that stop on a changed cell count or a
touched net left unmeasured, and documents; the route and its result stayed as they were.

Change list
-----------

Both flops whose inputs change lie in the south strip beside the APB pins, on the pclk leaf
clknet_leaf_0_pclk. Cluster 01 is the nearest cluster to both, so both terms come from it, and no
branch is long enough to need the cluster's buf_4.

============================  ==================  =====================
Flop                          Place (um)          From cluster 01's centre
============================  ==================  =====================
u_regs.pslverr                268.64, 19.04       8.6 um
u_regs.prdata[0]              270.48, 24.48       4.1 um
============================  ==================  =====================

The next cluster, 02, lies about 180 um away. From ``eco/metal_changes.tsv``:

==================  ========  ===========================================================
Spare               Cell      Term
==================  ========  ===========================================================
spare_01_nor2_a     nor2_2    paddr[3:2] at zero
spare_01_mux2       mux2_2    paddr[3:2] of a read-only offset, selected by paddr[4]
spare_01_nand2_a    nand2_2   not a write to a read-only register offset below 8
spare_01_inv_a      inv_2     mapped
spare_01_o21ai      o21ai_2   error: unmapped, or a write to a read-only register
spare_01_nand2_b    nand2_2   not offset 0x0
spare_01_a21oi      a21oi_2   read value bit 0 with ID bit 0, B1 held on the tie net
spare_01_inv_b      inv_2     the same, inverted, into the o2bb2ai's B2
==================  ========  ===========================================================

The list moves 26 pins: 16 spare inputs leave the tie net spare_01_lo, 8 spare outputs join new
nets, and two pins of the register file move, the A2 input of the a22o before pslverr and the B2
input of the o2bb2ai before prdata[0]. Cluster 01 keeps its nor2_b, xor2, buf_4, dlygate4sd3_1, both
flops and clkbuf_4 tied.

First change list
-----------------

The first list took ID bit 0 from the o2bb2ai's output, eco_net_33181, which it fed through a nor2
and an inverter, and decoded offset 0 from _01422_ and eco_net_33161. Its route was clean, and the loads step,
run by hand on it before it became part of the route stage, found:

::

    eco_net_33181            eco__34199_/Y       o2bb2ai_1  1      16.44    21.02    44.0           0.755    0.750
    _01422_                  _21067_/Y           nor2_2     8      18.96    39.37    86.1           0.702    0.750
    eco_net_33161            eco__34185_/Y       nand2_1    6      29.90    44.29    93.4           0.697    0.750

The o2bb2ai_1 had been at 0.610 ns with the flop's 1.7 fF, and the nor2_2 input and 46 um of wire
took it past the limit. The list was rewritten to tap only the input buffers of paddr and pwrite
(buf_2 and clkbuf_4), the or2_2, inv_1 and o21ai_1 nets of the decode, and the buf_2 of the read value,
and to move the o2bb2ai's B2 input rather than load its output. The o21ai_1 that gives !mapped loses
the a22o's pin and gains the inverter's, and is the worst touched net at 0.468 ns, 0.503 ns before.

Loads
-----

From ``build/ric_metal/reports/metal_loads.rpt``, extracted at ss_100C_1v60 with the kit's maximum
RC rules, release 1.3 against release 1.4:

::

    net                        driver                 cell           loads           wire fF           load fF  limit fF         slew ns  limit
    spare_01_lo                spare_01_tie/LO        conb_1      34 -> 18   13.52 -> 11.44   145.40 -> 75.66          -   0.006 -> 0.004   0.750
    net6970                    input6970/X            buf_2         4 -> 5   32.22 -> 36.04    46.12 -> 54.52      198.7   0.361 -> 0.423   0.750
    net6971                    input6971/X            buf_2         5 -> 6   31.83 -> 43.09    44.29 -> 60.23      198.7   0.347 -> 0.467   0.750
    metal_low_zero             spare_01_nor2_a/Y      nor2_2        - -> 2       - -> 5.43         - -> 11.98       86.1       - -> 0.252   0.750
    net6972                    input6972/X            buf_2         7 -> 8   39.03 -> 36.25    54.43 -> 54.91      198.7   0.423 -> 0.426   0.750
    eco_net_33059              eco__24113_/X          or2_2         1 -> 2    1.21 -> 5.93      3.64 -> 10.11      190.4   0.114 -> 0.146   0.750
    metal_read_only_low        spare_01_mux2/X        mux2_2        - -> 1       - -> 3.72         - -> 8.33       186.8       - -> 0.117   0.750
    net6999                    input6999/X            buf_2         2 -> 3   26.29 -> 34.44    31.10 -> 43.80      198.7   0.249 -> 0.343   0.750
    metal_read_only_write_n    spare_01_nand2_a/Y     nand2_2       - -> 1       - -> 2.32         - -> 7.01       184.0       - -> 0.114   0.750
    eco_net_33063              eco__24120_/Y          o21ai_1       2 -> 2    9.58 -> 6.31     14.58 -> 13.40       47.6   0.503 -> 0.468   0.750
    metal_mapped               spare_01_inv_a/Y       inv_2         - -> 1       - -> 3.75         - -> 8.27       209.7       - -> 0.105   0.750
    net6973                    input6973/X            clkbuf_4      6 -> 7   39.43 -> 47.91    51.37 -> 64.90      330.5   0.256 -> 0.315   0.750
    metal_error                spare_01_o21ai/Y       o21ai_2       - -> 1       - -> 17.46        - -> 19.98       82.4       - -> 0.418   0.750
    eco_net_33060              eco__24116_/Y          inv_1         3 -> 4    8.84 -> 16.38    14.38 -> 26.47      115.4   0.189 -> 0.334   0.750
    metal_offset_id_n          spare_01_nand2_b/Y     nand2_2       - -> 1       - -> 2.45         - -> 7.51       184.0       - -> 0.116   0.750
    net9073                    load_slew9868/X        buf_2         1 -> 1   17.44 -> 38.75    19.96 -> 43.34      198.7   0.170 -> 0.341   0.750
    metal_read_bit_0           spare_01_a21oi/Y       a21oi_2       - -> 1       - -> 5.96         - -> 10.57       77.8       - -> 0.256   0.750
    metal_read_bit_0_n         spare_01_inv_b/Y       inv_2         - -> 1       - -> 20.18        - -> 22.70      209.7       - -> 0.172   0.750
    PASS loads: 18 touched nets within their slew and capacitance limits, worst slew 0.468 ns on eco_net_33063

Route
-----

The edit stage destroyed the wires of the 18 touched nets: 9 existing nets that gain or lose a pin,
the 8 new nets and the tie net. The route stage made the other 33,164 nets special for the route,
with a copy of their 588,455 wire shapes as special wiring, and covered the 4,827 met3 and met4
wires of the 748 upper clock nets with obstructions 0.3 um wider on each side. The router's own
report lists 6,217 violations, all between held shapes: held clock wires against the obstructions
over them, and four spacing entries between held signal wires (_02960_ on met4 and
g_lane[2].u_lane.u_packer.word[2] on met3), which release 1.3 had routed clean and the rule check
below finds clean again once the wires are ordinary. None is on a touched net. Once the held wires were given back and the copies and obstructions dropped,
the router's rule check of the whole layout found 0 violations, and the antenna check 0. The clock
layer report passed: 748 of 748 upper clock nets on met3 and met4 at double width, none closer than
twice the minimum spacing to another net.

A first route that made the held nets special without setting their own wires aside counted 289,449
violations, almost all cuts that the copy laid over the same net's own vias. The stage now sets the
wires aside and gives them back after the route.

A comparison of the two final DEFs found the components, pins, special nets, vias, non-default rules
and blockages identical and only the 18 touched nets' entries different. Sign-off counts 18 nets
rerouted. The route stage takes 11 s.

Mask change report
------------------

``build/ric_metal/reports/mask_changes.rpt``:

::

    layer            layer/datatype   old shapes   new shapes  differing  class
    mcon.drawing     67/44               7513783      7513791         46  metal
    met1.drawing     68/20               5318931      5318960         85  metal
    via.drawing      68/44               1617868      1617897        111  metal
    met2.drawing     69/20               3433836      3433936        105  metal
    via2.drawing     69/44                163230       163261         81  metal
    met3.drawing     70/20                387867       387919         52  metal
    via3.drawing     70/44                141232       141238         24  metal
    met4.drawing     71/20                100705       100720         12  metal
    PASS mask changes: 8 metal and via layers differ, no base layer

li1 (67/20), via4 (71/44), met5 (72/20) and the other 41 layers are unchanged.

Results
-------

=========================================  ================  ================
Figure                                     Release 1.3       Release 1.4
=========================================  ================  ================
Sign-off                                   PASS (30)         PASS (30)
Setup slack, slow corner                   +0.698 ns         +0.698 ns
Hold slack, ff_n40C_1v95                   +0.146 ns         +0.146 ns
clk insertion, slow corner                 3.294 ns          3.294 ns
clk skew, slow and fast corner             0.409, 0.118 ns   0.409, 0.118 ns
pclk insertion and skew, slow corner       0.927, 0.051 ns   0.928, 0.051 ns
Clock-pin slew, typical                    137 ps            137 ps
Power                                      94.688 mW         94.689 mW
Static drop                                0.345%            0.345%
Placed cells                               33,725            33,725
Cells added, removed, resized, moved                         0, 0, 0, 0
Nets rerouted                                                18
=========================================  ================  ================

Hold moved by 0.1 ps and the pclk insertion by 1 ps. The changed pclk paths, from
``reports/metal_timing.tsv`` (flow extraction, the SDC of the flow):

============================  ================  ================
Register                      Setup, ss         Hold, ff
============================  ================  ================
u_regs.pslverr                +7.894 ns         +0.340 ns
u_regs.prdata[0]              +7.062 ns         +0.351 ns
============================  ================  ================

No hold repair was needed, and no spare dlygate4sd3_1 or buf_4 was used. Sign-off's mutants check on
the RTL with both patches gave 29 of 30 and 18 of 20, with the survivors that release 1.0 answers
(14, 90, and 109, which is release 1.0's 108 on the same line of the packer). The project's checks on
the layout passed: supply feed points, floorplan, scan shift through the 8 chains, X check, clock
reports at both corners, clock layer report, equivalence with the used spares and their tie cell
kept, clock gate rules and the spare check with the change list, in the working tree between
35da4d5 and 3dd5ea9; the mask change report, added at 7917a86, passed there on the same GDS.

Not checked
-----------

- The mask change report compares merged polygons alone. Text labels are not compared, and the
  report does not judge whether the changed metal meets the density rules, which no check here does.
- The spare report still counts 6,936 untestable stuck-at faults, two per signal pin of every spare,
  the eight used spares' pins included.
- The equivalence test of R25 plants the xor2 with an input on HI, since the a21oi that the change
  list would have used for it is in use. With that input moved to LO the layout job ends undecided
  (unmatched registers), with the xor2 among the suspects, rather than with a counterexample.
- The edit and route stages compare cell places, masters and the cell count with the start, not
  every cell's name; sign-off's frozen and goals checks cover that.
- The timing of the changed paths rests on the flow's extraction and sign-off's timing at three
  corners. No gate-level simulation with delays was run.
- As in earlier releases: the SRAMs' timing, power and drop rest on a typical-only view and are
  estimates, scan capture is not proved, and the double spacing of clock nets is measured only by
  the project's own report.
