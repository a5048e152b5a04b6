0000045f
0000005e
00000000
00000001
