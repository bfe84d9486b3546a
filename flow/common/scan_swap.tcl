# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and Vt, because the kit's
# scan_replace fails on ASAP7. Both cells have only QN, so the chains invert.
# Synchronizer flops keep their plain cell and stay off the chains.
set block [ord::get_db_block]
set db [ord::get_db]

# Read the synchronizer instances
set sync_file $::env(RESULTS_DIR)/1_sync_instances.txt
if {![file exists $sync_file]} {
    error "scan_swap: $sync_file is missing; rerun synthesis"
}
set stream [open $sync_file]
set sync_prefixes {}
foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
        lappend sync_prefixes "$line."
    }
}
close $stream

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: no scan_en port"
}
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# Sort the flops
set swaps {}
set excluded {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set name [$inst getName]
    set synchronizer 0
    foreach prefix $sync_prefixes {
        if {[string first $prefix $name] == 0} {
            set synchronizer 1
            break
        }
    }
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        if {$synchronizer} {
            lappend excluded [list $name $master_name synchronizer]
        } else {
            lappend swaps [list $inst SDFHx${drive}_ASAP7_75t_$vt]
        }
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master_name]} {
        set reason [expr {$synchronizer ? "synchronizer" : "no scan twin"}]
        lappend excluded [list $name $master_name $reason]
    }
}

# Swap them
foreach swap $swaps {
    lassign $swap inst new_master_name
    set new_master [$db findMaster $new_master_name]
    if {$new_master eq "NULL"} {
        error "scan_swap: no master $new_master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    foreach pin {D CLK QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SE] connect $scan_en
    # Loop SI back to the flop's own QN until the chains are stitched
    [$scan_flop findITerm SI] connect [dict get $nets QN]
}

# Write the list of flops left off the chains
set list_file $::env(RESULTS_DIR)/2_scan_excluded.txt
set out [open $list_file w]
foreach entry [lsort -index 0 $excluded] {
    puts $out [join $entry "\t"]
}
close $out
puts "scan_swap: [llength $swaps] flops swapped to SDFH, [llength $excluded] left off the chains (see $list_file)"
