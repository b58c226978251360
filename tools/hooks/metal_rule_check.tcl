# laypnr checks the loaded wires against the rules without routing
detailed_route -check_only -output_drc $rule_report -verbose 0
