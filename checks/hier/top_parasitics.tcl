# Netlist and placement-estimated parasitics of the placed top, which stand in for its extraction until it is routed

source checks/hier/verdict.tcl

read_layout read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEFS) {
    read_layout read_lef $lef
}
read_layout read_lef $::env(TILE_LEF)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_liberty $::env(TILE_LIB)
read_layout read_def $::env(DEF)

# Wires follow the platform's estimate for signals, since the top's layer by length is set only when it is routed.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)

# Fill and tap cells have no timing view and no function.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
