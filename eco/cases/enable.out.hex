00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3ca1ebec97bad1f68
28152b317e6f57713
26919ffeb8996cb6e
20759f8b2e04a52fd
2a341f7d192ba69d4
2aac7a674fe991d62
28cb367e35b819e5d
2d46116e5a967229b
21f60d4927d00644f
2d745725392989e7d
25e1a83eb52ea0f80
241b79a85cea6fb83
209710a79cf09165e
23d2855e0a92da05d
2cb5607f7948bc532
244c7a6030b493f1a
20e2bd902c5c6ba65
202953ece57162242
243d7157c1855de48
21f7f8b1f3b6e07f7
2a61c3a164b8aa9b0
29fc8f0801f6ddae6
2345cdc6a79359390
2e5ebe03bdfba4925
2e44cef499923f8d8
20d85fd1864aced97
2f250361f5b33fcf1
233cb72e6d8261736
2e4af4ea6b6ba13ac
2a7f506098aa99278
2cab0ec714409d3a1
2e861d692ee2ca3d4
34e3c7c06aa2a0462
23a4f77e4d91ecc31
26b4f92514638ad08
25cbdbc9b994a039e
27141bcd274fa2d4e
23def410b5506de55
24877c9b5d008d4d9
2ea2b8c2c98b3d74c
2dd4e3000feaa7c5a
20b5e7970d42626ee
25f3a70f604b4a67c
2a9ecb2f99c2d23fc
28d50cbd1499c60cd
2f63d2e1acc75da36
2910db0fcd1446ece
207f8cecf307d1180
277049fd3ecd30931
2bc5557f4898d9183
2b3253de7d626af57
285fe6e75a1b68761
208c8ffcc26df024a
214a001188735e7fd
20718269975561b4d
2c2961b190ad49631
2704360e420350fc9
2c5c29e9810d99a09
276f02f3be5bd4a86
286bceae479043e03
2f6ae0a8a30a628bf
2f67d14a857ae69e5
22a6aa93a389788cc
254ded2564b1c0ed2
3a24f8e486018884c
2b3ac2ce075c0d49a
2b76fa1f77abfbb44
21d3ec40af5650bc0
26c6ec93008547a92
20cd7447e6f4f1622
2128a1f213fb17aed
212273b04ef20839d
254883e045b929823
2a56ef92639539e2e
284a14025ddfff8aa
2ff1d32933482ae6d
23a076be29969997b
25d07ca17adbdea1f
2931c2e52f0042e02
271ba1947639b7b3d
2eeeade13a0fe11c1
271a8545d5df35d8e
29fdd3ab30c01a6d3
244ebca5dd95dacd5
26f0ba471e3e2024c
27782207fea8ab026
2961233211cf468f2
2c8ada870c70734cd
2dcaf8ece07ecf8d4
23b510c3e0a2a693d
2aadff4b8baa818ba
2fdb4d665a772a25a
221af50a4995c9105
20b19b90dfae5875e
20fa9a02160784cf2
2979878e9a088b3b4
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3378b298cd2ff20dd
2d44a2dc478bd2dd7
292c1699f6e53108e
2375c621cdec1bf81
2f24e922253f3d2a0
2d9ab394cafde2a97
2e70ab48a2d550885
2b063e243b70fffb1
2ee72b12bd2071bd7
2b132fe714f8667e3
283fede7cb91daf67
2c11be6cafce171a0
22d0f5fa38d21417b
22401e2061354cd84
2ba9ca15d859745c4
20cda6870e3669a1d
2c78a4129995df415
2de5e97ed27c944cb
2141816cea45a379a
27fdb224652a488c3
2efbfac78edcdd2e3
2b72405361cac45a1
2f836f9cdcea02d15
281463a65440d2fbf
2b040bafea545484f
225f61de9ad5e6069
227e293c4158224a4
2a777bb7242eb5303
265e08832b1703d47
2203c2a589ed1f77b
23928e4316db5d16a
2f4c0b42b65f04814
385665c1b882f44b0
2c75c29c2d7489fac
237ad0b48113fd4fd
26d2319b0a5a77674
2d241940861d7c705
2933f2402a57107c3
2c293539000a07836
2de9300db8b002b54
2add1ab7c63dc0084
226e230c314cbab44
2cf4c33f70b389119
2bfe45f1d55be2220
25b45a9767bea29ea
23bf7e2287412150b
2a98d5ffda3265664
225dea8509f4e0795
280d520e5ad75b730
231f2d255e3a43e8d
24c7b3b96e1191c40
2b801a7001af5232d
2adfa5117b07af1f0
2ccfb0b7b1ea78615
27efc80ced51ec1ab
2243688e0fed7413a
26b9e1f6794b2ae07
240ad75fe5329252f
2e19e3dd6978675c6
2472df7249143a9c7
2f19727c6d3ff0e2c
24441afa127896758
24716b2f493b62325
2de4740b96f36f2a7
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
32c52652931ef2103
2deda966e64717125
2e6cebf39890814b4
244d73b7754c20388
275e3f49cd84e97c5
2e97aa8bdb10d7589
23b4598cfffeaff3b
2ebaf8304ed44bc96
2a93082ea6b6f6cff
209b4dea4e372145c
2d3dc7b4a65bab221
21e1ef1d157dfbc9a
2c5a8d4d9aa00a49c
26df1df1d236cb767
2b5346083130a69b7
2344bb8ccf2244770
2695d850236c745b7
2e54f58dc8c4d8d0a
26792433e75a84d86
2c5b37d7e8db59bd8
29891dd31dc7b81d9
2cad81443dbfd73ae
23f83ed743089ea9b
2fa225da805f11085
29f4c4e5f853e491b
2a41e16fd95666107
25fdb0d5cadbd5ba8
2f9a3bcf9c65aab77
2f1ba9a44f5c6b568
2e950ee8b6ba14d56
25607e6316857caaf
2b4de571a32ad1998
3fcd900abbeba1838
20f1326fb036cdc8e
26e6a6bbf3948d1ac
2d7817df97c669589
2cfbde33919c3f1da
2b14288c71f615feb
22fd9e7c4945d7387
2964c4079b178e83b
23dc1d7379ba4820b
2351475788a2128b0
20f7cee17f278e015
2789f126f02572eff
230379d318a60128c
2f312b5dd4925af22
27abaa501d95ae6cf
20735598e3ea515ac
27e3ef3c258b44f4d
2ae4a6f58b242d92e
2b6d20cd5019e36ce
249430f6809c37bbf
23c945b462518e56f
2c54d5325b450c34a
203065564a2f246c1
211e489a76e21c147
2ee91ae470fceb38a
25e570337874a18d3
25cbf334b2ac66d57
24112e8107cd783ef
2ced62e15da37229f
28735dc2e97eed3f7
229b0403efc16a78c
201818fe9d6d3a055
30d7e06acf00547a8
26e727d779f034a09
286b3aec1fa674b6a
2e590c2d38b586a58
2dc3d694bbcd5259a
2325bb7e1428a3b0a
2e0f202c1e1a536dc
2d423b9946f07a2c1
27b9a324cfe6a2acb
27a1f25cdbb53aec3
22fff217d76d1935f
246d49ebb841aab59
2e532a5a693e0fce3
26e955e464a3c90a2
2eb99a48ced27b821
2491561f5434e9927
2063d393bdccc61ce
28b7674c552f4bb59
27b59ab780c635651
256ef5328144e77bc
26cdfc8e1a87c90eb
238b22e8fdf2fd170
2f3d5cac59cfcaf79
22839c4a14361316d
2f73c609b78a552a7
2579e0ae46d3a1d7d
2bbce7a6c6308125c
268891a858fcaf187
2781388f81152474c
26c405c3389f5a744
28fb9c322515a43dc
21b86da3a8175769e
34a9713c4cd18459b
21112cefaef8360af
2980bb1ba9fcb2ff5
2d5a46cf550808685
2cc28572b6df76647
2dafc29d6a44ac1b0
268e21c023f8fb6e5
268c926a57fbf2582
2aa900538aaa8234e
2688ad642d06504cb
213fa4d13fddb6647
289611bda1f81eedf
25e07992f3fa941d1
27ce18edc6a3c27b0
236c653444237b6e5
2ce759fcc3392fac5
2b31dfd90c0977223
257eb77822f978703
26db91ad6115fa9d4
26e5935e27fd94f1c
2a006d18d3b7943d8
2c7693567f7a43029
2d94011df577190ae
212d51845fb04438b
25998ab6baacbda88
294dd5eb212e78f96
2ed6ae05c0994a76f
206904bb454fcad20
216ed5b94e8ed5a81
2e5bf94f42d6af3f3
226e73c551c8757ea
2db13b708029033f7
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
35703d547ec960e84
2b0f32717d7cdfad4
2b6210c6ae4758cef
2c0586979d1dbace3
28991ecb6fc9a4191
2f9bb97fc10774cc0
29780ab0e98f72ea7
298ee686137d968e9
23a2bc72442809d5c
2ac56b38a71fe119c
266f63e7620c5c102
2ad577f4d67361392
22b3b728c5c365641
2d9f590671193d9fd
23beadef4f3f3fdf2
2870bcf59fdb03fe5
2cfa48fc9d9c90719
251a1ba9adaf5210c
29ca6d72cd21c0b0f
2131398959a632175
24b736e1a5dd31c8b
2c47278ff1fa58ac0
29761e11438388305
2a4ca0f719c75c402
2effea4047baa7236
29b943342861e15f9
2eaf71c3224546ac4
21ade5db2be556ddd
291b57f2c8369979b
271772698a76e95ab
26bf3c63fbb970c7e
2c9652ccc106c852c
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
35b30902d74e5cefa
2f8e4a283c419e507
27c74537fa0154277
2686a32dc7f5f705d
263a574e497e67c83
2871bdbf005b22b33
26b51cf271260c7a3
23008f95ba9004d21
23a4b8e5e24995145
2f7729a2a17ebe17a
26f7e6f48d545b37f
257d4eb39890eab61
26cd9d17bb8dd4fcb
20c7d919ec239dc84
282562c7538dd066b
22f4c5cc042909a0c
2121713736575e949
2d011821d493d0db0
26552dc8bf03c3c7b
2032b6b33b4a6f8d3
2e6cf489d9c5d76fc
273e74f440b5a43da
23ae35cff8bedd3d0
2688510059eb3e325
2ade8278876c9c522
261e20216437b5c1e
25047f7e0b27831b8
25a8eb35b1f803a8b
262b967321d47d700
26745fd5c5614d8a4
2f2dd1e2a8a1c6ef0
2e86e03246af2f9b7
354bccce8b8e2c73b
2b509439a7a8fbc40
2438720bed63c72a7
241baec29f21a2121
2e7810253e0e2f894
2b69b08d40506ab23
2a47604a9301c184e
2202bfa02e20a0227
2ce2866860f3bb077
2ac8847348239dd6c
22ed5ce498aefbef8
24000ede4f999b776
29d6c1a36717a9ef7
28eecc3f5fa0b8924
24f8efd9864553ccf
254e36177c40c7c92
263f979abdea08157
237326efb10a0911f
2d6416e7e8511edef
228ead37dff606471
2dc1b4f6df65b0cb7
296c6b1da04039fcc
203d3c31cf5856090
26bf6037191aecfaf
28182d331479e0539
24209319f8972a9dc
298645c8ee08cd8a9
207d191c5b33113f4
2c2880325e72531f1
2a9c7707329d506f9
2589b4273983730eb
2c23844550cb96a56
30a40f5454f5ec478
2a4298b7f066446b0
2aaf853f7b2dbf96e
270aa0e23d10291e3
2123be8dc79e500f9
21a7afe5cb3659d22
2a795c10847383d01
22d79ee33f08bca4d
2f68c0c59e932f21e
25ae18f43fd4af411
2808c9384ea7d5830
28106a6a2b45a3f45
2f22ae0d79dbeba39
24bd46bf6b864272e
26a6021b709455e6c
261b5c542399cf319
252e58ab880ac453c
2b9a3fde772ca2542
2db3008e1f910e54d
2f5cc7290caa42009
28cea3e9c559a5c6a
241e9c9c3adecf476
2f3645c4f790551b6
254484a6bc95468ce
2812c75e18d842638
25541a3b7c2a6f697
231373cbf6b9fc957
2c8887e0f293f7ed6
2f3cebb55915f5884
2f1a130d4c6907eeb
217e02dd80c8bb88d
20a4321507289b480
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
341ab2a62cd1cabd2
2939452379503c2b3
2cc3c72bb1289c703
265153b2be661455b
28778e3923f1eb8fb
252d20850751e5d82
2ab87c7aa696b5de1
29035e3bc529b358f
25308e848b154c03c
2756f8bd13c89db29
218b1b1ae265d3ac1
24e0e48115f4997c6
248fc84fbeae5923d
2703ec6443233a584
29857283b3ab99346
2399bdeff59c2c2bd
26114f16d7a8ab096
27154f0055f0f0d61
26847f6c59a6ee064
2631866f8c573f98d
295f166188f7ba2d0
2c0a49eab7006bca1
2e0c5b793695f3fa7
263b18e41db5e109a
2d0c31bee4f30a81e
2943909aa0303d4dc
2b0b7026334fd0662
2f542458cae369ea5
2d5d12ed98d42a38b
2e00b4f02bc788d8c
2b48ea0e3f10d0a94
2b1a0b7fd134a99bb
3db1276d77b09076f
2555d0c56aabc4a13
279a4beb89e27ec24
23990e4e9343bb5a4
28e7cd3a2e0b36be0
226435f71c078e58b
269a38f8e22fb7396
29f523d7d8aa8f297
22060d6a371bdfa40
220a52442fcceecf0
22135b245bff84201
257f6f70cc3071e87
21ed9424a7aaf2d67
2239fa7efda65a1c1
272846f079b6ebff6
2637c335b1e83ebf6
231472ee8ce3da69b
23c30ce3fae71940f
2d1e9159257df82a8
2d84b7e964f2ac104
2efb0bd9631392c49
26b61758b699739be
2bff87ce01329d7e8
250e18fb2ed7b1af5
222ab7f1a8047c2b2
2e6c470aa5d6dfed1
2ebe4e0477b97282c
2402a638accb994d1
28c757668d930ab0b
24b0a7544dfbd3f9e
21b7f7613ea341c26
204a9f272066cf075
3c2989e3e844db2bb
2b5b6e743e29dd77e
23063e190fd203483
27b95d65032da6e74
2b956926b1ec16247
26ef6662c4e4bb79b
220b02215afe204f4
21f44371a045a6278
2b429e0cbf7d591be
26bd7067e7dc5fe74
2eb38b51dbea5c515
2f00e7a7322867fbc
2f3c3d520290be81f
27fa83a3a8249c5b0
2fe9632dced5b09d2
265d518540f20c267
23640860e9689f178
2b7ad6e78bf1765c5
22ec319a99dc8a03b
27bca528cfa27e990
2fd2089fddbc5142d
234bdcd85b85bd064
271f09e97ac2b87c9
28e616c038ddbfec7
2858d592ff3d60e96
2d16f99a7b78f8f64
2bf78509c0b382266
2ce956fae2a2c6cfe
2823b674d1280bfa5
2c469825afe7d04f9
2a8f17879eeb01d68
27fe2d4a8afc478f8
3461db0ac457c22da
2456074e1e674ddf9
2e42b8f4fd8c67b9d
2e3d08d5d2cbc623b
24f44a704a18693d2
2bf45881e63ec3318
2b0ad5f64b1ebf082
26c2169e97d4bb7c6
2ebb07728dfd01004
2a31269f1970b91ef
2b4bc0636e8d5076f
22fbad29c5d0a16fd
235601b6e08a2f562
2cb41bd1fb345d2df
2054467f0d3f4d0c9
203a42deca700e08d
2b2292d215ce8ad2b
2c53ef5cf64082de0
25821de5fea7d8ba5
27835df2ba5edc0a7
21fb0d460f57acf73
218311404ecb4e53d
24868152676613b34
294554162fa48ea5c
2433702093843682b
256436286d94cb672
295d121f17ee25dc4
222ea5dae4358a9c6
242b6ed6d902bf8e3
269803a47838b6036
29585c5a03a229872
24b945f8c4af34f34
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3929615a339603ea3
2edd125d4003afc24
255f57f30c286b901
25ee5d4b3f1d6ea65
25ec3627e42048aa0
26d34a9a05f354a75
205a94d7954c054a8
2650372cde8308921
2aaa8f75cfbec0003
20038914065fd99ab
2a94a1b90063e9d06
280e50d25b9a6746c
24b755868b9159c60
291ec8caf26f89700
20b7aa89f5d902e98
2e836e41aa0d5308b
29d94409ccf9810c5
2b17eaf790298c017
225f43dbb6e9fa172
2964bc5c6a1ca028c
2c0fd264920a78bcf
28214fefb50281d7e
2e52582347036f81f
2635721a1ca027de2
247aa1db0ddef8f24
2d582098e8e8604d0
2408f83f2e36e94f5
23033f16ace5442bb
2f6779a4325be7c7e
2adae1b8eb8852658
226293aa4c1fbaf56
23c84fb80b89825c9
333c54c4ed9fb3716
2796257e4b6444162
29dde01bb80017f0f
26f74af26927bd60d
2d3639549ed31f473
2752a4b45db3e4ff6
25261b15aaa649ed9
2eb08b35d0ab173ca
2a463f740678c02df
21f58d111970b8ae9
2bde15607d9dc7852
2c9dce2bc32bdc124
28b51f3cb906ce363
2be75383dbca364f7
22ff2b8e1772bcff1
25f6824190602e43f
2067b896e5b8059ea
2e97f96732f4fe820
2ed0b781d95dea7ec
2ec85699976e24b92
2fefd296906c9bfa4
27acb6d3900380ea9
251c8085bca946d6d
211c5d200210f0265
231403424cbe0f942
2cb511159dc890316
212a72ca6a7d6d90c
2baaa5bc48b956c03
27502db7324b65517
2835a8e0c8a7880ed
274e02f5522589fb1
266e898060fad9da9
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
35f358853474091fe
29d69ae0d42d83111
2075b7b391f4c1a21
28c10e7a5d4676c56
22cefa3e7901b4ff7
2e4fe7ca92d869349
2d3abca9cdfb33d97
2f58e5bcb004595d7
23d1ac026e0973997
2058953f57a464868
26b88b79a6ae8eefd
210a2849b69851a1f
242ccd81273b53905
2c93056772e022018
21a2aa9a3508a8087
2177cc9e531de0428
2ac0e7fb576c05cc8
2789a4f7a835312c2
28fd9a3ff8518c7a3
2810dd4a57892a4c0
2afad00c796f34e19
2485dd350fd780af5
29caf2193e16f722f
248e6e13b24a70a8f
271f0abe1833508b2
2cf54b489bec670c1
2add99d571fd07481
2194ee67ce67e2c45
2190427111c65bb46
2072df17b9144d8ac
2eb525a63c4034446
2826ecc4bfd056357
3367d169293f0b33b
231b20f5e109d905b
27afaf30420fce356
274e60b88d1e30f94
26414d3151af9cfc6
204e19829e2fdc1ad
25fe6a4bd6ebe231a
2339c8c4f1ef0d07d
25d26c4f18409050c
2ca03e588721df6d8
2574456c430d4fc97
269cabe15ef5682d8
21ffb0a21f2f01c67
244b7bf5e8f6d2005
2494ab082d10e5160
224faa54b962292ff
24a730c3db69822d7
276bc898bb1685e93
26ba080b7f1be7598
25ac621e6d9158c89
2a8f6f2fd8a8e9220
2b1796cb609642af9
243a45c14d11700cc
24f380fe6b842e706
2c0bf4ab37d3bbb37
23894f271602419a0
2918c36edb5218818
20b08b0e798ba8ffb
2c750f329df7b024c
245b0c9cae17ca685
232c953570f6ee7fd
27d9993c0a854e66f
3c683af6f9d7fe698
282c4744199183526
2a5edbc0b32f3f4bb
2a9fe369a4bb19fd7
25c815ac4a2ceaeca
2ce0b7a7c77c55b77
26c8fa59630d451be
24990661197012d19
25ab0abdcf4d443a2
2569571d5150163b2
2010c42a6aa7627f9
2606f5169dff2d55b
252ce9bfbf8482936
2c3b527ee5b6edbae
296d1292fcc160d2f
2dc05012ff02a2ad4
2e324c3af2cdbe0b9
2d2370cb5bf1a5eb1
27b4d74f5e78841d6
299314605ce777888
279359ed1c4f34ff3
212a6e3229fd2772f
215eb41b69b3ccd7d
2371da2c612b84895
22b8b305019cb5853
22b98e2b2f34d9e24
2c142856aaf826c15
2c7b2eec1cbff6550
237dc9108df9d7978
2cc9e6f8679e221b8
2a99076052117e125
2759eb369d3567e09
329da2fe11e5f05be
22d26c42c642254f7
2efb6e5f7bd7cb7bc
2b971e7b80c4906f3
26418f33ecab12a9d
2a61c5ff9867665cc
2d71ecd164d09a48a
2ebbca488823d20f7
2c74b8e45d41f1327
2f34560a1d0445499
2927ce4b2d4cb3b10
25685008fbf4576aa
206df94de0db69978
281e1456aa0465696
2ffa4b41753d5c70d
22768380c3ca867c2
23a0bfe5f2c81ae51
2f233d6cac9058103
25cfb88956acdf49d
2cb8da28ec8350ea4
20f6c0cf31f655765
2e6298b015b184632
2673f883fbc1d9bcb
2272ec8d2013b24ea
26a10207b816b9661
257db24e5006ecc90
21a0cfedb42b6475e
2e6c60ee18ec244d2
25cb326709d922f73
239a24535f42fc4ab
294402315a6e5677d
2c1aebaca9185e459
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
