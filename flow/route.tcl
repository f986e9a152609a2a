# FIGURES AT GLOBAL ROUTE
# Parasitics are those of the global routes. Slack is the worst over both
# corners, so setup reads the slow one and hold the fast one.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew -setup
report_check_types -max_slew -max_capacitance -max_fanout -violators
