# The extracted routes show a few nets whose slew the estimates priced low, one of 1.4 mm at 1.16 ns against the
# limit of 1.0 ns. One round of repair on the extracted design mends them, routes the change and keeps the hold
# margins.
# The repair's extraction leaves out the capacitance that sign-off scales by 1.12 at the slow corner and 0.88 at the
# fast one, so the repair aims 0.1 ns under the transition limit, keeps 20% of the SRAM pins' own slew limits in hand
# and keeps 0.05 ns of hold margin. With 5%, sign-off read a plan macro's A_DIN[13] at 0.6001 ns against its 0.5952 ns
# once the clock tree had changed, and with 10% a payload macro's A_DIN[37] at 0.6008 ns on the second layout of
# release 1.4, more than the capacitance scale alone explains.
set_max_transition 0.9 [current_design]
repair_routed_timing -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules] -hold_margin 0.05 \
  -design_args [list -slew_margin 20]
