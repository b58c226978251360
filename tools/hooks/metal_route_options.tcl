# laypnr's router cures antennas with metal bridges alone when told, and adds repeaters for them
# only when it routes with timing
lappend route_options -bridge_antennas -no_timing
