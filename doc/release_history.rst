Release history
===============

``ric`` was first released as the signed-off layout of its frozen RTL, release 1.0. Every later
release is an ECO on the final database of the release before, with its own sign-off configuration
and the same limits. The scripts of the earlier releases stay as released, so the latest checkout
still builds every release.

Each release's table gives its figures against the limits. Sign-off timing is at ss_100C_1v60 with
5% OCV and the 4% aging derate for setup, and at every corner for hold, with the SRAMs' typical-only
view derated by 10% (their figures are estimates). Clock insertion and skew come from the project's
clock report, the double width and spacing of the clock nets from its clock layer report, and the
clock-pin slew from sign-off's clocks check.

Release 1.0
-----------

Release 1.0 is commit ``bc5ce9e``: the signed-off layout of the RTL frozen at ``8f77f61``, in the
outline fixed at RTL freeze, with the views for chip integration. In a fresh clone of that commit,
beside the locked limits and with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
gave ``SIGNOFF PASS`` with nothing open, every project check passed, and ``make handoff`` wrote
every view and read each one back. ``.ci/run`` passed in another fresh clone, of ``4a899ff``, which
adds the release record to it. The run, the digests of the views and what it did not check are in
the run record Release 1.0.

Results
~~~~~~~

Release 1.0's figures come from its release run at ``bc5ce9e``, which equal those of the sign-off
run of ``577be7e`` that moved the outline (run record Fixed outline at the origin).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.0
   * - Core clock setup, slow corner, OCV and aging
     - 12.5 ns
     - +0.798 ns
   * - Hold and removal at every corner (4% early clock derate at ff)
     - 0
     - +0.119 ns at ff_n40C_1v95
   * - APB clock, scan shift at 20 MHz
     - 25 ns, 50 ns
     - met in both modes
   * - Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%)
     - as listed
     - sign-off sdc and slack pass
   * - Max transition, data and clock
     - 0.75 ns, 0.5 ns
     - no violation
   * - Clock-pin slew, typical corner (sign-off)
     - 150 ps
     - 96 ps
   * - clk insertion delay, slow corner
     - 3.5 ns
     - 3.237 ns
   * - clk skew, slow and fast corner
     - 0.6 ns; release 1.2 slow at most 0.479 ns
     - 0.379 ns, 0.101 ns
   * - pclk insertion and skew, slow corner
     - (reported)
     - 0.912 ns, 0.009 ns
   * - Clock nets above the leaves on met3/met4, double width and spacing
     - every net
     - 727 of 727
   * - Static IR drop per rail, 5 mW per SRAM
     - 2%
     - 0.348%
   * - Power, sustained workload (SRAMs at Liberty power plus 5 mW each)
     - releases 1.2 to 1.4: at most 95.0 mW
     - 98.209 mW
   * - Starting utilization, aspect
     - 46%, 1.6:1
     - 45.97%, 1.601:1
   * - Die, fixed at RTL freeze
     - at most 4,960,000 um2
     - 2811.98 x 1762.56 um, 4,956,283 um2
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - Sustained coding rate, worst-case workload
     - 16 MS/s
     - 19.64 MS/s
   * - Coverage, lines and branches
     - 90%
     - 100%, 100%
   * - Mutants, all and control
     - 26/30, 14/20
     - 29/30, 18/20
   * - Placed cells
     - at most 66,000 (about 33,000 estimated)
     - 32,331
   * - Cell area
     - (reported)
     - 353,119 um2

Sign-off's mutants check lists three survivors, which its bench cannot catch because it may only use
the ports. The project answers them beside it. The clock gate rule runs (``make check-gates``) catch
a lane's gate held open (14), and proofs show that 90 and 108 change neither the lane's gate enable
nor any port of the packer (``make check-lane-gate``, ``make check-packer-queue``). The run record
Answers to the mutant survivors gives each answer with its bad input and what it assumes.

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make gds`` builds release 1.0's layout to GDS in ``build/ric/``, and ``make report-clock`` writes
its clock report. ``make handoff`` writes release 1.0's views for chip integration (GDS, LEF, Liberty
for three corners, netlists, SPEF, SDC, the timing reports of the final layout under the derates and
the clock layer report) to ``build/ric/handoff/`` and reads each one back.

Two of the lanes of ``make ci`` test release 1.0. One checks the generated tables, runs the
reference model's tests and the unit tests of the RTL's modules, runs the clock gate rules and the
lane gate and packer queue proofs, and sees the packetizer's region assertion fire on a short region.
Another takes the flow through placement with the floorplan check, proves the placed netlist equal
to the RTL, runs the early sign-off on the placed layout, and runs the scan shift and X checks, each
with its bad-input test. A third lane begins with ``signoff run signoff/ric.toml --only
lock,design,bench,coverage,mutants``.

Release 1.1
-----------

Release 1.1 is commit ``d0f95ea``. It adds the INT_RATE register at 0x028. INT_STATUS.PACKET is set
once every 2^SHIFT packets instead of at every status transfer that sees PACKETS change, and ID reads
0x52494302 (interface, Registers and Packet interrupt rate). With INT_RATE at its reset value 0 the
interrupt behaves as in release 1.0.

It is a functional ECO on release 1.0's final database (specification, Release 1.1 ECO). Release
1.0's RTL, testbench, model and scripts stay as released, so ``make gds`` still builds release 1.0,
and release 1.1's RTL, model and testbench changes are the patches in ``eco/``, which make applies to
a copy of the tree under ``build/eco``. The ECO has its own sign-off configuration,
``signoff/ric_eco.toml``, with the same limits, a frozen table of the start cells it may remove or
add to a clock tree, and its own goals. Nothing changes at the pins, and the outline, pins and
abstract are release 1.0's. The integration notes (section Release 1.1) say what changes for the
chip: the register map, the netlists, parasitics and timing views. In the layout, the ECO stands in
a window along the south edge, 249 to 1,020 um in x and 11 to 161 um in y.

