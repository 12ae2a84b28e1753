# Global routing of the top with its overflow allowed

# The top's global route ends its 30 congestion iterations with a few overflowed units at the crossing of the
# channels, which GLOBAL_ROUTE_ARGS allows. The flow's own global-route script then routes the nets that power
# recovery changed with 'global_route -end_incremental', without -allow_congestion, and stops on GRT-0116 though
# nothing changed (the second top pass lost a 37-minute global route so). Add the option to every incremental
# end of this step.
if {[info commands ::gossamer_global_route] eq ""} {
    rename ::global_route ::gossamer_global_route
    proc ::global_route {args} {
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        uplevel 1 [list ::gossamer_global_route {*}$args]
    }
}

# Global-route adjustment of 0.18 on every layer, in place of the platform's 0.25, as the router itself advises
# (GRT-0704) when it ends with overflow: with 0.25 the second top pass kept 8 overflowed units at the crossing of
# the channels after 30 congestion iterations, and the flow cannot go on from a congested global route (its
# parasitics estimate then stops on EST-0005, and detailed routing refuses to start).
set_global_routing_layer_adjustment M2-M7 0.18
