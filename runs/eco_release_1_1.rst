Release 1.1 ECO
===============

The ECO of release 1.1 adds the INT_RATE register to release 1.0's final database (specification,
Release 1.1 ECO). The figures below come from the clean clone of 2979898 in which the ECO's figures were recorded with
``--record``. The ECO stages gave the same final DEF, byte for byte, in the working tree and in that
clone, and the release run of release 1.1 gave the same value for every recorded figure (run record
Release 1.1).

The patch
---------

The patched RTL was synthesized with release 1.0's script into 25,491 cells, against 25,303 for
release 1.0. Of the 362 register inputs of u_regs and u_cdc, 141 have another structure in the new
netlist, and the solver found six of them changed. With the four new flops that gives ten registers.

=====================================================  ======================================================
Register                                               Change
=====================================================  ======================================================
u_regs.rate_shift[3:0]                                 new, sdfrtp_1, reset by presetn
u_regs.prdata[3:0]                                     D: ID is 0x52494302, and offset 0x028 reads SHIFT
u_regs.pslverr                                         D: offset 0x028 is mapped
u_cdc.captured_packets_changed                         D: the flag is taken only if a bit at or above SHIFT
                                                       changes
=====================================================  ======================================================

=============================================  ===========  ==================================================
Cells                                          Count        Where they come from
=============================================  ===========  ==================================================
copied from the new cones                      129          134 cells of the new netlist, 5 of them already held
                                                            by the layout
new flops                                      4            rate_shift, as scan flops
swept                                          19           release 1.0's cones of the six changed inputs
repair buffers                                 93           slew and capacitance of the new nets, after routing
decap and fill deleted in the window           5,269        55,744 um\ :sup:`2`; the finish stage fills again
=============================================  ===========  ==================================================

The window is 248.64 to 1019.58 um in x and 10.88 to 161.44 um in y. The new flops joined chain 7
ahead of u_cdc.status_captured, u_regs.prdata[7], u_regs.prdata[5] and u_regs.prdata[6], 2.7 to
4.6 um from them, and took their clock leaves (clknet_leaf_3, 4 and 5 of pclk). Chain 7 holds 141
flops. The route stage routed 274 nets again, the repair stage 186, and the router's layer jumpers
took care of antennas on 7 nets in the route and 3 in the repair. The clock layer report found no
spacing fault after the route, so the clock spacing stage moved nothing.

Exceptions
----------

Sign-off's frozen check compares every start cell's place and master, and every sink of the clock
trees, with release 1.0's final DEF. Its exceptions are generated from the stage reports
(``signoff/ric_eco.frozen.toml``).

=======================================  ==========================================================
Cells                                    Reason
=======================================  ==========================================================
u_regs.rate_shift[0] to [3]              new flops, and so new sinks of the pclk tree (clock_tree)
_33675_, _33676_, _33680_, _33682_,      removed start cells (placement) of u_regs.prdata[0]'s
_33683_, _33684_, remap8158,             release 1.0 cone, which only that input read
rebuffer688
_33686_, _33687_, _33689_, _33690_       the same, of u_regs.prdata[1]
_33693_, _33694_                         the same, of u_regs.prdata[2]
_33695_, _33696_                         the same, of u_regs.prdata[3]
_20773_, _39461_                         the same, of u_regs.pslverr
_36124_                                  the same, of u_cdc.captured_packets_changed
=======================================  ==========================================================

The list is complete because the check passes with it: every other start cell kept its place and
master, and no other sink joined a tree. The copied cells and repair buffers are new cells that are
not flops, which neither the placement nor the clock tree comparison counts. No start cell was
resized (cells_resized 0): the repair held every start cell. ``make eco-check-frozen`` holds the
committed table to the reports, and ``make test-eco-frozen-check`` sees it reject a table without
_33675_.

Results
-------

Figures of the release run of release 1.0 (run record Release 1.0) and of the ECO's record run,
timing at ss_100C_1v60 with OCV and aging for setup and at every corner for hold.

