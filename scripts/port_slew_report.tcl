# Output port slew report of one database at one corner.
#
# Analysis only; it writes no database. Run from a clone whose build folder
# holds the database, with the flow's stage variables set:
#   LEVEL_DIR FLOW_COMMON PLATFORM_DIR NUM_CORES STAGE_SDC STAGE_INPUT
#   STAGE_CORNERS (one corner)   STAGE_DIR (folder for the report)
#   PORT_SPEF (the stage's SPEF)
# Writes STAGE_DIR/port_slew.rpt: the number of output ports
# and the slowest ports with their slews.
# Used for the record "Release 1.2: the run of record (run V)" in runs/.

source $::env(FLOW_COMMON)/load.tcl
source $::env(FLOW_COMMON)/constraints.tcl

# Number of slowest ports listed
set listed_ports 10

if { ![info exists ::env(PORT_SPEF)] || ![file exists $::env(PORT_SPEF)] } {
    puts "port_slew_report: FAIL, PORT_SPEF names no file"
    exit 1
}
set corner [lindex $stage_corners 0]
read_spef -corner $corner $::env(PORT_SPEF)
reload_constraints

# Property values are in the command's time unit; ps_per_unit converts
set ps_per_unit [expr {[sta::unit_scale time] * 1e12}]

set rows {}
foreach port [get_ports -filter "direction == output"] {
    # The larger of the rise and fall slew at the port, in ps. (The port
    # property slew_max gives the fall slew only.)
    set rise [get_property $port slew_max_rise]
    set fall [get_property $port slew_max_fall]
    set slew_ps [expr {max($rise, $fall) * $ps_per_unit}]
    lappend rows [list [get_full_name $port] $slew_ps]
}
if { [llength $rows] == 0 } {
    puts "port_slew_report: FAIL, no output port"
    exit 1
}
set rows [lsort -real -decreasing -index 1 $rows]

# The report
set report [open $::env(STAGE_DIR)/port_slew.rpt w]
puts $report "# Output port slews, written by scripts/port_slew_report.tcl"
puts $report "database $::env(STAGE_INPUT)"
puts $report "corner $corner, SPEF $::env(PORT_SPEF), SDC $::env(STAGE_SDC)"
puts $report "output_ports [llength $rows]"
puts $report "slowest ports (ps):"
foreach row [lrange $rows 0 [expr {$listed_ports - 1}]] {
    puts $report [format "  %-28s %7.1f" {*}$row]
}
close $report
puts "port_slew_report: wrote $::env(STAGE_DIR)/port_slew.rpt"
