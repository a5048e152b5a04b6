00000c4d
000006ff
000000a0
00000000
