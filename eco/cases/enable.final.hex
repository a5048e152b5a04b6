000007a2
00000090
00000004
00000000
