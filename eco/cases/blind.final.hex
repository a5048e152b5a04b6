0000046f
00000052
00000000
00000001
