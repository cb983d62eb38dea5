set flow_corners {slow fast}
source flow/libraries.tcl
open_checkpoint groute
read_guides $build/groute.guide
set ::clock_tree_built 1
read_constraints

# DETAILED ROUTING
# The router's later passes only repeat when a few markers remain: 108
# markers stood unchanged from the 5th to the 11th pass of the first full
# routing. It stops after ROUTE_END_ITERATION passes, and what it leaves is
# reported and repaired in the ECO stage.
set route_options [list \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -or_seed 42 \
  -verbose 1 \
  -output_drc $build/reports/route_drc.rpt]
detailed_route {*}$route_options

write_db $build/route.odb

# ANTENNAS
# Every free site holds fill, so the fill is taken out while diodes are
# placed and put back before the router joins them.
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -ratio_margin 30
  filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route {*}$route_options
  incr antenna_rounds
}
check_antennas -report_file $build/reports/route_antennas.txt
global_connect

# REPORTS
write_db $build/route.odb

extract_wires route
set timing [open $build/reports/route_timing.txt w]
puts $timing "wns_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $timing "tns_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $timing "hold_wns_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
puts $timing "hold_tns_ns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/route_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $build/reports/route_hold_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $build/reports/route_endpoints.txt
report_design_area > $build/reports/route_area.txt
