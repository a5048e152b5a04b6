00000c4d
00000703
000000a2
00000000