In a fresh clone of ``d0f95ea`` with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
built both layouts and gave ``SIGNOFF PASS`` on both configurations with nothing open, every project
check passed on both layouts, and ``make handoff`` wrote the views of both releases and read each
one back. ``.ci/run`` passed in another fresh clone of ``d0f95ea``. The release run, the digests of
both releases' views and what it did not check are in the run record Release 1.1, and the ECO itself
in the run record Release 1.1 ECO.

Results
~~~~~~~

Release 1.1's figures come from the release run at ``d0f95ea`` (run record Release 1.1), which equal
those that the ECO configuration's record run wrote at ``2979898`` (run record Release 1.1 ECO).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - Core clock setup, slow corner, OCV and aging
     - 12.5 ns
     - +0.798 ns
   * - Hold and removal at every corner (4% early clock derate at ff)
     - 0
     - +0.111 ns at ff_n40C_1v95
   * - APB clock, scan shift at 20 MHz
     - 25 ns, 50 ns
     - met in both modes
   * - Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%)
     - as listed
     - the same
   * - Max transition, data and clock
     - 0.75 ns, 0.5 ns
     - no violation
   * - Clock-pin slew, typical corner (sign-off)
     - 150 ps
     - 96 ps
   * - clk insertion delay, slow corner
     - 3.5 ns
     - 3.237 ns
   * - clk skew, slow and fast corner
     - 0.6 ns; release 1.2 slow at most 0.479 ns
     - 0.379 ns, 0.101 ns
   * - pclk insertion and skew, slow corner
     - (reported)
     - 0.925 ns, 0.015 ns
   * - Clock nets above the leaves on met3/met4, double width and spacing
     - every net
     - 727 of 727
   * - Static IR drop per rail, 5 mW per SRAM
     - 2%
     - 0.348%
   * - Power, sustained workload (SRAMs at Liberty power plus 5 mW each)
     - releases 1.2 to 1.4: at most 95.0 mW
     - 98.224 mW
   * - Starting utilization, aspect
     - 46%, 1.6:1
     - unchanged
   * - Die, fixed at RTL freeze
     - at most 4,960,000 um2
     - unchanged
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - Sustained coding rate, worst-case workload
     - 16 MS/s
     - 19.64 MS/s
   * - Coverage, lines and branches
     - 90%
     - 100%, 100% (patched RTL)
   * - Mutants, all and control
     - 26/30, 14/20
     - 29/30, 18/20 (patched RTL)
   * - Placed cells
     - at most 66,000 (about 33,000 estimated)
     - 32,538
   * - Cell area
     - (reported)
     - 354,404 um2
   * - Release 1.1 ECO: cells added, removed, resized, moved
     - 276, 47, 0, 0
     - 226, 19, 0, 0
   * - Release 1.1 ECO: nets rerouted
     - 548
     - 464

Release 1.1's ECO goals are derived in the specification (Release 1.1 ECO) from the size of the
patch. Its cells are 129 cells copied from the new netlist's cones of six changed register inputs,
four new scan flops (SHIFT) joined to scan chain 7 and to the nearest pclk leaves, 93 buffers of the
repair after routing, and 19 cells of release 1.0's old cones swept. 5,269 decap and fill cells were
deleted in the window to make room, and the finish stage fills again. Hold lost 8 ps, and the closest
check is now the removal of the new flops at the presetn synchronizer's output.

The same three mutants survive on the patched RTL, which releases 1.1 and 1.2 share. Sign-off's draw
holds no mutant on the new INT_RATE logic, whose runs are instead seen to fail on two wrong versions
of it (``make test-int-rate-runs``).

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make eco-gds`` builds release 1.0's layout and then runs the ECO stages of release 1.1 on its final
database into ``build/ric_eco/``, a database a stage. ``make eco-tree`` alone applies the patches.
``make eco-report-clock`` writes the clock report, ``make signoff`` runs the project's checks on the
ECO's layout with ``make eco-checks``, and ``make handoff`` writes release 1.1's views to
``build/ric_eco/handoff/``.

The ECO's bad-input tests are the following:

- ``make test-eco-cones``: the cone search finds a planted change.
- ``make test-eco-frozen-check``: the frozen table check rejects a table without one of its cells.
- ``make test-int-rate-runs``: the int_rate run fails on two wrong versions of the patched RTL.

In ``make ci``, the third lane applies the release 1.1 patches after release 1.0's checks and runs
the patched model's tests, ``signoff run signoff/ric_eco.toml --only lock,design,bench`` and ``make
test-int-rate-runs``.

Left out by the checks
~~~~~~~~~~~~~~~~~~~~~~

The scope of the cone search (u_regs and u_cdc only) rests on an argument in the specification, not
a proof, and the equivalence checks of the whole final netlist against the patched RTL are what show
the patch complete. The clock gate rules run on the patched RTL leave out the registers run. ``make
test-eco-cones`` and ``make test-eco-frozen-check`` need a routed layout and are not in CI. Why the
first ECO attempt routed half the nets again has since been found: a legalization under the tie
cells' padding with the start cells unlocked (run record Release 1.2 power ECO, Incremental route).

Release 1.2
-----------

Release 1.2 is commit ``ffaf264``. It lowers the power on the sustained workload from release 1.1's
98.224 mW to 94.686 mW by resizing release 1.1's clock network in place. 318 leaf buffers go from
clkbuf_16 or clkbuf_8 to clkbuf_8 or clkbuf_4, all 274 clock gate copies from sdlclkp_4 to
sdlclkp_1 and 29 group buffers to clkbuf_8 or clkbuf_4, each at its own lower-left corner, with 21
balancing pads and 78 hold buffers added (specification, Release 1.2 power ECO). Function,
registers, ports and pins are release 1.1's, and ID stays 0x52494302.

It is an ECO on release 1.1's final database. The scripts of releases 1.0 and 1.1 stay as they are,
so ``make gds`` and ``make eco-gds`` still build them, and the power ECO's stages write
``build/ric_power/``. Its sign-off configuration, ``signoff/ric_power.toml``, has the same limits, a
frozen table that keeps logic, pins, pin order, outline and placement with the six cells that the
clock spacing stage moved as exceptions, and its own goals. The integration notes (section Release
1.2) say what changes for the chip: power, the netlists, parasitics, Liberty and timing views.

