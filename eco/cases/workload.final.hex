00000e6c
000003eb
00000006
00000000
