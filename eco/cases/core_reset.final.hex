000005e3
000002c5
00000031
00000000