In a fresh clone of ``ffaf264`` with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
built the three layouts and gave ``SIGNOFF PASS`` on the three configurations with nothing open,
every project check passed on the three layouts, and ``make handoff`` wrote the views of the three
releases and read each one back. The views of releases 1.0 and 1.1 equal their recorded digests but
for the GDS and the clock layer report. ``.ci/run`` passed in another fresh clone of ``ffaf264``.
The release run, the digests of release 1.2's views and what it did not check are in the run record
Release 1.2. The power ECO itself is in the run record Release 1.2 power ECO.

Results
~~~~~~~

Release 1.2's figures come from the power ECO configuration's record run at ``6497428`` (run record
Release 1.2 power ECO), which the release run at ``ffaf264`` (run record Release 1.2) held within the
record check's 2%, on the same final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.2
   * - Core clock setup, slow corner, OCV and aging
     - 12.5 ns
     - +0.698 ns
   * - Hold and removal at every corner (4% early clock derate at ff)
     - 0
     - +0.146 ns at ff_n40C_1v95
   * - APB clock, scan shift at 20 MHz
     - 25 ns, 50 ns
     - met in both modes
   * - Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%)
     - as listed
     - the same
   * - Max transition, data and clock
     - 0.75 ns, 0.5 ns
     - no violation
   * - Clock-pin slew, typical corner (sign-off)
     - 150 ps
     - 137 ps
   * - clk insertion delay, slow corner
     - 3.5 ns
     - 3.293 ns
   * - clk skew, slow and fast corner
     - 0.6 ns; release 1.2 slow at most 0.479 ns
     - 0.409 ns, 0.118 ns
   * - pclk insertion and skew, slow corner
     - (reported)
     - 0.927 ns, 0.051 ns
   * - Clock nets above the leaves on met3/met4, double width and spacing
     - every net
     - 748 of 748
   * - Static IR drop per rail, 5 mW per SRAM
     - 2%
     - 0.345%
   * - Power, sustained workload (SRAMs at Liberty power plus 5 mW each)
     - releases 1.2 to 1.4: at most 95.0 mW
     - 94.686 mW
   * - Starting utilization, aspect
     - 46%, 1.6:1
     - unchanged
   * - Die, fixed at RTL freeze
     - at most 4,960,000 um2
     - unchanged
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - Sustained coding rate, worst-case workload
     - 16 MS/s
     - 19.64 MS/s
   * - Coverage, lines and branches
     - 90%
     - 100%, 100% (patched RTL)
   * - Mutants, all and control
     - 26/30, 14/20
     - 29/30, 18/20 (patched RTL)
   * - Placed cells
     - at most 66,000 (about 33,000 estimated)
     - 32,637
   * - Cell area
     - (reported)
     - 349,291 um2
   * - Release 1.2 ECO: cells added, removed, resized, moved
     - 621, 0, 621, 6
     - 99, 0, 621, 6
   * - Release 1.2 ECO: nets rerouted
     - 4,354
     - 1,395

Release 1.2's goals are derived in the specification (Release 1.2 power ECO) from the candidate list,
and the same section gives the estimate and the derivation of the frozen table. The clock network's
share fell from 16.43 to 12.88 mW. 318 leaf buffers, the 274 gate copies and 29 group buffers took
smaller sizes, 21 balancing pads and 78 hold buffers were added, and the clock spacing stage moved
six cells beside spacing faults of the rerouted clock nets. Setup lost 0.10 ns to the slower leaves,
and the estimate made from the list before any change (94.658 mW) was 0.03 mW from sign-off's
reading of the result.

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make power-gds`` runs the power ECO's stages of release 1.2 on release 1.1's final database into
``build/ric_power/``. ``make power-list`` writes the candidate list, and ``make power-estimate``
prices it with the activity of release 1.1's sign-off workload. ``make power-report-clock`` writes
the clock report, ``make signoff`` runs the project's checks on the ECO's layout with ``make
power-checks``, and ``make handoff`` writes release 1.2's views to ``build/ric_power/handoff/``.

The power ECO's bad-input tests are the following:

- ``make test-power-frozen-check``: the frozen table check rejects a table without one of its cells.
- ``make test-power-places-check``: the power ECO's route stage stops when an unlocked legalization
  has moved start cells.

In ``make ci``, the third lane also runs the lock and design checks of ``signoff/ric_power.toml``.

Left out by the checks
~~~~~~~~~~~~~~~~~~~~~~

The data cells were not resized, since the list's data step offers only 0.18 mW for 5,416 cells and
10,028 nets (specification, Release 1.2 power ECO), against the plan's 0.3 mW. The power estimate
(``make power-estimate``) reads the activity of release 1.1's sign-off workload and needs that run's
folder. ``make test-power-frozen-check`` and ``make test-power-places-check`` need a routed layout
and are not in CI.

Release 1.3
-----------

Release 1.3 is commit ``1386478``. It adds 68 clusters of spare cells to the base layers of release
1.2's layout, so that a later fault can be fixed in metal and vias alone (specification, Release 1.3
spare ECO). Each cluster holds two inv_2, two nand2_2, two nor2_2, an a21oi_2, an o21ai_2, a mux2_2,
an xor2_2, a buf_4, a dlygate4sd3_1, two sdfrtp_1, a clkbuf_4 to clock them and a conb_1 whose LO
ties every spare input, clock and reset included. 64 clusters sit at the free room nearest the logic
centroids of 64 equal regions of release 1.2's placed logic, and four more were added so that every
register lies within 200 um of a cluster with a usable leaf input of its own clock. The specification
gives the clusters, regions, reach, clock sources and goals. Function, registers, ports, pins and the
abstract are release 1.2's, and ID stays 0x52494302.

.. figure:: img/spares.png

   Release 1.3's layout with each of its 68 clusters of spare cells ringed (``make spare-picture-routed``).

