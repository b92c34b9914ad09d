run,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_b64,synthesis,118176,0.02,0,,,,4654926,first full synthesis at NUM_BEAMS = 64; slack is the synthesis estimate
place_b64,placement,157161,-3.95,-3206.6,,18% of die over 100%,,5259963,first full placement at NUM_BEAMS = 64; check_routability fails
