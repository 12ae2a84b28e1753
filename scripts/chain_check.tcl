# Scan chain check

set level $::env(CHAIN_LEVEL)
set out_dir $::env(CHAIN_OUT)
set max_flops 500
set misses {}

read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(CHAIN_ODB)" }
puts "chain_check: $level from $::env(CHAIN_ODB)"

proc miss {text} {
    global misses
    lappend misses $text
    puts "chain_check: MISS $text"
}

# Return a master's signal pins of one direction
proc signal_pins {master direction} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq $direction} { lappend pins [$mterm getName] }
    }
    return $pins
}

# Classify a cell that passes a signal straight through
proc pass_kind {master} {
    set name [$master getName]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} { return "" }
    if {[llength [signal_pins $master INPUT]] != 1 || [llength [signal_pins $master OUTPUT]] != 1} { return "" }
    if {[regexp {^(INV|CKINV)} $name]} { return invert }
    if {[regexp {^(BUF|CKBUF|HB)} $name]} { return buffer }
    error "unknown single-input cell $name on a scan or clock path"
}

# Return the output pin that drives a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Trace a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
    if {$iterm eq "NULL"} { return "" }
    for {set depth 0} {$depth < 40} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } elseif {[pass_kind $master] ne ""} {
            set iterm [$inst findITerm [lindex [signal_pins $master INPUT] 0]]
        } else {
            return ""
        }
    }
    return ""
}

# Follow a net through buffers and inverters to scan inputs and scan outputs
proc scan_targets {start_net} {
    set targets {}
    set queue [list [list $start_net 0]]
    set depth 0
    while {[llength $queue] > 0 && $depth < 24} {
        set next_queue {}
        foreach entry $queue {
            lassign $entry net inversions
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
                    lappend targets [list port $bterm $inversions]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                if {[$master isBlock]} {
                    if {[regexp {^scan_in\[\d+\]$} $pin]} { lappend targets [list block $iterm $inversions] }
                } elseif {$pin eq "SI"} {
                    lappend targets [list flop $iterm $inversions]
                } else {
                    set kind [pass_kind $master]
                    if {$kind eq ""} continue
                    set out_net [[$inst findITerm [lindex [signal_pins $master OUTPUT] 0]] getNet]
                    if {$out_net eq "NULL"} continue
                    lappend next_queue [list $out_net [expr {$inversions + ($kind eq "invert")}]]
                }
            }
        }
        set queue $next_queue
        incr depth
    }
    return $targets
}

# Decide whether a flop samples another clock domain, through combinational logic
proc samples_other_domain {flop clock} {
    set seen [dict create]
    set frontier [list [$flop findITerm D]]
    for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
        set next_frontier {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set driver [net_driver $net]
            if {$driver eq ""} continue
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                set source ""
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal] && [regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
                        set source [clock_port $iterm]
                        break
                    }
                }
                if {$source eq ""} continue
            } elseif {[$master findMTerm CLK] ne "NULL"} {
                set source [clock_port [$inst findITerm CLK]]
            } else {
                foreach pin [signal_pins $master INPUT] { lappend next_frontier [$inst findITerm $pin] }
                continue
            }
            if {$source ne $clock} { return 1 }
        }
        set frontier $next_frontier
    }
    return 0
}

# Decide whether a flop's only functional load is one register's data input, as a synchroniser's first stage has
proc feeds_one_register {flop} {
    set loads {}
    set nets [list [[$flop findITerm QN] getNet]]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
                set master [[$iterm getInst] getMaster]
                if {[pass_kind $master] ne ""} {
                    set output [[$iterm getInst] findITerm [lindex [signal_pins $master OUTPUT] 0]]
                    lappend next_nets [$output getNet]
                } else {
                    lappend loads $iterm
                }
            }
        }
        set nets $next_nets
    }
    if {[llength $loads] != 1} { return 0 }
    set load [lindex $loads 0]
    return [expr {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm CLK] ne "NULL"}]
}

# Read the partition's chains for chains that pass through a hardened block
set partition_chains [dict create]
if {$::env(CHAIN_PARTITION) ne ""} {
    set stream [open $::env(CHAIN_PARTITION)]
    while {[gets $stream line] >= 0} {
        if {![regexp {^chain (\d+) .* flops (\d+) inversions (\d+) last (\S+) first_stage (\d)} $line -> index flops inversions last first_stage]} {
            error "unparsed line in $::env(CHAIN_PARTITION): $line"
        }
        dict set partition_chains $index [list $flops $inversions $last $first_stage]
    }
    close $stream
    puts "chain_check: [dict size $partition_chains] partition chains read from $::env(CHAIN_PARTITION)"
}

# Index the scan ports
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend scan_inputs [list $index $bterm] }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
if {[llength $scan_inputs] == 0} { error "no scan_in ports" }

