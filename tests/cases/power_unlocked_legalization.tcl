# deliberate fault: legalization under the tie cells' padding with no cell locked
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
