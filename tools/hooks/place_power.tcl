# laypnr prices power in placement and repairs by the share of area that one percent of it is worth,
# and from 1 on places each register beside the others of its clock. The setting is kept in the
# database, so the repairs of later stages keep it.
if {$::place_power_worth > 0} {
    set_opt_config -area_per_power $::place_power_worth
}
