# deliberate test bug: damages the scan chains of a copy of a database, for scripts/chain_check.sh --selftest.
# FAULT=cut disconnects the scan input of one flop in the middle of chain 0. FAULT=join hangs chain 1 onto the
# end of chain 0 in place of scan_out[0], so that chain 0 holds both, longer than 500 flops, and ends at the
# wrong port. FAULT=mix hangs the ring_clk chain onto chain 0 in the same way. FAULT=meta_end moves the first
# stage of the acknowledge synchroniser to the end of its chain.

read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Find the first scan input behind a net, through buffers
proc first_scan_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next_nets {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend next_nets [[$inst findITerm Y] getNet] }
            }
        }
        set nets $next_nets
    }
    error "no scan input found behind [$net getName]"
}

# Find the cell that drives a net, through buffers
proc last_flop {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

switch $::env(FAULT) {
    cut {
        set iterm [first_scan_input [[$block findBTerm "scan_in\[0\]"] getNet]]
        for {set step 0} {$step < 100} {incr step} {
            set iterm [first_scan_input [[[$iterm getInst] findITerm QN] getNet]]
        }
        puts "chain_faults: cut the scan input of [[$iterm getInst] getName]"
        $iterm disconnect
    }
    join - mix {
        set tail_port [$block findBTerm "scan_out\[0\]"]
        set tail_net [$tail_port getNet]
        set head [first_scan_input [[$block findBTerm "scan_in\[1\]"] getNet]]
        if {$::env(FAULT) eq "mix"} {
            foreach bterm [$block getBTerms] {
                if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
                if {[catch {first_scan_input [$bterm getNet]} first]} continue
                if {[string match *ring* [[$first getInst] getName]]} { set head $first }
            }
        }
        $tail_port disconnect
        puts "chain_faults: hang [[$head getInst] getName] onto [$tail_net getName]"
        $head disconnect
        $head connect $tail_net
    }
    meta_end {
        set meta ""
        foreach inst [$block getInsts] {
            if {[string match *u_acknowledge_sync.meta* [$inst getName]]} { set meta $inst }
        }
        if {$meta eq ""} { error "no acknowledge synchroniser" }
        set meta_input [$meta findITerm SI]
        set before [$meta_input getNet]
        set after [first_scan_input [[$meta findITerm QN] getNet]]
        $after disconnect
        $after connect $before

        # Hang the first stage between the old last flop and the chain's output. Placement puts buffers between
        # the last flop and the port, so look through them.
        set tail_port ""
        foreach bterm [$block getBTerms] {
            if {![regexp {^scan_out\[\d+\]$} [$bterm getName]]} continue
            set driver [last_flop [$bterm getNet]]
            if {$driver ne "" && [string match *ring_node* [$driver getName]]} { set tail_port $bterm }
        }
        if {$tail_port eq ""} { error "no chain ending in the ring node" }
        set tail_net [$tail_port getNet]
        $tail_port disconnect
        $meta_input disconnect
        $meta_input connect $tail_net
        $tail_port connect [[$meta findITerm QN] getNet]
        puts "chain_faults: moved [$meta getName] to the end of the chain at [$tail_port getName]"
    }
    default {
        error "unknown fault $::env(FAULT)"
    }
}
write_db $::env(FAULT_OUT)
