read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(MAP_DEF)

# GLOBAL ROUTE
# The layers and adjustments of the flow's global route, allowed to overflow so that the map is
# complete.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join [file dirname [info script]] pre_global_route.tcl]
global_route -allow_congestion

# MAPS
# One picture of each map, then the maps per gcell as tables. A map has data only once drawn.
foreach {map option} {routing {Heat Maps/Routing Congestion} placement {Heat Maps/Placement Density}} {
    save_image -width 800 \
        -display_option {Nets/Power false} \
        -display_option {Nets/Ground false} \
        -display_option {Nets/Signal false} \
        -display_option {Nets/Clock false} \
        -display_option [list $option true] \
        -display_option {{Misc/Scale bar} true} \
        $::env(MAP_PREFIX)_$map.png
}
gui::dump_heatmap Routing $::env(MAP_PREFIX)_routing.csv
gui::dump_heatmap Placement $::env(MAP_PREFIX)_placement.csv
