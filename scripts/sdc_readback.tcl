# Written SDC read back

foreach library $::env(READBACK_LIBS) {
    read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)
link_design $::env(READBACK_TOP)

# Read the file, counting the warnings with the errors, since a name that matches nothing only warns
set sdc_file $::env(READBACK_SDC)
puts "sdc_readback: reading $sdc_file"
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set output [sta::redirect_string_end]
puts -nonewline $output
set warnings [regexp -all -line {^Warning} $output]
if {$failed} {
    puts "sdc_readback: FAIL, $sdc_file stops with: $message"
    exit 1
}
if {$warnings > 0} {
    puts "sdc_readback: FAIL, $sdc_file gives $warnings warnings"
    exit 1
}
puts "sdc_readback: PASS, [llength [all_clocks]] clocks, [llength [all_inputs]] inputs and [llength [all_outputs]] outputs"
