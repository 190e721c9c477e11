# Setup repair after placement

# Repair setup here, before detailed placement, because the stock place stage
# only fixes slew and fanout and the placed slack should include sizing.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
report_worst_slack -max
report_tns
