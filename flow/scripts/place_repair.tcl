# Setup repair on placement parasitics, ahead of legalization. The flow
# otherwise repairs setup only after the clock tree, and the port budgets
# need the placed block near its final slack.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns $::env(PLACE_REPAIR_TNS) -skip_last_gasp -verbose
report_worst_slack -max
report_tns
