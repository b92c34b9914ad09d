# The extracted routes show a few nets whose slew the estimates priced low, one of 1.4 mm at 1.16 ns against the
# limit of 1.0 ns. One round of repair on the extracted design mends them, routes the change and keeps the hold
# margins.
repair_routed_timing -extract_args [list -ext_model_file $platform/IHP_rcx_patterns.rules] -hold_margin 0.03