It is an ECO on release 1.2's final database. The scripts of releases 1.0 to 1.2 stay as they are,
and the spare ECO's stages write ``build/ric_spare/``. Its sign-off configuration,
``signoff/ric_spare.toml``, has the same limits, a frozen table that keeps logic, pins, pin order,
outline, placement and the clock tree with the spares (``spare_*``) as exceptions, and its own goals.
The integration notes (section Release 1.3) say what changes for the chip and how the spare report,
a new hand-off view, serves a later metal-only change.

In a fresh clone of ``1386478`` with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
built the four layouts and gave ``SIGNOFF PASS`` on the four configurations with nothing open, every
project check passed on the four layouts, and ``make handoff`` wrote the views of the four releases
and read each one back. The views of releases 1.0 to 1.2 equal their recorded digests but for the GDS
and the clock layer report, and release 1.3's abstract is release 1.2's byte for byte. ``.ci/run``
passed in fresh clones of ``1386478`` and of ``5aeef4b``. The commits after ``1386478`` split CI into
three lanes (``5aeef4b``), hand CHECK_STAGE to the layout tool in the floorplan checks of releases 1.1
and 1.2 (``d3f2455``, which leaves their results unchanged), and change documents. The release run is
in the run record Release 1.3, and the spare ECO itself in the run record Release 1.3 spare ECO.

Results
~~~~~~~

Release 1.3's figures come from the spare ECO configuration's record run at ``49a43a2`` (run record
Release 1.3 spare ECO), which the release run at ``1386478`` (run record Release 1.3) held within the
record check's 2%, on the same final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.3
   * - Core clock setup, slow corner, OCV and aging
     - 12.5 ns
     - +0.698 ns
   * - Hold and removal at every corner (4% early clock derate at ff)
     - 0
     - +0.146 ns at ff_n40C_1v95
   * - APB clock, scan shift at 20 MHz
     - 25 ns, 50 ns
     - met in both modes
   * - Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%)
     - as listed
     - the same
   * - Max transition, data and clock
     - 0.75 ns, 0.5 ns
     - no violation
   * - Clock-pin slew, typical corner (sign-off)
     - 150 ps
     - 137 ps
   * - clk insertion delay, slow corner
     - 3.5 ns
     - 3.294 ns
   * - clk skew, slow and fast corner
     - 0.6 ns; release 1.2 slow at most 0.479 ns
     - 0.409 ns, 0.118 ns
   * - pclk insertion and skew, slow corner
     - (reported)
     - 0.927 ns, 0.051 ns
   * - Clock nets above the leaves on met3/met4, double width and spacing
     - every net
     - 748 of 748
   * - Static IR drop per rail, 5 mW per SRAM
     - 2%
     - 0.345%
   * - Power, sustained workload (SRAMs at Liberty power plus 5 mW each)
     - releases 1.2 to 1.4: at most 95.0 mW
     - 94.688 mW
   * - Starting utilization, aspect
     - 46%, 1.6:1
     - unchanged
   * - Die, fixed at RTL freeze
     - at most 4,960,000 um2
     - unchanged
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - Sustained coding rate, worst-case workload
     - 16 MS/s
     - 19.64 MS/s
   * - Coverage, lines and branches
     - 90%
     - 100%, 100% (patched RTL)
   * - Mutants, all and control
     - 26/30, 14/20
     - 29/30, 18/20 (patched RTL)
   * - Placed cells
     - at most 66,000 (about 33,000 estimated)
     - 33,725
   * - Cell area
     - (reported)
     - 360,777 um2
   * - Release 1.3 ECO: cells added, removed, resized, moved
     - exactly 1,088; 0, 0, 0
     - 1,088, 0, 0, 0
   * - Release 1.3 ECO: nets rerouted
     - 340
     - 157
   * - Release 1.3: setup, hold, clk insertion and skew against release 1.2
     - within 20 ps
     - 0, 0, +1, 0 ps
   * - Spares: clusters, cells, share of release 1.2's cell area
     - (reported)
     - 68, 1,088, 3.3%
   * - Spares: every register within reach of a cluster with a usable leaf input of its clock
     - 200 um
     - farthest register 198.3 um; every need met within 193.8 um

Release 1.3's goals are derived in the specification (Release 1.3 spare ECO) from the clusters. The
plan stage split release 1.2's 30,217 placed logic cells into 64 regions by bisection and put each
cluster in a window of four rows at the free room nearest its region's centroid, preferring windows
with the region's clock sources near. The place stage deleted 1,104 decap and 68 fill cells under the
planned cells, and the legalizer, with every start cell locked, moved no spare from its planned
place. Only the 68 tie nets were routed. The router moved 89 neighbours' wires aside, and the spacing
stage found no fault. Timing, insertion and skew equal release 1.2's within a picosecond, and power
rose by the spares' leakage, 3 uW. The spare report lists, for each cluster, the nearest leaf input
of every clock that it needs. There are 118 needs, all within 193.8 um and with 30 to 124 ps of slew
room at the typical corner.

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make spare-gds`` runs the spare ECO's stages of release 1.3 on release 1.2's final database into
``build/ric_spare/``. ``make spare-plan`` writes the regions, clusters and windows, and ``make
spare-report`` the spare report on the final layout. ``make spare-report-clock`` writes the clock
report, ``make signoff`` runs the project's checks on the ECO's layout with ``make spare-checks``, and
``make handoff`` writes release 1.3's views, the spare report among them, to
``build/ric_spare/handoff/``.

The spares' bad-input tests are ``make spare-tests``. In them, the spare frozen table check rejects a
table without ``spare_*``, the spare check a floating spare input and a deleted cluster, the
floorplan and scan checks a spare flop clocked from a leaf while on no chain, and the equivalence
flow a spare input off its tie net.

In ``make ci``, the third lane also runs the lock and design checks of ``signoff/ric_spare.toml``.
CI was split into three lanes after release 1.3. In three lanes it took 13.7 minutes in a fresh
clone of ``5aeef4b`` with an empty HOME, beside the release run of release 1.3 on the same machine,
and 12.0 minutes at ``9b5c54c`` with the machine otherwise idle. In two lanes, at ``1386478``, it
had taken 20.2 minutes beside the same run, which is why the lanes were split.

