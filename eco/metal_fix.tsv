instance	pin	net
spare_047_oai21_0	A1	net59117
spare_047_oai21_0	A2	net60638
spare_047_oai21_0	B1	net16102
spare_047_oai21_0	Y	idle_kind_0
_170022_	A1	idle_kind_0
_170024_	B1	idle_kind_0
spare_037_mux_0	S	net31959
spare_037_mux_0	A0	net81952
spare_037_mux_0	X	idle_kind_1
_169745_	A1	idle_kind_1
spare_048_oai21_0	A1	_004711_
spare_048_oai21_0	A2	net44752
spare_048_oai21_0	B1	net80750
spare_048_oai21_0	Y	idle_kind_2
_173003_	A1	idle_kind_2
_173005_	B1	idle_kind_2
spare_042_mux_0	S	net48811
spare_042_mux_0	A0	net82002
spare_042_mux_0	X	idle_decide_3
spare_042_oai21_0	A1	net34348
spare_042_oai21_0	A2	idle_decide_3
spare_042_oai21_0	B1	_017088_
spare_042_oai21_0	Y	idle_kind_3
_172138_	B1	idle_kind_3
rebuffer52681	A	idle_kind_3
