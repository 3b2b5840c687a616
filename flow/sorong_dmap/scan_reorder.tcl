# Scan chain order by clock leaf

# Why the chains are ordered again after the tree
# Placement stitches the chains by location, before any tree exists. In the
# top region the egress FIFO's entries interleave, so neighbouring flops sit
# behind different clock gates, whose branches arrive up to 70 ps apart.
# Before repair, 7,987 of the 8,979 hold endpoints within the repair margin
# at the fast corner were scan inputs (layout of commit 1b5d503, tree of
# this stage). Here each clk chain follows the tree: the flops of one leaf
# buffer stand together, and the leaves follow the tree depth first, so a
# scan hop mostly joins flops on one leaf buffer or on sibling leaves.

# Driver of a net
proc net_driver { net } {
    foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
            return [$term getInst]
        }
    }
    return NULL
}

# Clock-tree parent of a cell: the driver of its clock or buffer input
proc tree_parent { inst } {
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] || [string match ICG* $master_name] } {
        set net [[$inst findITerm CLK] getNet]
    } else {
        set net [[buffer_input $inst] getNet]
    }
    if { $net eq "NULL" } {
        return NULL
    }
    return [net_driver $net]
}

# Follow a net forward through buffers to its scan input, if any
# Returns the flop whose SI the net reaches, through repair buffers on the
# chain wire, or NULL.
proc scan_load_of { net } {
    set depth 0
    while { $net ne "NULL" && $depth < 16 } {
        set next NULL
        foreach term [$net getITerms] {
            if { ![$term isInputSignal] } {
                continue
            }
            set inst [$term getInst]
            set pin_name [[$term getMTerm] getName]
            if { $pin_name eq "SI" } {
                return $inst
            }
            if { [regexp {^BUF} [[$inst getMaster] getName]] && [string match scan_out_buffer_* [$inst getName]] == 0 } {
                set next [[buffer_output $inst] getNet]
            }
        }
        set net $next
        incr depth
    }
    return NULL
}

# Flops of a chain, from its scan_in port
proc trace_chain { chain } {
    global block
    set port [$block findBTerm "scan_in\[$chain\]"]
    set flops {}
    set flop [scan_load_of [$port getNet]]
    while { $flop ne "NULL" } {
        lappend flops $flop
        set flop [scan_load_of [[$flop findITerm QN] getNet]]
        if { [llength $flops] > 100000 } {
            utl::error FLW 881 "Chain $chain does not end"
        }
    }
    return $flops
}

# Buffers from a net to a port, through buffer inputs only
# Returns the buffers in order, or an empty list if no port is reached.
proc buffer_path_to_port { net depth } {
    if { $net eq "NULL" || $depth > 16 } {
        return {}
    }
    foreach term [$net getITerms] {
        if { ![$term isInputSignal] } {
            continue
        }
        set inst [$term getInst]
        if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
            continue
        }
        set out_net [[buffer_output $inst] getNet]
        if { $out_net eq "NULL" } {
            continue
        }
        if { [llength [$out_net getBTerms]] > 0 } {
            return [list $inst]
        }
        set rest [buffer_path_to_port $out_net [expr {$depth + 1}]]
        if { [llength $rest] > 0 } {
            return [concat [list $inst] $rest]
        }
    }
    return {}
}

# The pin where the chain's last flop hands over to scan_out
# Repair may put a buffer on the last flop's output that drives functional
# loads as well as the way to scan_out. Moving that buffer's input to the
# new last flop would move the functional loads with it: the rebuild of
# 6d964a6 so fed ext_data[286] from u_prior_buf/write_row_q[376] (sign-off
# equiv). The pin returned is the input of the first buffer after which
# the way to the port carries nothing else, so only scan wiring moves.
proc chain_tail_term { last_flop } {
    set qn_net [[$last_flop findITerm QN] getNet]
    set path [buffer_path_to_port $qn_net 0]
    if { [llength $path] == 0 } {
        utl::error FLW 882 "No path from [$last_flop getName] to its scan_out"
    }
    set tail [buffer_input [lindex $path end]]
    for {set index [expr {[llength $path] - 2}]} {$index >= 0} {incr index -1} {
        set out_net [[buffer_output [lindex $path $index]] getNet]
        set loads 0
        foreach term [$out_net getITerms] {
            if { [$term isInputSignal] } {
                incr loads
            }
        }
        if { $loads != 1 || [llength [$out_net getBTerms]] > 0 } {
            break
        }
        set tail [buffer_input [lindex $path $index]]
    }
    return $tail
}

