# ECO DERIVATION
# Appended to the functional constraints for the ECO's synthesis only, whose netlist gives the
# changed cones and nothing else. These base paths miss the clock in synthesis and are closed by
# layout repair; left in, they make synthesis relax the whole clock and build the new cones for
# the period that it can reach.
set_false_path -to [get_cells {u_filter.a4_srtt* u_filter.a4_rttvar* u_filter.a4_min_rtt*}]
set_false_path -to [get_ports {ack_ready sr_ready}]
set_false_path -from [get_ports sr_valid]
set_false_path -to [get_cells {u_state.a3_acked*}]
