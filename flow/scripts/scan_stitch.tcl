# Scan chain stitching by location

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Trace a clock pin back through gates and buffers to its port
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Find the flop that a synchroniser's first stage feeds, through buffers and inverters
proc next_stage {flop} {
    set net [[$flop findITerm QN] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL"} { return "" }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} { return "" }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
            return $inst
        }
        set net [[$inst findITerm Y] getNet]
    }
    return ""
}

# Connect an input pin to a net, creating the net where needed
proc hook {iterm net} {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Remove a tie cell that drives nothing once scan_out has left its net
proc remove_idle_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend ties [$iterm getInst]
    }
    foreach inst $ties {
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

# Group the scan flops by clock, as units that keep synchroniser stages together
set units_by_clock [dict create]
set followers [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[regexp {\.meta(\$_\w+_)?$} [$inst getName]]} {
        set second [next_stage $inst]
        if {$second eq ""} { error "scan_stitch: [$inst getName] feeds no single second stage" }
        dict set followers [$second getName] 1
    }
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $followers [$inst getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock eq ""} { error "scan_stitch: no clock port found for [$inst getName]" }
    set members [list $inst]
    if {[regexp {\.meta(\$_\w+_)?$} [$inst getName]]} { lappend members [next_stage $inst] }
    lassign [$inst getLocation] x y
    dict lappend units_by_clock $clock [list [expr {$x / $units}] [expr {$y / $units}] $members]
}

# Chains per clock, as CLOCK:COUNT pairs in SCAN_CHAIN_CLOCKS, numbered in that order
set chain 0
foreach entry $::env(SCAN_CHAIN_CLOCKS) {
    lassign [split $entry :] clock count
    if {![dict exists $units_by_clock $clock]} { error "scan_stitch: no scan flops on $clock" }
    set units_here [lsort -real -index 0 [dict get $units_by_clock $clock]]
    set total [llength $units_here]
    puts "scan_stitch: $total scan units on $clock in $count chains"

    # Cut into vertical strips of equal count, then run down the west half and up the east half of each
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set members [lrange $units_here $first $last]
        set half [expr {[llength $members] / 2}]
        set down [lsort -real -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set up [lsort -real -increasing -index 1 [lrange $members $half end]]
        set order {}
        foreach unit [concat $down $up] { lappend order {*}[lindex $unit 2] }

        # Stitch scan_in, each QN to the next SI, and the last QN to scan_out
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan_stitch: no scan ports for chain $chain" }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_net_$chain"]
            $scan_in connect $net
        }
        foreach flop $order {
            hook [$flop findITerm SI] $net
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
                [$flop findITerm QN] connect $net
            }
        }
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        remove_idle_tie $tie_net
        puts "scan_stitch: chain $chain on $clock holds [llength $order] flops"
        incr chain
    }
}