Left out by the checks
~~~~~~~~~~~~~~~~~~~~~~

- No spare was put to use in release 1.3, so whether a later metal-only change closes timing with a
  listed clock source rests on its distance and slew room, which leaves out the added wire and
  buffer.
- The untestable fault count (6,936, two per signal pin of every spare) is not from a fault
  simulator.
- For 29 of the 68 clusters the nearest ungated clk leaf input lies beyond 200 um, where the cluster
  serves no ungated register.
- The spare check takes each cluster's needs from the report and proves them and every register's
  service against the DEF, but not the regions, which only the plan stage knows.
- The equivalence tool alone would pass a spare with an input moved onto a live net, and only the
  project's netlist step, which refuses it, guards that case.
- The spares' bad-input tests (``make spare-tests``) need a routed layout and are not in CI.

Release 1.4
-----------

Release 1.4 is commit ``41cff76``. A write to ID, STATUS, PACKETS or FRAMING now writes nothing and
completes with pslverr high instead of low, and ID reads 0x52494303 (interface, Registers). Every
other register and both streams behave as in release 1.3.

It is the block's first metal-only change. Eight spare cells of release 1.3's cluster 01 are wired
into the register file in metal and vias alone, so release 1.3's base masks serve again
(specification, Release 1.4 metal ECO, which gives the change list, loads, held-wire route, mask
report and goals). The routed picture of release 1.4 shows release 1.3's layout, at a scale that
does not show the wired spares. Its RTL,
model and testbench changes are the patches ``eco/ro_error_*.patch``, which apply after release
1.1's in a tree of their own, and the change list ``eco/metal_changes.tsv`` names every spare used
and every pin whose net changes. Its sign-off configuration, ``signoff/ric_metal.toml``, has the same
limits, a frozen table that keeps pins, pin order, outline, placement, base layers, the clock tree
and met5 and via4 with no exception, and goals of no cell added, removed, resized or moved, at most
18 nets rerouted and at most 95.0 mW. The integration notes (section Release 1.4) list the eight
masks that change, from the mask change report, a new hand-off view beside the rewritten spare
report. The abstract is release 1.3's byte for byte.

In a fresh clone of ``f3bb0e2`` with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release``
built the five layouts and gave ``SIGNOFF PASS`` on the five configurations with nothing open in
97.5 minutes, and every project check on releases 1.0 to 1.3 passed. The hand-off then overwrote
release 1.4's final database through a fault of the Makefile, after sign-off had judged it.
``41cff76`` mends the fault. In the same clone the layout was restored from its route stage, with
the digest that sign-off had recorded, and release 1.4's checks, the hand-off and the bad-input tests
ran again. Every check of release 1.4's layout passed, the hand-off read every view back with the
abstract equal to release 1.3's, and the views of releases 1.0 to 1.3 equal their recorded digests
but for the GDS and the clock layer report. In this first run, release 1.4's own checks, hand-off and
bad-input tests thus ran after a repair of its layout in the same clone, not within that one run.

A second release run, from a fresh clone of ``5378e51`` (``41cff76``'s scripts and sources with the
records added), passed whole without repair. ``make signoff SIGNOFF_FLAGS=--release`` gave ``SIGNOFF
PASS`` on the five configurations and every project check passed in 47.5 minutes, ``make handoff``
read every view back with the same digests but for the GDS and the clock layer report, and the 13
bad-input test targets passed. ``.ci/run`` passed in fresh clones of ``d829bf9`` and ``41cff76``, in
13.0 minutes each. Both release runs and the repair are in the run record Release 1.4, and the metal
ECO itself in the run record Release 1.4 metal ECO.

Results
~~~~~~~

Release 1.4's figures come from the metal ECO configuration's record run at ``3dd5ea9`` (run record
Release 1.4 metal ECO), which the release run at ``f3bb0e2`` (run record Release 1.4) held within the
record check's 2%, on the same final DEF byte for byte. The band against release 1.3 is ``make
metal-check-band`` on the release run's two reports.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4
   * - Core clock setup, slow corner, OCV and aging
     - 12.5 ns
     - +0.698 ns
   * - Hold and removal at every corner (4% early clock derate at ff)
     - 0
     - +0.146 ns at ff_n40C_1v95
   * - APB clock, scan shift at 20 MHz
     - 25 ns, 50 ns
     - met in both modes
   * - Port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns; shift 25%)
     - as listed
     - the same
   * - Max transition, data and clock
     - 0.75 ns, 0.5 ns
     - no violation
   * - Clock-pin slew, typical corner (sign-off)
     - 150 ps
     - 137 ps
   * - clk insertion delay, slow corner
     - 3.5 ns
     - 3.294 ns
   * - clk skew, slow and fast corner
     - 0.6 ns; release 1.2 slow at most 0.479 ns
     - 0.409 ns, 0.118 ns
   * - pclk insertion and skew, slow corner
     - (reported)
     - 0.928 ns, 0.051 ns
   * - Clock nets above the leaves on met3/met4, double width and spacing
     - every net
     - 748 of 748
   * - Static IR drop per rail, 5 mW per SRAM
     - 2%
     - 0.345%
   * - Power, sustained workload (SRAMs at Liberty power plus 5 mW each)
     - releases 1.2 to 1.4: at most 95.0 mW
     - 94.689 mW
   * - Starting utilization, aspect
     - 46%, 1.6:1
     - unchanged
   * - Die, fixed at RTL freeze
     - at most 4,960,000 um2
     - unchanged
   * - DRC, LVS, antennas, router
     - clean
     - clean
   * - Sustained coding rate, worst-case workload
     - 16 MS/s
     - 19.64 MS/s
   * - Coverage, lines and branches
     - 90%
     - 100%, 100% (RTL with both patches)
   * - Mutants, all and control
     - 26/30, 14/20
     - 29/30, 18/20 (RTL with both patches)
   * - Placed cells
     - at most 66,000 (about 33,000 estimated)
     - 33,725
   * - Cell area
     - (reported)
     - 360,777 um2
   * - Spares: clusters, cells, share of release 1.2's cell area
     - (reported)
     - 68, 1,088, 3.3%; 8 in use
   * - Spares: every register within reach of a cluster with a usable leaf input of its clock
     - 200 um
     - farthest register 198.3 um
   * - Release 1.4 ECO: cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Release 1.4 ECO: nets rerouted
     - 18
     - 18
   * - Release 1.4: setup, hold, clk latency and skew against release 1.3
     - within 20 ps
     - 0, -0.1, 0, +0.1 ps
   * - Release 1.4: touched nets' slew and load at the slow corner
     - 0.75 ns; driver's limit
     - worst 0.468 ns (eco_net_33063), every load within its limit
   * - Release 1.4: masks that differ from release 1.3's
     - mcon and up only
     - mcon, met1 to met4, via to via3; li1, via4, met5 and every base layer unchanged

