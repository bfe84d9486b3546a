# Top grid trial: draw the grid again on a saved database and measure its drop
#
# Run through ORFS's run target (make grid-trial), which gives the platform's
# settings. TSU_TRIAL_STAGE names the database (3_place or 6_final), and
# TSU_PDN the grid script to draw in place of the saved grid. Prints the number
# of M5-to-M8 via stacks of each supply and the flow's static drop at SS. The
# signal wires are left as they are, which the drop analysis does not read.
# This measures; it judges nothing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TSU_TRIAL_STAGE).odb $::env(TSU_TRIAL_STAGE).sdc
pdngen -ripup
source $::env(TSU_PDN)
pdngen
source [file join [file dirname [info script]] .. flow tsu final_pre.tcl]

set block [ord::get_db_block]
foreach net_name {VDD VSS} {
    set stacks 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                    && [string match VIA56_3_1* [[$box getBlockVia] getName]]} {
                incr stacks
            }
        }
    }
    puts "grid_trial: $net_name M5-M8 stacks $stacks"
}
# Take each delay buffer macro at 3 mW, as the specification does, and each
# partition at TSU_TRIAL_PARTITION_MW (its own run's power)
set partition_mw [expr {[info exists ::env(TSU_TRIAL_PARTITION_MW)] ? $::env(TSU_TRIAL_PARTITION_MW) : 10.0}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        psm::set_inst_power $inst [sta::cmd_scene] 3e-3
    } elseif {$master eq "tsu_port"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$partition_mw * 1e-3}]
    }
}

# Write the database with the trial grid, if asked
if {[info exists ::env(TSU_TRIAL_ODB)] && $::env(TSU_TRIAL_ODB) ne ""} {
    write_db $::env(TSU_TRIAL_ODB)
}

foreach {net_name volts} {VDD 0.63 VSS 0} {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    set voltages $::env(LOG_DIR)/$::env(TSU_TRIAL_NAME)_$net_name.csv
    analyze_power_grid -net $net_name -corner slow -voltage_file $voltages
    puts "grid_trial: node voltages in $voltages"
}
