source constraints/frydek_bhs_func.sdc

# EXTENDED TEMPERATURE
set_clock_uncertainty -hold 0.060 [all_clocks]
set_max_transition 0.7 [current_design]