Release 1.4's goals are derived in the specification (Release 1.4 metal ECO) from the change list.
Eight spares of cluster 01, whose centre lies 4 and 9 um (Manhattan) from the two flops whose inputs
change, make the read-only write error and ID bit 0 from the nets of the APB input buffers and three
nets of release 1.3's decode, and 26 pins move. Only the 18 nets that the list touches were routed.
Every other net was held as special wiring for the route, and the 748 upper clock nets' met3 and met4
wires were covered by their extra spacing. The final DEFs of releases 1.3 and 1.4 differ in those 18
nets alone, and the mask change report finds eight metal and via layers changed and no layer below
mcon. A first change list loaded the o2bb2ai_1 before prdata[0] to 0.755 ns at the slow corner, so
the list now moves that gate's input rather than loading its output, and the worst touched net is at
0.468 ns.

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make metal-gds`` runs the metal ECO's stages of release 1.4 on release 1.3's final database into
``build/ric_metal/``. Its steps are the following:

- ``make metal-tree`` applies both patch sets.
- ``make metal-edit`` moves the pins of the change list (``eco/metal_changes.tsv``).
- ``make metal-route`` routes the touched nets with every other wire held and keeps the result only
  when the rule check, the clock layer report and the touched nets' slews and loads pass.
- ``make metal-spare-report`` writes the spare report with the spares in use, and ``make
  metal-mask-report`` the mask change report.

