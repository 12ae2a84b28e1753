# Second routing rounds on the nets in markers

# Among kept wires the detailed router leaves markers between the changed nets and the unchanged nets beside them,
# which it does not rip up: the late change's trial on the sixth pass kept 509 from its eighth pass to its
# twentieth, all within 30 um of the change. Drop the wires of every signal net in a marker and route again, twice
# at most, then repair antennas and fill as route_changed_nets does.

# Return the signal nets that the router's marker report names
proc route_marked_nets {drc_report} {
    set block [ord::get_db_block]
    set names {}
    set report [open $drc_report]
    foreach line [split [read $report] "\n"] {
        if {![string match *srcs:* $line]} continue
        foreach word [split [string trim $line]] {
            if {[string match net:* $word]} { lappend names [string range $word 4 end] }
        }
    }
    close $report
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend nets $net }
    }
    return $nets
}

proc route_marked_rounds {drc_report {rounds 2}} {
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

    set routed 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set marked [route_marked_nets $drc_report]
        if {[llength $marked] == 0} break
        if {!$routed} { remove_fillers }
        foreach net $marked { odb::dbWire_destroy [$net getWire] }
        puts "route_marked: round $round, wires of [llength $marked] nets in markers dropped"
        detailed_route {*}$route_args
        set routed 1
    }
    if {!$routed} return

    # Repair antennas, then fill and connect the supplies
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < 3} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
    check_antennas -report_file [file rootname $drc_report]_antennas.log
    if {![design_is_routed]} { error "route_marked: the design has unrouted nets" }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}
