# The net of lane 2's first branch carries 0.3 pF more, as a branch routed far out of its way
# would, which must put its group buffers' inputs over the clock transition limit.
set branch [[[[ord::get_db_block] findInst clk_branch_lane2_1] findITerm X] getNet]
set_load 0.3 [get_nets [$branch getName]]
puts "loaded [$branch getName]"
