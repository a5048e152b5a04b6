000004c7
000000a2
00000001
00000000
