Answers to the mutant survivors
===============================

Sign-off's mutants check left three survivors in every run since the first: 14, 90 and 108. The
check passes its bars with them (29 of 30 and 18 of 20), and its own proofs of them did not finish
within its time, so they stay listed as survivors. Each now has an answer in the project's checks,
which ``make signoff`` and CI run.

========  ==============================================================  ========================================
Mutant    Change                                                          Answer
========  ==============================================================  ========================================
14        lane 3's clock gate enable stuck at 1, the gate held open       clock gate rule runs (``make check-gates``)
90        pack_valid stuck at 0 in a lane's gate enable                   proof, ``make check-lane-gate``
108       the packer's queue entry 2 written at every push                proof, ``make check-packer-queue``
========  ==============================================================  ========================================

Mutant 14
---------

A gate held open changes nothing at the ports, and sign-off's bench may only use the ports: a bench
with probes bound inside the design failed sign-off's design check ("the bench reaches inside the
design"). The specification (Clock gating) now states when each of the seven gates passes an edge.
The clock gate rule runs build the same bench with probes on every clock gate cell and buffer macro,
and run its registers, workload and backpressure cases on the RTL. The release run gave::

   PASS gates registers: clock gates followed for 5615 cycles, 2370 of them settled and 1649 idle, ... 0 rules broken
   PASS gates workload: clock gates followed for 12774 cycles, 390 of them settled and 251 idle, ... 0 rules broken
   PASS gates backpressure: clock gates followed for 38336 cycles, 965 of them settled and 252 idle, ... 0 rules broken

``make test-gates-check`` plants three faults in copies of the RTL, and each is rejected::

   ERROR at 438.5 ns: lane 0 clock gate passed an edge after the last packet header
   ERROR at 5688.5 ns: row buffer clock gate passed an edge without a read at the edge before
   ERROR at 363.5 ns: packet buffer B clock gate passed an edge with no access next to it

The same probes were also run by hand on sign-off's flat netlist with mutant 14 switched on, and
failed all three runs. The lane rule is checked only over the closed interval after the last packet
header, about 390 to 2,370 cycles a run, not at every cycle. The probes find the gates by instance
name, so they serve the RTL and sign-off's flat netlist but not the layout's netlist with its
cloned gates.

Mutant 90
---------

pack_valid is one term of the OR that enables a lane's gate. SymbiYosys proves by k-induction, at
depth 6, that whenever pack_valid is high another term of that OR is high too, so the term adds
nothing to the enable. The proof runs on ric_lane with free inputs and free state memory read data,
with the clock gate turned into clock enables, and with invariants on the open segments, the
pipeline valids and the packer. A cover shows pack_valid reached at step 8. ``make
test-lane-gate-check`` removes open_segments from the enable, and the proof fails at step 8.

The proof assumes that every segment has at least 16 samples, with its first and last flagged,
which the input stage gives (64 samples a lane a firing) but which is not proved for it. It covers
the functional mode only.

Mutant 108
----------

The packer's three-entry queue is written at the slot after the held entries. In the flat netlist
the mutant only adds entry 2 to the entries written at every push. Pushes with an older entry still
held are common, but entry 2 holds a live entry only when the queue is full, and the registered
ready (count after the cycle at most 1) keeps the coder from pushing into a full queue that does not
pop. The proof drives two packers, the RTL's and a copy with the extra write, from one coder with
free inputs, and shows by k-induction that every port of the two is equal in every cycle::

   summary: successful proof by k-induction.

Three covers show the cases of interest reached (steps 4, 8 and 12). ``make
test-packer-queue-check`` gives the proof a copy that writes entry 1 instead, which does overwrite a
held entry, and the proof fails from reset at step 9, on one of its queue entry checks. The proof
leaves out the packer's and coder's own assertions, which need the rest of the lane, so its inputs
are looser than in the block.
