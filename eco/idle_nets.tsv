carrier	signal	net	polarity
0	dummy	_080616_	inverted
0	decide_term	net60638	inverted
0	open	net16102	same
0	plan_on	net59117	inverted
1	dummy	_080326_	inverted
1	decide_term	net81952	same
1	open	net85392	inverted
1	plan_on	net31959	inverted
2	dummy	_082218_	inverted
2	decide_term	net44752	inverted
2	open	net80750	same
2	plan_on	_004711_	inverted
3	dummy	_080160_	inverted
3	decide_term	net82002	same
3	open	net34348	inverted
3	plan_on	net48811	inverted
