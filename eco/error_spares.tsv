# Release 1.5 bus error interrupt: the spares of cluster 01 that stay in use from release 1.4, and the
# pins of release 1.4's change that the patch leaves on their nets. The patch frees spare_01_nand2_b,
# spare_01_a21oi and spare_01_inv_b and removes eco__34199_, whose rows release 1.4's list also held.
# Net and instance names are the layout's.
#
# spare	instance	cell	term
spare	spare_01_nor2_a	sky130_fd_sc_hd__nor2_2	paddr[3:2] at zero
spare	spare_01_mux2	sky130_fd_sc_hd__mux2_2	paddr[3:2] of a read-only offset, selected by paddr[4]
spare	spare_01_nand2_a	sky130_fd_sc_hd__nand2_2	not a write to a read-only register offset below 8
spare	spare_01_inv_a	sky130_fd_sc_hd__inv_2	mapped
spare	spare_01_o21ai	sky130_fd_sc_hd__o21ai_2	error: unmapped, or a write to a read-only register
#
# pin	instance	pin	release 1.3 net	release 1.5 net
pin	spare_01_nor2_a	A	spare_01_lo	net6970
pin	spare_01_nor2_a	B	spare_01_lo	net6971
pin	spare_01_nor2_a	Y	-	metal_low_zero
pin	spare_01_mux2	S	spare_01_lo	net6972
pin	spare_01_mux2	A0	spare_01_lo	metal_low_zero
pin	spare_01_mux2	A1	spare_01_lo	eco_net_33059
pin	spare_01_mux2	X	-	metal_read_only_low
pin	spare_01_nand2_a	A	spare_01_lo	net6999
pin	spare_01_nand2_a	B	spare_01_lo	metal_read_only_low
pin	spare_01_nand2_a	Y	-	metal_read_only_write_n
pin	spare_01_inv_a	A	spare_01_lo	eco_net_33063
pin	spare_01_inv_a	Y	-	metal_mapped
pin	spare_01_o21ai	A1	spare_01_lo	net6973
pin	spare_01_o21ai	A2	spare_01_lo	metal_read_only_write_n
pin	spare_01_o21ai	B1	spare_01_lo	metal_mapped
pin	spare_01_o21ai	Y	-	metal_error
pin	eco__39830_	A2	eco_net_33063	metal_error
