# Bank clocks

# Clock each pair's banks from its own buffer at the clock root, well ahead of the registers. The banks need 50 ps
# of hold on every input, and an early bank clock gives it, and more setup on the read path, without hold buffers.
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root [[$block findBTerm clk] getNet]
set pairs [dict create]
foreach entry $::memory_clock_pins {
    set iterm [lindex $entry 0]
    regexp {^u_(west|east)_bank} [[$iterm getInst] getName] -> pair
    dict lappend pairs $pair $iterm
}

# Place each buffer between its pair's clock pins
dict for {pair iterms} $pairs {
    set net [odb::dbNet_create $block ${pair}_bank_clk]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${pair}_bank_clock_buffer]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set xs {}
    set ys {}
    foreach iterm $iterms {
        $iterm connect $net
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y [expr {[tcl::mathfunc::min {*}$ys] - 2 * $units}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "bank_group_clock: ${pair}_bank_clock_buffer drives [llength $iterms] banks from ([expr {$x / double($units)}], [expr {$y / double($units)}])"
}
