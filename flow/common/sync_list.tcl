# Synchronizer instance list

# List every tsu_sync and tsu_reset_sync instance by its flat path, so that
# the scan scripts can keep their flops off the chains. read_slang gives each
# instance a module of its own, named MODULE$TOP.PATH.
set top $::env(DESIGN_NAME)
set paths {}
foreach module [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"] {
    if {![regexp {^(tsu_sync|tsu_reset_sync)(\$(.*))?$} $module -> kind - path]} {
        continue
    }
    if {$path eq ""} {
        error "sync_list: module $module is not unique to one instance"
    }
    if {[string first $top. $path] != 0} {
        error "sync_list: module $module lies outside $top"
    }
    lappend paths [string range $path [string length $top.] end]
}

set file_name $::env(RESULTS_DIR)/1_sync_instances.txt
set out [open $file_name w]
foreach path [lsort $paths] {
    puts $out $path
}
close $out
puts "sync_list: [llength $paths] synchronizer instances written to $file_name"
