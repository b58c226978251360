Release 1.6 mends and layout
============================

Release 1.6 mends three faults of release 1.5's RTL and lays the patched RTL out as a new run. This record gives the tests before and after each mend, the layout runs that closed the new run, and the sign-off run that found a fourth fault in the mend of the status crossing.

Tests before and after
----------------------

Each test was run on release 1.5's RTL with release 1.6's testbench, and on the patched tree.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.5
     - Release 1.6
   * - bench run ``restart``, CTRL.ENABLE 0 swept across a firing boundary in 4 ns steps
     - FAIL: "F was flagged restart after writes 76.1 to 96.1 ns before its first beat (6 trials)", and 40.1 to 96.1 ns (15 trials) at full beat rate
     - PASS: F waits after writes 76.1 to 200.1 ns (40.1 to 200.1 ns at full rate) before its first beat and is coded without the flag after later ones
   * - bench run ``workload``, 34 firings of escapes with carried runs of 132 to 250 bits at full rate
     - FAIL: 1,126.6 cycles a firing, the longest period 1,152
     - PASS: 1,026.0 cycles a firing, the longest header-to-header period 1,029, largest excess of a span 5 cycles; 19.69 MS/s
   * - unit bench ``cdc``, rst_n and presetn pulses at every phase, pclk 25, 100 and 400 ns
     - FAIL, 11 errors: "status bus captured at 570044.192 ns, 0.442 ns after it changed"
     - PASS: closest capture 50 ns (25 ns pclk), 201 ns and 801 ns after a change
   * - unit bench ``packer-stress``, 3,610 segments, writes always granted and random
     - not run (release 1.5's packer has no index per word)
     - PASS: no pack_ready-low cycle while writes were granted, except after segments of under 130 entries waiting for a close

The packer's own check on the coder, read inside the design on the workload vectors, found the coder held by pack_ready for 0 cycles in every lane, against about 80 cycles a lane a firing on release 1.5. A five-lane build of the packer gave 833.6 cycles a firing on the same data; the testbench has no five-lane mode, so that figure is not in a committed test.

The status hold was sized at 96 cycles. With 56 cycles the crossing bench failed at pclk 399.7 ns (a bus change 0.7 ns before a capture), and 66 cycles passed. The configuration direction under presetn alone never came closer than 25 ns to a capture, and the bench's measure was seen to fail on a configuration bus given a presetn reset (tests/cases/cdc_config_bus_reset.patch, a capture 8.9 ns after a change).

Layout closure
--------------

A trial of release 1.5's RTL through the stages of releases 1.0, 1.2 and 1.3 stopped at release 1.0's clock spacing stage ("2 clock spacing faults left after 12 rounds", a clock gate copy with no free site beside it). With that stage skipped, sign-off failed only on power, 95.133 mW against 95.0, and on the missing record row. The project's clock layer report failed on a met1 hop made by the power stages, and the spare check found no pclk leaf input with room for clusters 01, 02 and 66.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - patched RTL (input and status mends)
     - spacing stage: 3 faults left after 12 rounds
   * - 3
     - cells of the row may shift to make room for a moved clock gate (eco_room_reach); lane mend arrives
     - the base spacing stage clears 8 faults in 3 rounds; the spare stage stops on a decap that two windows share
   * - 4
     - the shared decap is cleared once
     - 96.16 mW, setup +0.699, hold +0.159 ns; clk insertion 3.545 ns; 3 clock layer faults
   * - 5
     - power-priced placement (place_power_worth 1)
     - the power spacing stage stops on the clock layer faults
   * - 7
     - pads stand against their leaf's input, or beside a macro pin's driver (pad_in_leaf_place); clock nets rerouted with their neighbours (eco_reroute_reach)
     - clock layers pass; 95.72 mW; slew and insertion (3.600 ns) fail; no pclk room for spares
   * - 8b
     - pclk registers placed beside the APB pins in global placement (apb_region)
     - spare check passes, pclk skew 0.01 ns, insertion 3.302 ns, 95.09 mW; slew fails
   * - 10
     - the power hold stage uses no x1 buffer (hold_dont_use); x1 hold buffers had driven state memory address pins 40 to 60 um away at 0.82 to 0.98 ns
     - electrical passes; 95.088 mW, setup +0.721, hold +0.128 ns
   * - 11
     - clkbuf_1 balancing pads (pad_buffer)
     - 94.854 mW, setup +0.792, hold +0.126 ns, insertion 3.285 ns, skew 0.301 ns; every clock check and the spare check pass

Runs 2, 6, 8, 9 and 9b were tried and dropped: unlocking the neighbours of a moved gate (the legalizer put it back), a first pad placement that left one met1 hop, the APB region as a full fence (53 spares pushed out of their windows), and resetting the power price after placement (six leaves moved up to 565 um, insertion 4.07 ns). The new flops of the packer cost about 1 mW before these changes (flops 0.69 mW, data 0.17 mW).

Gate simulation
---------------

The whole sign-off of run 11 gave 29 passes and failed gatesim and record::

    fail synth/test=registers  fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR at 1778.1 ns:
         INT_STATUS after a write of one to ERROR with pstrb 0: 0x020 reads 0x00000006, expected 0x00000004

The project's X check failed on the same register ("prdata of 0x020 is 0000000X"). With the 96-cycle hold, the configuration transfer that the pclk side sends after presetn reaches the core before its first status transfer, so that transfer's change flags compared the cleared counts with a held bus that no reset sets, and FRAMING was set after power-up from a random start. The RTL runs had started from zeros and passed. The first status transfer after a core reset now carries no change flag (status_loaded in ric_cdc).

That one flop moved the layout, and the base run's clock spacing stage then kept one fault through 20 rounds::

    FAIL clk_group_packetizer_3_1_out: met3 spacing 0.595 um to VDD at (2441.030, 801.962)

No cell near the place could move, and routing the clock net again with its neighbours put the wire back beside the supply via's met3 pad each time. The stage now routes such a place behind a routing obstruction of 0.6 um around it, for that route alone (eco_supply_keep), and the fault cleared in round 13. The registers, int_rate_resets, core_reset and apb_reset runs pass from random starts, and int_rate_resets now requires that no rst_n with a configuration transfer waiting sets PACKET, where release 1.1's version required one phase to set it.

Layout at 908ab3d
-----------------

With the status crossing's last flop and the supply keep, the working tree and a fresh clone of 908ab3d built the same layout, and the project's checks gave the same results in both. The clock report of the final layout::

    clk: 6018 sinks (11 macro clock pins), latency min 3.123 max 3.937 mean 3.260 ns, skew 0.814 ns
      g_lane[0]         1240 sinks  3.143 to 3.937 ns
    FAIL clk slow insertion delay: 3.937 ns, limit 3.50
    FAIL clk slow skew: 0.814 ns, limit 0.60

The base run's balance stage already gave 3.855 ns, so release 1.0's clock tree stages cause it on this netlist, in lane 0, where run 4 had seen 3.545 ns before the placement settings hid it. The latest sink's path on the balanced database, read in the layout database (places in um)::

    clk_root_out                     clkbuf_16   (  25.3,   51.7)  fanout 2
    clk_trunk_1_out                  clkbuf_16   ( 675.7,  503.2)  fanout 15
    clk_branch_lane0_1_out           clkbuf_16   (1124.7,  769.8)  fanout 6
    clk_group_lane0_1_1_out          clkbuf_16   ( 893.8, 1107.0)  fanout 18
    _00451__clone_47                 sdlclkp_4   (1066.3, 1134.2)  fanout 2
    clknet_0__00451__clone_47        clkbuf_16   (1067.2, 1128.8)  fanout 6
    clknet_1_0__f__00451__clone_47   clkbuf_4    (1042.4, 1126.1)  fanout 2
    clknet_leaf_4__00451__clone_47   clkbuf_4    (1043.7, 1123.4)  fanout 2
    sink g_lane[0].u_lane.u_coder.op_addend[11]  (1046.0, 1126.1)

The branch buffer stands 370 um south of its group buffer and the group buffer 173 um west of the gate copy, and three levels follow the copy for a leaf of one register. Where the tree builder and the clone stage place these cells on this netlist is the next thing to read; no change was tried. The floorplan check's chain trace stops after the clock tree stage at an inverter pair of timing repair (rebuffer463, an inv_2 on the Q net of u_packetizer.packets_sent[11]) for chains 0 to 6, while the scan shift simulation passes on every chain, so the trace was too narrow for repair's inverter pairs. The trace now follows inverters and reports a link with an odd number of them as inverted; on the final layout it finds every chain whole (858 or 859 clk flops, 143 pclk flops), and ``make test-floorplan-check`` sees it reject one inverter put on chain 0's first link (tests/cases/floorplan_chain_inverter.tcl). The equivalence check's bad-input test ended with no answer for its gate fault on this layout.

A whole sign-off of the layout at 908ab3d in the working tree (build/signoff/ric_fixes_dev) found the two clock and reset pins moved::

    FAIL  frozen       2 of 3 items passed
            fail pins: 2 changes: clk (was met3 0.0 55.95 0.8 56.25, is met3 0.0 52.55 0.8 52.85),
            rst_n (was met3 0.0 59.35 0.8 59.65, is met3 0.0 55.95 0.8 56.25)

The same run ended ``SIGNOFF FAIL ric_fixes (not signed off): 28 passed; failed: frozen, goals, record``, with gatesim passing on both netlists from every start, power 95.852 mW ("fail power_mw: 95.852 (at most 95)"), setup +0.303 ns, hold +0.140 ns and 19.69 MS/s.

Release 1.0's floorplan stage places the west pins from the netlist, and the one new flop moved these two by one pin pitch (3.4 um); the layout before it kept them.

``make signoff SIGNOFF_FLAGS="--release --record"`` in the fresh clone stopped after 10 minutes: the sign-off command refuses a record in a release run ("CI and releases compare figures with the record; write it in a run of your own").

Pins, the last slew and lane 0's tree
-------------------------------------

Three runs after 908ab3d closed the layout. Each was a whole sign-off in the working tree (build/signoff/ric_fixes) with the project's checks beside it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - 03c4c7d
     - the floorplan stage copies release 1.0's pins (PIN_REFERENCE)
     - frozen pins pass; 94.721 mW; clk insertion 3.494 ns; electrical fails on 3 pins of one net at 0.7537 ns against 0.75
   * - 4658b15
     - repair_design on the extracted routes in the balance stage (balance_repair_design)
     - SIGNOFF OPEN, 30 passed, record open; 94.733 mW, setup +0.804 ns, hold +0.135 ns; clk insertion 3.496 ns, skew 0.530 ns
   * - 4a499d1
     - lane 0's registers in three clusters (clock_clusters)
     - SIGNOFF OPEN, 30 passed, record open; 94.808 mW, setup +0.683 ns, hold +0.131 ns; clk insertion 3.359 ns, skew 0.381 ns

The pin placer chooses slots from the netlist's connections, and the status crossing's last flop moved clk and rst_n one pitch. The floorplan stage now gives every signal pin the layer and box of release 1.0's floorplan DEF and logs what it moved::

   pin clk moved from met3 0.000 52.550 to met3 0.000 55.950
   pin rst_n moved from met3 0.000 55.950 to met3 0.000 59.350
   copied 213 pins from build/ric/floorplan.def, 2 of them moved

``make test-fixes-pin-copy`` gives the stage a reference without clk and sees it stop. The slew fault was an xnor2_1 (_24836_) driving an xor2_1 21 um away and a buffer 33 um away. The flow's own final report had it at 0.75 ns too, and the last repair of slew had run on estimated wires before routing. The balance stage's repair on the extracted routes found two such nets and buffered them, and electrical then passed with no pin over.

With the pins copied, lane 0's clk insertion came out at 3.494 and 3.496 ns, inside the limit by 4 to 6 ps, with its latest register behind this path at the slow corner::

   clk_root/A                     clkbuf_16   (  25.3,   57.1)  0.050 ns
   clk_trunk_1/A                  clkbuf_16   ( 676.2,  503.2)  0.473 ns  fanout 15
   clk_branch_lane0_1/A           clkbuf_16   (1121.5,  764.3)  1.171 ns  fanout 7
   clk_group_lane0_1_1/A          clkbuf_16   ( 880.4, 1098.9)  1.985 ns  fanout 18
   u_cell_clone_7/CLK             sdlclkp_1   ( 814.7, 1082.6)  2.690 ns
   clkbuf_0__00451__clone_7/A     clkbuf_8    ( 815.1, 1077.1)  3.100 ns  fanout 21
   context_valid[104]/CLK                     ( 797.2, 1107.0)  3.494 ns

The base run's final layout already had 3.483 ns, so the power stages added only 13 ps. Lane 0's registers spread from x 700 to 2,080 um, and its western branch stood on the trunk 340 um south of its groups, one of which drove the north row's macro clock pins. A trial in a copy of the build folder cut lane 0 into three clusters, which gave the middle part a branch of its own. The committed setting then gave a final DEF with the same digest as the trial (19da75e7...)::

   clk: 6018 sinks (11 macro clock pins), latency min 2.978 max 3.359 mean 3.110 ns, skew 0.381 ns
   PASS clk slow insertion delay: 3.359 ns, limit 3.50
   PASS clk slow skew: 0.381 ns, limit 0.60

The extra branch and groups cost 0.075 mW, which leaves 0.192 mW below the 95.0 mW goal, and setup slack fell by 0.12 ns to +0.683 ns.

The equivalence check's bad-input test had ended with no answer on the gate and clone faults. The 267 registers without a partner are all clock gate copies, and the confirmation without cloned gates found no trace within its time. A third job reads every library clock gate as the enable of its flip-flops, and only its not-equivalent verdict counts. It found both faults and named each, and the unfaulted netlist still passes in the layout job.

The same sign-off at 4658b15 drew four new mutant survivors, 5, 94, 99 and 101. Each now has a unit bench run that fails on the mutated RTL (run record Answers to the mutant survivors, Release 1.6).

Not checked
-----------

- The stack depth of four rests on the arithmetic in the specification and the stress bench, not on a proof.
- The lane gate and packer queue proofs of release 1.0 read the old packer's registers and were not redone for the new packer.
- Whether the settings of release 1.6 leave releases 1.2 to 1.5 unchanged bit for bit was not rebuilt; release 1.0's spacing stage with the new script gave the same DEF.
