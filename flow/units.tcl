# Units of the top's cells

# Unit of an instance, from the first level of its name
proc unit_of {inst} {
    set name [$inst getName]
    if {[regexp {^(u_[a-z_]+?)[0-9]*[./]} $name -> unit] || [regexp {^(u_[a-z_]+?)[0-9]*$} $name -> unit]} {
        return $unit
    }
    return other
}

# Unit of every instance. The synthesized logic carries no unit in its names, so each such cell
# takes the unit that most of its neighbours have, a pass at a time out from the named
# registers. Wide nets and the partitions cast no vote, since resets, enables and the
# partitions' pins reach every unit.
proc unit_labels {block} {
    set labels {}
    foreach inst [$block getInsts] {
        dict set labels $inst [unit_of $inst]
    }
    for {set pass 0} {$pass < 12} {incr pass} {
        set found {}
        dict for {inst unit} $labels {
            if {$unit ne "other"} {
                continue
            }
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [dict get $labels [$other getInst]]
                    if {$neighbour ne "other" && ![string match u_partition* $neighbour]} {
                        dict incr votes $neighbour
                    }
                }
            }
            if {[dict size $votes] > 0} {
                dict set found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            }
        }
        if {[dict size $found] == 0} {
            break
        }
        set labels [dict merge $labels $found]
    }
    return $labels
}