# Count scan flops, and the other registers, which only the reset synchronisers may be
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Leave out the late change's spare flops, which join a chain only when the change uses them
    if {[string match spare_* [$inst getName]]} continue
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" && ![$master isBlock]} {
        incr plain_flops
        if {![string match *reset_sync* [$inst getName]]} { miss "[$inst getName] is a register without scan" }
    }
}
puts "chain_check: $scan_flops scan flops, $plain_flops other registers"

# Walk each chain from its scan input
set description [open $out_dir/chains.txt w]
set flop_list [open $out_dir/chain_flops.txt w]
set own_chained 0
set longest 0
set traced [dict create]
foreach entry $scan_inputs {
    lassign $entry index bterm
    set name [$bterm getName]
    set net [$bterm getNet]
    set flops 0
    set inversions 0
    set clocks {}
    set last ""
    set last_flop ""
    set last_first_stage 0
    set end_port ""
    set broken ""
    while {$net ne "NULL"} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set broken "[llength $targets] scan targets after [expr {$last eq {} ? $name : $last}]"
            break
        }
        lassign [lindex $targets 0] kind object path_inversions
        incr inversions $path_inversions
        if {$kind eq "port"} {
            set end_port [$object getName]
            break
        }
        set inst [$object getInst]
        if {$kind eq "block"} {
            regexp {\[(\d+)\]} [[$object getMTerm] getName] -> segment
            if {![dict exists $partition_chains $segment]} {
                set broken "no partition chain $segment for [$inst getName]"
                break
            }
            lassign [dict get $partition_chains $segment] segment_flops segment_inversions segment_last segment_first
            incr flops $segment_flops
            incr inversions $segment_inversions
            lappend clocks [clock_port [$inst findITerm clk]]
            set last "[$inst getName]/$segment_last"
            set last_flop ""
            set last_first_stage $segment_first
            puts $flop_list "$index [$inst getName]/scan_in\[$segment\] $segment_flops"
            set net [[$inst findITerm "scan_out\[$segment\]"] getNet]
        } else {
            incr flops
            incr own_chained
            set output [$inst findITerm QN]
            if {$output eq "NULL"} {
                set output [$inst findITerm Q]
            } else {
                incr inversions
            }
            lappend clocks [clock_port [$inst findITerm CLK]]
            set last [$inst getName]
            set last_flop $inst
            puts $flop_list "$index $last"
            set net [$output getNet]
        }
        if {$flops > 100000} { error "chain $index does not end" }
    }
    set longest [expr {max($longest, $flops)}]
    set clocks [lsort -unique $clocks]

    # Judge the chain
    if {$broken ne ""} {
        miss "chain $index is broken: $broken"
        continue
    }
    if {$end_port ne "scan_out\[$index\]"} { miss "chain $index starts at $name but ends at $end_port" }
    if {$flops > $max_flops} { miss "chain $index holds $flops flops, more than $max_flops" }
    if {$flops == 0} { miss "chain $index holds no flop" }
    if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} { miss "chain $index mixes clocks: $clocks" }
    set clock [lindex $clocks 0]
    if {$last_flop ne ""} {
        set by_name [regexp {\.meta($|\$|\[)} $last]
        set by_structure [expr {[samples_other_domain $last_flop $clock] && [feeds_one_register $last_flop]}]
        set last_first_stage [expr {$by_name || $by_structure}]
    }
    if {$last_first_stage} { miss "chain $index ends on the synchroniser first stage $last" }
    puts [format "chain_check: chain %2d  %-12s %4d flops  %4d inversions  ends on %s" \
        $index $clock $flops $inversions $last]
    dict set traced $index "$clock $flops"
    puts $description "chain $index in $name out $end_port clock $clock flops $flops inversions $inversions last $last first_stage $last_first_stage"
}
close $description
close $flop_list

# Account for every scan flop of this level
if {$own_chained != $scan_flops} { miss "$scan_flops scan flops in the block, $own_chained of them on chains" }

# Compare with the flow's own record of the chains
set record [file join [file dirname $::env(CHAIN_ODB)] scan_chains.txt]
if {[file exists $record]} {
    set stream [open $record]
    while {[gets $stream line] >= 0} {
        if {![regexp {^chain (\d+) clock (\S+) flops (\d+)} $line -> index clock flops]} continue
        set found [expr {[dict exists $traced $index] ? [dict get $traced $index] : "nothing"}]
        if {$found ne "$clock $flops"} { miss "chain $index: the flow records $clock $flops, the trace finds $found" }
    }
    close $stream
    puts "chain_check: compared with $record"
} else {
    puts "chain_check: note: $record not written by the flow, comparison skipped"
}

puts "FIGURE chains_$level [llength $scan_inputs]"
puts "FIGURE longest_chain_$level $longest"
puts "FIGURE scan_flops_$level $scan_flops"
if {[llength $misses] > 0} {
    puts "chain_check: FAIL $level, [llength $misses] misses"
    exit 1
}
puts "chain_check: PASS $level"
