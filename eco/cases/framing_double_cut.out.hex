00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
329088dc571722c61
26f40b0d77401dfc0
2360ba61c02543ab1
2585f0b22c5a80bde
2b9c8609e34f629eb
2f0a1df6d13d4a1a0
2a0d105b56350e284
2c60ae01deb1017ec
2fdace276d372cd51
290c0efc2854df458
2369a6982f38a3ad5
2040b938dcd2575c4
27527e38774ec2cca
228ee8b4c3933f706
29a8684e0766c5bba
2b466c321adb9ba44
26985a1161c105fc3
275ca419ff85a9626
2a1421e90d35b4eee
240e091d4b3531984
2a2ee8d10f4841334
2d4a14806919fffc2
2a315fee3a6fbbe9b
27f28caaa31e22abb
2fcbd727ae349c183
2925823750d9fa5f5
263a7340cafb42cf6
28d0d43dc379f6a07
28556ca1f79bdae6c
2291f2e0ed3387399
23e8c328eab8fb1db
2aff4d4fa66d8a384
384c8637f2eb8c2d4
28a348446f1f50a52
2405231d04d3eecbb
24cb2cdb6de73dc84
2c6733ae17b933b6a
236db0e8fb34e072f
2f5b8127bf15a14e0
2a53a89935c482e0c
221d173fe7d69c903
295422373a6a84676
23dac31a3edf7be49
22be35463c1b1b107
29b2e97a5584c8e42
20484d4e328c90402
2ee82b4f058883006
280e525b86867eeb4
23ae6f5d1a03cdb95
2599db029c2c23c12
269282043345e3527
2a8c0ba3b587f348c
248a1fe6a824153a9
2b9d1dd058521ce55
2865bf715c12c7aaf
2d777bce9e65f389f
26dd68720fa1ac8d5
26fbfd004b377d067
291c283336737f5a1
25731a909d345a2b3
21cd6f7ba2cd6621c
286bd98b5b0c58b7c
21ed838e7e0b6cfcd
2182e6437209f8c22
396406135b42479a6
2123abb1cde6eb7dd
2b738fdc7c92e5e14
25537d3da571b6bc3
2b9ab56c0803ed659
22eb6ea5b8241b8ce
23024b810f9e386b6
287e9cbf22520b669
2928f87669e333c24
2905c8e1baecac304
27d202dec669254dc
29e741b2ea654baa8
2d8383fe43fae4dfb
2e33d647b5334a2af
2dd31dadfd82a8a65
22422527f3b27c128
2fc6e1866e9fac1e7
283f32c9ba0cd2063
2f4073caa61a17699
2f71ad24aa1fc062a
25f170f61ca89989a
21ac993c9679ed92a
2409361f9ed538e45
21525c94b3d0cfa50
22cb1535d60b9e35f
20af2e8f634339b87
2670cea5ea13e072e
2cbed23d23beff2b5
25713e01f2d8d7173
28df82ddbdcf9faa0
218eb39466aea18c5
24b64ffad3dc033d0
3655276a8deafb8be
2cfdb072d92cfe9c2
28ac2f92dbc993982
25a98e1a35e0f9682
2c3ec5bb088e8d61c
25d1aff796412964c
2eb4d5eb2696ff917
2e17bef1223e8ad20
27d9d96d95ea78702
2456ee966a297c00a
2ca26bcbc594c320c
20208efbf25447bbb
2602eddf342594a54
205495c8f8deae10b
2790a7a32d96879b4
2439bba47824a5f3e
28e7047e1e44d0e1e
2de9d13b62fdd9eff
29a3cb42766a2d715
2e30f0c275d573e51
271aea0d945114419
20acc4871164d3164
2a703f9e6d341d276
28a9b5656de2787b2
2fd736e6bdf4af456
2d23b9866ffb40d9b
283f98fd5c1577840
22294f844eedd5519
28a84caa3726c52e6
231e5d9866e1f6b73
29fc6177f8159c0ec
2d6ea986c1ee67582
3c4d683652b2f009a
2071c9fbbb5520735
26e537f9600821818
207632295df5d8352
252048097f0ef5cd3
27f5ba00bd34014ee
22718ada8d6e1f943
276124b9d5ffe8644
2c66af77d0c947f1d
2e81b4e88d0c6aa55
2ddac780e289399a2
2154fc1a42210d12d
2aa4f834f19717e38
23d884a6d9582e7da
219393e0b23b98539
2e6bce7b4f5b414a1
23a9f7606dfa336d0
23b31e7dff9d02a36
2bf6e890dbec888de
219077856b44f5eba
27afcb12ad07b608a
261ae71dbbca30de2
2623aa49b730c1425
241cb3e8ba1231a57
278c9918ebb8ac9c4
2ceb0d84b0249b756
21a3724287d8b45aa
26cc194b1235af63f
21dd118e5b6b858b9
22d44b92b2db51319
21fb7d2ce47ef6de1
2fee222254d984edc
3c237fd2533dc325b
2140df8a159f8f995
241f9c2d8736b73c3
21fe2d8d1cc8631b9
290cd566e61158023
282d9fd2e263a1109
2dbccf06fbaa400c9
21cad34c0965d086c
2bde00cfe43f6ad60
2106238e0cecf0b88
2a9531f259e336b44
2a0c565c6a676fc5c
23532890eace95650
281fb971ce037636e
26b44c6c374b3fb15
2a6499a7068d69e96
28e326139e53957b3
2079ca4b8ba39f247
202064539591c2c5d
288081d73b2948a48
2b2d897fc266442aa
25b7c1882184cbd09
22625192507f3e55f
2a764dd3f010b7d0d
270ed4469450cb552
237a6a32b5b317bcb
248d984036e734acc
28282978e0f8e5964
2088b23c1719b1142
2edc3fd1835d20792
2aa615d767e2d34e8
2cf8742cb722ae6e2
3d93a61db7f453a07
24dab1ee95ac723fd
27c9eeb0ed0942a6e
260c8e3789017602d
208f4ad4bb5871192
2db72be981a8def94
25f5beb9eee5978e0
2692f28c68b538773
2d7fa519ca46c98ae
2c5b024c5630c692a
28d30b928d8072094
2754f7150248e0726
2e2b4c4feafe555b8
2e5c8d7c7605e4373
26a864b4eb359c041
2ae08c66c254f28b2
22a25cc59c0581b20
2062265be91d282df
2e1b2258ff3cff533
2c5279efa5146a673
2cf5e5b9fb3371fbf
242307950ba5715c1
2dae590f0f2afe099
26812902e5fe69850
246420afe39a9e811
24271c6f42403b8c7
266c78108c97f4f69
23ed890d5bf13b4c0
28173e7d928b9cf2d
275defad13fb7f662
2ccc944b538c615cf
2c5a9fcec918b8326
39490addf3228c48b
268039b4ac48d509b
2e96e3de1285d61dc
2c00a858b756efdde
2057c956ba5227715
2419bcb4bc221b818
22a33f2ed63f36d00
208de34c9f6419aa6
2cd85eac547ac13ca
2a52d7bb8adb64501
293aee1dfcc428c66
224efc39d5472e788
23d6252a803260b70
21214683f1179393d
26e8f2d6053835283
2818bd460e3fbf674
26ca878cf92094960
2486e91a073a18cd5
2274652ab03b7353a
2dd3037e76a4e991c
2e890d57bc8b98291
282640644c862d8db
22e8b3dec073be46d
20fd9ca4abe29bf7e
2ff89a520393374c4
211bfcfe7a05f3119
22fac6d8963bc20f4
29e81338f754d2301
2239eda3b09433ecb
28be9b1896c5b4556
2cbe7a690e993e379
242bb077c3556056a
3d0a816b7f4857977
246d72a4f93feb9cb
2eadd6de855c12972
2f1179092526ca9ff
2ccc40d6ea06cfe11
2a7a25e340305089d
2736925f78bd35b7a
2a9ecfaed9e396641
2fde444d775c2cc40
2620df528dbc97f96
255f11f05b77f7ea7
214d6ec210db75933
252be859f12dd35ff
222616873e02c716d
2df59f4493ca3bf5a
25c98277e7cb977f7
2defb61b702cfe444
23bf63792fb524d49
2b5309ee61eb58028
203a0dc8b638b6537
20667d0f8909491d5
2b4458b8dd65b6365
2c57a96ec885c5fec
2787969cf3d1215f2
26f48e837875fe673
2f5b7a0345ad4e59e
2db7c829138a838ac
243eeb88f649c3a6e
20ac97ec17fdc2645
237a969353754271a
2b3ad11aac4042b8b
242d8cd049c6f7e80
3ecda3e2b6c2a109b
21b75d2e5497b06b9
22f15aa8602864f27
28e53b838cd92ebcc
2f4eaa0c5d533bd87
20ab408de9c4cb6f5
2d1076ed4b0afc4ea
24776394e36cbfc47
251ab2b0f540768c1
22a228c2293c16f36
272620b7649a6cab6
280aa31cb74d8393a
2284777a709198e94
21eeb5f3f1daa4210
2bc9f9c640cd047ec
25f3b91c5e7d852ef
2fe3ab304665e5f08
26c8ac9f96ffeff0b
25d39683fef7b3a4e
2d065b3cf606fda2c
27427a72a48c4cb10
2c3bf375cee4584fd
2a9e7453e2b7aa9eb
200a0e6ba1999ebbf
243ccb17d399ef02c
2a32b5ca64ce17b74
2dce7768a3420d925
2a18902c402bbc426
29e590e7973604d83
2d5bd8fb9e72d3420
2854bf1eb1bf62c2e
24081b23920a6f839
387898a46637f42fe
2d4f220efcd56bdde
2f379387369f9e7bc
2b3df890122ad2517
201b2cb221ce2d43c
22f2b4484c9f0fac1
28beb99bb7d32c32d
20c4ae4a196fdc051
2fc65e8a84c501526
226d72c4982f6e086
233b1a6ca1053341a
278817e95fa267337
22fd8e12961e74f9c
2299fa4be795eb9f0
29939092905882474
2ed93886972468196
2740798c5ca9096c9
22ce1dc98d5a055f0
2c47d4e1e4977c0dd
29069f3b28ed5f021
21a20652f4a3f3010
2fd3fb5ea7cc1ad01
22c23d201f521deaa
27c761a27c9441654
2d2e22159a75ec1d0
2f0dce2de1566fb90
2e831e5eccd158b03
2c48dbb7223fc8dad
254fd5a1cb69fc524
24e0a4775bbd4efa7
2811a442a2ea12492
25477f309499f156b
310808844ba9a1069
23579d5e4f2e28968
2c696cca4a74c6552
2506d479c5bcf9f5a
2a92c22dc8c387943
24fc8f47a69831b3d
29e5feb0b8ee80a04
2d3a461ff5b6e7c6e
2e62d52e71642166a
21e375dcd273898db
2bf13760a870f8645
22c6944cc0ddf3c22
24df2bfe064114c8e
2a4bdd2fbce6be360
2d76b7e570ef4efa9
2a3b25e7663877661
249bc1dc4db2c0c81
29e44951db899aabe
219ab9da6e8b13bd0
290980b5fb7385f1b
23a37110f44f0eaad
2f37fa7901ab7dd83
26e6c25cc4e219376
29dc568dc10c8e294
2d070f13910efc34d
2c8be604dd7b8fd32
2adc7fc5789cfc4d0
2709d304aab621089
250f897cf87cebf5f
202b0cb34343d90af
25f866957780f2436
2f263a384b889147e
34a84f6ea219f4b5a
286f4bbc7b183c46c
29e4d70d0c2c583a3
243dd8a7fce2b37bb
20b713cb8e55ef688
297533d3d1a7c0a48
29fc51bfb7d36a96c
20935831f7dfe3231
2757297c24dd0da38
286bbc41714a84f1d
2e0aa3c22e3ab031a
205e014aef87fb37f
2d9ca641d644c080f
2f08c3ae0a842780e
22c29eac54f358210
2d454c0bb0cf629b5
295b6b773fefb9287
2047a2c17c33aa4da
283d76332710e065f
2a36c2d5287da55de
26934ff4cdf9ed137
2724df4d101870b7f
2ac36b442b9359a89
291107146e5814a4f
22f5c37245e3e8394
213c830a2abd846e3
280c092242bd26acd
2db395867ebd62837
21ac1bb7e625d0d04
207b0689d84318c4b
232679ae3bce61c53
20ffb6244cafee71e
3c686fa94584a968f
201b9a94f84955140
29e2db6ce66d2c282
280bc606a3e297c30
2ff4774d18a5a2930
25b572c1d9c1ee439
2b720fa1f97a7eb2c
2f8055fba506a81b6
2917bcfb381419800
20f8d59c256a344b3
24b66c8cd8c885028
253121bc65a59176c
212c2f54e7d40d23a
2679febb17ff8dedf
21c0fafd76e5f2ffe
23b0b85ca759555d5
2e8a297c665fe0284
28eee847a67d214bf
271ddce93c23224fa
26c20de6184a8ee7c
23d85c2bb2d503ddd
20d40300c22553e3d
2ab2969caed8064ef
260915355d7696423
287c0647018c64479
2fe4d3ef3e3b543ff
269507b441090af9b
2fc19c0bc21f582b1
271b6fbf23170d9fc
2514240ef91fdc48f
2a22b324df011d6d6
20b090144955e440f
3e3a133fc25ea32b4
2fa37ae4b303ba42f
2eea550d86f81f2b3
2e02a2e4b38087bf5
27be1b95c0bd2cb99
2ecb46ccd5b167a87
2978b61144fe366f3
2d988600ef452ba17
2bb51e31fa9c8383f
204e5c6d852d30679
218fb84d48f487d62
2806262129f25f0cb
29822055440c9ca31
2613a723c5cc4e946
2c47363dbad44dcbf
25eb694954730ad66
22c5ae6096da6dd76
2fa98c052ad250104
28c2832cc3ed50da4
2a37a528a0bc7f659
225a6e4e26ee084ca
2e2329f09f41247c3
2cb448e7beb28c6d9
2ae22f0f434804ad6
29c83148151ed46fb
248a9f764461e0f11
20a33e2afaf0a2641
2ccdd2888e5aa93a1
28b5636eed0bf3a1c
250b461d1cb559ec1
27db5032932d5b0fe
247c1074c25fcd581
3db487cee79930053
2630c03aa90c076d6
257e6a7afa4923a41
2f2b70f17f5aac247
21a5b5a837443acb9
28ef132d982f4af0f
2e4dd2322b48cd2ba
22473e9b97067f5ae
2c29fe814118074be
252ee8a32417a69a4
27912b73fdc310a30
26a4d6d0513c612ae
200a4c3ae45d40b1e
217f10ebf024535a6
29967112ce9a63fec
24b7736e34b8d7f7c
2f767a293b2e01b98
2831d7cb703dd819f
285670cbab33aaf15
2d8ad439ac9015470
20b10619423839a2a
29860381f2a049d25
20fedf27648b4a228
2dc16c80065bd12f8
25d2d72cbc3cd81f4
2632384479b97fb71
23067ba909283f9e9
2a8b2d425f1db5610
276375082b7c5026c
20ea95f5d88b67e5c
2f324a23a72d44ebf
26aaaa0bcd94e83e4
3b30d85ddfa949708
25bf12478a86d8820
20cd92fb8625bc3a7
27db56519fa3e9fb5
2857059d7424c5237
26b4dcea4851bc8e7
2149146408c3fd521
261e074636d882c49
2a3f10f335a22a35a
2a89bfb46bb8e3590
289112b16992c4aa1
2fcff2209886aed07
272379028dce1fb27
2e18a984ddae2c216
25062975862d81779
29f9e37872e600c64
2f6175ee66a64918b
2686d7361c912528f
26875e1d18000c084
26236974aac5cc02e
2459eddfdbff8379c
2e5e6471ac8e0fb04
269fd25d7420ca9f7
20347795c9c090b66
2293a9c784659d24f
2d4f638751de75d8a
2cdb665c44e502616
2976fd328fcfd72e7
2ae4b6e0f86c40403
2351d3c6e7c90236e
25b9526e3ebfaeb9f
290a9a44a3cd3da5e
33562b85a6101318a
2ac33d62108e57d51
28649413f20dbc9ed
2bb3660e5b8a55ab6
2b2724bb03d26d935
2332d58f2dc94090f
2e2a07b6599e39ae4
218e720d2e87f6b3f
2a9e2d24601dcc833
26bf5534e7c69e788
20b5047251e97a639
246272aacd8bd5271
228bbe21243cbe112
20aa96010a9baa0bc
29883e60b39dfd6b1
227f9431f731165e0
2545c651a5909f97e
24b9dcdac0a5045b0
29efa3b32a4e9bcc0
294070347cfdd40c2
262c969e2101838c7
270ac9d5102beaf5d
2e6d7bdfa062548cd
2ae33b9673115d7c4
2a491e8dd147b2626
206a5c6308c66268c
2f4906bbdf73c852c
29fbbe3c6d08f340b
27a5af8e78a41b345
2e067124913a587b5
249a39cec4a894cbd
2fbd072f6f9232a92
389249fc90f35b7f8
29cc15d1e90217cfe
232d7e0b7789a814e
21a797187ab32d15a
27ece95269c7b30ca
2c049f9d661332632
2956fdb1924869882
2b5f33b324f5276f0
210fa0cb22283d2cf
2f3f8a1762bd0517b
275c4cf3c4319e09f
2b2420aea13586e63
263ab3497f8d22bc6
214113ddf35388cc1
2d910edb581f9276f
2119e9dfcd7976bd6
2c397493d32022183
2bed4461e81e13f2c
2e8827fcbbe585cfa
2d1a9ba33e4d4df39
205c9f5237ca16049
2a94c3fafa80fba4d
20f13f07e77f570bd
2f5321e93f3264ce4
21306aaf39e0a8145
22d8a1550a41def0f
2af13a9e0c095b6c9
2330327330eeb8769
2a7215689fba776fc
2f42011732f5398de
2bd72911c8e7498b3
201e850aa3c6a1164
30a1a23c4eed67e11
2e3412fcb07d16bbc
21f21cdff1b4b9042
2a960e077c7fb770e
2e2f891d4c2d47df9
28737a681a828a933
29b4b4b7c66df9494
253848a29b392abf9
2fedef52536e09a9e
2f4afb87f539b58ff
2a9f07b226d867468
23ba495bc36749b60
29187bb5f130eca59
250bb0ac5e204c771
2b10543729284e56a
27e48a8879b986b7f
2c46feb8888623b12
290b5f0713fca2f3a
23e606ec36e1f2569
20ce2c6accca5b44c
2b2376cd7787a2888
2945663e220afce13
2475d3af0106457a4
2dd92bf8708ba44b4
2b06d35d8e96df344
22e3d0fdfc5367a6d
2f7e3aa1f3a10378b
22503a399ac46b6e1
26da1f4d2b377f14d
283e0a7bafb6b072a
269ead6ced208ae20
2fe6523063d8f0fcc
3e15ec728e8f88081
2960df6567b6d33bf
283f57f950775bfd9
219b2f7ff7fc255ca
296ad1a6f7a84436a
2ed35395e04519dd2
23189521ed8901e38
2f6648a2798e09d87
2afc6349042deb543
2671abad5792f7071
2404e66ca1d7c2d8f
2f85c0a9b0571b882
2beca1334625fa17f
2b28ba30f11adc534
268bd7cb6f5b58752
208ae5b73460fddab
21b0082c4558c2eb7
225f361502705b0d6
2f25dbfde7cefdd63
2452a4d1c96f901d0
214a9d7653ea6a7f5
2ccc626df5d13b6e5
2fc485c5f935e5120
28379829bca97568f
2529a65c96d15cf24
2ff7991a6b22f79be
2237f8b5c8f8400be
236b86af718fc43ba
259ec618e9febe439
2b812673fa8853aec
2648ed4d63c1379bd
2efd0f986226df5b4
3ee024a7f5e7a6233
2baee2eb14a38ae6d
24ec5ca2523817ae9
24331cd2e8d987e8b
260b692defdde330c
29fc187c33b9508d2
273e85305d38ce494
2ad844cb3bbc27c42
2db174d6bbd9dec0e
2e68a81959633267a
2625cf73ee06afff7
2cca422fc91c2636f
24b5e884a2038e2c2
204ee8005f623b76f
28116df00d93a624f
2f935c702ea5f3bb8
2bacf10ec108aa433
27dfce52718c9afca
226739fa1e13042c9
2ffc8be9c8eb30bc6
2f2af4a730fde45e5
27dbda6c0e9bcf39e
271b6e0d26a708043
22c6d7e6bc4bd5444
2950564bcd9a32c07
26e04444b8fc7798b
24a52d953fa28d090
2c0715b9565b81ca4
267b97d31f9a118e4
2b27661964cea48a0
2c18378f012cb1092
29e4ef4b50caf665f
33f9a5b7b892be1cf
21cb679bb846e412e
2f99ae2d3616baac3
2ce57fd6257257e08
253719b69c4c45515
22da46ee2b6cb34ba
21a4b48f2e8a79b19
20d92c5ba58886d4f
2391eebf185d72525
2bc5ae15cebab5b76
2048aad60138acd53
296c00e87af980efc
2f15412f102670513
2f2f88eadcfa8564f
2d7742dd88a252cb3
2ac747632e725e199
20a9c2e485a2a98fe
2bbf57330c2233d45
2181b0a4d05755fe3
289c9f5e661a3af87
224388f4c55fb7c19
21eda02e585dec5c6
210f5291ee0cc4e1d
226afa800e62298e4
2094f45bc99c16dcf
27b33e13c0f70689a
2015609546892ccbd
23dfd84507b785614
246b75b9bd7aff9e0
2d12ad537efe5fb78
25b74f4c3457d676b
2471c1e24319d6bae
31e5886d1094fd2ef
211937ccc8141f31a
21fef15ed9aad5b5a
2d684f1bf105ae7d4
24063a3c4ddc1f097
273df0e26e2be9a98
222d1dfc096fe9a1a
289f2c6fbc21b8273
21916c609bc1d8a4c
2b3e250b5824305f5
26f4c9cb21268d9df
2f7e5c1cdba527f7d
2df998b89a2e94875
2bd13fa8caf8055cd
2603783f28f83f789
2318802e26d4461c4
2179dd203d26f28fe
2d752804161ef5346
214b029230f6c7fbc
2e94ba68452677914
236158362d9b2c925
2828626a8c1d0edb7
28eb3a32daaf8ea26
245cc964d799a560e
214f6e05f1c5360f5
2a4451457838ffb6b
275b1b54912ac09c2
28bc100d1d8dd4512
25345aba550c3d235
28d1b1c09d20ae02d
2920415dc92fea362
2b5e07b487fadd3ba
38ca10dfaf4e9cc08
20c924f2a7d53fc96
24ccb857eb4d94f80
2e0287a1bb0b216c5
262d39b5481b1344f
24602592a3a262b40
25fced09312aac8bf
25dd009f9f6538a1a
292e5133cbab2e9ca
29c33d9dd09da8e98
216b759d85de15b30
296844bac3f463e3a
222b8f4a841d73b14
2fcce6cecc9715d1e
2f0672cc7e7363aa9
2976d167e005527c7
218274f132c654b1c
2f46026147976029e
284a34ef241a879f5
2abc7937f645df5ea
2bebffa3aec524464
2205a4a3701336d5f
21bcd2e6d55e7825c
209bf057a263079e8
297788c028a90e7dc
2bf53a225c9c272ed
20379bcd20fbd982e
27680b4633c4b27b6
2f0b02f70653edf92
202ce292e81f8adce
22cddeb394b916b38
2e229c77759add04f
31f69ec7c33bba22f
2a05526a0a1899c19
2c7aefc03b93c5e5f
28cef8ca7b30fc668
28a909f69bf0b6a53
2b7bb7f5b0a44b800
243a4489bae7784fd
20b9345df38f1099b
2b3b21869442a4039
21127bd1897277085
2006157c4a3e0a271
2cee4f16c15485e72
26fbf1d6f387500dd
2124e86bfbaf5a19a
23149b0d12fd5938a
2bb5503765f494a5d
26f7a93fdfdd8a5cb
2b73c603945444ad3
2bda148f81df170f5
28b8487bae3821ac5
215b0b5412595e717
2dd496dc8550d7b63
27fcd618775f20b4a
26e5bf62ae714f6b2
2b9e0b2a1c485b009
2eb35c97ca79f7760
2ff84e1f29d9cae8e
20abcc9d646b20f05
2f20fdb45ccbd30b2
261759e4bb456fa06
2a29078d8a935744f
28423a278f71341ad
378c0cbe0cd7a5ac4
28baeaab18ff5589e
2fe2095ea8d97a47b
2e4d9090c4c9fc949
2a8a0ec2eec6e1b07
229e8d5a4f6d89fec
27fdadb9c05069a9f
26c3b04741d4d2b71
2ff842156b6da19d3
233b511742f033499
20593bef8fc1e82e7
2a99e25951bfd3583
288f1418f28b13acc
2bc7b0b1860e7754b
26fe2a3b02d2db29a
259d5a529a5c9caba
26e94eeaf602046aa
2728bad0683b65c7a
2698e413da5248702
2a516068bdbd774d7
273ad6b87e0666577
2e4ecb561fd529df8
23d44c6c2f52168d6
276185263d7f042d0
201642357d851dfa0
2421c0a36e940a054
23a1d33a9c88704ec
2ca4b79746eff7ba3
2f2933abb90ace340
2e3e2a2b525bced4f
21827d6ffd5d466bb
26ca58314640c52a3
34ed70527946e4eeb
2c0bacd288a0c4317
2377c7ef8a356a757
280eb0ef88f162fad
2fbba526463fa9f8f
2a64b14ad267f517b
27cdd412dcf1459d3
2aa8d2d112fe42c79
2046593db8ade6ada
27db6ef7cd5395ebf
243436c174b4f8d84
2a597ecfb7707173e
2843b8b8cb5794b13
25c6f8591d9329281
2898732d1c597ce05
2c707659d1a12e7cf
2ff9310b1edf684f0
2d7021816d6be47bc
24c75f33f5d89f1a2
2de29afc2da240d43
22a6c6c3e685943ba
2778cdff4d8154713
2bcdc18412bc8c632
27f6ca930744e4349
275a10fc2380b8943
2f1f598c599d26f4d
2f08b2fb4c812cd5a
2a809c8c870f3dd60
2b6f9e4c097a975aa
2318abc6e9948f75b
24d9a8fa3a969dc42
20f9edb58833f6b73
3b91e8bd925518d0a
2bde59392aed76498
256d68a011b1de7bb
2cc38c4f4d869fa66
27351f3d1d1180cca
2ccf324a40282a14a
2d25eee411e7b0952
23953718a83ff8725
23a6d5e9beb2cfbdc
2e55957360c756846
27e3630ab2b04e770
2675a5eba16f9b13c
23aa8c91200b6088c
2cca5b0d3a995c4fe
27ad6418151d22e32
21b75306bdf608bc5
2333372315c892b0d
2339b2274407acaef
267ab4a20f2c6906d
2b1eed74b5be63168
2519bcb7c193850fb
2880600aef6fde107
2046a321cd37d1701
23519892611dfc643
2b14ce44668739558
20b2d4eddde494a44
2a81856d7df5af4e7
2290007a70ad3a946
2a2a45923fb0c87fd
22de13052d00bbe77
21cc29808d5fb5489
242619493bbfc9a1e
3c29703fe64af0711
2bd6724e3b25c9419
25d3c30eba3765a9b
2ee7ddae971b57665
2ada6496a51a09972
2e9256a1cb4667312
25d2f4236adda2c57
246e4f481668b41f6
298e15004b66410ef
2f6c44668ef41b98c
2c73d31b63afe2382
247dd5dff215bb049
2d6b3b395d62ee636
2f71c873c6ca29e34
20fc56e776b2abdea
28b175e04ac6ae79b
2651677bfc283f4e2
250d8293dfce85069
24a25df21f428bc92
2ca25231224c7b792
2c2fc73f7597c0fce
256d6dce9730ce078
2f612ddc08eef0b4e
2dcbc758a58638c2c
295849abbeb2e9b9e
268144346517dee8d
2fd63a2fe127e46ab
29be531d86647dac4
23df5479313913788
2df1cf346548664ef
2a7932f574f720a50
25b1ded627636a30c
399e4060812b87663
206e850b4d6a1da91
234cbdd5e4a04aa08
242ff47c062669fb7
2afcc3c72ebc12941
20d6e18e4ba8c04a2
230a0dfbe9f928a79
2ecab99c8f0c84a9d
2b54486ec7e7236e3
2e08879d08208d450
22b6aa6435db52673
2c9678ba5be9dab1c
208e58e7f232bec1a
2420e7f2d400430b5
2e2e728ec7ab3511b
26e73fc4b7ec9e01e
25c2f0114f5584595
2d078bcd896d5908c
2fba2cabbe94c9be5
2e2aed25627bb225e
2ec0bd0a4dda93b58
270cd0175905eb1fb
28042ad9c46353fc1
210dd62088c874746
2f79556d833ecc0c1
26074585746768c4a
277231c8d78883075
2938abfba865b67ef
2ba1373425563585a
2e288f1a8f0671045
2ffa96407ec6a242e
2a16201e1116622a2
3bd8f93f9330b99e4
24953c626c280db28
23af28240c803df15
2c73989823b977642
2d4036903afad933a
2085e73fd31d6a50b
2a3ced92ad6a512b8
2ebfaa7ac641417e2
2f2f2fc672ad8e34e
23979619cead373b6
21f59f837f7934314
2484cb77dd0dd8525
2a9372aee346c226b
21d3b1fd65e4070e4
204b382efea136016
2f1d2b6b66ec1552e
2dd1fe7855a03a6c6
2780fa8b91ba933a8
2ef1d42e58c39a1dc
2e8b58fa524697a38
26dc8443354274f7f
2db84e04aa6c2825b
20e90be0b70fedffa
2757fdcf893284f0b
2b7c419c96c7a7f00
27ac990cd48431e27
211ac8756be4c006d
206e1c868597f3b33
2616e09d6c2999c31
27ece79ed1634309f
2d922776ed371d116
2f6df96e10d2f7ddc
39fda00851ff71b5d
22501cc0543359922
222e6c2172b885fe8
2dd01a65dd57eec50
2af0c8336e79a13b9
2af889cc1e65483af
2d999f2d773b71ad3
29195a1ea0c2f37b7
2f58cbac0ec4a9ced
24d6868262dcd5c40
241f51d29938facfe
2f82a2402cb0f5243
2b9f5d309c2b5a6f1
21190c9f0dbe27fce
24e468b222a2c8265
2830444ba05f67430
2567326d93487f4ea
2c480b97ab95ddcd2
251ce2b98680fc720
2d4bff3669c0a0e0e
248baf697eb466807
28faa385290586c7f
2dd7ccf367844b137
24702b9823c3c17b2
27aa1e966e186481e
2f981ff3d30004f35
2f46419b6b41789d7
23f3a31d128d8eb95
25326d2d63493184d
2643f3fe81ed27038
250f48ece702d7eb4
2db7c8e898f40e6de
30c685608fe2b2014
2831b09ddf6e18da0
2170125850dfb861b
2f85260d5719248c2
2a651e505891a7cdf
20756a2dd8c410f1e
273086e47d8c56078
280cd4883cb4319c0
2bade54718110988c
22ab7a2e845e55854
2e1a1ce6e972a8d9a
2d45155b442f99014
24133f2dadac01d34
2f12f21bb48924215
263e01f581f1e2dd8
2114b1b2194cd32d1
2fb69824d8a84adc2
2b088039e93a9f582
29581632cf9e3a134
2a2d73c2ce3a0c285
24816a09606dfc641
21b5f7ac096b46aaf
2958dd0458400ccc4
2a59e30d7364a61ae
286ef5bad2d0a6be1
20c6759752111debe
2f8bd7a75da19c2df
20a996b781da97fa1
2363f714e4ff326ee
2e0a526886cc3b3f4
291a31e20ee967806
2bc144e6c401b2082
30c2cff66ff42a282
21eb3e514ea497b06
2d28cb3d37cf062c3
2219df1d510ae866d
2e8b9993c3b9c65cc
21f1548a2af1abc03
256487a7fbee3f239
24cb22843c6f6a003
241e34e5d548c2055
25d24e2b88142f6b5
253a9331680269808
2e7e4a0c50ba5c892
2eff673cf003cffa2
21e1bf011af92722d
2912a69ca82effa87
29dbbdd3ac06e73c8
20887afa1e324c888
2a6f6dd2cebd46901
2cfe40a2c9623d2db
24aa20f3cc2473a21
2405867f89aa3fd7e
2066469fd8a72edca
2ded518bfda5e5faa
2199bfb30e9954b88
27933009363a2f7d9
2db62e77b30374b19
26df87382b41f7524
2f39b11dbacd15808
2c04211e65b788bbc
2cf1aa598b2f9435a
28cacdacee5bd9630
219e1f1f717fe0ba3
399de8305178951f3
238128b4ff7cdef33
2d8c51284234162dc
205ecb9678f59a818
234cc9428298e5b11
25355451057516f27
2c72e1bc448930141
2774542c6340f447a
2649b9c2547aa9640
20d705fc9abef9926
2d8e746d6024b99cc
2d4db31d60edcd739
26c474e2b9a6b4711
22d9091f943233c1b
22a4a985f499223e0
2e560de60bdf11c41
2eea4093cdf4ef3bb
2dd20d48e5c901973
24648f83ad70010ed
27146929032818f17
21a98a5b9a2e59191
2a5f9198c3fe2ff61
2b070dbf61645add6
2108e1ad8d17c5a75
29a9b92997f0674b9
29a8d73d68c63ee3f
21b539a9ac573e6ac
2f11b8c6748fbe15e
2b8040ebab6c23621
2a7ef00fb99026790
2e52803bc44cd47ca
2df248e2b6b74a2d1
3b6c3640c432c7199
2db1548a41bea1849
2a5a6961a602184ee
264089ad989914f51
2211a626ccc01f92a
2169ba3d43df4eca4
2562688cc21529dfc
2fb42709e2ec4e4d8
2f630edb1c5222bcb
2e4f3d9ee7a301c07
2ea6014c8ad74f14b
2473444474b23fedb
2f98722c982fceb4b
25adc4271d4c4abe4
26b2b56ebc69264c9
24386fe03003760fd
299b87ef581c3ce1f
2ebe44a25f38201ba
21bbad611bc474301
29d31ed1beb019050
2181e5a65220a91f8
248267606b5c82001
22e71ef4ce3807e1a
27449b5cbc996017a
2413420c26dc58bf2
29ce07f55fdbccbc1
267e6abea09b58f38
2805e91ca5462fccd
28eff5e298bbd9762
2ac1c92e8185c0115
2adb9dc320c4c6c27
2ce0cd2bd78596d70
34b26110f01517abd
2491606c7e192d142
2908d0f8a542e22c6
26d7c68c65f7885ac
286abfd0311469888
2e5cf3cfa765a56c4
29facc6ee57e2c5f1
2672d720f1c8ad5b4
2cfe92efe30348e5c
2863776b4f39b0037
25dd1434f66456fab
24fe9c958a1999628
28d464c8f18193c18
27a7d811c7bc1e0de
29d0eb6d4b254dd1e
2e7e21186b56166c5
222c72617f3bd92a4
2419d5921b5b24dd6
2346930be61811b6c
2030e4b4392b814ce
2371c77fbd7213fb4
225436c85ad3d0f3d
24b7b126294768593
208ae3bf27a575ae4
228143335ad407c99
2a673bc3c55554f93
25e15a12decd3ca8a
27c167807b182ac26
2e8cb2ac5662dfaff
2b3afb324c3233b34
2bddf1addc3737a59
2b48017c95004e801
3567457292cd025e3
28a713dad0d2452b3
21b1979b41f92c351
260afaed43ccb69e7
257b318d2df9e3427
2db8021cfc492ccc1
2cbdd9ba1014675b5
28afb31f7fdb0bd28
2cc30d4c1a9b00e9b
2da00c91eb54c1b51
22e9e9b227b238ec3
2058b7d43d899f5ea
26296cc4d5c09db13
2987e6f54f368dca4
28d678ca76ffa5b2a
2e56c658410a8edf5
2d399261a3338de46
2c42a31de8d2c2bd6
26b435cfafc2be862
2bacf85c43b5ba44a
23d6c18bbe3c354fb
24b592b0d82e41bfb
24c5fe3adb3e13a7a
256ea827fdac38412
26779cb7bdec031c7
2d34fa19e33cc0249
212aa6829cbd09388
2829e358871dc6233
2dd88d6ac14beeb09
2005728ddcced02db
29ea1eca52ac58689
2e0fabc75789c8c0f
34426b9949de7ad2a
2102aacec9df6723c
2159ac5ac37976d7c
21d967e436714483f
2752176ec5e51299f
289efa06a5daccd09
20412b202f27e22ea
248aa9ec91b86db74
2a42af1fca225a4e5
29a71707a4f3729bf
2a4081dfd89310dd3
2f325493bb1bffe37
2ab7808a4dc120733
2eb09d6a8ee36ccac
21fa7f81745ab3606
2977d883f8c17a60d
228db76aff59fdf38
231909d0040450f3f
2f1bb623808af0961
27ccd9b4b51a684e4
26818b52073b74df5
2b6125031d2085d2c
2aa02e763a5c45fef
23f75b215a6c4ea07
236e6c9d0d364474a
22aba12fc4c0b047e
2673081d13f19d8ee
216e73aa0ea01b48c
2afbd243aba1ef1d2
2b55329bd13521ba9
24238505d18fe91e9
20f8b24741c8b1ee5
3e5d296e84134203e
2ad1ba7ed89d62f9d
25c2f3ef11a718f8a
2558f46dc1f43cf56
2e712b257b31a99f3
2e8ed51e787728f05
2f6ad4e5fc98dd97e
23a519dcf7c38a5ea
217cb8ba216ab08be
2b7d2a6cf8b1e09c0
293a65a775f570fbd
255fa1144458bd636
28021ad7b3f6433d8
28ed8cfae05672978
2d71a8ed3ed5fe9fe
285c24102b3dce475
25b6d944946a6e756
2b6b0950fd22bfc47
29018ba4a4600aaa3
26ca5ac83ff7a71eb
25a952e79b598cedb
2526ac1b341a5c8f3
2f265aebe09fb6653
246a29848ac51d71d
259f6dc4736e4cb96
2634d449689d7f394
2048fef2ff4174356
24f85e61c009d39a8
230d59e6491802896
201af128f72f52a40
29755a7bcc84e08e3
256cf224658b6c3db
3a30a064406e9a555
2393bdda4ebc0d072
2599c5bf3c964f30f
2afb4a8aea99055ce
2b37def581186e1f1
2bcfef7c790f7a85e
2629668015c89405b
2a812da7723b48fea
2e5eba69395ff3d27
20772ce12920de0d5
2a9d5a4006c7c8e8f
2c37231cfa5290a08
2cb6585a0796b0cc5
272aea97f8a37d6a9
2bd4bcae50a8b7251
2207adb2a1fbc82cc
26e06103aba27baaa
2d8711757294f3433
24b55aacccae254fb
2d53f5f6c967eeb72
257dc1ecbd07b6752
2e029741de832bb4d
245ea3d56131d3eda
246b6ddca1e6b8f6b
2074dd5031aed0efd
219ad2c34c70a1ede
24d88ff8a152ca996
249ca38cea4db5252
2ebdc7f28e436effa
25250d37f4e9cc48e
27ef74234dff8cf6a
2a4def85db1b3a7dc
3827d78f08104e681
246e689a4bcba3a74
2717fa47d5b04c39b
21c023e773dc466b6
20f95ec916ce5dcee
2899f34eb4d58ea59
2b3da2f900255b1b9
2d9de1168679b34db
2832116883bf824c4
2841e8940d94d1fcf
24bf60a3744066ea5
2599a2bb7e7fa11ea
210b097e5889c9b24
21816d8612ed3999c
2c1100530f92623d3
27cfacff2e588c3e2
2b91c2e4d827d9fd9
29df3ae52f546a371
25e0f994e4f72870b
2e71d12044dccfb11
20172b57f7e9d9b30
21c455292599dd1af
2866652bc5c1733f1
2204b6774191e46fc
254a7406ea0863101
213213fdcf173cc6d
2d5b60c602a72ba02
2802782a0de9deb39
2c9c8eb66f23a6464
2201d9dc7f6d65a72
2cdad0148edf191a3
26962b809898ee728
3c8a61b5e3cd5c433
2ad34ba5f0848eb00
2cfeef57b8fc31792
2752bc6b20afadb2f
29f6797f3751d750d
29ddc6441a92855a7
26f491bfb7b4fe815
29279c4a1ee731346
2b7e4e705846da72c
235f7cdeb6fdc7240
2c77e8aa29615ab7d
268d960070cc042a6
2738c8e098f713da0
215530e1635532343
2d2bb6e62dabd56db
2eb994c6ec3c5dc24
206196967b7de57c5
2e0dcc4f8fc25790c
28e340fb2ff9e4c4c
265fb8653be598577
2498bc15f18f342bd
25df2505df3ebcf48
2950a99b5fdc04418
2e15db76d1a04948d
2dad655313731a548
23a2d058cdf9bed59
258765c348c1be705
292187b2278bf9f3a
2bd5549b844219292
22e50e691d5fde738
2a4eed9e62c65b2ad
2f7f3e2e688a743bc
3ba31bfe93d38c353
2843f5cb6a029dd74
2410c93499978d032
2c389472d2c6d7397
2f79a24337a70b384
25fd228bb3aecc68d
2e040145478a6ab9a
27916283955a7e169
2cd46fdb39c1aa92b
242e086758fd01a83
2e0da65cc7c471cb6
2c13a0c27c6442a31
2f867aed3de293880
2c70bb8230ca106d0
2d3193dae9da5b64d
263739c66571b4e86
247f39e106d7abba1
220018d6ade26db10
2d39aaa9db048dd33
2e12059d1ae31cfb1
2b122d24319f25775
24f412aa5694acf5b
2be66fefc1496e659
2f598e425c48641bc
2afafaf7537cf61c0
2334ede5a8ddccae4
2ebca257ed1c688e1
23dd5f3483d7fd19b
23350df739b15406c
21f10a629b3847de8
240e03ea1cac5ba2a
2fb2aa2b7e7e62c55
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
