# Hand-off netlists

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "handoff_netlist: reading $::env(TSU_ODB)"
read_db $::env(TSU_ODB)
set block [ord::get_db_block]
set design [$block getName]
set out $::env(TSU_OUT)

# Put a title line above what write_verilog wrote
proc add_title {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set stream [open $file w]
    puts $stream "// $::design: [file tail $file], written by scripts/handoff_netlist.tcl (write_verilog) from $::env(TSU_ODB)"
    puts -nonewline $stream $text
    close $stream
}

# Count the instances of the physical-only masters
set physical [find_physical_only_masters]
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $physical} {
        dict incr counts $master
    }
}
set left_out [tcl::mathop::+ 0 {*}[dict values $counts]]
puts "handoff_netlist: [llength [$block getInsts]] instances, $left_out of them physical-only in [dict size $counts] masters"
if {$left_out == 0} {
    error "handoff_netlist: no fill, tap or decap instance found in $::env(TSU_ODB)"
}

# Write the logical netlist
write_verilog -remove_cells $physical $out/$design.v
add_title $out/$design.v
puts "handoff_netlist: $out/$design.v"

# Write the physical netlist with every cell and the supply connections
write_verilog -include_pwr_gnd $out/${design}_physical.v
add_title $out/${design}_physical.v
puts "handoff_netlist: $out/${design}_physical.v"
