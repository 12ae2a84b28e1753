# Second routing rounds on the nets in markers, with new global routes

# Dropping the wires of the nets in markers and routing them again on their old guides did not help the late
# change on the sixth pass: 554 markers beside the change after twenty passes, the same 554 after twenty more with
# the wires of the 341 nets in them dropped. Those nets are routed globally again here, around the congestion
# that the change added, before the detailed router takes them. The global router takes up only nets whose pins
# changed, so each net is marked by taking one pin off it and putting it back (not a pin of a spare cell, which
# is dont_touch).
proc route_reguide_rounds {drc_report {rounds 2}} {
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
        global_route -start_incremental
        foreach net $marked {
            odb::dbWire_destroy [$net getWire]
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] isDoNotTouch]} continue
                $iterm disconnect
                $iterm connect $net
                break
            }
        }
        global_route -end_incremental -allow_congestion \
            -congestion_report_file [file rootname $drc_report]_reguide_$round.rpt
        puts "route_reguide: round $round, [llength $marked] nets in markers routed globally again"
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set log [utl::teeStringEnd]
        if {$failed} {
            if {[string match *DRT-1231* $message] && [info exists ::env(ROUTE_BLOCKED_FILE)]} { route_blocked_stop $log }
            error $message
        }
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
    if {![design_is_routed]} { error "route_reguide: the design has unrouted nets" }
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
}
