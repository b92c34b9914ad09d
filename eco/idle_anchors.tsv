carrier	instance
0	_170021_
1	_169745_
2	_173002_
3	_172135_
