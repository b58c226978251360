# deliberate test fault: the start layout already holds a cell under the name of the first copy
set name [lindex $eco_cells 0]
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__inv_1] $name
puts "planted an instance named $name"
