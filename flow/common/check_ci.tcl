# Placement checks for CI

# Run once per mode. Each check prints one CHECK line, and the Makefile fails
# on a FAIL, on a missing line and on any object that the SDC did not find.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TSU_ODB)
set ::env(TSU_FLOW) 0
read_sdc $::env(TSU_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set mode [file rootname [file tail $::env(TSU_SDC)]]

proc verdict {name failures detail} {
    set result [expr {$failures ? "FAIL" : "PASS"}]
    puts "CHECK $name $result $detail"
}

# Look for unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unconstrained 0
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text -> count]} {
    set unconstrained $count
    puts $setup_text
}
verdict unconstrained_endpoints/$mode $unconstrained "$unconstrained unconstrained endpoints"

# Check the macros and hardened blocks
set bad_macros 0
set macros 0
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    set problems {}
    if {![$inst isFixed]} {
        lappend problems "not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "off the manufacturing grid"
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || ![[$other getMaster] isBlock]} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    if {[llength $problems]} {
        incr bad_macros
        puts "  [$inst getName]: [join $problems {, }]"
    }
}
verdict macros/$mode $bad_macros "$macros macros, $bad_macros illegal"

# Check every supply pin and both grids
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
# Judge the grid alone, since cells are not yet on their rows
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
        incr floating
        puts "  check_power_grid $net_name: $message"
    }
}
verdict supplies/$mode $floating "$floating unconnected supply pins or broken grids"
