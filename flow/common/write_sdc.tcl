# Hand-off constraints

# Write one mode's constraints as the timer resolves them on the routed
# database, so that the port delays carry their reference pins.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSU_ODB)
set ::clock_tree_built 1
read_sdc $::env(TSU_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(TSU_OUT)
puts "write_sdc: $::env(TSU_OUT)"
