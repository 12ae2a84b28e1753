# Top power grid

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 and straps on M5 in the band and channels, mesh on M8 and M9, supply pins on M9. Offsets count
# from the core, which starts 1.08 um above the die's south edge: the M8 offset of 0.92 keeps the horizontal straps,
# and so the via stacks that feed the partitions, where they stood when the core started at the die's edge.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.8 -pitch 10.8 -offset 0.92
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Each M8 pair of the mesh leaves a free gap of 8.4 um up to the next. An added pair of 0.64 um straps, 0.5 um apart,
# keeps 1.2 um from the mesh, because pdngen leaves out without a message an M8 strap that comes within 1 um of
# another net's strap.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set core_bottom [expr {[[$block getCoreArea] yMin] / $units}]
set mesh_ground [expr {$core_bottom + 0.92}]
set gap_first [expr {$mesh_ground + 2.0}]
set gap_last [expr {$mesh_ground + 10.4}]
set strap 0.64
set spacing 0.5
set pair_half [expr {$strap + $spacing / 2}]
set clearance 1.2

# Add an M8 pair across each row of partitions at their supply pins' mid-height, or as near as the clearance allows.
# IR analysis draws a block's current from the middle of each of its M5 pins, and with the mesh's stacks up to 4 um
# away the 0.12 um pins alone took about 15 mV of the top's drop.
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bank_group"} continue
    set pin [[$inst findITerm VDD] getBBox]
    lappend rows [expr {([$pin yMin] + [$pin yMax]) / 2 / $units}]
}
foreach middle [lsort -real -unique $rows] {
    set gap [expr {floor(($middle - $gap_first) / 10.8) * 10.8}]
    set lowest [expr {$gap_first + $gap + $clearance + $pair_half}]
    set highest [expr {$gap_last + $gap - $clearance - $pair_half}]
    set centre [expr {min(max($middle, $lowest), $highest)}]
    puts [format "gossamer_pdn: M8 pair centred at %.3f um for partition pins centred at %.3f um" $centre $middle]
    add_pdn_stripe -grid core -layer M8 -width $strap -spacing $spacing -pitch 10.8 -number_of_straps 1 \
        -offset [expr {$centre - ($strap + $spacing) / 2 - $core_bottom}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Give the stacks through V6 a wider cut pitch, because the default array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
# Give V8 a wider cut pitch, because the default array breaks the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: stacks from their M5 pins to the M8 straps, through M6 and M7 only at the stacks
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells bank_group -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08}

# Give the queues their own M5 pairs every 1.08 um. IR analysis draws a queue's current from the middle of each M4
# rail, which the mesh's straps, 5.4 um apart, reached only over 2 to 3 um of rail.
define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1 1 1 1}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M8} -cut_pitch {0.34 0.08}

# descriptor store: M5 straps land on its M4 rails
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1 1 1 1}
add_pdn_connect -grid memories -layers {M4 M5}
