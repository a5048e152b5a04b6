00000dc5
000001cc
00000003
00000000
