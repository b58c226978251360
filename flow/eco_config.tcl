# release 1.1 ECO on release 1.0's final database
# The change is confined to the register file and the crossing, so their registers bound the window
# in which room is made and the new cells are placed.
set eco_module_pattern {^u_(regs|cdc)\.}
set eco_window_margin 20.0
set eco_chain $scan_apb_chain
