# Routing of the changed nets on a routed database

# Route again the nets whose pins changed, and keep every other wire. The caller has removed the fillers, opened
# the global route with 'global_route -start_incremental' and changed the netlist in this session. The wires of
# the changed nets are dropped and their global routes redone; the detailed router then keeps every wire that it
# reads from the database and routes the rest. With scope "all", every signal wire is dropped, the whole block is
# routed globally again, and the detailed router routes it from those routes.
# Return the signal nets of the pins that DRT-1231 lines in a router log name
proc route_blocked_nets {log} {
    set block [ord::get_db_block]
    set blocked {}
    foreach line [split $log "\n"] {
        if {![string match *DRT-1231* $line]} continue
        foreach word [split [regsub -all {[(),]} $line " "]] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name term_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [set iterm [$inst findITerm $term_name]] ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net eq "NULL" || [$net isSpecial]} continue
            lappend blocked $net
        }
    }
    return [lsort -unique $blocked]
}

# Save the nets of a stop on pins without access point for the next session, and stop this one. A retry in the
# same session after a stop in a later pass settled at 14,946 markers on the seventh pass's late change, though no
# changed net kept a wire (run gossamer-eco-3), so with ROUTE_BLOCKED_FILE set the caller starts a new session,
# which routes those nets with the changed ones from the start.
proc route_blocked_stop {log} {
    set blocked [route_blocked_nets $log]
    if {[llength $blocked] == 0} { error "route_changed: DRT-1231 names no net" }
    set stream [open $::env(ROUTE_BLOCKED_FILE) a]
    foreach net $blocked { puts $stream [$net getName] }
    close $stream
    puts "route_changed: [llength $blocked] nets without pin access saved to $::env(ROUTE_BLOCKED_FILE)"
    error "route_changed: stopped on pins without access point, run again"
}

proc route_changed_nets {nets drc_report {scope changed}} {
    set block [ord::get_db_block]

    # Add the nets that an earlier session stopped on
    if {[info exists ::env(ROUTE_BLOCKED_FILE)] && [file exists $::env(ROUTE_BLOCKED_FILE)]} {
        set stream [open $::env(ROUTE_BLOCKED_FILE)]
        set added 0
        foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "route_changed: saved net $name not found" }
            if {[lsearch -exact $nets $net] < 0} {
                lappend nets $net
                incr added
            }
        }
        close $stream
        puts "route_changed: $added nets of earlier stops on pins without access point added"
    }

    # Take the clock tree's non-default rules off. The root nets were routed to double spacing, and a second
    # detailed route measures their kept wires against it and marks spacing faults to the rails at the cells'
    # pins that it cannot mend (215 markers on the unchanged routed partition, none without the rules).
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr cleared
        }
    }
    puts "route_changed: non-default rules taken off $cleared nets"

    # Drop the changed nets' wires and route them globally
    set dropped 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr dropped
        }
    }
    puts "route_changed: wires of $dropped of [llength $nets] changed nets dropped"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [file rootname $drc_report]_congestion.rpt

    # Drop every other signal wire too, and route the whole block globally again with the flow's congestion
    # iterations. The incremental global route leaves the repair's new buffers on congested edges, and the sixth
    # pass's detailed route from those guides still had 7,636 markers after eight passes, where the first route from
    # a global route without overflow had 163.
    if {$scope eq "all"} {
        set dropped 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
        puts "route_changed: wires of $dropped more nets dropped for a full route"
        global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file [file rootname $drc_report]_full_congestion.rpt
    } elseif {$scope ne "changed"} {
        error "route_changed: unknown scope $scope"
    }

    set route_args {}
    append_env_var route_args dbProcessNode -db_process_node 1
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -output_drc $drc_report -verbose 1

    # Find the access points of every pin again. The global-route stage stored them for the cells of that time;
    # cells whose master changed since (the tune stage's Vt swaps) have none, and the detailed router looks for
    # access points only on the cells of the nets that it routes, so it stopped on such a cell's pin once it
    # ripped up a kept net there (DRT-1231 on _36863_/A, swapped from RVT to SLVT, runs gossamer-signoff-4 and
    # gossamer-eco-3).
    set access_args {}
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access_args

    # Route in detail. The router can stop on a pin of an unchanged net that has no access point (DRT-1231); drop
    # that net's wire too and route again. On the seventh pass's late change, before the access points were found
    # again above, a third attempt after a stop in the second attempt's third pass settled at 14,946 markers
    # across the whole top, though no changed net had kept a wire (run gossamer-eco-3). Each retry drops the
    # changed nets' wires again (every signal wire with scope all) in case a stop leaves any, and the blocked
    # pins' nets join the changed set. With ROUTE_BLOCKED_FILE set, a stop ends the session instead.
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {!$failed} break
        if {$attempt == 6 || ![string match *DRT-1231* $message]} { error $message }
        if {[info exists ::env(ROUTE_BLOCKED_FILE)]} { route_blocked_stop $log }
        set dropped 0
        foreach net [expr {$scope eq "all" ? [$block getNets] : $nets}] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr dropped
        }
        puts "route_changed: attempt $attempt stopped on a pin without access point; wires of $dropped nets dropped again"
        set blocked [route_blocked_nets $log]
        if {[llength $blocked] == 0} { error "route_changed: DRT-1231 names no net" }
        foreach net $blocked {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        }
        puts "route_changed: wires of [llength $blocked] nets without pin access dropped"
    }

    # Repair antennas that the new wires broke, three rounds at most
    set rounds 0
    while {[check_antennas] && $rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr rounds
    }
    check_antennas -report_file [file rootname $drc_report]_antennas.log
    if {![design_is_routed]} { error "route_changed: the design has unrouted nets" }

    # Fill and connect the supplies
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}
