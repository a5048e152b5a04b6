000002ac
00000044
00000003
00000000
