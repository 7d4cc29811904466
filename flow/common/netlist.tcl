# Netlist of a routed database, without fill

source $::env(FLOW_COMMON)/flow.tcl
source $::env(LEVEL_SETTINGS)
read_views $::env(VIEWS)
read_db $::env(DB)
write_verilog -remove_cells $fill_cells $::env(NETLIST)
