# Read-only probe of named paths on a stage database of the top, for diagnosis. It changes no database.
#
# PROBE_DB, PROBE_SDC: the database and constraints in the results folder (for example 4_cts.odb, 4_cts.sdc)
# PROBE_SPEF: a SPEF of the same database read at every corner, or empty for the placement estimates. Global routes
#   read back from route.guide (read_guides) were tried and gave 33.6 ps of worst clock-pin slew at TT where a
#   fresh global route of the same clock tree gives 217.2 ps, so the probe does not offer them.
# PROBE_CORNERS: the corners to load (slow typical fast); load one alone for the clock arrivals below
# PROBE_PATHS: a list of {check corner from to}, check is setup or hold; from may be - for any start
# PROBE_LATENCY: clock pins whose arrival is reported at each corner, glob patterns of instance pins

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) $::env(PROBE_CORNERS)
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -reduce -corner $corner $::env(PROBE_SPEF)
    }
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

foreach path $::env(PROBE_PATHS) {
    lassign $path check corner from to
    set args [list -path_delay [expr {$check eq "setup" ? "max" : "min"}] -corner $corner \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    if {$from ne "-"} { lappend args -from [get_pins $from] }
    lappend args -to [get_pins $to]
    puts "path_probe: $check $corner $from -> $to"
    report_checks {*}$args
}

if {[info exists ::env(PROBE_LATENCY)]} {
    if {[llength $::env(CORNERS)] != 1} {
        puts "path_probe: clock arrivals need one corner loaded"
        exit 1
    }
    foreach corner $::env(CORNERS) {
        foreach pattern $::env(PROBE_LATENCY) {
            set pins [get_pins -quiet $pattern]
            if {[llength $pins] == 0} {
                puts "path_probe: no pin matches $pattern"
                exit 1
            }
            set arrivals {}
            foreach pin $pins {
                set arrival [get_property $pin arrival_max_rise]
                if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
                    puts "path_probe: no clock arrival at [get_full_name $pin]"
                    exit 1
                }
                lappend arrivals [expr {$arrival * 1e-12}]
            }
            set arrivals [lsort -real $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            puts [format "path_probe: %-6s %-60s %5d pins, clock arrival min %.1f mean %.1f max %.1f ps" $corner \
                $pattern [llength $arrivals] [expr {[lindex $arrivals 0] * 1e12}] [expr {$mean * 1e12}] \
                [expr {[lindex $arrivals end] * 1e12}]]
        }
    }
}

# Clock-pin slew of the registers at the loaded corner against PROBE_CLOCK_SLEW_LIMIT ps, macros aside
if {[info exists ::env(PROBE_CLOCK_SLEW_LIMIT)]} {
    if {[llength $::env(CORNERS)] != 1} {
        puts "path_probe: clock-pin slew needs one corner loaded"
        exit 1
    }
    set limit $::env(PROBE_CLOCK_SLEW_LIMIT)
    foreach corner $::env(CORNERS) {
        set over 0
        set worst 0.0
        set worst_pin ""
        set count 0
        foreach pin [all_registers -edge_triggered -clock_pins] {
            if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                puts "path_probe: no slew at [get_full_name $pin]"
                exit 1
            }
            incr count
            if {$slew > $limit} { incr over }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "path_probe: %-8s clock-pin slew worst %.1f ps at %s; %d of %d pins over %s ps" $corner \
            $worst $worst_pin $over $count $limit]
    }
}
