# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(TSU_SDC_FILE)
set_propagated_clock [all_clocks]

# Buffer every port that still meets logic
# Hold repair cannot delay a net that a port drives alone, and sign-off wants
# a buffer at each switching port. The scan ports and scan_clk are connected
# by the scan stitch, after the flow buffered the other ports.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc is_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

proc add_port_buffer {block master name input_net iterms} {
    set buffer [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output_net
    }
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    set box [[lindex $iterms 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $output_net
}

foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    regsub -all {[][]} "port_buffer_[$bterm getName]" _ name
    if {[$bterm getIoType] eq "INPUT"} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer $iterm]} {
                lappend loads $iterm
            }
        }
        # Give clock ports a stronger buffer, since it leads their tree
        set master $buffer_master
        if {[string match *clk* [$bterm getName]]} {
            set master $clock_buffer_master
        }
        if {[llength $loads] > 0} {
            add_port_buffer $block $master $name $net $loads
            puts "cts_post: buffered input [$bterm getName] to [llength $loads] loads"
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver ne "" && ![is_buffer $driver]} {
            # Move the port onto a new net behind the buffer
            set port_net [odb::dbNet_create $block ${name}_out]
            $bterm disconnect
            $bterm connect $port_net
            set buffer [odb::dbInst_create $block $buffer_master $name]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
            set box [$driver getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            puts "cts_post: buffered output [$bterm getName]"
        }
    }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Keep the tree before repair, for diagnosis
write_db $::env(RESULTS_DIR)/4_1_cts_pre_repair.odb

# Repair setup, then hold, at both corners
source [file join [file dirname [info script]] repair_limit.tcl]
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