``make metal-report-clock`` writes the clock report and ``make metal-picture-routed`` the routed
picture. Since release 1.4, ``make signoff`` builds the five layouts, runs the sign-off command on the
five configurations three at a time, each with its own output folder, and the project's own checks
on the five layouts beside them (``make metal-checks`` for release 1.4's), and fails if any fails.
``make signoff SIGNOFF_FLAGS=--release`` holds all five to the release bars.
``make handoff`` writes release 1.4's views, the spare report and the mask change report among them,
to ``build/ric_metal/handoff/``, and fails unless release 1.4's abstract equals release 1.3's.

Release 1.4's bad-input tests are the following:

- ``make test-ro-error-runs``: the registers run fails on release 1.3's RTL and two wrong versions
  of release 1.4's.
- ``make test-metal-route-clock``: the route stage stops on a planted wire beside a clock wire.
- ``make test-equivalence-used-spare``: a used spare with an input on the tie cell's HI passes, and
  fails when that input moves to LO.
- ``make test-metal-spare-check``: the spare check rejects a used spare's pin off its listed net and
  an unlisted spare off its tie net.
- ``make test-mask-report``: the mask change report fails an enlarged poly shape and an enlarged diff
  shape.
- ``make test-metal-check-band``: the 20 ps band check rejects a 50 ps shift.

In ``make ci``, a fourth lane applies both patch sets of release 1.4, runs the model's tests,
``signoff run signoff/ric_metal.toml --only lock,design,bench``, and ``make test-ro-error-runs``. CI
took 13.0 minutes in four lanes in a fresh clone of ``d829bf9`` with an empty HOME, beside the first
part of the release run of release 1.4, and 12.4 minutes at ``9ee4692``.

Left out by the checks
~~~~~~~~~~~~~~~~~~~~~~

- The mask change report compares merged polygons, not text labels, and no check judges the changed
  metal's density.
- The spare report still counts the used spares' pins among the 6,936 untestable faults.
- The stage checks compare cell places, masters and the cell count with the start, and sign-off's
  frozen check and goals cover the names.
- In the equivalence test of R25 the planted input moved to LO left the proof undecided (unmatched
  registers) rather than giving a counterexample. Since release 1.5 the equivalence flow runs such a
  job again without the clock gate copies' let-off, and the test ends not equivalent with the xor2
  among the suspects.
- The bad-input tests that need a routed layout (``make test-metal-route-clock``, ``make
  test-equivalence-used-spare``, ``make test-metal-spare-check``, ``make test-mask-report``, ``make
  test-metal-check-band``) are not in CI.

Release 1.5
-----------

Release 1.5 is commit ``74045e5``. It adds INT_STATUS bit 2 ERROR, set by every APB transfer that completes with pslverr high,
and INT_ENABLE bit 2, and changes ID to 0x52494304 (interface, Registers and Bus errors). Its RTL,
reference model and testbench patches (``eco/bus_error_*.patch``) are applied by ``make
error-tree``, and ``make test-bus-error-runs`` runs the registers run on release 1.5's RTL, on
release 1.4's and on two wrong versions. It was first planned in metal and vias alone with the spare
flops of cluster 01, and ``make error-count`` found before any edit that the spares in reach cannot
build it (run record Release 1.5 spare count). It is therefore an all-layer ECO on release 1.4's final
database with release 1.1's method, and it adds a second spare cluster beside the register file
(specification, Release 1.5 ECO). ``make error-gds`` builds it into ``build/ric_error``.

The cone step compares the new netlist with release 1.4's layout netlist and finds four register
inputs changed and two flops new. The stages copy 49 cells named ``err_``, remove 25, free release 1.4's
three ID gates to their tied state, plan room for the new cells and cluster 69 in decap and fill with
the fewest decap sites, join the flops to leaf 4 of pclk, chain 7 and the APB reset, route the 112
touched nets and the 82 held nets that cross a new cell with every other wire held, and buffer the
new nets. The configuration ``signoff/ric_error.toml`` passed every check but the record check in the
working tree at f6664dc, with setup +0.698 ns, hold +0.150 ns, 94.696 mW, 79 cells added, 25
removed, none moved or resized and 239 nets rerouted (run record Release 1.5 ECO). Every project check
passed on its layout, and ``make error-handoff`` wrote its views with release 1.4's abstract.

The release run from a fresh clone of 74045e5, beside the locked limits, gave SIGNOFF PASS on the six
configurations in 61.3 minutes, with every project check on the six layouts and both band checks;
release 1.5's final DEF equals the record run's. ``make handoff`` read the views of the six releases
back, those of releases 1.0 to 1.4 equal their recorded digests but for the GDS and the clock layer
report, and the 25 bad-input test targets passed in the same clone (run record Release 1.5).
``.ci/run`` passed in a fresh clone of 74045e5 with an empty home in 12.6 minutes, with the spare
count's and the fit's bad-input tests in the metal lane.

Weaknesses of release 1.5:

- The two flops stand 44 and 51 um from the mean of their pins, because the register file's rows
  seldom hold a free run of 25 sites. No nearer placement was tried.
- The leaf is chosen by its room on release 1.4's layout with a margin taken from the first trial,
  not by a prediction of the new wire; the timing stage measures the result after the route.
- The crossing rule takes each new cell's whole footprint on met1, wider than the rule of the plan,
  since held met1 wires also shut in li1 pins; it routes 82 and 38 held nets again.
- The pclk arrival table uses the flow's extraction and derates, not sign-off's timing.
- The nets_rerouted bound adds the stages' counts, so a net that two stages route counts twice.
- The fit of a later change in clusters 01 and 69 covers at most five cells a term, lets no two
  terms share a cell, and judges neither reach nor slew.
- The test of the chain list names chain 7, the pclk chain, rather than finding the new flops' chain.
- The equivalence flow's confirmation of a difference rests on the tool's verdict without a
  certificate.
- Bad-input tests that need a routed layout are not in CI.

Release 1.6
-----------

Release 1.6 mends three faults of release 1.5's RTL (specification, Release 1.6). A write of CTRL.ENABLE 0 now applies whole to the first firing that the input stage starts after the core holds it. The packer writes every byte at its place at once and clears carried runs in the background, so a lane codes a firing in at most 1,026 cycles (834 with five lanes) whenever its writes are granted. The core holds its status bus 96 clk cycles after rst_n, so a capture cut by the reset ends before the bus changes, and the first status transfer after a core reset carries no change flag. Registers, ID, ports and pins are release 1.5's. The RTL and testbench changes are the patches ``eco/fixes_*.patch``, applied by ``make fixes-tree`` after those of releases 1.1, 1.4 and 1.5.

Release 1.6 is a new layout of the patched RTL with the stages of releases 1.0, 1.2 and 1.3 and release 1.6's settings, in ``build/ric_fixes``, so every mask changes. Its configuration ``signoff/ric_fixes.toml`` holds pins, pin order and outline to release 1.0's floorplan and power to at most 95.0 mW. ``make signoff``, ``make handoff`` and CI now build and judge release 1.6 alone. The ECO scripts and patches of releases 1.1 to 1.5 and the chain that built releases 1.0 to 1.5 stay in the tree, outside those targets; they ran at ``74045e5``, where the release run of release 1.5 built and signed off all six.

The floorplan stage gives every signal pin the layer and box of release 1.0's floorplan, since the pin placer had moved clk and rst_n by one pitch on the changed netlist. The balance stage repairs slew and capacitance on the extracted routes, and lane 0's registers are cut into three clock clusters, which took its latest register from 3.496 to 3.359 ns of insertion (run record Release 1.6 mends and layout). The record run at ``b6594a4`` wrote ric_fixes's figures, and the release run at ``8b39d38`` passed in a fresh clone beside the locked limits (run record Release 1.6).

Results
~~~~~~~

Timing at ss_100C_1v60 with OCV and aging for setup and at every corner for hold. Release 1.6's figures come from the record run at ``b6594a4``, its clock figures from the project's clock report of the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - setup slack
     - +0.698 ns
     - +0.683 ns
   * - hold slack, ff_n40C_1v95
     - +0.150 ns
     - +0.131 ns
   * - clk insertion, slow corner
     - 3.294 ns
     - 3.359 ns
   * - clk skew, slow and fast corner
     - 0.409, 0.118 ns
     - 0.381, 0.139 ns
   * - pclk insertion and skew, slow corner
     - 0.941, 0.036 ns
     - 0.847, 0.011 ns
   * - clock-pin slew, typical corner
     - 137 ps
     - 134 ps
   * - static IR drop
     - 0.345%
     - 0.346%
   * - power, workload
     - 94.696 mW
     - 94.808 mW (random scenes)
   * - sustained rate
     - 19.64 MS/s
     - 19.69 MS/s (carried runs)
   * - coverage, lines and branches
     - 100%, 100%
     - 99.80%, 99.55%
   * - mutants, all and control
     - 29/30, 18/20
     - 28/30, 16/20
   * - placed cells
     - 33,779
     - 37,361
   * - spare clusters, cells, in use
     - 69, 1,104, 5
     - 70, 1,120, 0

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make fixes-gds`` builds release 1.6's layout, ``make fixes-checks`` runs the project's checks on it (supply sources, floorplan, scan, X, clock gate rules, clock reports, equivalence, spare check), ``make fixes-tests`` shows each of those checks failing on its bad input, and ``make fixes-unit`` runs the unit benches of the crossing, the packer and the packetizer on the patched RTL with their bad inputs and the answers to sign-off's mutant survivors. CI's three lanes run the sign-off command's lock, design, bench, coverage and mutants checks on ric_fixes, the model and unit tests with ``fixes-unit``, and the flow of the patched RTL through placement with its checks, the equivalence proof and the early sign-off run.

Left out by the checks
~~~~~~~~~~~~~~~~~~~~~~

- The clear stack's depth of four rests on the arithmetic of the specification and the packer's stress bench, not on a proof. The property that the packer holds the coder only when a write is refused is an assertion in simulation.
- A lane's 1,026 cycles hold when the packetizer grants the lane's writes. With four lanes writing at once the round-robin arbiter can refuse a write, and no bound is given for that case; the workload run measured 1,026.0 cycles a firing with the four lanes writing.
- The testbench has no five-lane mode, so the 834-cycle figure rests on a five-lane build of the packer's own check (833.6 cycles), not on a committed test.
- The lane gate and packer queue proofs of release 1.0 read the old packer's registers and were not redone for release 1.6; the clock gate rules are checked by simulation (``fixes-check-gates``).
- The views of releases 1.0 to 1.5 were not rebuilt in release 1.6's release run.
- The status hold of 96 cycles assumes a clk of 12.5 ns; a faster clk would need more cycles.
- Release 1.6's settings change scripts of releases 1.0, 1.2 and 1.3 with defaults that keep their old values. Release 1.0's clock spacing stage gave the same DEF with the new script; the chain of releases 1.1 to 1.5 was not rebuilt with it.
- ID is release 1.5's, so software cannot tell release 1.6 from release 1.5.
- Lane 0's three clusters were chosen from one trial; the other modules keep release 1.0's parts.
- Line coverage leaves 2 of 1,022 lines and branch coverage 2 of 441 branches of the patched RTL unreached, in the packer.
- Sign-off's bench does not catch mutants 5, 94, 99 and 101; unit benches answer them, and why the block bench misses them was not looked into.
- Earlier weaknesses that concern the layout as such (SRAM figures from typical-only views, no density check or metal fill, scan capture unproved, clock double spacing measured only by the project's report) stand.

Release 1.7
-----------

Release 1.7 holds every pin of the core clock's network to the 0.5 ns clock transition limit at the slow corner. On release 1.6 the last trunk buffer drove all fifteen branch buffers and lane 0's first branch buffer drove five group buffers 600 to 1,350 um away, and 18 pins reached 0.50 to 0.555 ns. Sign-off's slew check did not report them, and the project's clock report checked only the registers' clock pins. The report now checks every pin of both clock networks, with the kit's via resistances (run record Release 1.7 clock slew ECO).

Release 1.7 is an ECO on release 1.6's final database in ``build/ric_slew``. A second spine driver on the root net takes the eight branch buffers at the register cloud's center, lane 0's first branch shares its group buffers with a second branch buffer, and the group beside lane 0's state memory hangs on a repeater 900 um out. Release 1.2's power stages then route the touched nets, pad the leaves that came early, repair hold and antennas, restore double spacing and fill the core (specification, Release 1.7). RTL, registers, ID, ports, pins and outline are release 1.6's. Its configuration ``signoff/ric_slew.toml`` keeps release 1.6's logic, pins, pin order, outline and placement but for 15 listed cells, and holds power to at most 95.0 mW. ``make signoff`` and ``make handoff`` now build and judge release 1.7. The record run at ``909c55c`` wrote ric_slew's figures, and the release run at ``5fbcc30`` passed in a fresh clone beside the locked limits (run record Release 1.7).

Results
~~~~~~~

Release 1.7's figures come from the record run at ``909c55c``, its clock figures from the project's clock report of the same layout. The clock figures of release 1.6 in this table are the same report's on release 1.6's final DEF; the report now counts the vias, so they differ from release 1.6's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - worst clock network pin, slow corner
     - 0.590 ns, 19 pins over 0.5 ns
     - 0.444 ns, none over
   * - setup slack
     - +0.683 ns
     - +0.683 ns
   * - hold slack, ff_n40C_1v95
     - +0.131 ns
     - +0.140 ns
   * - clk insertion, slow corner
     - 3.437 ns
     - 3.434 ns
   * - clk skew, slow corner
     - 0.464 ns
     - 0.514 ns
   * - clock-pin slew, typical corner (sign-off)
     - 134 ps
     - 134 ps
   * - power, workload (random scenes)
     - 94.808 mW
     - 94.963 mW
   * - placed cells
     - 37,361
     - 37,468

Building and testing
~~~~~~~~~~~~~~~~~~~~

``make slew-gds`` builds release 1.7 after release 1.6, ``make slew-checks`` runs the project's checks on its layout (frozen table, supply sources, floorplan and chains, scan, X, clock gate rules, clock reports, equivalence, spare check), and ``make slew-tests`` shows the clock reports and the frozen table check failing on their bad inputs. The RTL and bench are release 1.6's, so CI is unchanged and the unit benches are ``make fixes-unit``.

Left out by the checks
~~~~~~~~~~~~~~~~~~~~~~

- The power margin is 0.04 mW. The three buffers cost about 0.17 mW and the 20 pads 0.05 mW, and no trial with fewer pads was run.
- clk skew at the slow corner rose from 0.464 to 0.514 ns, within the 0.6 ns limit but over the 0.479 ns that release 1.2 set itself.
- The tree builder still makes release 1.6's tree. A new layout of the RTL would need the three buffers again, in the tree builder or by this ECO.
- Sign-off's slew check does not hold clock-path pins to the constraints' 0.5 ns limit; the project's clock report stands in for it. Read with sign-off's own slow-corner parasitics, the worst clock pin of release 1.7 is 0.429 ns, a reading outside any committed target.
- The flow's own extraction still takes vias as shorts, so the repair stages and the power stage's slew judgement are about 5 to 12% optimistic on long clock nets; only the clock report counts the vias.
- ID is release 1.5's, so software cannot tell releases 1.5, 1.6 and 1.7 apart.
- Release 1.6's weaknesses of the RTL and its checks stand, since the RTL is the same.
