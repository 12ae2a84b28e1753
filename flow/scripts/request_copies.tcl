# Request copies beside their picks, after global placement of the top
#
# The request path keeps one copy of the request registers for each partition (u_request_path.g_partition[N]),
# loaded in the same cycle from one pick output. Global placement pulls each copy toward its partition's port
# group, so that each pick output became a net of four far pins across the band: on the third pass's global routes
# it was 2.4 times its placement estimate, and every failing endpoint at global route was a copy (-221.6 ps at SS).
# A copy's output has the top's share of the period for its wire to the port group, so the copy belongs beside the
# pick. This hook moves each copy register to within COPY_REACH of the cell that drives its D input, toward the
# place that global placement gave it, and leaves the rest to the placement repair and detailed placement.
#
# A fence (an EXCLUSIVE region) holding the copies was tried instead and made global placement diverge (GPL-0305).
# A south partition's copies move halfway. Moved to the pick, they carried about 300 um of wire through the
# channels on their outputs, and their port pins became the worst endpoints on the global routes; left at their
# port groups, the pick's cycle carried it, and the global routes read -245.2 ps at SS against -169.6 ps halfway.
# A reach of 10 um packed the copies into the band's middle beside the descriptor store, and global routing ended
# with 8 overflowed units there and at the crossing of the channels after 30 congestion iterations.

set copy_reach 20.0
set block [ord::get_db_block]
set units [[$block getDb] getDbuPerMicron]
set reach [expr {$copy_reach * $units}]

# Return the cell that drives a net, or an empty string
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set moved 0
set total 0
set private 0
set distance_before 0.0
set distance_after 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_request_path\.g_partition\\?\[([0-9])\\?\]} [$inst getName] -> partition]} { continue }
    if {![[$inst getMaster] isSequential]} { continue }
    incr total
    set d_iterm [$inst findITerm D]
    if {$d_iterm eq "NULL" || [$d_iterm getNet] eq "NULL"} {
        error "request_copies: [$inst getName] has no D net"
    }
    set d_net [$d_iterm getNet]
    set driver [net_driver $d_net]
    if {$driver eq ""} {
        error "request_copies: the D net of [$inst getName] has no driving cell"
    }

    # Move a gate that serves this copy alone (the synchronous reset of a valid) with it, and measure from the
    # driver of its input net with the fewest pins, which is the pick's side rather than the reset tree
    set cells [list $inst]
    if {![[$driver getMaster] isSequential] && [llength [$d_net getITerms]] == 2} {
        set anchor ""
        set fewest 1e9
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
            set count [llength [[$iterm getNet] getITerms]]
            set source [net_driver [$iterm getNet]]
            if {$source ne "" && $count < $fewest} {
                set fewest $count
                set anchor $source
            }
        }
        if {$anchor ne ""} {
            lappend cells $driver
            set driver $anchor
            incr private
        }
    }

    lassign [$driver getLocation] dx dy
    lassign [$inst getLocation] x y
    set ddx [expr {$x - $dx}]
    set ddy [expr {$y - $dy}]
    set dist [expr {hypot($ddx, $ddy)}]
    set distance_before [expr {$distance_before + $dist / $units}]
    set limit [expr {$partition > 1 ? max($reach, $dist / 2) : $reach}]
    if {$dist > $limit} {
        set scale [expr {$limit / $dist}]
        set x [expr {round($dx + $ddx * $scale)}]
        set y [expr {round($dy + $ddy * $scale)}]
        foreach cell $cells { $cell setLocation $x $y }
        incr moved
        set dist $limit
    }
    set distance_after [expr {$distance_after + $dist / $units}]
}
if {$total != 776} {
    error "request_copies: found $total copy registers, the request path has 4 x 194"
}
puts [format "request_copies: %d of %d copy registers moved, the north ones to within %.1f um of their D drivers\
 and the south ones halfway, %d with a gate of their own; mean distance %.1f um before, %.1f um after" \
    $moved $total $copy_reach $private \
    [expr {$distance_before / $total}] [expr {$distance_after / $total}]]
