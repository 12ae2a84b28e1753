# Changed cells and nets of a repair on a routed database

# A master's footprint: its width and every pin shape. The Vt flavours of a cell share one, so a Vt swap needs no
# new wires.
proc route_pins_footprint {master} {
    global route_pins_footprints route_pins_footprint_ids
    set name [$master getName]
    if {![info exists route_pins_footprints($name)]} {
        set shapes [list [$master getWidth]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes "[$mterm getName]:[[$box getTechLayer] getName]:[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
                }
            }
        }
        set shapes [lsort $shapes]
        if {![info exists route_pins_footprint_ids($shapes)]} {
            set route_pins_footprint_ids($shapes) [array size route_pins_footprint_ids]
        }
        set route_pins_footprints($name) $route_pins_footprint_ids($shapes)
    }
    return $route_pins_footprints($name)
}

# A net's pins, with their cells' places and footprints
proc route_pins_of {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[route_pins_footprint [$inst getMaster]]"
    }
    return [lsort $pins]
}

# Note every cell's master and footprint and every net's pins
proc route_pins_snapshot {} {
    global route_pins_masters route_pins_footprints_before route_pins_nets
    set block [ord::get_db_block]
    set route_pins_masters [dict create]
    set route_pins_footprints_before [dict create]
    set route_pins_nets [dict create]
    foreach inst [$block getInsts] {
        dict set route_pins_masters [$inst getName] [[$inst getMaster] getName]
        dict set route_pins_footprints_before [$inst getName] [route_pins_footprint [$inst getMaster]]
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set route_pins_nets [$net getName] [route_pins_of $net] }
    }
}

# Legalize the added and resized cells alone; a cell swapped to another Vt keeps its place
proc route_pins_legalize {} {
    global route_pins_masters route_pins_footprints_before
    set block [ord::get_db_block]
    set added 0
    set resized 0
    set swapped 0
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $route_pins_masters $name]} {
            incr added
        } elseif {[dict get $route_pins_footprints_before $name] ne [route_pins_footprint [$inst getMaster]]} {
            incr resized
        } else {
            if {[dict get $route_pins_masters $name] ne [[$inst getMaster] getName]} { incr swapped }
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
    }
    set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
        -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set removed 0
    dict for {name master} $route_pins_masters {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }
    puts "route_pins: $added cells added, $resized resized, $swapped swapped to another Vt, $removed removed"
}

# The nets whose pins were added, removed, moved or changed in shape
proc route_pins_changed {} {
    global route_pins_nets
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $route_pins_nets $name] || [dict get $route_pins_nets $name] ne [route_pins_of $net]} {
            lappend changed $net
        }
    }
    puts "route_pins: [llength $changed] nets changed"
    return $changed
}
