# Top-level repeaters on long nets left over the slew limit
#
# The threshold flavor stage cannot shorten a wire. In the run of f496b03
# it left one pin over the limit at every corner: wire11504/A, 333.4 ps
# against 320 ps at SS, at the end of 111 um of wire from wire14747
# (BUFx16f, already SLVT) over part3 to the channel between part2 and
# part3. Wire delay dominates there, so the slew is nearly the same at SS,
# TT and FF. This stage splits each such net with a repeater half way
# along, routes the two halves again and leaves every other wire as it is.

source $::env(FLOW_COMMON)/load.tcl
source $level_dir/route_settings.tcl
source $::env(FLOW_COMMON)/constraints.tcl
source $level_dir/tree_constraints.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $level_dir/trunk.tcl
source $level_dir/tracks.tcl
load_trunk_taps

# Parasitics of the routed wires
# The flavor stage's swaps change no wire, so the extraction of the ECO's
# database still holds.
foreach corner $stage_corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
reload_constraints

# Repeater master and the slew target
# The target is the flavor stage's: the limit less its margin.
set repeater_master BUFx12f_ASAP7_75t_L
set slew_target_ps [expr {$vt_slew_limit_ps * (1.0 - $vt_slew_margin_percent / 100.0)}]
set dbu [$tech getDbUnitsPerMicron]

# Standard-cell input pins over the target
# Ports and the partitions' pins have no slew limit of their own. Every
# line that names a violated pin is read, and their count must equal the
# checker's own.
proc pins_over_target { path } {
    global slew_target_ps
    set_max_transition $slew_target_ps [current_design]
    report_check_types -max_slew -violators > $path
    set named {}
    set pins {}
    set handle [open $path r]
    foreach line [split [read $handle] "\n"] {
        if { ![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name] } {
            continue
        }
        if { [lsearch -exact $named $pin_name] >= 0 } {
            continue
        }
        lappend named $pin_name
        set pin [get_pins -quiet $pin_name]
        if { $pin eq "" } {
            continue
        }
        set term [sta::sta_to_db_pin $pin]
        if { [[[$term getInst] getMaster] isBlock] || ![$term isInputSignal] } {
            continue
        }
        lappend pins $pin_name
    }
    close $handle
    set count [sta::max_slew_violation_count]
    if { [llength $named] != $count } {
        utl::error FLW 951 "slew_fix: report $path names [llength $named] pins, the checker counts $count"
    }
    return $pins
}

# Centre of an instance in microns
proc inst_centre { inst } {
    global dbu
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    return [list $x $y]
}

# Cell driving a net, or NULL
proc net_driver { net } {
    foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
            return [$term getInst]
        }
    }
    return NULL
}

# Start the incremental global route before any change
global_route -start_incremental

set targets [pins_over_target $stage_dir/slew_before.rpt]
puts "slew_fix: [llength $targets] standard-cell pins over $slew_target_ps ps"

# Lock every placed cell, so that only the repeaters are legalized
set locked {}
foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# One repeater half way between driver and load
set changed_nets {}
set report_lines {}
set index 0
foreach pin_name $targets {
    set term [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$term getNet]
    set driver [net_driver $net]
    if { $driver eq "NULL" } {
        utl::error FLW 952 "slew_fix: net [$net getName] of $pin_name has no cell driver"
    }
    lassign [inst_centre $driver] driver_x driver_y
    lassign [inst_centre [$term getInst]] load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0}]
    set y [expr {($driver_y + $load_y) / 2.0}]
    set repeater_name "slew_repeater_$index"
    set repeater_net "slew_repeater_net_$index"
    insert_buffer -buffer_cell [lindex [get_lib_cells */$repeater_master] 0] -net [get_nets [$net getName]] \
        -load_pins [get_pins $pin_name] -location [list $x $y] \
        -buffer_name $repeater_name -net_name $repeater_net
    # insert_buffer may add a number to the names given, so the new net
    # and repeater are read back from the load pin
    set new_net [$term getNet]
    set repeater [net_driver $new_net]
    lappend changed_nets [$net getName] [$new_net getName]
    lappend report_lines [format "repeater %s %s on %s for %s at %.2f %.2f (driver %s, new net %s)" \
        [$repeater getName] $repeater_master [$net getName] $pin_name $x $y [$driver getName] [$new_net getName]]
    puts "slew_fix: [lindex $report_lines end]"
    incr index
}

# Legalize the repeaters
# The padding rule of the flow holds here too.
source $::env(FLOW_COMMON)/rules.tcl
if { $index > 0 } {
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set placement_faults [check_placement -verbose]
if { $placement_faults > 0 } {
    utl::error FLW 953 "slew_fix: $placement_faults placement faults"
}

# Route the split nets again
# Only the split nets lose their wires; every other wire stays.
foreach name $changed_nets {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
if { $index > 0 } {
    detailed_route -output_drc $stage_dir/route_drc.rpt -output_maze $stage_dir/maze.log \
        -droute_end_iter $route_end_iteration -or_seed $route_seed -verbose 1
}
if { ![design_is_routed] } {
    utl::error FLW 954 "slew_fix: design has unrouted nets"
}

# Router markers
set drc_count 0
if { [file exists $stage_dir/route_drc.rpt] } {
    set handle [open $stage_dir/route_drc.rpt r]
    foreach line [split [read $handle] "\n"] {
        if { [string match "violation type:*" [string trim $line]] } {
            incr drc_count
        }
    }
    close $handle
}

check_spares_after_stage
write_db $stage_dir/$::env(STAGE_NAME).odb

# Report
# The slew after the repeaters is measured by the final stage's extraction.
set report [open $stage_dir/slew_fix.rpt w]
puts $report "slew_target_ps $slew_target_ps"
puts $report "pins_over_target [llength $targets]"
foreach line $report_lines {
    puts $report $line
}
puts $report "drc_markers $drc_count"
close $report
puts "slew_fix: [llength $targets] repeaters, $drc_count router DRC markers"
