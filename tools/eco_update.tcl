# Late change netlist taken into the routed layout

# The router's own netlist update pairs cells by function, keeps every cell
# and wire that still serves, places the new cells next to their
# neighbours, repairs them and routes them globally
update_layout $::env(CPS_ECO_NETLIST)
