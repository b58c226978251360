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

Release 1.6
-----------

On release 1.6's RTL the whole sign-off at 4658b15 drew survivors 5, 14, 90, 94, 99 and 101 and passed its bars with them. Mutant 108 was not drawn on this RTL, and its proof still runs on release 1.5's packer only. Mutants 14 and 90 keep the answers above, which were not redone for the mended lane. The four new survivors change what their module gives at its ports, so each is answered by a unit bench run that fails on a copy of the RTL with the mutation, written as a patch among the test cases. ``make fixes-unit`` runs the four answers, and the same benches pass on the RTL.

========  ==============================================================  ==============================================
Mutant    Change                                                          Answer
========  ==============================================================  ==============================================
5         the packetizer's record_valid[1] inverted in every cycle that   packetizer bench, ``mutant-packetizer-record``
          takes no firing
94        a segment's last word pushed with the word queue full           packer stress bench, ``mutant-packer-94``
99        a close that leaves the segment's waiting clears out            packer stress bench, ``mutant-packer-99``
101       a coder's copy C kept valid when a restart sample loads W       coder bench, ``mutant-coder-restart``
========  ==============================================================  ==============================================

Mutant 5
~~~~~~~~

record_valid marks a buffer whose firing flags the input stage has delivered, and firing_ready is low while the record of the buffer that takes the next firing is valid. The mutant inverts record_valid[1] in every cycle that takes no firing. While buffer 1's packet waits, firing_ready then rises every other cycle, and the next firing for buffer 1 replaces the flags of the packet still in it. The packetizer bench offers each firing 0 to 200 cycles after the one before and stalls the MAC for up to 3,000 cycles, so firings run ahead of packets. On the mutant, firing 17 is taken while packet 15 still waits in buffer 1, and the bench stops at that packet's header, which carries firing 17's restart flag::

   word 3183 is 52490104, expected 52490004

Mutant 94
~~~~~~~~~

The packer pushes a segment's last word only when the word queue of two has room. The mutant pushes it regardless. With the write granted the queue pops in the same cycle, so only the timing of final_valid changes. With the write refused, the last word overwrites the oldest word of the full queue, and the segment closes with words unwritten. The stress bench reaches this in its phase with writes held back::

   segment 3220 word 0 never written

Mutant 99
~~~~~~~~~

A segment closes only when none of its words or clears is left (specification, Byte packer). The mutant drops the clears from that condition, so a segment closes while a carry's zero words still wait in the clear stack, and they are written after the close into the next segment. With every write granted, segment 153 closed with a clear of words 49 to 76 waiting::

   segment 153 word 50: ffffffff, expected 00000000

Mutant 101
~~~~~~~~~~

A restart clears C's valid flag in the cycle in which the restart sample loads W (specification, State memory access), so the sample after a restart never takes the word of the sample before it. The mutant leaves the flag set, and a sample after a restart that has the context of the sample before the restart, but not the restart sample's, takes that stale word. The coder bench's vectors of seeds 1 to 3 hold no such sample; seed 16 holds one (sample 208, the second of segment 11). With seed 16 the bench passes on the RTL and stops on the mutant::

   segment 11 word 0: 00f8027a, expected 00a8027a

Each kind of target was seen to fail when its bench misses the mutant: mutant 94's target given a patch that only edits a comment stopped with "the packer stress bench missed mutant 94", mutant 5's given the same kind of patch stopped with "the packetizer bench missed mutant 5", and mutant 101's with the vectors of seed 1 stopped with "the coder bench missed mutant 101". Why sign-off's own bench misses these four was not looked into; its runs of them were recorded as survivors without a failing run.
