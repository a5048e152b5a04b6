00000485
00000042
00000014
00000000
