# mer_top constraints after the ECO

source flow/sdc/mer.sdc

# Hold uncertainty
# The production stepping raises the hold uncertainty of every clock from 40
# to 60 ps in both modes, for its ten-year calibration life. Setup keeps the
# base values.
set_clock_uncertainty -hold 0.06 [all_clocks]

# Limits
set_max_transition 1.0 [current_design]
