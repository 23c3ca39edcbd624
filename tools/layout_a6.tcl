# Lovell-PCC layout settings of the area recovery for laypnr

# Spend slack beyond the target on area and leakage
# Timing-driven placement and setup repair otherwise keep every path as fast as they made it, with SLVT cells
# where a smaller cell would have met the clock.
set_opt_config -spend_slack 1
