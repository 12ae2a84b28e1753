# Memory clocks off the tree

# Take every memory macro's clock pin off the clock net, so that the tree builder neither balances nor delays it.
# post_cts.tcl connects them again.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
            lappend ::memory_clock_pins [list $iterm [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "pre_cts: [llength $::memory_clock_pins] memory clock pins taken off the tree"
