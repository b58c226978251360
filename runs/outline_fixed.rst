Fixed outline at the origin
===========================

The floorplan used to derive the core from the cell area of the netlist that it was given, and
``initialize_floorplan -core_space`` then put the die's lower-left corner at (0.12, 0.88) um. A change
of synthesis settings or an ECO netlist would have moved the outline, the pins and the abstract,
although the outline is fixed at RTL freeze, and the chip had to offset every placement of the block
by the empty strip.

Fix
---

Die and core are now settings of the floorplan stage, taken from the layout at RTL freeze. The core
keeps its 641 rows of 6,070 sites at the same coordinates. The die around it is whole rows and sites
with its corner at the origin: 22 sites on the west, 21 on the east, 4 rows on the south and 3 on the
north, 2811.98 by 1762.56 um. Four rows and 22 sites on every side would have given 4.965 mm2, over
the 4.96 mm2 that the outline goal allows, so the north and east margins lost a row and a site. The
floorplan check now holds die and core to the settings, and ``make test-floorplan-check`` sees it
reject the old die at (0.12, 0.88)::

   FAIL outline: die (0.12 0.88) (2811.98 1762.56), core (10.12 10.88) (2802.32 1754.40), die area 4953598 um2

Runs
----

A trial in a scratch build folder took the layout to GDS in 2 minutes 46 seconds and passed every
layout and timing check of the sign-off command that it was given. Its checks that simulate the bench
failed to build, because the working tree then held an unfinished bench change, and passed when run
again from a clean clone. The supply feed points were written again for the moved strap ends.

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 577be7e, beside the locked limits
and with an empty build folder, then took 35 minutes and ended::

   SIGNOFF PASS ric: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the new figures to ``runs/signoff.csv``. Every project check passed on the same layout:
supply feed points, floorplan and scan targets with the outline, scan shift on all eight chains,
the X check, the clock report at both corners, the clock layer report, the equivalence of the final
netlist (now reported as ``build/equiv/final.v``), the clock gate rules, and the lane gate and packer
queue proofs. The list of results is in ``runs/excerpts/signoff_577be7e.txt``.

The layout is not the same as before. The core and the macros stayed where they were, but the die's
edges moved by up to 1.84 um, the pins by up to 2.5 um, and the tracks are now made from the new die corner.
Placement, the clock tree and routing came out differently from that start: wire length fell by 3.4%,
the clock tree has 727 nets above the leaves instead of 744, and the clock ECO found 2 places under
double spacing instead of 11 and moved one cell.

======================================  ==========================  ==========================
Figure                                  db81c84                     577be7e
======================================  ==========================  ==========================
die, lower left                         (0.12, 0.88) um             (0, 0)
die size                                2812.20 x 1763.52 um        2811.98 x 1762.56 um
die area (goal at most 4,960,000 um2)   4,959,351 um2               4,956,283 um2
core, starting utilization              2792.20 x 1743.52, 45.97%   unchanged
placed cells                            32,885                      32,331
setup, ss_100C_1v60                     +0.746 ns                   +0.798 ns
hold, ff_n40C_1v95                      +0.130 ns                   +0.119 ns
clk insertion, slow (own report)        3.337 ns                    3.237 ns
clk skew, slow and fast (own report)    0.489, 0.149 ns             0.379, 0.101 ns
static drop, fed at strap ends          0.349%                      0.348%
power of the workload                   98.8 mW                     98.2 mW
DRC, LVS, router, antenna               clean                       clean
======================================  ==========================  ==========================

What the run does not show
--------------------------

- SRAM timing, power and drop rest on a typical-only view and are estimates.
- Density rules were not checked, and the GDS has no metal fill.
- Scan capture is not proved. The equivalence checks hold scan_en and test_mode at 0, and the scan
  shift check only simulates the chains.
- The double spacing of the clock nets rests on the project's clock layer report alone, not on a
  DRC deck.
- Sign-off's mutants check still lists survivors 14, 90 and 108. The project answers them beside it:
  the clock gate rule runs catch a lane gate held open (14), and two proofs show that 90 and 108
  change neither the gate enable nor any port of the packer. Sign-off's own proofs of them did not
  finish, and its bench may not reach inside the design, so the check cannot take these answers.
