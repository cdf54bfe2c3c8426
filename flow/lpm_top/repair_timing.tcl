# Setup repair after detailed placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
