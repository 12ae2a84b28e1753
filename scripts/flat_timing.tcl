# Flat timing across the hierarchy

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]

# Take the top from CHECK_VARIANT, and the partition, which both revisions share, from base
set variant [expr {[info exists ::env(CHECK_VARIANT)] && $::env(CHECK_VARIANT) ne "" ? $::env(CHECK_VARIANT) : "base"}]
set top_results [expr {[info exists ::env(FLAT_TOP_RESULTS)] ? $::env(FLAT_TOP_RESULTS) \
    : "build/flow/gossamer/results/asap7/gossamer/$variant"}]
set out_dir [expr {$variant eq "base" ? "build/checks/flat_timing" : "build/checks/flat_timing/gossamer_$variant"}]
set partition_results [expr {[info exists ::env(FLAT_PARTITION_RESULTS)] ? $::env(FLAT_PARTITION_RESULTS) \
    : "build/flow/bank_group/results/asap7/bank_group/base"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
if {$mode ni {func shift} || $corner ni {slow fast}} {
    puts "flat_timing: cannot run: mode $mode or corner $corner unknown"
    exit 1
}
puts "flat_timing: mode $mode, corner $corner, top from $top_results"

# Check every input before reading any
set sdc constraints/gossamer_$mode.sdc
set inputs [list $partition_results/6_final.v $partition_results/6_final.spef \
    $top_results/6_final.v $top_results/6_final.spef $sdc]
set missing 0
foreach file $inputs {
    if {![file exists $file]} {
        puts "flat_timing: cannot run: $file missing"
        incr missing
    }
}
if {$missing > 0} { exit 1 }

# Read the cells of the corner, every flavor, and the macros' single view
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach flavor {RVT LVT SLVT} {
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}_${tag}_nldm_*.lib*]] {
        if {![string match *FAKE* $lib]} { read_liberty $lib }
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# Link both netlists, the partition by its gates
read_verilog $top_results/6_final.v
read_verilog $partition_results/6_final.v
link_design gossamer
set partitions [get_cells u_bank_group_*]
if {[llength $partitions] != 4} {
    puts "flat_timing: cannot run: [llength $partitions] partitions linked, 4 expected"
    exit 1
}

# Read the parasitics, the partition's once for each copy
read_spef $top_results/6_final.spef
foreach partition $partitions {
    read_spef -path [get_name $partition] $partition_results/6_final.spef
}
file mkdir $out_dir
set annotation $out_dir/annotation_${mode}_$corner.rpt
report_parasitic_annotation > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated] && $unannotated > 0} {
    puts "flat_timing: note: $unannotated drivers without parasitics, see $annotation"
}

# Constrain the mode on the built tree
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# Derate the partition's banks as its own constraints do. They have a typical view only, and the top's constraints
# name only the top's macros, since sign-off reads the partition there as an abstract.
set banks [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
    puts "flat_timing: adding $::env(FLAT_EXTRA_SDC)"
    source $::env(FLAT_EXTRA_SDC)
}

set failed 0

# Report setup and hold
foreach {check side} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
    set total [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
    puts [format "flat_timing: %s %s %s: WNS %.3f ns, TNS %.3f ns" $mode $corner $check $worst $total]
    puts [format "FIGURE flat_%s_wns_ns_%s_%s %.3f" $check $mode $corner $worst]
    puts [format "FIGURE flat_%s_tns_ns_%s_%s %.3f" $check $mode $corner $total]
    if {$worst < 0} {
        incr failed
        report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
            > $out_dir/${check}_${mode}_$corner.rpt
        puts "flat_timing: worst paths in $out_dir/${check}_${mode}_$corner.rpt"
    }
}

# Measure the late derate on each macro's clock-to-output arc, as the arc's delay on a timed path over the same
# delay with the macro's cell derate set to 1. This comes last, because it changes the derates. Shift mode holds
# the macros' outputs off every timed path, so the measure is taken in func mode, whose derates are set by the
# same lines.
set measures {}
set macros {fakeram_256x128 clk rd_out fakeram7_64x256 clk rd_out fakeregfile_64x64 rclk rdata_out}
if {$mode ne "func"} {
    puts "flat_timing: macro derates are measured in func mode, none in $mode"
    set macros {}
}
foreach {macro clock_pin output} $macros {
    set instances [get_cells -hierarchical -filter "ref_name == $macro"]
    if {[llength $instances] == 0} {
        puts "flat_timing: cannot run: no instance of $macro"
        exit 1
    }
    set pin ""
    foreach instance $instances {
        set name [get_full_name $instance]
        set ends [find_timing_paths -through [get_pins $name/$output*] -path_delay max -group_path_count 1]
        if {[llength $ends] == 0} continue
        set first [lindex [get_property [lindex $ends 0] points] 0]
        set pin [get_property $first pin]
        set clock [get_pins $name/$clock_pin]
        set delay [expr {[get_property $first arrival] - [get_property $clock arrival_max_rise]}]
        break
    }
    if {$pin eq ""} {
        puts "flat_timing: cannot run: no path from an output of $macro"
        exit 1
    }
    lappend measures $macro $name $pin $clock $delay [llength $instances]
}
foreach {macro name pin clock delay count} $measures {
    set_timing_derate -late 1.0 -cell_delay [get_lib_cells */$macro]
    set ends [find_timing_paths -through $pin -path_delay max -group_path_count 1]
    set first [lindex [get_property [lindex $ends 0] points] 0]
    set plain [expr {[get_property $first arrival] - [get_property $clock arrival_max_rise]}]
    if {$plain <= 0 || $plain > 1e4 || $delay <= 0 || $delay > 1e4} {
        puts "flat_timing: cannot run: $macro clock-to-output reads $delay ps derated and $plain ps plain"
        exit 1
    }
    set ratio [expr {$delay / $plain}]
    puts [format "flat_timing: %s late cell derate %.3f (%.1f ps over %.1f ps) on %d instances (%s)" $macro $ratio \
        $delay $plain $count $name]
    puts [format "FIGURE flat_derate_%s_%s_%s %.3f" $macro $mode $corner $ratio]
    if {$ratio < 1.099} {
        puts "flat_timing: $macro is derated less than its typical-only 10%"
        incr failed
    }
}

if {$failed > 0} {
    puts "flat_timing: FAIL $mode $corner"
    exit 1
}
puts "flat_timing: PASS $mode $corner"
