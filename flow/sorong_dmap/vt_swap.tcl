# Top-level slew ECO by threshold flavor on the routed database
#
# The ECO's reroute leaves a few drivers of long nets over the slew limit at
# SS (3 pins, worst u_ingress/_12380_/Y 343 ps against 320 ps, sign-off of
# the rebuild's layout after the ECO of 2252eea). A cell of a faster
# threshold flavor has the same outline and pins, so swapping it changes no
# placement and no wire. This stage swaps each over-limit driver to the next
# faster flavor until the extracted wires read no slew miss, or no faster
# flavor is left, and writes the database for the final stage.

source $::env(FLOW_COMMON)/load.tcl
source $level_dir/route_settings.tcl
source $::env(FLOW_COMMON)/constraints.tcl
source $level_dir/tree_constraints.tcl
source $::env(FLOW_COMMON)/reports.tcl
source $level_dir/trunk.tcl
source $level_dir/tracks.tcl
load_trunk_taps

# Parasitics of the routed wires, extracted in a session of their own
foreach corner $stage_corners {
    read_spef -corner $corner $::env(ECO_SPEF)
}
reload_constraints

# Flavors from slowest to fastest: RVT, LVT, SLVT
set flavor_order {R L SL}

# Pins over the slew limit, read from the checker's report
# Every line that names a violated pin is taken; the count must equal the
# checker's own count, so that no line is left unread.
proc slew_violators { path } {
    report_check_types -max_slew -violators > $path
    set pins {}
    set handle [open $path r]
    foreach line [split [read $handle] "\n"] {
        if { [regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] } {
            if { [lsearch -exact $pins $pin] < 0 } {
                lappend pins $pin
            }
        }
    }
    close $handle
    set count [sta::max_slew_violation_count]
    if { [llength $pins] != $count } {
        utl::error FLW 891 "Slew report $path names [llength $pins] pins, the checker counts $count"
    }
    return $pins
}

# The cell that drives a pin's net
proc driver_inst { pin_name } {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return [sta::sta_to_db_inst [$driver instance]]
    }
    return NULL
}

# The same cell in the next faster flavor, or NULL
proc faster_master { master } {
    global flavor_order
    if { ![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} [$master getName] -> stem flavor] } {
        return NULL
    }
    set index [lsearch -exact $flavor_order $flavor]
    if { $index < 0 || $index == [llength $flavor_order] - 1 } {
        return NULL
    }
    return [[ord::get_db] findMaster "${stem}[lindex $flavor_order [expr {$index + 1}]]"]
}

set before [slew_violators $stage_dir/slew_before.rpt]
puts "vt_swap: [llength $before] pins over the slew limit"
set swaps {}
for {set round 0} {$round < [llength $flavor_order]} {incr round} {
    set violators [slew_violators $stage_dir/slew_round_$round.rpt]
    if { [llength $violators] == 0 } {
        break
    }
    set swapped 0
    foreach pin_name $violators {
        set inst [driver_inst $pin_name]
        if { $inst eq "NULL" } {
            continue
        }
        set master [$inst getMaster]
        set faster [faster_master $master]
        if { $faster eq "NULL" } {
            continue
        }
        # Same outline and pins, so placement and wires stay valid
        if { [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight] } {
            continue
        }
        $inst swapMaster $faster
        lappend swaps "[$inst getName] [$master getName] -> [$faster getName] (for $pin_name)"
        incr swapped
    }
    if { $swapped == 0 } {
        break
    }
}
set after [slew_violators $stage_dir/slew_after.rpt]

write_db $stage_dir/$::env(STAGE_NAME).odb

set report [open $stage_dir/vt_swap.rpt w]
puts $report "slew_violations_before [llength $before]"
puts $report "swaps [llength $swaps]"
foreach swap $swaps {
    puts $report "  $swap"
}
puts $report "slew_violations_after [llength $after]"
foreach pin_name $after {
    puts $report "  left $pin_name"
}
close $report
puts "vt_swap: [llength $swaps] cells swapped, [llength $after] pins over the slew limit left"
