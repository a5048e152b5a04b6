00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3030c06ab2e21172d
2abbb7f677cc3c602
2bd37c64d13dd0cb9
24f4e3d3e85c6eecd
2dcfbbb1eeb6dbeda
2bff5956ee051fbaf
2c4ef664b80c29d6e
2e8df620dd0e721c6
23cf7a04ace50324f
2cfc8a33036cc93f5
208177665168afbbf
27c47191e348b4be4
213f46772956fba87
2627fbf01ac78ca6e
282b4ef4e292a463c
2dd028c80bf1acc83
2567433089217873d
278a601e976bb95db
2fe5d96cc82bdb472
2f86e6eb42265e6d6
25a8e3ffc98782bf7
2a9485076f8790ba9
223e686672355aca2
26d7951f7b1067288
2dd56002675053087
2c6161bb6c6ef96d9
2040525d06dcbc86f
2c77d95fac98fb7e2
2754d6c2d741de2ef
2ffb126f94cc8eb38
2372477b244926a42
2c8dcafbe69ef7335
356e8a868e5446806
20281844f56c83e9b
288b2758571a4df44
29da2a865442d32a0
2ae18ff4130f35297
25c0491ccd79b6484
2c6dd4378211cad14
29a7dabb18bb63ad2
2e4c6165cb0606cc9
22175696a5035041e
2db63d9e6c8065a31
2c5c9fa9abf67334e
210ee2a59b1c02fa0
28f79ff4702a1f29b
2df263453c2161f50
229281f61d6293190
27304e496e582f972
283d1e68c6ccdd6ec
232609d644c199b6d
2ab04c56e307155c7
2ffa81646b96d53b3
25ff5a303da1b0e1a
287d3c6131a0e9c1a
287296eea86652cca
245d1f2f15e7a1057
2896ab2c3247c32a3
2d50c241ee962acbc
2f5a583158b0c8b40
24b4a59466b9eb4dd
2b19675bfd0fc665c
252ae409adbe1fdca
244fdbb05c276ad95
3ecf0f718e29f1c7f
289c893bc23db41ae
22e302965b71e80d5
2a96efcc567429c25
2c23f34bd531be307
23c82cd0c9c4a1add
267941424f19476c2
2c5ab61cb39b55130
243ee8e293a598648
2dcd27e0551f9afbf
2455068e4f279d6d5
2751b90ac10af32b9
2ece996b68826c737
20e1e3e950f7a3425
2f8b0eef30e8c16dd
255bdbd4a0e24e9eb
2d0f3edf31495a8d4
2a65bc5b074432b31
20d6e39099a31b042
2b2a1c48ef646f506
2d3b93dc971c20940
2c507d4847e8b820e
2f751112d4d18be9d
25e98da2609a314ce
2cda78c8853350bd0
28f69c8ddb13d3ad3
2d9e811fbda31e8bc
2196afe780b7bb497
28e09975eec63abfe
28c72bc37a91d26c2
2b14c40463599f557
2505f4e5ea3dddae7
3b1973f1d829a1df5
21f847595096d231f
2f427483ad496e92f
258d8b0b2540d84f1
28ba40d7cdf00be2f
21f16e0cbd47a7144
2d943c3487a28c0b0
2c6311bd50a8322e8
29afc8e183b376dca
271f5eb0a02415f9c
287e06e9cbe482c8d
21eb20ae42163aaa4
2b5c5428bc77a5339
2d97f496dee0346f5
2d4c9a8bde7d59b74
2c01deee017783ed8
2d7efd8283869fd30
28662d0e33b5f61c6
2d9a93560a9077f8e
2c806c01008ec9447
26d2998ee17171744
2cb72080961bd2742
21e606fedc9aed832
2911589d998e78a68
2dad2a31c239bab40
2e039e6da72a1a450
23ad0423d8ec52efd
2b8afc67703819a13
2f92ecd345bf53513
280620e7654f38a93
2a305b77ba1317de2
22d320232cd68454b
3067ae1161d6b33fb
255f21c9a47e67141
2d039f010b1509f31
2622be3bad5834a43
2a8a8904782bf971d
269d302de48c50ae1
21bf5fa0d0970d917
25ea076c42cef1653
29f9e275348060645
2cfc388b77f5b03e6
2313c16ac0bad5502
2de4c38696c082b45
242ea335d4db91e75
2a1b557b65ad0d1d9
2465dfb78b7ee8aa2
27e65148be02f2bb3
204ba221c880ba334
24c0037a4a9109917
2a64da32003678659
25b04c43c7a329eb5
236276d344803da77
25f0830c70b5530cc
299377c0ce7275a3d
288a89bcb6c3ef0e1
2802bbad95e8edd19
269aa734b13697b6c
281930f033eafe0e6
2eb7a653b5301ae91
2baf658e3aa6c04f5
2738520b895721c19
206fdc06197c7728a
26428300c43e57879
363179086d5344cce
216ba111eccdd44ce
2be73bd194a5408f7
264183afa1d8f7a0b
26dfc1445b7e35630
25a158f5027e83222
2cb7ff75ec5f49760
212d7a48a25044171
25ec4566e8c08b758
2cd1af61679ff34d0
24b384debcc4b270b
2088b34f3015f854c
27db17e07a87b444f
2972682823b8e6441
245833e113687168b
21198434c50d5d283
261a2d5da76774c5e
22c4db5af20da6646
2d9563155dddf1597
2e97350a56580a936
2a7a1656336106622
2c1772b3d621f3cd9
26e6a9a28afae11fc
20fc056d80d84a885
2875afb06495d1307
20992d2e24b33c39d
286951dcff35b1c89
23a50735e8bce0e9d
2d0e14570717958fa
22973e043edba2ec5
29e680f971c48d57d
243fc12b45e3814f1
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3347a6328c38fb792
2cfac627e8c9fb544
255c04746bb5448dc
2a51cb73cf72c305c
2aeeeb8dc26b01cf2
239b1212fd4a06476
25a4f34c4b8801eeb
241cd63d19b9d45b9
2a879723d1478b16e
274eb2902d05a430e
200aa3ea1d22d38b4
277b2839f5955b777
23f0f5fdbc377471d
27bfb4a6076af4515
29500a2b4d6903998
20a78ac6497aa537a
2f019808c20639d38
2643f7489f2d60c91
25d9dc0716eb4eab9
21c08be83c15f0887
2fdec3f066c122225
26cfc118acd0f0b9a
254a4fa1a986e693f
227be7c328dd893b8
2fab6de65ad6ea15c
22b318e41bcd3398c
273b205fef3121846
2a0ebfe344ef8a464
27f418f3623be07b5
2b4a10a1935ef10a7
2a7cb6bf8c3b487cd
24ad9e6e60bee4d95
30a025b5674d889b3
2e5ae9eafed6086f4
28fb0b6e84e206b93
2426ea6c24a4539ec
2dcf28bf0147c5618
29c5b9e6ef8fcf886
2782dcf205bb7e3be
252b4e87d88d15abb
2968f2b6002b9396b
2b2cb366c4163cd89
2bb1d2abe188d409f
27cdea9e478dbe2f8
24cf3f234b99660e3
235d88768d6017fde
21c6fd44258353eaa
28a995e2673369c16
2753fa91a3c531056
2815111b0080efc23
23e026a8fd79193be
233fd5e2ca3891a4d
25efd072e60f2aacf
2f9aff6af22aaa782
2accea7b472338aef
2f05a06674a255cea
251d32d162c623f71
21630426b8e07575e
201a83fa188e31907
212a7141c78e311c4
2147a53dd43daa841
2049fc9b3c45c3e4e
2f219797bf1799d1f
280c77a08b804d6b1
3037450b869928da0
2b01faf32bb9b61c3
234e0cf08a2564246
2bdab0c28dac7a08d
27b8398ab7bf1290d
2aa73d7e245a28ec2
234cf6df052c6367b
2b4d291d1ae59178c
2eac4088d1276dc94
2cb165edb4912365d
2699239adeb1ecb37
21565820f7ab14711
2f33266a49867c113
22beaf8406621072d
25efbf49bbacc5b83
2845b7348845e7b0f
2760b6f67f630cafa
2f506c26227aef30a
2c7e7ae5f7650f0ab
28141cbeccf642a97
208d4e54155322b03
2ad447b6a67fce817
24bc68fe5f03ee230
22778c9a289524225
20a7c662d5488c973
20f8223f4091a9611
2950f5fbe386d12a3
2cb3aac0583a94a82
2e4df61c6edd90c0b
223e43cf637e04576
2da1b9ade9dbfd538
2aa60b4cd81df0c62
3f2302886f3ac410d
24696743c3d0bbde9
2966224329dd9fdf8
2b9d9b01612146af0
2d6c2c2c3666e2ad2
2411f2ef6d5e5a377
27ff7dc2fb11770fc
25a767f0ef7f7a38c
27b8dcb6dcc895e0c
2f9a27f8c29371d15
23023e97b49cc5f3b
292843a314b150df6
2f40ce1e557bdfbcf
245999e1f763cfef3
2a242c0ee725db149
2c91dce8a6ef91ecb
2d884a72fcbc63646
2ee75e51f71a120d9
2e605cbc12db2256e
2a732905d2b9ce06f
248e681293cebb491
2857a6affd76f7592
2fefe225209c787e6
2a9cfc2124f44c28f
2420ad3c557c92c91
29f8b836a94dce010
29da18fe7e4c704db
289067a55a177af75
2a2bef1d93375ec66
2b0b199fcd2f00bce
24eae4963ca734075
2e6087225cedd7099
314af2d18c51bc980
28426b8c4ce0c89ff
2daa54937e58227da
2c5d138814ba81b2d
20bc043d1968157f8
2339724e3ad11c578
29ab4cbdf687bf01b
28a132bb304a2b0a2
27d3a56fa0a242ef9
24e259b1ab50bbe0a
296352093e1de5896
2be94ab82b0443e33
2e4368cc5bb2256b5
23c91d3b4e469db1a
2d849c1a3d7fa129e
264e164a64daf0666
223e619effab41b5e
27efd30c8f0bacff6
2fe2f00a79b2cf935
2b97549925d69ee8a
220535fecabd48f87
2a594fcb867048258
2afd0086a1426b838
2d891c028b4d4954c
2e530e95eca981cad
25c8cbb6a78d39d7a
25b151201f766508e
26d3e8a033626e398
22dc6078e604867c8
26c565b795e4a0f45
2560d7e82857bbdb8
2635ad05770c24c5f
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3e0e7c16223086024
272071f28ce8da98b
25352617f34310356
2fe7a52a2930b6b88
2822212b766b77313
23b5ac6e075d65122
248fa3b9bbd0d8fd6
21fd44903c6fcf0fc
20514fc09c12bf526
2c027a10afe38257f
2ae49a76027f60561
237fc6ef4bc605f0e
2cb598464bdd2bc20
27cb473e273ca6f3e
243af38929fdd0e4e
269aa67bd195c080d
2f9926b43d67f15a9
28e6fc8d93777dc38
2bec8a1df3d70f79e
225b4f17408e283ca
2b9f1a9b19ef4700e
20ea5fbbf50ce80e3
29333b5e23dcf5a29
2f2ab86d10db6bb88
2d32af87c418c1fb2
246c02dc4371c889b
2eca394c22af431b5
2c37ab30186456845
2947f33858b418f80
29029ce201451d6f9
247f4d5b60245d910
262898890dc663ebd
38da8f4d20f454e54
244c17bfc21da208e
2ca92a2c5d51ac232
25092c75f61ad1e93
2d3a2bfd2251ff46e
200dd5f18f0526db0
20c2b4a12f9d1a4af
235367a7237c2fe1b
2ebe3e9d95d64376a
2e6df7a2b4a731255
2e0eecde79a0d4b98
234c7644f04e7ec5e
2ce77fe23d980a1ce
20bfcc0c2239c1e95
259572941db59e41b
28185aa9947206f0b
275e34a6a72dde216
2926eb98e4905a57d
2ad06728ec27ba05d
27c2dd198b9bd154c
2ee2607b7b8e415b4
2a33f10c6baf8400d
2b5a893253cf41e4d
2d2252bc694da90dd
2bedfa52d8db03502
21f6885d3c4577e90
2c0f24654c4cde7ad
2d88bf34ca8e6cc47
2966bd94d35416fe0
2a2e5e024380c8912
232f56fe50b8eb5c0
289c2c983e77f8c32
3e38cbff6bea4200b
219e1e8a9f6e2abfc
2bc78206c9f85f60f
2d1378cd7850709b7
29b28c5ec812c821d
22df5224b2ab0a0c3
21938ad42522eafc4
237489967c2a7c308
27abf5ef603417e57
2bf8b855d505bd353
2fee905e13458149d
27abbe740568e32e6
28b9079b9ccbb8af4
2ad8986749abd5f6c
20d9e17c7ffd7ae6a
2f5cf56fd08dc30b8
27a8e49de71497b33
25dac85febca4991b
2223b7bce07f516d5
28f707a060f9d5b6f
254bee2cef46bb357
27599c3ccc6fc684b
2729991f8bd118814
29313a1bd6312e0fc
2aa39d938358bd026
24b939c21131a7a6c
239f22770663bf989
2b1aa781d2cbca722
2f33df07c6bf9dd11
2a5f9c28a4eb86b1c
28fc1ad6de3e1f983
2d8bd0b5a00942ff5
3284898dfe82fb214
25db853e3a384380d
2072c76632b0d1136
2c3bc692ee7b5fb96
21dc79b5209cf8122
29e330d75e53733c1
229695071baa6429c
27a7ee3cdb77cfbdc
21a45954c8624bafe
29f235769628ad267
285b1eb9b749e4758
29ee10f4b93e2a93e
2b787e39a459e8d41
24eb9ab24a09668a1
2e488c63dc59e0ba4
249b9d0bc983bd15d
27bc45ef4a1486038
24d04f19ed0756142
231f62b3271379a09
230575ec78ab97f2c
265985dcb3b65a355
2a2ff7029e36253a6
22e8cfb31381a6733
266c3c49a1b722370
2c4e2e46bd9e945f1
2feba8463cda48899
27f15894ef1c11c83
24747120cf465056c
297e2b5b00c60c6b7
2d5964b54e211e5bf
25a07e4dc768574f4
27af7ffebeb55ee1f
3be0efb85f4be53a3
2fb8c6e4e9ea03242
2e450c370d7c3a82e
269632c347d3a6dd9
2070dbb3fa015ddc6
2fb2d569aadf4ebad
2c51695f72624de04
245bdd379ebf1781f
2caa7431955fe55f5
21bb1e1eb347eb3cb
2d8d10490a76c0d4a
26322adab9fde8d5c
2e75082cf20114312
22628ecf63c1a1300
2ff39d118045fe699
2c116d8ae700dbd4c
2702399c0b5b9db1b
203c1fe488a4c34cd
297c808e22b427c63
216a29b70574ec437
2a24373fb137c25f1
273e7fff22ec23f2c
222af7d6085b07cd2
27a4e631d58c7e63e
29d2de8004d76567c
2ff59ef404ab95b82
2345cceb1e503e51d
2b712d37040218c3a
2edec73332465f566
23369438dd735837e
2cbc934f80a533676
26015447b9a9d4109
39ab19b331d984ddd
29860195158e76dc9
2a954244dc896fa42
236c062ee8498865a
2cffe1a169f4bfc93
218131253561c5435
2c2b36e1321811a5c
2e8a3867ba94afe71
28239e9ce461cdad0
2b0d6d55298e2f2a1
2bf91a720a7aa0232
24109863815cbf6c1
27bf5f68db4c53069
2041fa5869613690b
28a5480dcb6231508
227eca37a6a76e586
2c22cdd7a12bff4aa
2d754bd4ee81ae8d5
2d8b38fdfa9ad2712
239629bd78c5a00fd
2e0a8be79142ae490
2f13765d483703d43
278bce4180d111fdc
2f71591701288fdd0
2aae917c91583bf1e
25a03204ad9418ce1
2950af150da6cce93
2e6d44a89f5a09c91
244851131b04730e6
2781ef290dc204401
2d7dfd6b99c980193
27d1fa5eca4a532fe
33bdf9ffd9866f3ee
254374dea054a7edd
25d5495b0bfef3922
23c476cd062bb0168
213310f1ff9a7ad54
2df0e9f4765dbc5a6
2434d602bd3625beb
2c884383a95507fe4
28cc06b71cb2d1fa7
250548e3da4c2622f
20be321755786954d
264f6e73c62b7e62c
2ad4287a9e632eb73
26260c104dd94c07e
28e9d576de271ffa5
2ab300b45d2bdc6a5
27473986e9593b520
2732565d83898a522
288dd4aa6ddefd0c1
2679eb67abbf8e995
256b9075ba9f5eded
247ccf731bfd766cd
283d04c7b0afb89f8
20a2db28d9e908285
232390b1853b14462
26ac8f30efdd537ca
2ff8fff5c728ce72b
23ed03b9882dffa46
255e68771043cdc81
2672bf21a4ce6031f
2bf444964f3b867fc
23025908b9f7e90f2
3c3280821e20b9f8e
2d45c953860d00900
23db1cdea9c6465da
2aba8f22a73d3ab43
2ba7a2e3a61dcdaea
244639b4b47da5577
2521b1e9588e41b83
28eaa9190960a4287
2798137ca3c0ee28a
2dc0854d7bea59114
2ad9c3fea372ec15f
2629a1d898cdf7740
278ba5ef95fd903ac
2312120645b7c90a0
220fe0bb99571195b
2ef2530a6db1de0ef
221822aa0e92550ca
26e3d5f3d1b7f2895
29d520fec9495fc91
240defa257c97f1b3
26452a7c372500933
2e6efd45d4de87994
263bc48aa355d0477
27ad438b31a3af59f
2f7b9f990e9b139f7
22a1d42339fbbc7fa
2912ad2bfe8ff5423
2c1d82c8f8b4bdd10
25f5862c7cfca5aa0
23b851ba34e0a2e88
21a055a6f7223a96a
273f11583f850ed70
336db36dc017a58f8
2f1375e3260f1d9bf
280e01a2920c1ca71
2786ebabfa184e35d
204166a0af54b7378
23df2f8710131aec0
252901b96c6e11f97
2af9903bac1acc80b
20a3d9f04f1b68109
2d0ca7177786280ee
231ec8ab19729b386
27bca8e7abf81230d
29653fa051e6c9566
216e83d71dfa91ead
270e7ff4be8fdbb38
23043df738e00ca88
2130609b8f98d96f6
21a64190f0a0775f7
286d05a982f4c15ac
2fec0c4b04fd5c944
26f1d67fe5197394d
25d85a54ba020374d
2d3cc50b878abc71c
2f099907d2ce4bea7
2a99c89e25e0ab5ef
2d7b1a88a3ac408b7
2bc373e071fa6ea91
2b2c83d5108bc706d
26a37a5debc4bd0cb
2e2e6494e9ee0d4a9
20932012ba446b029
2203548cf102a305d
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