# Functional sources of every input pin but the scan inputs
# For each input pin, the first driver that is not a buffer, found through
# buffers, or the port. The restitch may change only scan inputs and
# buffers that served them alone; the stage compares this map before and
# after it and stops on any other change.
proc functional_source { net } {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if { [llength $bterms] > 0 } {
            return "port [[lindex $bterms 0] getName]"
        }
        set driver_term NULL
        foreach term [$net getITerms] {
            if { [$term isOutputSignal] } {
                set driver_term $term
                break
            }
        }
        if { $driver_term eq "NULL" } {
            return "undriven"
        }
        set driver [$driver_term getInst]
        if { ![regexp {^BUF} [[$driver getMaster] getName]] } {
            return "[$driver getName]/[[$driver_term getMTerm] getName]"
        }
        set net [[buffer_input $driver] getNet]
    }
    return "deeper than 32 buffers"
}

proc functional_sources { } {
    global block
    set sources [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [regexp {^BUF} [$master getName]] } {
            continue
        }
        foreach term [$inst getITerms] {
            if { ![$term isInputSignal] || [[$term getMTerm] getName] eq "SI" } {
                continue
            }
            set net [$term getNet]
            if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
                continue
            }
            dict set sources "[$inst getName]/[[$term getMTerm] getName]" [functional_source $net]
        }
    }
    foreach bterm [$block getBTerms] {
        if { [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL" } {
            dict set sources "port [$bterm getName]" [functional_source [$bterm getNet]]
        }
    }
    return $sources
}

