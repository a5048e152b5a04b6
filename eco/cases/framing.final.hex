0000045f
0000007d
00000000
00000001
