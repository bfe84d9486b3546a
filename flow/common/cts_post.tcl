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

# Place every port buffer at its pin
# The placer leaves a port buffer anywhere on the line between its pin and its
# logic, so the pin's own net ran up to 176 um (r16: scan_out[41]). Sign-off
# drives such an input wire from the constraints' driving cell alone (r16:
# port_buffer_scan_in_4_/A at 334 ps against 320 ps), and the Liberty view of
# the level leaves an output's wire out of its clock-to-output (the model
# check read up to 58.6 ps early at SS). At its pin, a port buffer has the
# long wire behind it, where repair_design buffers it below. Clock ports keep
# their buffers, which lead the tree.
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
        continue
    }
    set buffer ""
    if {[$bterm getIoType] eq "INPUT"} {
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]} {
            set buffer [[lindex $iterms 0] getInst]
        }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        set iterms [$net getITerms]
        if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] && [is_buffer [lindex $iterms 0]]} {
            set buffer [[lindex $iterms 0] getInst]
        }
    }
    if {$buffer eq "" || [$buffer isFixed]} {
        continue
    }
    set pin [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr moved
}
puts "cts_post: placed $moved port buffers at their pins"

global_connect
detailed_placement
estimate_parasitics -placement

# Buffer the wires that now run from the port buffers to their logic
repair_design_helper
detailed_placement
estimate_parasitics -placement

# A level's own step ahead of timing repair, with the port buffers in place
if {[info procs ::tsu_before_repair] ne ""} {
    ::tsu_before_repair
}

# Keep the tree before repair, for diagnosis
write_db $::env(RESULTS_DIR)/4_1_cts_pre_repair.odb

# Repair setup, then hold, at both corners
source [file join [file dirname [info script]] repair_limit.tcl]
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the repair buffers
detailed_placement
check_placement -verbose
