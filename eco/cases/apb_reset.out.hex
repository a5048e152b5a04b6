00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3f65923cd85132c85
2e05f38f9f559a0f9
214b67b93571d9d6a
20b096223b54b9c52
21a3a8d85ecdb2606
26c9f79a60ce23540
2b6214042a94cc30e
29a419222d3bdc021
2ac9dd15cdf9d70f1
29e1c7e33975f8fb3
2978053a01cd672c9
2f54e55a958535c6a
28a0b60a502e9a47e
2b893ef25ca7d4a77
24204439253ea771e
23f3abe1a38e3ee61
28956140e25927068
218719bdf0a67f5e5
2bc08990924ae05b8
2a6acfe851a7e73c8
2601618e03ae241c1
219058dc1598fd79f
2188d89c0dde36194
21665645025c8585d
25f50ce9939527456
23927f1293fa7e1e6
2ede7a3573ae22151
2b89b0d3fd44d67bb
2b8e3de2a705f5f61
22e3c2662731f2346
2c610bdec57590ad1
2bc0f9048e6851111
35c5d32e1708b8575
2ab90628c751f7754
252b8cff4905d32ed
213cd3497ac35fa7f
2db487c6fa8e2221e
2229aaec0e90417ce
25853c5a693a1ee13
21985e1146a606ba3
20c3ca1105b8a2673
264a040158aa6a522
27fd5b1ab3dcd4b67
2cabc264924cbbcae
2380cfca00f3a03d4
2c5d6a3837feff323
273924b0d51909eab
2f5ecd5d8c51fdbf8
27d93db2b7c42b597
2c95a1c5c7678748e
2a60e341389a23a3e
2a2520565e8948cd7
2b0ab8d7ce3b3e7de
24a430e79bac52a02
28c3f7f781a00275b
2d620bd7bc6942fa7
20a7e4d0043c1a382
23504127a15d1385c
28371ea7a0d90b7aa
253ec3f52284adbcf
2f1b1a30f6e9041ff
2d275ac6aa2171f1d
2ba27a4363e90870c
2ce46e6c6e62277b3
34a3df30084e60304
278bf0cf7ae588b57
22ae239002a5c7985
2e1676981c34a751e
23705756b506e7510
2ab5c0a0c6973b9f3
25825e84405bc6d72
21238d53ea0585303
2d80afcaab1d3f028
2c8eb6ed28dc50088
203e1177a24becc39
2d88a5cc261ffc335
22416ce31349c3174
2a628f4c3d7a89345
2f5263c3f549fe149
2268037acf349e443
289bf00fcbbd109f7
27307c7cebb97b710
2da91dcd795542cb8
2f84b067d438000a5
2a87c7ffbb42fa02c
208bcd5f0fc6a791b
24004a23357bf3ef5
2ff90ebcfbb2ca452
27e8c99303ce71579
26753f993ce44f991
281437ef23f6b75a6
21d2292e5b6e2272a
2f8f35a22d07b63d0
2d27e32786656f5d6
272510df00343c757
2959fbb7e9e7d60b2
382f8800a2acf05c6
2cf4b8c6e6d927960
247f10a5c337f05d7
2bb9d5b933c69a9e9
240cf67b6b1c36ec0
2c1fd6f667a3438f1
23636d78a28082f5e
26d1b2e1c0b0c5331
201688967ea3b8d85
29927aad4858011f2
2025728e2b0d81991
24c1e4129cb33a7c5
2ecaf45dbf56120ad
2fd4ddc8525a20412
2988b1ade17952be6
2d864eb54b878640c
201ca359ccee72210
298b08d4ff0724b1a
26f6fb71fce98d6ae
29edaebeac87cbba0
2c15d4a4b998cabec
2e22606cf59101477
2736e6601e5dd0b0e
2c400b635ad8cc5f2
271c424004980ee27
2d8535ee41d6e1cfc
216932350eff85d85
2545116462e4f82c6
25790462946478b5c
21ce9a2f3f9b00029
261f544819ba95a7b
229c8fb4a98582104
33f38722872366f34
258a164ae52c23cb1
20699fe8ac738a9a6
2d30d2a6b0ba8e330
28e3038a268e1bb78
26ae76b5ffc85d5a6
29dd14f1d1b740cbc
2ccb9eb28678de004
21a85f336827eab2b
20c5412414ce912e8
28fd2092808dd2c2d
237dd65cc26f297c1
2836b7d600c5c3c63
2f65e301de2cf8d68
20ba0f6a24d2be1da
27196a70e805ef843
2b9c7d5c1c59c81a2
255dedb4f2f3ca983
247e8129e4431d916
2f6bf20cc48f1ea89
20b68f8d120b47d88
26f3b87d2d9a2f9e0
2830a5f482341f06c
2b9366089d0556006
29869dca72f0d9c49
2759976a05cd74b5e
27c010d62f90ff71a
272178846934abf9e
2309ad143f8ebced1
2ea403f480cdf1969
2d1420cf0b6c51d95
268d78158abb74d3c
380a5e99c3f190666
21b7a26398567fedb
29402da38a9ee70cb
27a9700143fe27848
218964bb0e5f80f26
2295607c404928f02
20b25fff035d8e1e8
2083681fc443d6f42
2f72dc4134f703124
2efda297f65eee408
217a88e797e2d698e
2ed0db6fe2b251952
274fe257321ba5d0c
2a4c84ad1348abb3f
21af6a79f0dbf2521
282c5736e7ba39d1c
23d303563ae3e7f27
2589d5d6474039b28
2c1d44685dc93e451
20aceab6c9862f5ec
21c1a05f271a7c37a
2794fe4fc24cc6b8d
20f32b958bbf9b189
208f2a0b5a9a1fc1d
23299e89f06a53a82
220d0e0ba6f2f10a0
2e90e09893ee76c96
21032524536407c08
2893d9c642d3d68a8
200c79bb1aa0410f7
2c349098d04e0a976
23b0696ab2b033fa9
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3ba910c930de41593
2737066c96c65035c
20a3da1e87e384fcc
232a9b327afaf292e
21c914f198d538362
20f4b7ec350467752
2f2bf146687ad76f4
2587a4bb8e2a64352
2dc134dfea943dd45
2b179c1bd1e72f4eb
2bc44b2a44ac27346
23d49545673218f46
2874095f0c2ad1f02
24848e9538ef5f591
21376f13d175b8694
286ecef4ebea55ee5
21e106816f3cad3de
2e65372d129b967f8
2b3960f5a60c2ea82
2cff492ca0b69a2c3
2ba16980f346566de
255ff10986ee55c36
20d3f8f1ce4c2e732
262e862246a637f32
2b412533a0c62ec98
24d21581020afbdf5
238d786ba518f1ca0
283bc21363a72fb1f
2a605c37c2b98fd75
2345b3abcbdc0fdcb
29a5b78449d162ae3
22ab66533a5646d3e
3feb58e48a58e72e9
2160c1faddaf36859
25ffeb35702d07555
284713fc3bba3020f
25bd7a4147be5672a
2e391a07074c69d6d
2db7bd48731a1f9e6
2ec3397c73c0fd3ea
2b191e4b9d80415a6
23c21ae146f91ce77
2deece383cd67e9bd
283a52bf6b3168135
29206cf2833986d07
2799117a8bb24f7f4
253c00f8490add82a
2970ed525bd4fc8dd
232a5a27a4b1a8fca
2ec98a07f04d8b019
262858af0255cc5a2
2ef78734f5088bbeb
2e8230de952db06e2
2c7d5eb90a0c4a00e
24b7522cd77481fd6
28de5644cb440254c
217244f2928ba27c0
2993ed62880576dbc
2c9047935ba7b3b4d
2052d5628c4aa7d01
212031cff3bb5ae74
2d930128bb185617a
2d21034bf55301a36
2650e3264f18405c1
3ab8af25392635252
2c3abc9c8ec59214e
20e47f7894f9e5238
2f47802396d9590c5
26429d8cf77607def
2f74d89c1e9e3b0ef
2790138617b10f6b2
25b72ca6344279be0
222062964d4f92f7f
2ad976850f11b3e55
2623f0fced733fc7e
21af53570b4dbfe10
2578cd073a2d41f57
286197ccbe2a6039f
294e5d259e9f75a6e
27c4a456b6a719884
2ea537487811c13b6
260cd31b834a04166
2f24763c3affd65e7
2b74927be480d3dbf
2c2c239858804d505
2d090b64799148bcf
200304a94a47683fc
2f89c47f9beb7af94
2e6092d60e307914a
2ef9e2b4ef961c461
2631cc4a6c511383e
2dfb56d92983353d9
216429de0f321e569
21fca7359daf9aaea
283758c202f891428
2c1475b3cc287f5c5
3d4c4c778c04efe08
20d48583bafcd2c62
24bf9b94fa58db684
2bbd0f798bc6a2293
26488ca1a26def1c8
2523ba58a2ddac907
2d46b7b67399e011e
27026b43805a48163
2d8e883d2df1ac8dd
2849293a68e5fdcab
20739de93c431bb2d
22f9d19d1a90dd384
2424de13da9eab516
2b0b26f93a103c8d0
21767b2c8bca2a4fc
2837104f781c769ab
2bb42e4e23ea7e699
2d03914e912d0094b
206fad34443fd1706
22883154c616de6d9
28adceff5458e4301
2ec5992d132ca592f
2eeb84baa8cad36ee
2516c0108fef84b99
2fa41c27c695a5c3b
2f56ab4ac46ccd4dc
246e0af0619a76e4c
2a8800690cd8837db
29c4b66e9d7a38d18
254e9e4d9c754bb39
299f5eeffb8325c49
24f7044e03326a42c
325a9b41410563008
2b9392586484384fb
2894ef67803c04442
2a99751d7a4229d4c
243e2e1dc98cd5816
27478d49c105ed680
2f530beafd0cf1ab9
28f009b078e2a75cd
2f77a2b835d40b4ee
2bdb97a26a15fc6ba
20e5df92299f1f6ce
22b36ad7354113d4e
286a79c9d177d9462
24aabce609f96feed
2086591f5a8968aa0
2e376a532bdc8d0d4
2e754ab75254f9f2e
291e60d2e1c4103e6
2e6f5e60cdda5431b
29a1fd5de4a41b88e
2c019162871ec9113
2727e8dc2b183e670
2dfb20fe88c621a84
279c411095ec7d5a6
2de4e7ab3d62038aa
2a4e0082f92c4228f
242f771179c2c03b2
2d09e476a12493de8
244603ea6a177d47b
2edfca742a0ab5110
2655094344ce37dc8
2cc0fd3e2b51923b4
30cd4e7be2334b23f
2627dd53f2a60cb7a
2f92830ab9a284af6
2be7733866d7efc86
20066b8f575d3feb4
29f70ae63fca761cc
2770bb82b3c5a4b43
2105ca25567bd2690
22662714c16c2330e
2388fed9de00655ce
2ddd6c86cb6950d8d
21da5e1619a5e216b
2623b0f75f5b4f332
2591060e865d94973
26e1a8c55c8dbb9b2
20f689e15773010bd
2436effefa6d84b82
27add3cb20a9e6d86
27976ece207eec0d0
2318d50480bdab29d
27ab5bf887142aa30
29a275d190b8106ca
20e3482c75662c98b
22a8710fb0b7167ef
22b9c156736469ab7
2fc9c6a0e59042f33
2eb1f6b325cc34309
2dc660ae6ec2501ba
215349b35f0dfbfa3
297367e8666c6058d
2e7128f712cbd00d9
2e5669ed053411cec
3b220b6657c62a52c
2f9c1b35f7e608624
2a9a5db028ddb8624
28679b9f2e468bc44
2ba985b8d51f165b4
290801a59e7d3b0db
277ae5869919c7069
26084e0e35ef53839
2e36cfc11d90be953
246170347fee45da2
2682f0c195e2fca90
2dc909dfae1b17009
2a08e5eb648039d93
277df05d7f4477066
2e8fe322e3d24c2a0
29cafd3f88e174e98
2219fa803a97fc12b
28cad2db257895041
209ddf1663f10af15
290c7192833dd167e
2f534a36c06c2c8c7
25b16d6984862aca6
2c6e5391e9b3ef10c
241fdf478085a2d86
22bf4baf5db0a05e5
2a421d89734c33af8
2ecb8dee2a0b5ad5c
238caa43a52b73ca6
2101af3ff6478e988
2477b4c75bb2d7cd4
2b7764c7d8bb59f80
2cb59ed6cac435d66
365ecb9215f735c5a
2a87cfb1aa04f0b7b
26e6669eb9429938a
289fc2931ffb6a2ed
2a1ed598d74034c82
29577a30f89bf74bf
22fa07ffc162e6bb7
221c438f4d7a5c077
2d687eecc09a4111a
2ecc738933b7a3b43
2c5b5fd1d35f2c3bb
28573ee5e82de0012
25fcbebdbed513de4
2576d58a8084bed76
2e71b156b4c8d8e7c
26cb065c8d29818c7
25f7afb284d962ed6
27588b073515dd1dd
25d4ce51bc0c2f67d
23304f5b09fdc81aa
2dfe9addc8dbf8fe2
2fb333058a1381214
216a9457d92a893b9
2c4b241b0da3e8805
2444ea65d4dc7d7e1
21b1c8734a50cb6b3
2bb50111df09249a6
25b26939b3cda5029
218970fa593914f0f
2f74f3d2193356f15
2749cb45534dae93f
2beb478d4ea912ea6
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3f7c0363fec7a17f9
2e60d5e33d40df2c1
2af188807989d41a0
2ee1755c64efb09e1
26375e9a7ed31f3e9
29fb793b5b7d8ae83
2fb1b8dfcd2b97825
2b0b71dd685d2989e
20b7080ed83485c47
24d908c6c6ebe129f
22dabfc4e7f2cdf10
2e46470a7ddae449d
21e1a393875b6f44b
2a77aa8272a4a9bfe
249c5e582a9075aba
28e9be8d5e7d10f66
228274747f1734122
285fe510e65d97142
29f6efa9f7e946a9f
2f221c58dcfe4cc68
230d673431ace1fa0
2052064935b6adec8
24ac0abfd1bea5f0f
2fb32eb72ec272dd0
2a95b4f2169d1c34e
20693b402759eab59
2015b3a41e842a411
2d2e476fda50798ed
2e56ba57cc9b57bb7
28b5504c0e6b39064
212c4dad218878306
25d17b52ff7bf5b0c
3dbb6ecacb28a339d
226075d2cff829ac3
2eb6098f443632bac
24b3a14f1fa101e91
260bd03435282eb39
2a0f5d8ae44467e1a
27452708df6b151d1
257fe9ca56af03ff0
236d0a39398ff93a2
223a7ec1e49e5a64a
22fb82666dc5a2fee
2a8b8a87f5926cd65
224262f650138b888
23cd3756535eb9ecd
2d6ac2aa4cf3ad5fc
2bc7ec35ec8c9dabe
24d0ce60a5bedab5b
26ebac6ecb2b389b6
2dc6cf26bc8c814f3
200321d1a3ddfe966
20dba53c262411e2e
2bbc9c1f5d057a0b5
2ed5585c753fc5df2
25b6a0d8ffa7f5642
24c4354bfd82c1a1b
255e79d279ca6a73f
2769aef9f7994a795
29365dd7ee4e82003
2685a1312f668a2d6
211218383a086eea8
25c7dee1c74ec3ac3
2fad36094e774aa1b
323cb6194001989ea
29bb89c7983dc18db
2e3df005a19baa590
265544cf964ec2aa4
20e012e56acca5f7a
29713448c32243d02
221215f5049078e90
2fe896730d62cd66d
235e9f1a1a283734e
20d633ad320ac3d59
2ac43e8948adacea1
27d69057e1a1c29dc
22b23158dd5fc7e3f
2508128f1a862424a
235fc85351e73028c
27a0c254cf076726a
2b4562145cd37b53b
20eec09e03abcd55e
2b939e26e78447bcc
2167ed5dc243902f0
20c9d2ef3c6ec7ebe
22389443921c8ec19
29044693289b11d3a
25deff0819552853b
2e76f7a7761fbedd8
26e81e131717cc9d4
28bdf4d9075e0bc41
2ef115e3bf2a2b4cd
25c8fb7e15341ccd9
2ff92322b83890ff4
2e341f4c973da25b3
2832aedf714cf5c6f
38504a3298f5b2b1c
2b7d3c69c6b3a7af1
2bc48c0608ea77c0a
206da3c9f04be0514
2f5699ad9c5422bc5
2d5fdaee1716a3439
2015ea84acd06f9dd
217f594888e09cc1a
263239715e72a6ffd
20a5f02bb2080f818
2c5dd7c6a42af8fc4
2060cdcf2719c43f4
24758f25ffbe9c283
2cf44a055f8fe5a55
213125e325ebe576e
2e931ca3ecdc865c8
29900dcd6f12c8849
234eed29aa25a77c4
2e29af1b1d5ca934e
234a38da1259a5cae
2e57fe14d6cc6090f
20ac5cabcde5b03a0
2f728ca6f35b60583
20be604302ed49e2a
2a9f80ab811d7021e
27d56043d74f82d7d
22a6eae7b7e70b6e8
2e0c6066c94a4acc1
2aa9899dbf5ae7bed
253a3d1ebf4ca1257
2694c8342161d5520
2fd71107b5d8f6274
3e5177f57ab679498
29bc55f96e0a29861
2a7d2349a0a37616a
23c4525430907f5fa
2eae7407a6f331509
2c31bf2fcfa1bb1d3
207e9d9ad250300cf
24b4e3724c001ac83
214bbf11906b0ee61
25f783d982f6bd971
22aaf464b78ae8075
2393669b83e8fc8f6
254df92de2b3a8c4a
28a082c866a23c129
203cb902fa755b4bf
239a8f52853024e7d
27bb67c1b81279992
2ebada169fc7ccecc
2572e5f42b41aa137
2272c90bb66f39611
24c4be82dbfe7dded
2a8c4be9a6a79eec3
21ab4d214e000e852
24cfd34f398b61c20
2e2a50f24181022f9
20fb78772e1fef85b
2317afee9bc2218b7
2a5b5f8228582272b
2816fa60f2cc00324
24d3b9b34da1d73d4
27759cee47e0376db
2b8782d2c5aa71de6
3e259628459c82b89
288073f6301883524
2b8f9f34ef0bf5388
27605334b3df51313
21945e141c70b65e5
2a4d401c711da436f
2d5c5a4f5ffb5d089
2f5a467430bfe2823
25b78253cf502ea4b
2a4b5b6b425219dae
28ec5a92f16f217ee
2ac7e4241ff17fd7d
274a7bed71986c279
26df2468ba0bec980
211b3d136031730c3
25f27e6e036fddb98
2287382ad4fc9f8ce
2906d8b2457fee1f9
2323c3abf7073d2ec
226ea32fad90a187a
2f2caa612e8912bfd
206cbae663946cd13
203aba91aa8261657
25904ecd868f8d5c5
2015ae54cad052a2f
285c47b833bb88752
2f014425577aea3e5
279979b10a55b6609
2bf71b945db9411ba
29184867f4eea5b7b
20d29a4b22bf30c88
2e4bc4cc30a5d37a6
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
