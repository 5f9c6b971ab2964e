# Netlist update of laypnr

# Take on the target netlist: cells that still serve stay, the changed cones come in
set eco_changed_nets [update_netlist $eco_target]
