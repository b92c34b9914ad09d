carrier	signal	net	polarity
0	dummy	_080616_	inverted
0	decide_term	net53869	same
0	open	net16102	same
1	dummy	_080326_	inverted
1	decide_term	net81952	same
1	open	net85392	inverted
2	dummy	_082218_	inverted
2	decide_term	_083363_	same
2	open	net80750	same
3	dummy	_080160_	inverted
3	decide_term	net82002	same
3	open	net34348	inverted
