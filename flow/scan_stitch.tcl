# Scan chains by location, after a first global placement

# Scan flops by clock domain
set domain_of {}
foreach {clock chains} $scan_chains {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        if {[dict exists $domain_of $inst]} {
            error "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $domain_of $inst]} {
        error "scan flop [$inst getName] has no clock of a chain"
    }
}

# Order of each chain. A domain's flops are cut into one band of rows for each of its chains,
# and each band is walked as a serpentine of an even number of lanes, so that a chain starts
# and ends at the east edge, where the scan pins are.
set chain_order {}
set chain 0
foreach {clock chains} $scan_chains {
    set flops {}
    dict for {inst domain} $domain_of {
        if {$domain eq $clock} {
            lappend flops [list $inst {*}[$inst getLocation]]
        }
    }
    set flops [lsort -real -index 2 $flops]
    set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
    for {set band 0} {$band < $chains} {incr band} {
        set members [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
        set lanes [expr {max(2, 2 * int(round(sqrt([llength $members]) / 8.0)))}]
        set per_lane [expr {int(ceil([llength $members] / double($lanes)))}]
        set order {}
        for {set lane 0} {$lane < $lanes} {incr lane} {
            set lane_flops [lrange $members [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
            set direction [expr {$lane % 2 == 0 ? "-decreasing" : "-increasing"}]
            foreach flop [lsort -real $direction -index 1 $lane_flops] {
                lappend order [lindex $flop 0]
            }
        }

        # The chain ends on its ordinary flop nearest the scan output pin. Functional timing sees
        # the path from the last flop to the pin too, and the serpentine's end lay up to 45 um
        # from it, which put 140 ps on a partition's scan output.
        set pin_box [[$block findBTerm "$scan_out_port\[$chain\]"] getBBox]
        set nearest -1
        set nearest_distance 0
        for {set index 0} {$index < [llength $order]} {incr index} {
            set flop [lindex $order $index]
            if {[string match $synchronizer_first_stage [$flop getName]]} {
                continue
            }
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
            if {$nearest < 0 || $distance < $nearest_distance} {
                set nearest $index
                set nearest_distance $distance
            }
        }
        if {$nearest >= 0} {
            set flop [lindex $order $nearest]
            set order [concat [lreplace $order $nearest $nearest] [list $flop]]
        }

        # A chain that ends on a synchronizer's first stage would put a metastable flop on the
        # scan output, so such a flop trades places with the nearest ordinary flop before it.
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match $synchronizer_first_stage [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "chain $chain holds only synchronizer first stages"
        }
        if {$index != $last} {
            set ordinary [lindex $order $index]
            lset order $index [lindex $order $last]
            lset order $last $ordinary
        }
        dict set chain_order $chain [list $clock $order]
        incr chain
    }
}

# Stitching, scan_in to SI and QN to SI along the chain, the last QN to scan_out
proc dead_driver_cleanup {net} {
    # The tie that held a scan output low loses its last load once the chain drives the port.
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0 || $driver eq "" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            return
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

dict for {chain entry} $chain_order {
    lassign $entry clock order
    set previous [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        if {[$scan_input getNet] ne "NULL"} {
            $scan_input disconnect
        }
        $scan_input connect $previous
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
        }
        set previous [$output getNet]
    }
    set scan_output [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$scan_output getNet]
    $scan_output disconnect
    $scan_output connect $previous
    dead_driver_cleanup $old_net
    puts "scan chain $chain on $clock: [llength $order] flops, last [[lindex $order end] getName]"
}
