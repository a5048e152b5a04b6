000004ae
00000000
00000000
00000001
