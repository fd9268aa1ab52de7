# SETUP REPAIR AT PLACEMENT
# Hold is left to the clock tree stage, where the clock arrivals are known.
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -verbose
report_tns
report_wns
