# Setup repair after placement

estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
