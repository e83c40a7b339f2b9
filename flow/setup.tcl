# Kit, libraries, design and constraints of one flow session

source build/tech/tech.tcl
source flow/$::env(LEVEL)_settings.tcl
set_thread_count $::env(FLOW_THREADS)

set corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]

# Libraries of a corner. A block's view of the corner comes from BLOCK_LIBS_<CORNER> where that
# is given.
proc corner_libs {corner} {
    set name BLOCK_LIBS_[string toupper $corner]
    set blocks [expr {[info exists ::env($name)] ? $::env($name) : $::block_libs}]
    concat [set ::tech_libs_$corner] $::tech_macro_libs $blocks
}

# Libraries, of one corner, or of each corner that CORNERS names for repair at several. A stage
# that sets constraints_by_corner times each corner in a mode of its own and reads the
# constraints of each itself.
set by_corner [expr {[info exists ::constraints_by_corner] && $::constraints_by_corner}]
if {[info exists ::env(CORNERS)]} {
    set corners [string tolower $::env(CORNERS)]
    set corner [lindex $corners 0]
    if {!$by_corner} {
        define_corners {*}$corners
    }
    foreach each $corners {
        foreach lib [corner_libs $each] {
            if {$by_corner} {
                read_liberty $lib
            } else {
                read_liberty -corner $each $lib
            }
        }
    }
} else {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# Design, from the netlist or from the previous stage, as a database or as DEF
set design_in $::env(DESIGN_IN)
if {[file extension $design_in] eq ".odb"} {
    read_db $design_in
} else {
    read_lef $::tech_lef
    foreach lef [concat $::tech_cell_lefs $::tech_macro_lefs $block_lefs] {
        read_lef $lef
    }
    if {[file extension $design_in] eq ".def"} {
        read_def $design_in
    } else {
        read_verilog $design_in
        link_design $::env(LEVEL)
    }
}
set block [ord::get_db_block]

# Constraints are read strictly, so that a constraint which matches nothing stops the flow.
# Behind a clock tree the budgets time the design while the file is read. The warnings of that
# timing are no fault of the constraints: the FF libraries lack some XNOR and XOR arcs
# (STA-1122), and a block's timing model can't tell pins that one net drives (STA-3792). A block
# pin held constant is reported too (STA-3793), which func mode's scan_en gives every partition,
# so that one is passed over for scan_en pins alone.
# The command goes to tee as a list: OpenROAD's with_output_to_variable runs a script body in
# a scope of its own and drops its errors, so the file would be read as nothing.
proc read_constraints {sdc {mode ""}} {
    set options [expr {$mode eq "" ? {} : [list -mode $mode]}]
    tee -quiet -variable messages [list read_sdc {*}$options $sdc]
    puts -nonewline $messages
    foreach line [split $messages \n] {
        if {[regexp {STA-3793.*: (.*)$} $line -> pins]
            && [llength [lsearch -all -inline -not -glob [split [string map {" " ""} [string trimright $pins .]] ,] */scan_en]] == 0} {
            continue
        }
        if {[regexp {WARNING|ERROR|Warning|Error} $line] && ![regexp {STA-1122|STA-3792} $line]} {
            error "constraints $sdc: $line"
        }
    }
}
if {$by_corner && [info exists ::env(CORNERS)]} {
    foreach each $corners {
        set_mode $each
        define_scene $each -mode $each -liberty [corner_libs $each]
    }
} else {
    read_constraints $::env(SDC)
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells -quiet $::tech_dont_use_place]
if {[llength [$block getRows]] > 0} {
    set_routing_layers -signal $route_min_layer-$route_max_layer
}

# Database of each stage, as ODB for the next stage and DEF for the checks and other tools
proc save_stage {} {
    file mkdir $::env(STAGE_DIR)
    write_db $::env(STAGE_DIR)/$::env(LEVEL).odb
    write_def $::env(STAGE_DIR)/$::env(LEVEL).def
}

# Supply pins without a net, which global_connect should have joined
proc check_supply_connections {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr open
                if {$open <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$open > 0} {
        error "$open supply pins have no net"
    }
}

# Memories and blocks: placed, fixed, inside the core and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            error "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    puts "[llength $macros] macros placed inside the core, apart"
}
