# Routing of the nets that the spare-cell edit touched, and the final database

set ::clock_tree_built 1
source flow/setup.tcl
source $::env(ECO_TOUCHED)
file mkdir $::env(STAGE_DIR)

set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The flow's layers and adjustment. Fill stays where it is, since the base layers hold it too and
# no cell moves.
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $clock_route_min_layer-$route_max_layer
set_global_routing_layer_adjustment $route_min_layer-$route_max_layer $route_layer_adjustment

proc reroute {names} {
    global_route -start_incremental
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: no net $name to route"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
}

# Nets of the pins that a stop for a pin without access point names
proc unreachable_nets {messages} {
    set nets {}
    foreach line [split $messages \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach word [regexp -all -inline {\S+} $line] {
            set word [string trimright $word .,:]
            set net [$::block findNet $word]
            if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> cell pin]} {
                set inst [$::block findInst $cell]
                if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                    set net [[$inst findITerm $pin] getNet]
                }
            }
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets [$net getName]
            }
        }
    }
    lsort -unique $nets
}

# Route. A stop for a pin without access point (DRT-1231) can name nets that the edit did not
# touch: their wires go too, and the route runs once more.
set rerouted $eco_touched
reroute $rerouted
set detail [list detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1]
if {[catch {tee -variable messages $detail} failure]} {
    set more [unreachable_nets $messages]
    if {[llength $more] == 0} {
        error "ECO: the router stopped: $failure"
    }
    puts "ECO: the router stopped on [llength $more] nets without access, which are routed again: $more"
    set rerouted [lsort -unique [concat $rerouted $more]]
    reroute $more
    {*}$detail
}
set violations [detailed_route_num_drvs]
if {$violations > 0} {
    error "ECO: the router left $violations violations, see $::env(STAGE_DIR)/drc.rpt"
}

# No cell moved, resized, added or removed
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $places_before]} {
    error "ECO: routing changed $changed cells"
}

# End steps of the flow
check_placement -verbose
global_connect
check_supply_connections
detailed_route -check_only -output_drc $::env(STAGE_DIR)/drc_check.rpt
check_antennas
puts "ECO: $violations violations, [llength $rerouted] nets rerouted: $rerouted"
save_stage
write_verilog $::env(STAGE_DIR)/$::env(LEVEL).v
write_verilog -include_pwr_gnd $::env(STAGE_DIR)/$::env(LEVEL)_supplies.v
write_sdc $::env(STAGE_DIR)/$::env(LEVEL).sdc
report_design_area
