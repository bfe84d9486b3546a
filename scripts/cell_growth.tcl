# Top cell growth by stage

set root [file dirname [file dirname [file normalize [info script]]]]
set results [expr {[info exists ::env(TSU_RESULTS)] ? $::env(TSU_RESULTS)
    : [file join $root build flow results asap7 tsu]}]
set out [expr {[info exists ::env(TSU_OUT)] ? $::env(TSU_OUT) : [file join $root build census]}]
set run [expr {[info exists ::env(TSU_RUN)] ? $::env(TSU_RUN) : "unnamed"}]
file mkdir $out

# Stages in flow order
set stages {
    synth           base/1_synth.odb
    floorplan       base/2_floorplan.odb
    place           base/3_place.odb
    cts_pre_repair  base/4_1_cts_pre_repair.odb
    cts             base/4_cts.odb
    grt             base/5_1_grt.odb
    route           base/5_route.odb
    final           base/6_final.odb
    eco             eco/6_final.odb
}
if {[info exists ::env(TSU_STAGES)]} {
    set stages $::env(TSU_STAGES)
}
set classes {logic flop clock hold repair resized port_buffer tie other}

# Check every database before the long reads
set synthesized [file join $results base 1_synth.odb]
foreach {stage file} [concat [list reference base/1_synth.odb] $stages] {
    if {![file readable [file join $results $file]]} {
        error "cell_growth: the $stage database [file join $results $file] is missing"
    }
}

# Name and master rules
# The order matters. The name that a flow step gives its cells decides
# first, and a repair buffer on a clock net counts as clock tree. Then the
# cell type decides, and what is left either kept its synthesized name or is
# other.
set name_rules {
    {^hold\d+$}                                         hold         hold*
    {^(clkbuf|cts)}                                     clock        {clkbuf_*, cts*}
    {^clkload}                                          clock        {clkload* (dummy loads)}
    {^clock_(root|tap|drop|macro)_buffer_}              clock        {clock_*_buffer_* (trunk hook)}
    {^clock_pad_}                                       clock        {clock_pad_* (tap balance)}
    {^(tx_clock|scan_clock)_}                           clock        {tx_clock_*, scan_clock_* (partition trees)}
    {^(input|output)\d+$}                               port_buffer  {input*, output*}
    {^port_buffer_}                                     port_buffer  {port_buffer_* (tree step)}
    {^(rebuffer|split|clone|gate_clone|place|wire|max_length|load_slew|fanout)\d+$}  repair  {}
}

proc flop_master {name} {
    regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name
}

# Class and rule of one cell
proc classify {inst master_name baseline} {
    global name_rules
    set name [$inst getName]
    foreach {pattern class rule} $name_rules {
        if {[regexp $pattern $name]} {
            if {$class eq "repair" && [on_clock_net $inst]} {
                return [list clock "repair buffer on a clock net"]
            }
            if {$rule eq ""} {
                regsub {\d+$} $name {*} rule
            }
            return [list $class $rule]
        }
    }
    if {[string match ICG* $master_name]} {
        return [list clock "ICG* (regional gates)"]
    }
    if {[string match TIE* $master_name]} {
        return [list tie "TIEHI*, TIELO*"]
    }
    set synthesized [dict exists $baseline $name]
    if {[flop_master $master_name]} {
        if {$synthesized && [flop_resized [dict get $baseline $name] $master_name]} {
            return [list flop "flop, resized"]
        }
        return [list flop "flop"]
    }
    if {$synthesized} {
        if {[dict get $baseline $name] ne $master_name} {
            return [list resized "synthesized cell, other master"]
        }
        if {[string match u_clocks.u_mux* $name]} {
            return [list clock "u_clocks.u_mux (root mux)"]
        }
        return [list logic "synthesized cell"]
    }
    if {[regexp {^scan_out_} $name]} {
        return [list other "scan_out_* (scan stitch)"]
    }
    regsub {\d+$} $name {*} prefix
    return [list other "$prefix ($master_name)"]
}

# Scan swap keeps drive and threshold, so only another drive is a resize
proc flop_resized {synth_master master_name} {
    if {$synth_master eq $master_name} {
        return 0
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $synth_master -> drive vt]
            && $master_name eq "SDFHx${drive}_ASAP7_75t_$vt"} {
        return 0
    }
    return 1
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Census of one database
# Left out: the partitions and macros (BLOCK masters), tap cells (CORE_WELLTAP,
# TAP_* and PHY_EDGE_ROW_*), and fill and decap cells (CORE_SPACER).
proc census {file baseline} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "cell_growth: $file holds no block"
    }
    set block [$chip getBlock]
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set counts [dict create]
    set excluded [dict create]
    set tap_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set master_name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / ($unit * $unit)}]
        if {[$master isBlock]} {
            dict incr excluded "block $master_name"
            continue
        }
        if {[$master getType] eq "CORE_WELLTAP"} {
            dict incr excluded "tap $master_name"
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        if {[$master isFiller]} {
            dict incr excluded "fill and decap"
            continue
        }
        if {$area <= 0} {
            error "cell_growth: [$inst getName] ($master_name) has no area"
        }
        lassign [classify $inst $master_name $baseline] class rule
        dict update counts [list $class $rule] entry {
            if {![info exists entry]} {
                set entry {0 0.0}
            }
            set entry [list [expr {[lindex $entry 0] + 1}] [expr {[lindex $entry 1] + $area}]]
        }
    }
    odb::dbDatabase_destroy $db
    return [list $counts $excluded $tap_area]
}

