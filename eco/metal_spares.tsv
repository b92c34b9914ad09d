instance	master	cluster	carrier	function
spare_047_oai21_0	sg13g2_o21ai_1	047	0	kind bit 1 of an opened slot, inverted: not ((not plan_on or not decide term) and open_slot)
spare_037_mux_0	sg13g2_mux2_1	037	1	decide_slot: the decide term while plan_on, for kind bit 1 of an opened slot
spare_048_oai21_0	sg13g2_o21ai_1	048	2	kind bit 1 of an opened slot, inverted: not ((not plan_on or not decide term) and open_slot)
spare_042_mux_0	sg13g2_mux2_1	042	3	decide_slot: the decide term while plan_on
spare_042_oai21_0	sg13g2_o21ai_1	042	3	kind bit 1 of an opened slot, inverted: not ((not open_slot or decide_slot) and the word-kind hold term)
