# Read-only count of the top's missing setup paths at SS by startpoint and endpoint group, on the final database
# and its SPEF. A startpoint register is counted as "local" when its clock pin hangs on a buffer of
# flow/scripts/clock_leaf_buffers.tcl (clk_leafbuf*), as "tree" otherwise, a cell without a CLK pin as
# "no-clock-pin", and a port as "port". It changes no database. Run gossamer-signoff-4 used it to tie the seventh pass's setup loss to the local buffers.
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_spef -reduce -corner slow $::env(RESULTS_DIR)/6_final.spef
set block [ord::get_db_block]
# Every missing endpoint's worst path (at most 5,000)
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]
set total 0
set kinds [dict create]
set groups [dict create]
foreach path $paths {
    set start [get_property $path startpoint]
    set name [get_full_name $start]
    incr total
    set kind port
    if {[regexp {^(.*)/[^/]+$} $name -> inst_name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        if {$inst eq "NULL"} { error "startpoint_probe: no instance $inst_name in the database" }
        set kind "no-clock-pin"
        if {[set ck [$inst findITerm CLK]] ne "NULL" && [$ck getNet] ne "NULL"} {
            set kind tree
            foreach it [[$ck getNet] getITerms] {
                if {[$it isOutputSignal] && [string match clk_leafbuf* [[$it getInst] getName]]} { set kind local }
            }
        }
    }
    dict incr kinds $kind
    regsub -all {\\?\[[0-9]+\\?\]} $name {[]} group
    dict incr groups "$kind [regsub {/[^/]+$} $group {}]"
}
if {$total == 0} { puts "startpoints: no missing endpoint at SS" }
if {$total == 5000} { puts "startpoints: the first 5000 missing endpoints only" }
puts "startpoints: $total missing endpoints at SS: $kinds"
foreach {g n} [lsort -stride 2 -index 1 -integer -decreasing $groups] { puts [format "startpoints: %5d %s" $n $g] }
set ends [dict create]
foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    regsub -all {\[[0-9]+\]} $name {[]} group
    dict incr ends $group
}
foreach {g n} [lsort -stride 2 -index 1 -integer -decreasing $ends] { puts [format "endpoints: %5d %s" $n $g] }
