0000046c
0000046a
0000006b
00000000
