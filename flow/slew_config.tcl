# release 1.7 clock slew ECO on release 1.6's final database

# spine
# The last trunk buffer drove the whole spine, 1,245 um of clock wire with the inputs of all 15
# branch buffers (338 fF), and every branch input reached 0.49 to 0.52 ns at the slow corner with
# the kit's typical via resistances, against the 0.5 ns clock limit. The branch buffers more than
# spine_cut from the last trunk buffer stand at the register cloud's center, and hang on a second
# driver on the trunk buffer's input net, spine_offset along the line towards their centroid. There
# the trunk buffer's input net and the far branches' net come to about the same estimated load.
set spine_cut 900.0
set spine_offset 200.0

# branches
# Lane 0's first cluster lies 600 to 1,000 um north-west of its tap, and its branch buffer drove
# 1,877 um of wire to five group buffers (350 fF), with 0.53 to 0.55 ns at their inputs. Its group
# buffers are cut in two parts along the longer side of their places, and the second part hangs on
# a second branch buffer beside the first. The farthest group, which clocks the lane's north state
# memory 1,350 um from the tap, still reached 0.55 ns in a trial with two parts alone: 1,845 um of
# wire with 87 jogs between met3 and met4. A group farther than its reach from its branch buffer
# hangs on a repeater that stands that reach along the line to it.
set branch_split {clk_branch_lane0_1 2}
set branch_reach {clk_branch_lane0_1 900.0}

# placement
# Every decap and fill cell of the start is removed, so that the new buffers, the balance stage's
# pads and the hold stage's buffers find free sites beside their places. With fill kept, the hold
# buffers were legalized into the only free sites, beside the new buffers, up to 330 um from their
# nets, and broke the data transition limit. The finish stage fills the core again. A new buffer
# may stand this far from its place after legalization.
set slew_stray_limit 25.0
