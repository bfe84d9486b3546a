# Partition timing views

# Write one corner's Liberty view per session, because with several corners
# loaded every view gets the slow clock-to-output. The SDC is read with
# TSU_VIEW=1, which leaves out set_driving_cell.
set view_corner $::env(CORNERS)
set views $::env(TSU_VIEWS)
file mkdir $views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSU_ODB)
set ::env(TSU_FLOW) 1
set ::env(TSU_VIEW) 1
set routed [expr {[info exists ::env(TSU_SPEF)] && $::env(TSU_SPEF) ne ""}]
set tree [expr {$routed || ([info exists ::env(TSU_TREE)] && $::env(TSU_TREE))}]
set ::clock_tree_built $tree
read_sdc $::env(SDC_FILE)

# Annotate the routed parasitics, or estimate them before routing
# TSU_TREE=1 marks a database with its clock trees built but not routed.
if {$routed} {
    read_spef $::env(TSU_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
if {$tree} {
    set_propagated_clock [all_clocks]
}

# Write the Liberty view
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${::env(DESIGN_NAME)}_$view_corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$view_corner.lib
puts "write_views: $views/$::env(DESIGN_NAME)_$view_corner.lib"

# Write the abstract LEF once
if {$view_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
    puts "write_views: $views/$::env(DESIGN_NAME).lef"
}
