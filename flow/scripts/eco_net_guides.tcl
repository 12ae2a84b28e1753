# Late change trial on the routed ECO database: route named nets again in detail on guides given in a file, and
# keep every other wire. ECO_NET_GUIDES names the file (flow/scripts/eco_net_guides.py writes it), one guide a
# line: net, layer, via layer (or -), the box in database units, and 1 where the guide reaches a pin. The ECO stage's incremental global route can send a touched
# net far from its pins (net13724, run gossamer-eco-6); the file gives such a net guides inside its pins' box.
# Writes 6_final.odb of its own variant, for sign-off's timing checks with -D results=... (no GDS).

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../eco/6_1_fill.odb ../eco/6_1_fill.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set guides {}
set stream [open $::env(ECO_NET_GUIDES)]
foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 8} { error "eco_net_guides: cannot read the line '$line'" }
    lappend guides $line
}
close $stream
if {[llength $guides] == 0} { error "eco_net_guides: no guide in $::env(ECO_NET_GUIDES)" }

# Drop each named net's wire and guides, then give it the file's guides
set nets {}
foreach guide $guides {
    set name [lindex $guide 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_net_guides: no net $name" }
    if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        $net clearGuides
    }
}
foreach guide $guides {
    lassign $guide name layer_name via_name x0 y0 x1 y1 to_term
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "eco_net_guides: no layer $layer_name" }
    set via_layer [expr {$via_name eq "-" ? "NULL" : [$tech findLayer $via_name]}]
    set box [odb::new_Rect $x0 $y0 $x1 $y1]
    set created [odb::dbGuide_create [$block findNet $name] $layer $via_layer $box 0]
    if {$to_term} { $created setIsConnectedToTerm 1 }
}
foreach net $nets { puts "eco_net_guides: [$net getName] wire dropped, [llength [$net getGuides]] guides given" }

remove_fillers
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -output_drc $::env(REPORTS_DIR)/eco_net_guides_drc.rpt -verbose 1
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args
detailed_route {*}$route_args
if {![design_is_routed]} { error "eco_net_guides: the design has unrouted nets" }

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_final.odb
puts "eco_net_guides: wrote $::env(RESULTS_DIR)/6_final.odb"
