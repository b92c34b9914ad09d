# Repair also buffers nets against crosstalk unless told not to. No limit of this design asks for it, and the buffers
# would crowd the strip channels.
set_signoff_parts -noise_cures 0
