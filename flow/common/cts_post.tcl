# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc $::env(TSU_SDC_FILE)
set_propagated_clock [all_clocks]

# Buffer inputs that reach registers straight from their port
# Hold repair cannot delay a net that a port drives alone. The scan_in ports
# meet the first flop of their chain this way once the chains are stitched.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend registers $iterm
        }
    }
    if {[llength $registers] == 0} {
        continue
    }
    regsub -all {[][]} "port_buffer_[$bterm getName]" _ name
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex $registers 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "cts_post: buffered [$bterm getName] to [llength $registers] registers"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
