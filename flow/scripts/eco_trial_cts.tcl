# Late change trial on the clock-tree database

source $::env(SCRIPTS_DIR)/load.tcl
set step $::env(ECO_TRIAL_STEP)
if {[llength $::env(CORNERS)] != 1} { error "eco_trial: one corner a session, CORNERS is $::env(CORNERS)" }
set corner $::env(CORNERS)
set paths_file $::env(RESULTS_DIR)/eco_trial_paths.tcl
set edited_db $::env(RESULTS_DIR)/4_cts_eco.odb
puts "eco_trial: step $step at the $corner corner"

# Open the unedited database, or the edited one for the timing after the change
if {$step eq "after"} {
    load_design 4_cts_eco.odb ../base/4_cts.sdc
} else {
    load_design ../base/4_cts.odb ../base/4_cts.sdc
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

if {$step eq "edit"} {
    # Note every cell's place before the change
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }

    # Make the change as the routed ECO makes it
    source $::env(PROJECT_ROOT)/flow/scripts/eco_late_change_edit.tcl

    # Count the cells added, moved and removed
    set moved {}
    set present 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        incr present
        if {[dict get $before $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
    }
    set removed [expr {[dict size $before] - $present}]
    foreach name $moved {
        lassign [dict get $before $name] x y
        set inst [$block findInst $name]
        lassign [$inst getLocation] nx ny
        puts [format "eco_trial: moved %s from (%.3f, %.3f) to (%.3f, %.3f)" $name \
            [expr {$x / double($units)}] [expr {$y / double($units)}] [expr {$nx / double($units)}] [expr {$ny / double($units)}]]
    }
    puts "eco_trial: cells added [llength $eco_added], moved [llength $moved], removed $removed, spares used [llength $eco_used]"
    puts "eco_trial: cells added and moved [expr {[llength $eco_added] + [llength $moved]}] against 300"

    # Measure how far the free spares stand from the added cells of their master
    set nearest "none"
    set nearest_distance 1e18
    foreach inst $eco_added {
        set master [[$inst getMaster] getName]
        if {![dict exists $spares $master]} continue
        lassign [$inst getLocation] x y
        foreach spare [dict get $spares $master] {
            lassign [$spare getLocation] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance < $nearest_distance} {
                set nearest_distance $distance
                set nearest "[$spare getName] to [$inst getName]"
            }
        }
    }
    puts [format "eco_trial: %d free spares, nearest of a master in use %s at %.1f um (reach %.1f um)" \
        [llength [concat {*}[dict values $spares]]] $nearest [expr {$nearest_distance / double($units)}] [expr {$spare_reach / double($units)}]]

    # Show the flag flop's clock leaf and its place in the chain
    set clock_net [[$flop findITerm CLK] getNet]
    set leaf_driver [driver_of $clock_net]
    set leaf_sinks 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isInputSignal]} { incr leaf_sinks }
    }
    puts "eco_trial: [$flop getName] ([[$flop getMaster] getName]) clock net [$clock_net getName], driven by [$leaf_driver getName] ([[$leaf_driver getMaster] getName]), $leaf_sinks sinks"
    set shift_in [driver_of [pin_net $flop SI]]
    lassign [scan_successor [pin_net $flop QN]] kind successor
    set shift_out [expr {$kind eq "flop" ? [[$successor getInst] getName] : [$successor getName]}]
    puts "eco_trial: scan chain [dict get $chain_of [$previous getName]], SI from [$shift_in getName], QN to $shift_out ($kind), SE net [[pin_net $flop SE] getName]"

    # Write the lengthened paths' pins, which keep their names in both databases
    set channel [open $paths_file w]
    foreach inst $eco_added {
        if {![string match eco_write_ahead_* [$inst getName]]} continue
        set loads {}
        foreach iterm [[pin_net $inst Y] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        }
        regexp {[0-9]+$} [$inst getName] k
        puts $channel [list dict set trial_groups "write_ahead\[$k\]" $loads]
    }
    puts $channel [list dict set trial_groups pop [list [$pop getName]]]
    puts $channel [list set trial_flop [$flop getName]]
    close $channel

    write_db $edited_db
    puts "eco_trial: wrote $edited_db and $paths_file"
    exit
}

# Time the write-pick paths on placement parasitics
source $paths_file
estimate_parasitics -placement
set delay [expr {$corner eq "fast" ? "min" : "max"}]
puts "eco_trial: $step, [expr {$delay eq "max" ? "setup" : "hold"}] at the $corner corner, placement parasitics"
report_worst_slack -$delay
report_tns -$delay

# Give the worst path through a group's pins or nets
proc worst {arguments} {
    global delay
    set paths [find_timing_paths {*}$arguments -path_delay $delay -sort_by_slack -group_path_count 1]
    if {[llength $paths] == 0} { return "unconstrained" }
    set path [lindex $paths 0]
    return [format "%.1f ps, %s to %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Find a pin by its database name, and fail on a missing one
proc pin_named {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} { error "eco_trial: no pin $name" }
    return $pin
}

set all_pins {}
dict for {group names} $trial_groups {
    if {$group eq "pop"} {
        set pins {}
        foreach iterm [[[ord::get_db_block] findNet [lindex $names 0]] getITerms] {
            if {[$iterm isInputSignal] && ![string match eco_* [[$iterm getInst] getName]]} {
                lappend pins [pin_named "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set through [list -through $pins]
    } else {
        set pins {}
        foreach name $names { lappend pins [pin_named $name] }
        lappend all_pins {*}$pins
        set through [list -through $pins]
    }
    puts "eco_trial: $step $corner $group: [worst $through]"

    # Split the order path, lengthened by one gate, from the new path of the ingress head
    if {$step eq "after" && [regexp {^write_ahead\[([0-9]+)\]$} $group -> k]} {
        puts "eco_trial: $step $corner $group order path: [worst [list -through [pin_named eco_write_ahead_$k/A1]]]"
        puts "eco_trial: $step $corner $group ingress path: [worst [list -through [list [pin_named eco_write_ahead_$k/A2] [pin_named eco_write_ahead_$k/B]]]]"
    }
}
puts "eco_trial: $step $corner every order group: [worst [list -through $all_pins]]"
report_checks -through $all_pins -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1

if {$step eq "after"} {
    set flag_d [pin_named $trial_flop/D]
    puts "eco_trial: $step $corner flag flop D: [worst [list -to $flag_d]]"
    report_checks -to $flag_d -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
    set head_ready [pin_named eco_head_ready/Y]
    puts "eco_trial: $step $corner ingress head to order: [worst [list -through $head_ready]]"
    report_checks -through $head_ready -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1

    # Show the worst path through any cell of the change
    set change_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match eco_* [$inst getName]] && [$inst getName] ne $trial_flop} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { lappend change_pins [pin_named "[$inst getName]/[[$iterm getMTerm] getName]"] }
        }
    }
    puts "eco_trial: $step $corner every cell of the change: [worst [list -through $change_pins]]"
    report_checks -through $change_pins -path_delay $delay -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
