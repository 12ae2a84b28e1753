# Clock skew and insertion delay

set level $::env(SKEW_LEVEL)
set corner $::env(SKEW_CORNER)
set out_dir $::env(SKEW_OUT)
set misses 0

proc miss {text} {
    global misses
    incr misses
    puts "skew_report: MISS $text"
}

# Read the cells of one corner, every flavor
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach flavor {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${tag}_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}

# Read the database and a view of each macro
read_db $::env(SKEW_ODB)
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $masters] {
    if {$master eq "bank_group"} {
        set view $::env(SKEW_PARTITION_RESULTS)/bank_group_$corner.lib
    } else {
        set view $lib_dir/$master.lib
    }
    if {![file exists $view]} { error "no timing view $view for $master" }
    read_liberty $view
}
puts "skew_report: $level, $corner corner, from $::env(SKEW_ODB)"

# Time the functional mode on the built tree
set ::clock_tree_built 1
# Measure the partition for the top without its port drivers, as its abstract is written. In the top a top buffer
# drives its clock pin, so the partition's own BUFx2 on clk would add about 80 ps at SS to its mean.
if {[info exists ::env(SKEW_FLAT_PARTITION)]} {
    set ::abstract_view 1
    puts "skew_report: partition measured without port drivers, for the top"
}
source $::env(SKEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(SKEW_SPEF) ne ""} {
    read_spef $::env(SKEW_SPEF)
    puts "skew_report: parasitics from $::env(SKEW_SPEF)"
} else {
    estimate_parasitics -placement
    puts "skew_report: parasitics estimated from placement"
}
set_propagated_clock [all_clocks]
report_clock_latency > $out_dir/clock_latency_$corner.rpt

# Return the latest rising arrival at a clock pin, in ps
proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value]} { return "" }
    return $value
}

# Summarize a list of arrivals
proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high]
}

# Tell a macro's pin from a flop's
proc on_macro {object} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $object]] getMaster] isBlock]
}

# Arrivals at every flop, by clock
set arrivals [dict create]
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[on_macro $pin]} continue

    # Leave out the late change's spare flops, whose clock pins are tied low until the change connects them
    if {[string match spare_* [get_full_name $pin]]} continue
    set clocks [get_property $pin clocks]
    set value [arrival $pin]
    if {[llength $clocks] == 0 || $value eq ""} {
        incr unclocked
        if {$unclocked <= 10} { miss "no clock arrival at [get_full_name $pin]" }
        continue
    }
    dict lappend arrivals [get_name [lindex $clocks 0]] $value
}
if {$unclocked > 0} { miss "$unclocked registers without a clock arrival" }
if {[dict size $arrivals] == 0} { error "no clocked register found" }

set summary [open $out_dir/summary_$corner.txt w]
dict for {clock values} $arrivals {
    lassign [spread $values] low mean high
    puts [format "skew_report: %-8s %5d flops, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
        $clock [llength $values] $low $high $mean [expr {$high - $low}]]
    puts [format "FIGURE insertion_mean_ps_%s_%s_%s %.1f" $level $clock $corner $mean]
    puts [format "FIGURE skew_ps_%s_%s_%s %.1f" $level $clock $corner [expr {$high - $low}]]
    puts $summary [format "clock %s flops %d low %.2f mean %.2f high %.2f" $clock [llength $values] $low $mean $high]
}

# Registers on port paths, clocks and scan left out
set data_inputs {}
foreach port [all_inputs] {
    set name [get_name $port]
    if {[regexp {^(clk|ring_clk|scan_|test_mode)} $name]} continue
    lappend data_inputs $port
}
set data_outputs {}
foreach port [all_outputs] {
    if {![regexp {^scan_} [get_name $port]]} { lappend data_outputs $port }
}
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    dict set port_registers [get_name [get_cells -of_objects $pin]] 1
}
foreach object [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {![get_property $object is_register_clock]} continue
    dict set port_registers [get_name [get_cells -of_objects $object]] 1
}
set port_values [dict create]
foreach name [dict keys $port_registers] {
    set cell [get_cells $name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell] {
        if {![get_property $pin is_register_clock]} continue
        set clocks [get_property $pin clocks]
        set value [arrival $pin]
        if {$value ne "" && [llength $clocks] > 0} { dict lappend port_values [get_name [lindex $clocks 0]] $value }
    }
}
dict for {clock values} $port_values {
    lassign [spread $values] low mean high
    lassign [spread [dict get $arrivals $clock]] - level_mean -
    set deviation [expr {max($high - $level_mean, $level_mean - $low)}]
    puts [format "skew_report: %-8s %5d port registers, %.1f to %.1f ps, at most %.1f ps from the level's mean" \
        $clock [llength $values] $low $high $deviation]
    puts [format "FIGURE port_register_deviation_ps_%s_%s_%s %.1f" $level $clock $corner $deviation]
    puts $summary [format "port %s registers %d low %.2f mean %.2f high %.2f" $clock [llength $values] $low $mean $high]
}
close $summary

# Each partition's mean arrival, seen flat from the top, against the top's own mean. Both levels count their port
# budgets from their own mean arrival, so the difference moves the boundary by as much.
if {$level eq "gossamer"} {
    set partition_summary $::env(SKEW_PARTITION_SUMMARY)
    if {![file exists $partition_summary]} { error "$partition_summary missing" }
    set partition_mean ""
    set stream [open $partition_summary]
    while {[gets $stream line] >= 0} {
        regexp {^clock clk flops \d+ low \S+ mean (\S+)} $line -> partition_mean
    }
    close $stream
    if {$partition_mean eq ""} { error "no clk line in $partition_summary" }
    lassign [spread [dict get $arrivals clk]] - top_mean -
    foreach inst [get_cells u_bank_group_*] {
        set pin [get_pins [get_name $inst]/clk]
        set entry [arrival $pin]
        if {$entry eq ""} {
            miss "no clock arrival at [get_name $inst]/clk"
            continue
        }
        set flat_mean [expr {$entry + $partition_mean}]
        set offset [expr {$flat_mean - $top_mean}]
        puts [format "skew_report: %s clock pin %.1f ps + own mean %.1f = %.1f ps, %+.1f ps from the top's mean" \
            [get_name $inst] $entry $partition_mean $flat_mean $offset]
        puts [format "FIGURE partition_offset_ps_%s_%s %.1f" [get_name $inst] $corner $offset]
        if {abs($offset) > 30.0} {
            miss [format "%s registers are clocked %+.1f ps from the top's mean arrival, more than 30 ps" \
                [get_name $inst] $offset]
        }
    }
}

if {$misses > 0} {
    puts "skew_report: FAIL $level $corner, $misses misses"
    exit 1
}
puts "skew_report: PASS $level $corner"
