Release 1.1
===========

Release 1.1 of ``ric`` is commit d0f95ea: release 1.0's signed-off layout with the INT_RATE
register added as an ECO (specification, Release 1.1 ECO; run record Release 1.1 ECO), with the
views of both releases for chip integration. Release 1.0 (commit bc5ce9e) still builds from it with
``make gds``.

Run
---

In a fresh clone of d0f95ea, with an empty build folder and the locked limits beside it, the release
run was ``make signoff SIGNOFF_FLAGS=--release``, then ``make handoff``, on 2026-12-21 from 12:35
to 14:09 UTC. ``make signoff`` built release 1.0 and the ECO from the checkout, ran the sign-off
command with the release bars on both configurations and the project's checks on both layouts, and
took 84 minutes; the sign-off runs ended with their DRC checks, 30 and 40 minutes after they began.
A CI run shared the machine for the first 13 minutes. ``make handoff`` took 10 minutes. The
sign-off command ended::

   SIGNOFF PASS ric: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ric_eco: 31 passed; not applicable: rebuilt, levels, faults

Both reports mark the run as a release, with no check left unrun. The record check of ``ric`` held
its figures to the rows of 577be7e in ``runs/signoff.csv`` (17 of 17), and that of ``ric_eco`` to
the rows that the ECO's own record run wrote at 2979898 (17 of 17); every figure of the ECO equalled
its recorded value.

Every project check passed on both layouts. On release 1.0's: the supply feed points, the floorplan
and placement checks, scan structure and shift through all eight chains, the X check, the clock
report at both corners, the clock layer report, the equivalence of the final netlist with the RTL,
the clock gate rules, and the lane gate and packer queue proofs. On the ECO's: the frozen table
against the stage reports, the supply feed points, the floorplan and scan targets on the final
database, scan structure and shift through all eight chains (5,924 flops), the X check of the
patched RTL, the clock report at both corners, the clock layer report, the equivalence of the final
netlist with the patched RTL, and the clock gate rules on the patched RTL. ``make handoff`` wrote
the views of both releases and read each one back: 31 PASS and no FAIL for each. The lines are in
``runs/excerpts/release_1_1.txt``.

After the release run, in the same clone, ``make test-eco-cones``, ``make test-eco-frozen-check``,
``make test-int-rate-runs`` and ``make test-handoff-check`` passed: the cone search reported a
planted swap of two gate inputs, the frozen table check rejected a table without a swept cell, the
int_rate run failed on both wrong versions of the patched RTL, and the hand-off read-back rejected
its four bad inputs.

``.ci/run`` passed in another fresh clone of d0f95ea with an empty HOME, beside the release run:
8 steps passed and 0 failed, in 13.2 minutes.

Earlier attempts
----------------

The release run before this one, at ff457fd (10:31 to 12:27 UTC the same day), passed in the same
way: ``SIGNOFF PASS`` on both configurations with the release bars, every project check, the
hand-off and the four bad-input tests. Its ECO's final DEF was identical, byte for byte, to this
run's, and so were its views but for the GDS and the clock layer report. CI passed on that commit
too, but took 21.6 minutes in one lane beside the release run, over the limit of 20. Commit 47b56ed
made CI run its two lanes side by side, and d0f95ea added ``make test-int-rate-runs`` to CI; neither
changes what the release run runs, and this run was made so that one commit carries both.

The release run before that, at 2979898, gave ``SIGNOFF PASS`` for release 1.0 with the release
bars, but ran the ECO's configuration with ``--release`` and ``--record`` together, which the command
refuses (``SIGNOFF ERROR``: a release compares figures with the record, which is written in a run of
its own). Its project checks and hand-off passed. The ECO's figures were then recorded in a run of
their own in the same clone, and a960b6e commits them. A release run at a960b6e was stopped with
the machine before it ended and gave no verdict.

Targets against results
-----------------------

Every target of release 1.0 was met again on the ECO's layout, in both modes and at every corner.
Timing is sign-off's, at ss_100C_1v60 with 5% OCV and 4% aging for setup and at every corner for
hold; clock insertion and skew are the project's clock report's.

=============================================  =======================  ==========================================
Target                                         Limit                    Release 1.1
=============================================  =======================  ==========================================
setup, ss_100C_1v60, 5% OCV and 4% aging       0 ns                     +0.798 ns
hold and removal, every corner                 0 ns                     +0.111 ns at ff_n40C_1v95
APB clock, scan shift at 20 MHz                25 ns, 50 ns             met in both modes
port budgets (DSP 5.0, MAC 6.8, APB 11.3 ns)   as listed                met
max transition, data and clock                 0.75 ns, 0.5 ns          no violation
clk insertion delay, slow (own report)         3.5 ns                   3.237 ns
clk skew, slow and fast (own report)           0.6 ns                   0.379 ns, 0.101 ns
clock nets above the leaves, met3/met4, 2x     every net                727 of 727, width and spacing
static drop per rail, fed at strap ends        2%                       0.348%
die, fixed at RTL freeze                       4,960,000 um2            4,956,283 um2, unchanged
DRC, LVS, antennas, router                     clean                    clean
sustained coding rate                          16 MS/s                  19.64 MS/s
coverage, lines and branches                   90%                      100%, 100%
mutants, all and control                       26/30, 14/20             29/30, 18/20
placed cells                                   at most 66,000           32,538
cells_added, removed, moved                    276, 47, 0               226, 19, 0
cells_resized                                  (counted)                0
nets_rerouted                                  548                      464
=============================================  =======================  ==========================================