# Read the synthesized masters
# A cell that keeps its synthesized name but has another master was resized,
# so the census needs the netlist as synthesis wrote it.
puts "cell_growth: reading the synthesized masters ($synthesized)"
set db [odb::dbDatabase_create]
odb::read_db $db $synthesized
set baseline [dict create]
foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        error "cell_growth: $synthesized holds tap or fill cells, so it is not the synthesized netlist"
    }
    dict set baseline [$inst getName] [$master getName]
}
odb::dbDatabase_destroy $db
if {[dict size $baseline] == 0} {
    error "cell_growth: no synthesized cells in $synthesized to compare with"
}

# Read every stage
set table [dict create]
set log [open [file join $out cell_growth.log] w]
foreach {stage file} $stages {
    set path [file join $results $file]
    puts "cell_growth: reading $stage ($path)"
    lassign [census $path $baseline] counts excluded tap_area

    # Write the stage's rules
    set stream [open [file join $out cells_$stage.tsv] w]
    puts $stream "# Written by scripts/cell_growth.tcl from $path, run $run"
    puts $stream "class\trule\tcells\tarea_um2"
    foreach key [lsort [dict keys $counts]] {
        lassign $key class rule
        lassign [dict get $counts $key] cells area
        puts $stream [format "%s\t%s\t%d\t%.3f" $class $rule $cells $area]
        dict update table [list $stage $class] entry {
            if {![info exists entry]} {
                set entry {0 0.0}
            }
            set entry [list [expr {[lindex $entry 0] + $cells}] [expr {[lindex $entry 1] + $area}]]
        }
    }
    close $stream

    # Check that every class could be counted
    foreach class {logic flop} {
        if {![dict exists $table [list $stage $class]]} {
            error "cell_growth: $stage has no $class cells, so its census is not trusted"
        }
    }
    foreach class $classes {
        if {![dict exists $table [list $stage $class]]} {
            dict set table [list $stage $class] {0 0.0}
        }
    }
    set cells 0
    set area 0.0
    foreach class $classes {
        lassign [dict get $table [list $stage $class]] class_cells class_area
        incr cells $class_cells
        set area [expr {$area + $class_area}]
    }
    dict set table [list $stage total] [list $cells $area]
    set note [format "cell_growth: %-15s %7d cells %10.1f um2, with taps %10.1f um2, left out:" $stage $cells $area \
        [expr {$area + $tap_area}]]
    dict for {kind count} $excluded {
        append note " $kind $count,"
    }
    puts [string trimright $note ,]
    puts $log [string trimright $note ,]
}
close $log

# Write the summary
set stream [open [file join $out cell_growth.tsv] w]
puts $stream "# Written by scripts/cell_growth.tcl from $results, run $run"
puts $stream "stage\tclass\tcells\tarea_um2\tadded_cells\tadded_area_um2"
set previous ""
foreach {stage file} $stages {
    foreach class [concat $classes total] {
        lassign [dict get $table [list $stage $class]] cells area
        lassign [expr {$previous eq "" ? {0 0.0} : [dict get $table [list $previous $class]]}] before_cells before_area
        puts $stream [format "%s\t%s\t%d\t%.3f\t%d\t%.3f" $stage $class $cells $area \
            [expr {$cells - $before_cells}] [expr {$area - $before_area}]]
    }
    set previous $stage
}
close $stream

# Print cells and area by stage
set header [format "%-15s" stage]
foreach class [concat $classes total] {
    append header [format " %11s" $class]
}
foreach {title index} {"cells" 0 "area (um2)" 1 "cells added" 2 "area added (um2)" 3} {
    puts "\ncell_growth: $title"
    puts $header
    set previous ""
    foreach {stage file} $stages {
        set line [format "%-15s" $stage]
        foreach class [concat $classes total] {
            set now [dict get $table [list $stage $class]]
            set before [expr {$previous eq "" ? {0 0.0} : [dict get $table [list $previous $class]]}]
            set value [lindex $now [expr {$index % 2}]]
            if {$index >= 2} {
                set value [expr {$value - [lindex $before [expr {$index % 2}]]}]
            }
            if {$index % 2} {
                append line [format " %11.1f" $value]
            } else {
                append line [format " %11d" $value]
            }
        }
        puts $line
        set previous $stage
    }
}
puts "\ncell_growth: wrote [file join $out cell_growth.tsv] and one cells_STAGE.tsv per stage"
