# Setup repair on the placed netlist, ahead of the tree. The placer's own repair fixes only
# slew and capacitance, which leaves weak drivers on long wires (an AND3x1 into 11 fF at the
# window's address pins). Hold waits for the propagated clocks after the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Buffers and resized cells get their supply pins here. The flow itself connects them only
# at its final report.
global_connect

# PLACED TIMING
set report $::env(REPORTS_DIR)/3_place_repair.rpt
report_tns > $report
report_wns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
