0000045f
00000083
00000000
00000001
