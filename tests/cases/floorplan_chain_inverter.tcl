# one inverter between scan_in[0] and the first flop of chain 0
set block [ord::get_db_block]
set port_net [[$block findBTerm "scan_in\[0\]"] getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] chain_inverter]
set inverted [odb::dbNet_create $block chain_inverted]
foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $inverted
    }
}
[$inverter findITerm A] connect $port_net
[$inverter findITerm Y] connect $inverted
