# Release 1.4 metal ECO: the spares of cluster 01 that make the read-only write error and ID bit 0,
# and every pin whose net changes. Net and instance names are the layout's. The derivation is in the
# specification, section Release 1.4 metal ECO.
#
# spare	instance	cell	term
spare	spare_01_nor2_a	sky130_fd_sc_hd__nor2_2	paddr[3:2] at zero
spare	spare_01_mux2	sky130_fd_sc_hd__mux2_2	paddr[3:2] of a read-only offset, selected by paddr[4]
spare	spare_01_nand2_a	sky130_fd_sc_hd__nand2_2	not a write to a read-only register offset below 8
spare	spare_01_inv_a	sky130_fd_sc_hd__inv_2	mapped
spare	spare_01_o21ai	sky130_fd_sc_hd__o21ai_2	error: unmapped, or a write to a read-only register
spare	spare_01_nand2_b	sky130_fd_sc_hd__nand2_2	not offset 0x0
spare	spare_01_a21oi	sky130_fd_sc_hd__a21oi_2	read value bit 0 with ID bit 0, B1 held low
spare	spare_01_inv_b	sky130_fd_sc_hd__inv_2	read value bit 0 with ID bit 0, inverted
#
# pin	instance	pin	release 1.3 net	release 1.4 net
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
pin	spare_01_nand2_b	A	spare_01_lo	eco_net_33060
pin	spare_01_nand2_b	B	spare_01_lo	metal_low_zero
pin	spare_01_nand2_b	Y	-	metal_offset_id_n
pin	spare_01_a21oi	A1	spare_01_lo	net9073
pin	spare_01_a21oi	A2	spare_01_lo	metal_offset_id_n
pin	spare_01_a21oi	Y	-	metal_read_bit_0
pin	spare_01_inv_b	A	spare_01_lo	metal_read_bit_0
pin	spare_01_inv_b	Y	-	metal_read_bit_0_n
pin	eco__34199_	B2	net9073	metal_read_bit_0_n
