# Placement timing repair

# Hold scan_en at 0 again, as the functional constraints do
set_case_analysis 0 [get_ports scan_en]

# Repair setup on the placed netlist before legalization
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
