# Top-level ECO settings

# ECO after routing
# Repair on the extracted wires of the routed database. The registers fed
# by the partitions' outputs are held to the SDC's 8 ps of hold
# uncertainty plus 15 ps, the gap that flat timing showed between the
# views and the flat netlist (12.2 ps) and a little more. The trace from
# the outputs stops after this many cells.
set eco_setup_margin_ps 10
# Every signal net is routed again after the repair (eco.tcl); a full
# reroute on kept guides has moved slack by up to 7 ps, so the hold margin
# covers that.
set eco_hold_margin_ps 8
set eco_hold_buffer_percent 5
set eco_hold_max_iterations 400
# Slew margin: after the full reroute the slew at SS of
# u_prior_buf/_14916_/Y, a net the repair had left alone, went from 332 ps
# (extracted before the ECO) to 382 ps, 15% more (rebuild of 6d964a6).
set eco_slew_margin_percent 20
set eco_cap_margin_percent 10
set eco_boundary_hold_uncertainty_ps 23
set eco_boundary_search_depth 12

# A pin left without access sends the router round again at most this
# many times before the stage stops.
set eco_access_retries 2
