# Top clock tree preparation

# Take the memory clocks off the tree
source $::env(PROJECT_ROOT)/flow/scripts/pre_cts.tcl

# Take the partitions' clock pins off the tree as well. The tree builder clustered them with clock gates up to
# 290 um apart on its macro tree, and the routed copies were clocked 87 ps apart. gossamer_clock.tcl gives each
# partition a branch of its own, timed against the top's registers.
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fake* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm clk]
    lappend ::partition_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "gossamer_pre_cts: [llength $::partition_clock_pins] partition clock pins taken off the tree"

# Estimate the clock wires on M5 (19 ohm/um) rather than at the platform's 51 ohm/um. On the top's placement this
# brought the register arrivals from 518-657 ps to 472-558 ps at the slow corner.
set_wire_rc -clock -layer M5