# Remove buffers left driving nothing
proc remove_idle_buffers { net } {
    if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } {
        return 0
    }
    foreach term [$net getITerms] {
        if { [$term isInputSignal] } {
            return 0
        }
    }
    set driver [net_driver $net]
    if { $driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]] } {
        return 0
    }
    set input_net [[buffer_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return [expr {1 + [remove_idle_buffers $input_net]}]
}

# Leaves in tree order
# Depth first from the root; at each node the children are taken nearest
# first from the last position, so the chain wire stays short.
proc nearest_first { insts x y } {
    set order {}
    set left $insts
    while { [llength $left] > 0 } {
        set best_index 0
        set best_distance -1
        set index 0
        foreach inst $left {
            lassign [$inst getLocation] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if { $best_distance < 0 || $distance < $best_distance } {
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        set chosen [lindex $left $best_index]
        lappend order $chosen
        set left [lreplace $left $best_index $best_index]
        lassign [$chosen getLocation] x y
    }
    return $order
}

# Order the clk chains by leaf and stitch them again
# The chains keep their ports, their number and (within one flop) their
# lengths. A synchronizer's second stage keeps following its first stage.
proc reorder_clk_chains { chains } {
    global block
    set sources_before [functional_sources]
    set flops {}
    set heads {}
    set tails {}
    foreach chain $chains {
        set chain_flops [trace_chain $chain]
        if { [llength $chain_flops] == 0 } {
            utl::error FLW 883 "Chain $chain has no flops"
        }
        lappend heads [[[lindex $chain_flops 0] findITerm SI] getNet]
        lappend tails [chain_tail_term [lindex $chain_flops end]]
        set flops [concat $flops $chain_flops]
    }
    set before [llength $flops]

    # Second stages ride with their first stages
    set second_of [dict create]
    set seconds [dict create]
    foreach flop $flops {
        set name [$flop getName]
        if { [regexp {^(.*_sync)/data_out\$} $name -> synchronizer] } {
            dict set seconds $synchronizer $flop
        }
    }
    foreach flop $flops {
        if { [regexp {^(.*_sync)/first_stage\$} [$flop getName] -> synchronizer] } {
            if { ![dict exists $seconds $synchronizer] } {
                utl::error FLW 884 "Synchronizer $synchronizer has no second stage on the chains"
            }
            dict set second_of [$flop getName] [dict get $seconds $synchronizer]
        }
    }
    set is_second [dict create]
    dict for {synchronizer flop} $seconds {
        dict set is_second [$flop getName] 1
    }

    # Tree of the flops: children of each clock cell
    set children [dict create]
    set roots {}
    foreach flop $flops {
        if { [dict exists $is_second [$flop getName]] } {
            continue
        }
        set node $flop
        while { 1 } {
            set parent [tree_parent $node]
            if { $parent eq "NULL" } {
                if { [lsearch -exact $roots $node] < 0 } {
                    lappend roots $node
                }
                break
            }
            set key [$parent getName]
            set known [dict exists $children $key]
            if { !$known || [lsearch -exact [dict get $children $key] $node] < 0 } {
                dict lappend children $key $node
            }
            if { $known } {
                break
            }
            set node $parent
        }
    }

    # Depth-first walk
    set order {}
    set position [list 0 0]
    set stack [list [nearest_first $roots 0 0]]
    while { [llength $stack] > 0 } {
        set level [lindex $stack end]
        if { [llength $level] == 0 } {
            set stack [lrange $stack 0 end-1]
            continue
        }
        set node [lindex $level 0]
        set stack [lreplace $stack end end [lrange $level 1 end]]
        set key [$node getName]
        if { [dict exists $children $key] } {
            lappend stack [nearest_first [dict get $children $key] {*}$position]
        } else {
            lappend order $node
            if { [dict exists $second_of $key] } {
                lappend order [dict get $second_of $key]
            }
            set position [$node getLocation]
        }
    }
    if { [llength $order] != $before } {
        utl::error FLW 885 "Chain order holds [llength $order] of $before flops"
    }

    # Unstitch
    # Repair buffers that served only a scan input go; the nets from the
    # scan_in ports stay for the new first flops.
    set removed 0
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        set net [$scan_input getNet]
        $scan_input disconnect
        if { [lsearch -exact $heads $net] < 0 } {
            incr removed [remove_idle_buffers $net]
        }
    }
    foreach tail $tails {
        set net [$tail getNet]
        $tail disconnect
    }

    # Stitch in the new order, split as evenly as before
    set count [llength $order]
    set chain_count [llength $chains]
    set first 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        if { [dict exists $second_of [[lindex $order $last] getName]] } {
            incr last
        }
        set previous_net [lindex $heads $index]
        for {set position $first} {$position <= $last} {incr position} {
            set flop [lindex $order $position]
            [$flop findITerm SI] connect $previous_net
            set previous_net [[$flop findITerm QN] getNet]
        }
        [lindex $tails $index] connect $previous_net
        puts [format "scan: chain %d ordered by clock leaf, %d flops" [lindex $chains $index] \
            [expr {$last - $first + 1}]]
        set first [expr {$last + 1}]
    }
    puts "scan: $count clk scan flops ordered by clock leaf; $removed chain buffers left idle were removed"

    # The functional netlist is unchanged
    # scan_out ports are scan wiring and may change source.
    set sources_after [functional_sources]
    set changed 0
    dict for {pin source} $sources_before {
        if { [string match "port scan_out*" $pin] } {
            continue
        }
        if { ![dict exists $sources_after $pin] || [dict get $sources_after $pin] ne $source } {
            set after [expr {[dict exists $sources_after $pin] ? [dict get $sources_after $pin] : "gone"}]
            puts "scan: functional source of $pin changed from $source to $after"
            incr changed
        }
    }
    if { $changed > 0 } {
        utl::error FLW 886 "The chain restitch changed the functional source of $changed pins"
    }
    puts "scan: functional sources of [dict size $sources_before] pins unchanged by the restitch"
}