=============================================  =====================  =====================
Figure                                         Release 1.0            ECO
=============================================  =====================  =====================
setup slack                                    +0.798 ns              +0.798 ns
hold slack, ff_n40C_1v95                       +0.119 ns              +0.111 ns
clk insertion, slow corner                     3.237 ns               3.237 ns
clk skew, slow and fast corner                 0.379, 0.101 ns        0.379, 0.101 ns
pclk insertion and skew, slow corner           0.912, 0.009 ns        0.925, 0.015 ns
static IR drop                                 0.348%                 0.348% (VSS)
power, workload                                98.209 mW              98.224 mW
DRC, LVS, antennas                             clean                  clean
placed cells                                   32,331                 32,538
cell area                                      353,119 um\ :sup:`2`   354,404 um\ :sup:`2`
wire length                                    1,513,680 um           1,543,532 um
=============================================  =====================  =====================

The frozen figures were cells_added 226, cells_removed 19, cells_resized 0, cells_moved 0 and
nets_rerouted 464, against the bounds 276, 47, 0 and 548. The setup path that limits the period is
release 1.0's, in the input stage, which the ECO does not touch. Hold at ff_n40C_1v95 lost 8 ps:
the closest check is now the removal of the new flops u_regs.rate_shift[1] and [2], whose RESET_B
the cone copy took straight from the output of the presetn synchronizer's test multiplexer
(_33685_), 0.111 ns.

From the sign-off report of the ECO's record run in a clean clone of 2979898 (the whole list is in
``runs/excerpts/eco_record_2979898.txt``)::

   PASS  equiv        6 of 6 items passed, 39 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        45 of 45 items passed, 153 s
   PASS  frozen       6 of 6 items passed, 230 s
   PASS  antenna      1 of 1 items passed, 230 s
   PASS  rtl          6 of 6 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 336 s
   PASS  ir           2 of 2 items passed, 413 s
   PASS  lvs          11 of 11 items passed, 788 s
   PASS  drc          3 of 3 items passed, 1615 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS ric_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Earlier attempts
----------------

The first layout of the ECO copied the cones without any repair. Sign-off's partial run passed
frozen, equiv, slack, clocks, placement, routing and antennas, but failed electrical: 389 pins over
the 0.75 ns slew limit at ss_100C_1v60, worst eco__36456_/A at 2.272 ns, and 8 pins over their
capacitance limit, worst eco__36417_/Y at 54.73 fF. The copied cells come at the sizes that
synthesis chose without wires, and their nets cross the window, since the registers that they read
(status_packets, bus_packets, the prdata flops) stand spread over 770 um of the south strip.

Repairing the new nets on placement estimates, before routing, mended the limits but made the
detailed router route 17,089 of the 33,032 nets again (against 185 without it), raised the wire
length by about 100,000 um and took the flow's own setup figure from 0.555 to 0.363 ns. The cause
was not found. Repairing after the route, on extracted parasitics with every start cell and every
net without a new cell held, added 93 buffers and sized 11 new cells, routed 186 nets again, and left
electrical clean with setup unchanged. That is the repair stage as built.

Checks of the project's own
---------------------------

``make eco-checks`` passed on this layout: the frozen table against the reports, the supply feed
points, the floorplan check (outline, macros, keep-outs, pin sides, routing layers, and all eight
chains from scan_in to scan_out, 5,924 flops), the scan shift of 256 bits through every chain, the X
check of the patched RTL with INT_RATE read after reset, the clock reports at both corners, the
clock layer report (727 upper clock nets at double width and spacing), the equivalence of the final
netlist with the patched RTL through its synthesized netlist, and the clock gate rules on the
workload and backpressure runs of the patched RTL. ``make test-eco-cones`` sees the cone search
report u_regs.ctrl_interval[5] when two inputs of its D-pin gate are swapped in the new netlist.

Not checked
-----------

The SRAM figures rest on typical-only views and are estimates, as in release 1.0. Metal fill and
density rules, and scan capture, were not checked. The double spacing of the clock nets is measured
only by the project's clock layer report. The scope of the cone search (u_regs and u_cdc) rests on
the argument in the specification, not on a proof; the equivalence checks of the whole final
netlist against the patched RTL are what show the patch complete. The clock gate rules did not run
the registers run, whose ID check belongs to release 1.0's bench.
