0000072c
00000000
00000000
00000001
