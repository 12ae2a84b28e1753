# Hand-off constraints of one mode

# Load all three corners, so that each budget's reference register is the one nearest the mean clock arrival at
# every corner
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
    foreach library $::env(VIEWS_LIBS_$corner) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(VIEWS_ODB)

# Read sign-off's parasitics ahead of the constraints, which measure the clock arrival on them
foreach corner $corners {
    read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# Measure the budgets on the routed tree and write the constraints out flat
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
write_sdc -no_timestamp $::env(VIEWS_OUT)
puts "views_sdc: $::env(VIEWS_SDC) written to $::env(VIEWS_OUT)"

# Check that every net with a load has parasitics at each corner
set unannotated 0
foreach corner $corners {
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    set loaded 0
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set driver [get_pins -quiet $name]
        set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
        if {$net in {"" NULL}} continue
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$loads ne ""} {
            incr loaded
            if {$loaded <= 5} { puts "views_sdc: $corner: no parasitics for $name" }
        }
    }
    puts "views_sdc: $corner: $loaded loaded nets without parasitics"
    incr unannotated $loaded
}
if {$unannotated > 0} {
    puts "views_sdc: FAIL, the SPEF does not cover the database"
    exit 1
}
