# Parasitics and reports of the repair on the routed top

# Extract the routed wires and annotate every corner with them. OpenRCX rewrites each net's wire in its own order
# first, and detailed routing reads such wires as broken: after an extraction in the same database, the router's
# first pass on the routed top counted 970,394 markers at 20% of its first pass (5,698 on a small block, whose
# own wires had 4). Copy the wires before the extraction and put the copies back after it. Extraction alone does
# not annotate the timer, so the SPEF is written and read back once a corner, as the final report does; the
# reduced reading keeps the session small for the router and gives the same slack.
proc route_repair_extract {spef} {
    set block [ord::get_db_block]
    set copies {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set copy [odb::dbWire_create $block]
        $copy append [$net getWire]
        lappend copies $net $copy
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef

    foreach {net copy} $copies {
        odb::dbWire_destroy [$net getWire]
        $copy attach $net
        $net setWireOrdered 0
    }
    foreach corner $::env(CORNERS) {
        read_spef -reduce -corner $corner $spef
    }
    puts "route_repair: [expr {[llength $copies] / 2}] routed nets extracted into [file tail $spef]"
}

# Report setup and hold at each corner, and the slew and capacitance misses
proc route_repair_report {when} {
    puts "route_repair: $when"
    puts [format "route_repair: %-8s %12s %14s %12s %14s %6s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" slew]
    foreach corner $::env(CORNERS) {
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes $corner -digits 3
        set slews [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
        set figures {}
        foreach min_max {max min} {
            lappend figures [expr {[sta::worst_slack_scene $corner $min_max] * 1e12}] \
                [expr {[sta::total_negative_slack_scene_cmd $corner $min_max] * 1e12}]
        }
        puts [format "route_repair: %-8s %9.1f ps %11.1f ps %9.1f ps %11.1f ps %6d" $corner {*}$figures $slews]
    }
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/5_4_repair_$when.rpt
    puts "route_repair: slew violators [sta::max_slew_violation_count], capacitance violators\
 [sta::max_capacitance_violation_count]"
}
