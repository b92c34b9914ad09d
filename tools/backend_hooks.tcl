# Repair also buffers nets against crosstalk unless told not to. No limit of this design asks for it, and the buffers
# would crowd the routes.
set_signoff_parts -noise_cures 0

# Estimates foretell extraction from the kit's rules, which sign-off extracts with. On the split array's global
# routes the worst setup slack at the slow corner then read -0.05 ns instead of +0.48 ns, against -0.02 ns at sign-off.
set_extraction_rules_file $platform/IHP_rcx_patterns.rules

# Repairs keep the buffers on the ports, which sign-off asks for, even where they cost time.
set_opt_config -keep_port_buffers 1
