# After global routing: slew, capacitance and fanout are repaired on the global routes'
# parasitics, then hold by delay cells (flow/hold_fix.tcl); the touched nets are routed again
# incrementally, and the guides are written anew for detailed routing. Setup is not repaired
# here (see SKIP_INCREMENTAL_REPAIR in the level's configuration); what the tree's repair
# leaves is closed on the routed database by Vt swaps (flow/eco.tcl).
source flow/hold_fix.tcl
estimate_parasitics -global_routing
puts "grt_post: before repair_design"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min

# The repair aims 20% under the slew limit and 10% under the capacitance limit: with no margin,
# 116 slew misses repaired on the engine's global routes left 49 pins over the limit once the
# nets were routed and extracted (run 21, worst 648 ps against 320).
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 10
repair_design_helper
estimate_parasitics -global_routing
puts "grt_post: after repair_design"
report_worst_slack -max
report_worst_slack -min

# HOLD
# The incremental route is opened first, so that it sees the nets that the delay cells split.
# Target 12 ps at the slow and fast corners on the global routes, which read within 2 ps of the
# extracted routing on run 21 (-19.7 ps at global route, -20.5 ps at sign-off's FF). Setup keeps
# 20 ps at each endpoint that takes a cell.
global_route -start_incremental
lzd_hold_fix 12 20 4
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
puts "grt_post: after repair_design and hold"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
