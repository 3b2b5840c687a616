# Trunk trace: the clock path from the clk pin to each tap, stage by stage
#
# A report, not a stage: it reads a routed database with its SPEF, or a
# placed one with the placement estimate, and writes nothing back. For each tap (the four partition clock pins
# and the top region's tap) it lists every buffer input on the way from the
# clk pin, with its place, its late arrival at the slow corner and early
# arrival at the fast corner, and the net that feeds it with its fanout and
# routed wire on each layer. It shows where the taps part and what each
# net's routed wire adds.

source $::env(FLOW_COMMON)/load.tcl
source $level_dir/route_settings.tcl
source $::env(FLOW_COMMON)/constraints.tcl
source $level_dir/tree_constraints.tcl
source $level_dir/trunk.tcl
load_trunk_taps

# Parasitics of the final stage, read as they are: extracting again would
# rewrite the final stage's SPEF. With no SPEF named, the placement
# estimate that the tree stage balanced the padding against.
if { [info exists ::env(TRACE_SPEF)] && $::env(TRACE_SPEF) ne "" } {
    foreach corner $stage_corners {
        read_spef -corner $corner $::env(TRACE_SPEF)
    }
} else {
    estimate_parasitics -placement
}
# Pin arrivals exist only once the timer has run.
report_worst_slack -max

# Microns per database unit
set um_per_dbu [expr {1.0 / [$block getDbUnitsPerMicron]}]

# Routed wire of a net on each layer, in um
proc layer_wire_text { net } {
    global um_per_dbu
    set text ""
    dict for {layer length} [wire_lengths $net] {
        append text [format " %s %.1f" $layer [expr {$length * $um_per_dbu}]]
    }
    return $text
}

# Driver term of a net, or "" when a port drives it
proc net_driver { net } {
    foreach term [$net getITerms] {
        if { [$term isOutputSignal] } {
            return $term
        }
    }
    return ""
}

# Signal input of a buffer or inverter that is on a net
proc signal_input { inst } {
    foreach term [$inst getITerms] {
        if { [$term isInputSignal] && [$term getNet] ne "NULL" } {
            return $term
        }
    }
    return ""
}

set handle [open $stage_dir/trunk_trace.rpt w]
puts $handle "# Trunk trace of [file tail $::env(STAGE_INPUT)], written by flow/sorong_dmap/trunk_trace.tcl"
puts $handle "# pin, cell, lower-left corner (um), late arrival at slow / early at fast (ps),"
puts $handle "# feeding net, its loads and its routed wire per layer (um)"
dict for {name tap} $::trunk_taps {
    set tap_pin [expr {$name eq "top" ? [top_tap_pin] : [dict get $tap sink]}]
    # Walk from the tap up to the clk pin, then print from the pin down.
    set lines {}
    set term $tap_pin
    while { $term ne "" } {
        set net [$term getNet]
        set inst [$term getInst]
        set box [$inst getBBox]
        lappend lines [format "  %-28s %-22s (%7.2f %7.2f) %6.1f / %6.1f  from %s, %d loads,%s" \
            [term_name $term] [[$inst getMaster] getName] \
            [expr {[$box xMin] * $um_per_dbu}] [expr {[$box yMin] * $um_per_dbu}] \
            [late_arrival $term] [early_arrival $term] [$net getName] \
            [expr {[llength [$net getITerms]] - 1}] [layer_wire_text $net]]
        set driver [net_driver $net]
        if { $driver eq "" } {
            break
        }
        set term [signal_input [$driver getInst]]
    }
    puts $handle "tap $name"
    foreach line [lreverse $lines] {
        puts $handle $line
    }
}
close $handle
puts "trunk_trace: wrote $stage_dir/trunk_trace.rpt"
