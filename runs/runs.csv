run,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth_b64,synthesis,118176,0.02,0,,,,4654926,first full synthesis at NUM_BEAMS = 64; slack is the synthesis estimate
