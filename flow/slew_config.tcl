# release 1.7 clock slew ECO on release 1.6's final database

# spine
# The last trunk buffer drives the whole spine, 1,245 um of clock wire with the inputs of all 15
# branch buffers (338 fF), which puts every branch input at 0.49 to 0.52 ns at the slow corner with
# the kit's typical via resistances, against the 0.5 ns clock limit. The branch buffers more than
# spine_cut from the last trunk buffer stand at the register cloud's center, and hang on a second
# driver on the trunk buffer's input net, spine_offset along the line towards their centroid. There
# the trunk buffer's input net and the far branches' net come to about the same estimated load.
set spine_cut 900.0
set spine_offset 200.0

# branches
# Lane 0's first cluster lies 600 to 1,000 um north-west of its tap, and one branch buffer there
# drives 1,877 um of wire to its five group buffers (350 fF), with 0.53 to 0.55 ns at their inputs.
# Its group buffers are cut in two parts along the longer side of their places, and the second part
# hangs on a second branch buffer beside the first. The farthest group clocks the lane's north state
# memory 1,350 um from the tap, and a buffer at the tap can't drive that wire, which jogs between
# met3 and met4 as it goes round the memory, within the limit. A group farther than its reach from
# its branch buffer hangs on a repeater that stands that reach along the line to it.
set branch_split {clk_branch_lane0_1 2}
set branch_reach {clk_branch_lane0_1 900.0}

# placement
# Every decap and fill cell of the start is removed, so that the new buffers, the balance stage's
# pads and the hold stage's buffers find free sites beside their places rather than where the new
# buffers alone made room. The finish stage fills the core again. A new buffer may stand this far
# from its place after legalization.
set slew_stray_limit 25.0