Power on the workload was 98.224 mW (98.209 mW in release 1.0), and pclk's insertion and skew at
the slow corner 0.925 and 0.015 ns (0.912 and 0.009 ns).

Views
-----

The digests of release 1.1's views, from ``SHA256SUMS`` in ``build/ric_eco/handoff/``::

   cb95f6dd8ed622dc18d92eedad3fef174db81c09fb53baaa89514e58d3be52ef  ric.gds
   b88bf6b97e1d667213efe6895173bd53e6fc2d06e0a80342387b59a220c375b9  ric.lef
   a44bb69b18bf1cbef5e78d54bccf3d632dc4baa7ff74156556dfa90b31e70e54  ric.v
   15b4ea9ab4edb27f7b76a37a7d634119478d8eacafd5edc4df9ebe630e5ce92c  ric_clock_layers.rpt
   8282fe5404d42c3b322e547a64f130e11e696d490a92e15aa1b9d82d4b25822a  ric_ff_n40C_1v95.lib
   1dda4d5edec69f3aea5a61ebf3960c665acd9cd87906f5036e0b209374a8bb42  ric_ff_n40C_1v95.spef
   ef8709f042feb6d48445a82f47039a0a42932783f550f82883a9b40a7d3d8d4b  ric_func.sdc
   2d756183e5f6a92c5bc76af0aad3fdb341b59c6533415726b70cccc5f7743338  ric_pg.v
   f9813788162f085c0b327f4c624f42bd531c8c460b168919bc9cb378ff87eb58  ric_shift.sdc
   98b538ba26ca3162431786b4dcf795b2afdc420c095bee5e05312180822cb6f3  ric_ss_100C_1v60.lib
   4c1f9cb503f6d7ce06e06e2a6de3186c19af960c0f6c2dde3d0b9432fa1c01b0  ric_ss_100C_1v60.spef
   0a2f08fcce990cd3dbc069087505338b14ed8d98c194a8615ff6def48973fe84  ric_timing_func_ff_n40C_1v95.rpt
   b7cb072bd3c986771592223ae029f35ee0c2a5df6801eda7ffc29d60764bbb1c  ric_timing_func_ss_100C_1v60.rpt
   5202e2c38c01f8c0384665a35f86735267b1687a37e0fd6f37fac0321de90cde  ric_timing_func_tt_025C_1v80.rpt
   74d91192a67632a77923a7707b6763722c6d4da4ecfa6de81251414ae820c935  ric_timing_shift_ff_n40C_1v95.rpt
   20008e1274aebacab5c134052775273f045d9802303cceaac5e0a621555d402a  ric_timing_shift_ss_100C_1v60.rpt
   b81d6fdd8564dea2cf50aeeb7fa8874fa9bec17fc638b8e4c1055d8bcbef9e2c  ric_tt_025C_1v80.lib
   14879ecf52bf8a4ebfd296b1f99e1a188d9318922698f81b182e9523d9ecd835  ric_tt_025C_1v80.spef

The abstract ``ric.lef`` is the same file as release 1.0's. Release 1.0's views, written in the same
run to ``build/ric/handoff/``, equal the digests in the run record Release 1.0 but for the GDS and
the clock layer report, which carry the time at which they were written.

What the run did not check
--------------------------

- The SRAMs' timing, power and drop rest on a typical-only view and are estimates.
- Density rules and metal fill were not checked, and the GDS has no metal fill.
- Scan capture is not proved by any equivalence check.
- The double spacing of the clock nets is measured only by the project's clock layer report.
- Sign-off's mutants check keeps the three survivors of release 1.0, which the project's own checks
  answer (run record Answers to the mutant survivors), and its draw holds no mutant on the new
  INT_RATE logic; the int_rate run is shown instead to fail on two wrong versions of it.
- The clock gate rules on the patched RTL leave out the registers run.
- The scope of the ECO's cone search (u_regs and u_cdc) rests on the argument in the specification;
  the equivalence checks of the whole final netlist against the patched RTL are what show the patch
  complete.
- Two of the ECO's bad-input tests (``make test-eco-cones``, ``make test-eco-frozen-check``) need
  the routed layout; they ran after the release run, and CI does not run them.
