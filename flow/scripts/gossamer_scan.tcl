# Top scan chains

# Stitch by location as in the partition
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Regroup each chain by clock net. The top's registers sit behind 75 clock gates whose branches arrive up to
# 86 ps apart, and a shift path between two branches needs hold buffers. Keeping each branch's flops together
# leaves a branch change only where a group ends.
proc clock_net_name {flop} {
    set net [[$flop findITerm CLK] getNet]
    if {$net eq "NULL"} { error "gossamer_scan: [$flop getName] has no clock net" }
    return [$net getName]
}

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
            return $inst
        }
    }
    return ""
}

# Count the top's own chains; the partitions' chains follow them
set block [ord::get_db_block]
set top_chains 0
foreach entry $::env(SCAN_CHAIN_CLOCKS) {
    incr top_chains [lindex [split $entry :] 1]
}

for {set chain 0} {$chain < $top_chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    # Walk the chain from scan_in to scan_out
    set flops {}
    set net [$scan_in getNet]
    while {[set flop [scan_load $net]] ne ""} {
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[$scan_out getNet] ne $net} { error "gossamer_scan: chain $chain does not end on scan_out\[$chain\]" }

    # Collect units, keeping a synchroniser's two stages in order
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set flop [lindex $flops $i]
        if {[regexp {\.meta(\$_\w+_)?$} [$flop getName]]} {
            lappend units [list [lindex $flops $i] [lindex $flops [incr i]]]
        } else {
            lappend units [list $flop]
        }
    }

    # Order the groups by their first unit along the chain
    set groups [dict create]
    set changes_before 0
    set previous ""
    foreach unit $units {
        set clock [clock_net_name [lindex $unit 0]]
        dict lappend groups $clock $unit
        if {$previous ne "" && $clock ne $previous} { incr changes_before }
        set previous $clock
    }
    set order {}
    dict for {clock members} $groups {
        foreach unit $members { lappend order {*}$unit }
    }

    # Stitch again in the new order
    set net [$scan_in getNet]
    foreach flop $order {
        [$flop findITerm SI] disconnect
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
    }
    $scan_out disconnect
    $scan_out connect $net
    puts "gossamer_scan: chain $chain, [llength $order] flops, [expr {[dict size $groups] - 1}] clock changes (were $changes_before)"
}
