00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
300ecc38b49ee9501
25cbf350447e06ce6
2a8b165482d6f334d
219c9b305712f1765
2aeb3b1f3c88b80d6
2090a79d1715714e0
2428cf8f6a15c4f1f
23da80f322dac4420
2a9ef8818771cd318
289dde8944beeabc8
2be7cd575cbd22088
2a454f59b613e5111
2ff19d85a9e12e041
2f0fd3de21ce8999c
214b17c8f3640f1e2
26e5b29416e196454
2599a3d6791b21c75
2ad6efec87a3cccd5
279f97fcd04db5e44
210e4abe8d6d7e348
2280ba711d3e4dc9f
2392d01d28906755b
244725671af32a76a
26b96451787b8a8be
2ccfd614a2a55c143
2c4315e79b7707cbe
2436863db18b53a7e
272d1bb0cef565c9b
241bfd27d3be2d2c9
28f5fbca6fe1ab7b3
2c4d68e00f6dc2491
20ec1beb9217f4908
3b9b182c1b62e3ae5
2b3495316160d70bc
2331771e46935f074
20d7fa7dc4109445a
25b28eaad2eed8ac5
2f7aee1c6830f097a
2aa4a980fda7c7841
28d50a6c9f85fcf28
22d67a5150e2cd1c1
23a9d2edd6a7138fb
2202ce8346225fa76
27e462fb5255e1daf
20b442c3d26c5a7ee
25086234c308b83f2
2e38492c7879a8860
2be57486a462ec161
243cd35953082a703
23aefdc09e46d14fd
26221530c09860036
27b00772b73478b8f
23b098f911177ec34
248e8449733753b72
22bbaf9b94f07cd35
2538396ba22cf3f28
2e6c38e557c585860
27e3c5ffb7165be44
2736263085d479dd0
274ba9270576b219c
2e9858ebdd5eb7243
26f7483cb72791f0e
27e6a4aafc3c7e922
2f4155bab1a2fecf1
31784562dfa69d0c8
217f4cc52c5af96bc
2e4dd9695a1316f4d
2db4e4f1b141a1407
245c01b6527701ccd
29b384d30340f09c7
283e1e8510de643ed
2a8104982fd6c854a
2898ddd6a9a14fd80
2bbb62877613f1493
28e57ca7a86f2eb90
2c23a9ba9ca73f920
22bd3c3773b34cffb
2ce7d5dea50082da1
2eed31a3351196a6a
20ddf531c320df189
2d30cde7b23e91a48
2b4a8c2957283de39
22cba59e4d35a5140
2b33ebaacc3494081
2cce2ece773463b80
2abb805202a681c0c
2a98e6fe826f331b1
269e4ef77e3711326
22bb91d2a523c79e0
229e2a58af6be0be3
2141389673ea4d7b1
279cd4bef5c2b35fe
2f8339628f38485c2
2cf3a086f486cea70
21c3b60b01c0e2cb6
25e26c5a09cc0cac2
390fbcbd96ed41948
26059422594c6202a
2d54433b771a4b99f
2572588928eab3843
22ec3ecdecefad262
292e02093b5598608
221fb98f54bc7240e
24b3bbc2ba521f803
26dccc16485a3a0d1
228720f1987e39592
2f1c17aad842bfded
2922d5e5369ff5712
24bdc4624e9a194d9
2ed3af1b3ba2df71c
290b45ef0b60b6617
2f42cd9f02ed4ba3e
24e93073a4036c12d
243efc0abbbe89f8d
225da454c5d203685
21d8ecee79830297e
243c1fa1a121558fd
29997d218cdc200b9
2cf30167c3f5cf1d3
2e7bbd17520c4c353
26755a4a8994b39c5
2b8a8c077d1e46f44
2acbbfc819c37de93
23320458a139eee6f
2bd36f41ec3968382
2e4543722e0b31e1a
2c8143f82c56f4825
2d562a2c37f8abaaa
34f3c42408a5a5eaf
283f5e68a56f0a17c
2b2d6eadba0f98484
2107cf5f4978036e5
218324f625e00eaf3
2bd5c5bf60d00672e
2f0029176634becc8
2628c36d6d48503fd
2773e6675ab92549b
28aa960f2e25e4dab
27356ea44598e6f44
22763b7b06e816eb5
2e5c204c9fd12b267
226fc92d05f7aa88f
2af7bea7dc18738e7
2a0b9da57bcad89f2
286adc4fdde8d919d
285750798027fa21d
2958e87ce1f72a1e6
2ac1ae2a15e78e06d
2fda6eb313efd42ec
254d422dd090c3671
21ee16870c58392d3
29ff18fdc7d50e145
2611c5d16f171d881
2788b65d9f48687a4
2120b6d22443e9cbe
248708097f9197c3f
20226e46198255ef8
21385571942eb8575
2fe932c1951144ac7
2f6202646d034ba15
3ce6236597188d9d2
22e89d803d31c0127
2346be0f216cf8942
22638a544b8d83a0c
2f646a0d6d850c374
2118837099b254e84
2e659b16cb6b7dced
266105e8cd370c4a0
26f6adb33109bb40c
2bc1cdde247063550
258fc6cec2d52e68f
2de56d81524dd2c69
21768db28bdc62efb
227d4f7fa12db5f73
2c7a3fb2a44ad9551
23ecc61ea955506fd
225f64a6ae1dfa2c7
22ee3213161effd29
2694db3014bbae8ae
2d874cb4073d102d2
2625c0dc40ac06841
2f71c1941014d2e61
291f8a3c2dbf00b17
2e2510a8efef8a4a4
2649efd2603a6a0b4
2e0b8dce03ffde41e
244bd9f3c019a1839
27bdfb6e22e5ab792
230e86b703768c241
2fe88dc630f92cf80
2cc32fd91577efcd3
2dd0863a9625892f4
3b5c581ad9224f4fe
2a5069bb8276188f6
2efe881100cb8cbe0
2cafc192353f1bbe5
23f1c520e4fa8c025
2b1e7da15a0de26dc
2b65db081780b545d
22bcdef1c952fdc1e
2fd22ce155158a459
20c49e6e86f74f38b
2b16cf56b58d2f003
2e8f8f13227254e97
2a3071825e343641f
2f26eb247e303d819
2406a5b024a3fa72e
2088c8baed8b3c898
28df17750662e66cf
2c2207386241250e2
2b5698411be457b41
29dcf2cef0ff45741
24e426848fc5d8a2c
25e7e7d5e3a2f7d53
2d8de756e7df1a989
29623f3273eaf60b7
26e94b9fd9bf12ba1
2935648e593df8411
26a4e09a0eb60fa01
296f5836a0ece4c30
2b486b15bf3f9c3d9
2d06ccbe73ddfa993
26599780bf612a4da
249f49939a7a7e47b
33622912972c22f60
26feb78daa70ca8cc
21194d3c3ea53168c
20f403dbbf7aee8e5
239f0a44a85204098
2b219ace13cd1376b
2a785b14b8e90ce43
24648c479824efcc8
21c1f89147fbf058a
2dd877b7ea464233f
2915824dd9cb19ce7
2f01d29e4ce3a3b3c
26acd7bd244f2bd69
28db81db6a814bcfb
252225241c47f34ca
2f3189d0ea68d5ba4
209f0d49ed9815313
22f0a59ce2ce701ed
20bd087e1d32f7edc
2d85592e21280e810
2c7aa4a40a4eb9f2d
248dffc01c105ed10
251b3940ee4c87cc3
2af933876df0d01bc
2825706242d116d48
29331c31caa9d9017
28301ca03a851b85d
2f69d0cc0aa65783e
2a5e78109e1c53d7c
218caefaa50ef0c19
243aecf8eb39b28fc
2f04c1d473e453367
3c12922c64b2a3dbd
2edd3330951536f73
28cd9491d96d3e0e5
2e34ba940fdb4132c
2c6c4fa558cbec69e
206712181bba02d0b
29f776966b35deef1
2e842609361fd3b79
25cdf905642a2bbd1
2fab7e6c132906e8d
2e89c8f2ae8b9ccd6
207045548b3225512
2f18e52a705cd8644
2962782d8604f039b
21653d9a8146ab4ae
2a86b7485404976a7
26590c5001f5c8027
2eebb2bdf12936b8d
2e17df5ab51733063
2d1c71a2352f82e87
2e73cf2f740c38a8e
285c5be52dde880f7
2f2e4204891dba2aa
2c38e2b6b1473fbc1
2ced30c07e1adb7f9
2574bbd830294259c
267810c2bb9808e99
26a67bae00169143a
21a735445aa3162f1
292aef98bd5438356
2a87c261d5c27a82a
21aad2ade8604487e
315c775f5049136da
232ce19e71801ac1b
28012ad298f1843b8
2a42925a56717e89b
2182fe9a18f10fe49
2cd1db52342fe897b
211e0756ec74512c9
2e96629ac01ec5bb3
2d4cbe37d99133e98
2c1d3353b8ef8d5b9
237c386c9d121c5cc
279548230bc39a186
2c2c82dbf34cdf0a4
2171a9429528ebae5
21d66cd82c644a2b1
22a89dee0c082e821
29f356dfb14d0b1ff
2ced0e90900dc5638
2717dff9ef4b7a12e
24c298fcea7a0f321
2ffca13811f53a828
26a441be23a1f39e4
28e8c19505a82ec9a
201bd1941c605fd73
2488c9478836da405
2e9582e1049990add
28db7d2258c4db8c4
2c2c80fc42a9b8d00
2e0a003647dda7b6d
203f3227f08b00538
20b99f53bd4ae4c95
23f10a33060026ccd
32f2d1c6fc7e43a30
2ab5231e25ae5d7e7
2ffc5c9712912eb56
2e9feeeeec3e29681
2b44cc825997348d1
2f43d900583e06f9a
23854b444d2ffee7f
2ed956bcce751e9f0
2098120d81b81ac79
27f4bdaad75c21626
23cbe04be96a3fea2
244b403720e041051
27e91bf2a41adb191
2495f8bdf8985f3a1
235fa7afa1d3ec9d1
229e031b03260a77b
2fed8533c246f2505
265fdf46368d14f8f
2e00eff7b7e9fd284
2a1bb2209c2c4f7c5
2e6d9153362f22380
280534530ef896914
243aba59c1a734241
2751bfdebf65aa25e
22f21548415c99607
245e3080541f1d1b0
25dd49b573f1f5616
229de01dae3a7238b
2cf1d34963a1394d7
2629e7bd020bd6ff9
21831e4b06bfafb98
2f10e0c9c73bd9202
3a7e0fb0ffd3ab1a1
280af1763ecc61a41
28a56cf7c99dc5833
2af2ad7d2837b643b
23343438c36ce739d
21ee40e5ee8f015ae
27055045d590ab579
2dcc8c6fe99007b24
227c725b67de781e8
2df73cc4c32578a70
25d4c76a539f13d44
24c6c4ae714d8490b
2a2097db4cc6efad8
2fcfaf46084d7aae0
255f3c618b0684f41
2b9faacba70895b6d
2dccaf78afa59a028
20b85bc9d282ba00e
281a02521b5a9a857
213794bd1ea44fea0
260b4508408d34e08
27b5497229765c451
21bd639e2dd74996f
2532ea58f6b5cd122
2f6af9cd6ff96659a
26f74ae563a516418
22e92d426c7e3798c
2d5d1e30ab718ddf2
2880b71d3c3f439f3
276c5395df0e5cf80
250ff4fbf9aeb5963
254c056a3e84f05ed
399389301ebbf7917
29a9bef4f5390cd31
21b923cd29d50740b
264669e8821ac6d73
28b019da983064204
2c011466d1acae6ed
2654bcd03df8de939
2e830022978e56b0a
22ea31058946c50b6
2e85f45be5e541788
26574988d35360bfa
260cdbbdb93e8ae0e
2c2703c277d2e11ed
222960ca64243994d
23897811e6c44a34d
2770063bd4e40e32e
24247c203108bd6c2
2bdd41835ab0c72e5
29e3ef4a7503d9a5e
201a9ad50289bdde2
2badc4e550c678e59
27cf12213f82bde92
2936de22abccd3aa4
2b4412e91f3674ecf
27d5322d1a646e614
2f31c95a8e71f0628
26a3f09747118d1fb
2b497962ec73a94af
252721b13745dd834
2e8b274aa153de430
295ebc11017271b8b
2c337b88806689fc4
326849cfe36781361
23575f5c888617e55
2ebbf667f627739ec
2d99bd3fb01ead0d6
22ee3391f333905f5
2df9cf96ebb1bded1
237a663eea59a8dfa
23ae302c384fb5e70
2412b04caab2093f6
222f1f2bdbcb8592d
2a2df6ba572b7b26b
244fa80cd9fd6d0b4
2cc650852c58ad8d6
29d19fc2fcd9f4d0e
272a827863ab36be4
2fdb73ff28c9a8ba7
2d169d4021590cd2e
2edbca73a36681c3f
297e4bb92caa9cb19
28622cfdf1236fa24
2ff76013f3bb0b385
22e61925a0fc16da6
21fc9622514ba7c52
21aadd26577d772ff
2e0119249d11c1219
2416ef94d17f7dbe5
226c9adeecb211bc3
2ff76a262eac01eed
2bd141210f0e71fd3
2e1cf7abc8cb325cb
24361ae177de02106
2b72ec4d2c84b199c
315458f779d0cf4b3
2cc91ab39f170dfc6
21913dc5bc938fcb5
2cccfa430cfeb88fa
2e84625c756f25109
2ffc80a678af2aef0
22ddb9cac3d2b5603
2fea7fdec99b7dae8
2f4b9031e0d47bc17
2b464fec18480d15e
2c406022d17e0f521
227764d4dd73edbaa
22e54e628fe365206
25eaa72092946cd73
261a4b3bc0a58154a
2a53a7fe49ee75fc0
280e27afccfad16f2
2c298ce8d5cf0afb5
271d97132e1473e74
2843760d71d00889c
2371c37cdbbda5e82
2d7ac4d31f44faef5
2f9738783fba7b42b
2454ea4aeacbee054
27921f48fa9fe64bb
2d9345c03542cb765
2ebb057d87b0894a7
2850fdafc59597295
2acc134cbe20bb35e
2db675606f53bf684
254c13f10a1c450be
263d3bbd64f373b4a
3c0ce31f56fe610a9
23397e4c0ec23cd5b
2761ea44398c25103
2745386db8e6f59e5
276b267f36b911918
25e954d7b1beb0530
29858db410eef9ec9
286b443d59526c56b
2c28088ad628872c0
24490da93f892daf2
2d6facda13a27294d
26d3a56473b4605b3
2835ffe7328c0bbd1
290d467275c4310cc
213fd1cc9a7e251d7
21291248d8875af5d
212bf12e4350c3cc2
2094cf0d2a3bfbb00
2d117f3d0c6ecbf6e
2f874fc4d8f58ceea
2835b7fa17e298b90
271668395e8a16b4e
2b28c914d85102562
2a66f38b0e509dfae
2eaab11cd3fb624d2
2211431d70562fbf8
2833526dd219aa32a
2465d9fdd3be31a6e
258e496fa6cd63848
29c4bbdf62256774f
269f6ed63389e9baf
26b774a8862087003
37b058ff08d3074d1
292f196c5b3305c1f
226c32fa9145786b9
20439b937a27da85e
2f591cf6de2d397b7
28ad74b5c610e44ee
25be1a43962271b62
280f164ef74e5a31b
24219be4acdb475ce
24d14de92c0071d05
292ca162391079f89
20947cfa7c35037cf
263b54830c70ffe9c
220317997a259bfa8
2a6c50a02d2b12ecf
2c0fdbe2368ca9787
265cb9b9636c383ff
2490fb2039e003153
23ff4342126f7e99b
214a0203fce27d512
287d4ad7308cddfde
238635d3085f40641
2060601de53a13bb4
2b2c35b25f83454b2
2213050c94f22feb6
28ffda247c4aa0c33
28a368b4f9e3fee15
206d1d2a612b73eb4
2a676b31a3be8259a
25a52dfa76e452571
2f781d51d015a5a40
24f20c4cd88a0778c
348efb628765dd17a
2bf1a628a1eefa8e5
266af6557a4bb0cb8
25b42516f90c11a36
225e87115c31bf745
233c524f0005dc8c0
2449cc7a35fd70e33
2c1345d022169d3c1
29984bcc8d21f0231
24ddba3f58320e0d3
285b92a2c776c9875
299652c9b23172ff8
27246a20c76e66d78
236cb07d88c06bd94
2d1ff432c1a3de77f
2888ebb38856c876d
2052b939a7171e8c2
2a06e8d0f9aafc04b
26ac7495939131f9a
2a8c27ec829066bb3
2650e265123c9e2dc
2db5764796fc115eb
23ea53e16f23ab6ea
20db523dd2e3bd824
26240e50f42e9baef
2423eb04111abfd02
21f48810e000af7ae
258cd0e057055019f
2368efa770af4a9ff
2912ff579b984fa7e
2506ec6532419cb32
20ab007dba4e0911b
3a6309dac406a093f
2133544770e5bd052
22602012917a89985
26ae31eb5703bb21c
2510203c1cfbd48c9
2c4187ba68b47a1f4
2187b37e83e8ee6b6
2c9f26f8e7bf7c214
275eafcd0ac1e31b1
270266f4ab895e79a
2d444ca23c90e96b4
27f98476faac7b832
262a797ed3e384b62
21af7329ec0557081
2f218e9fa35265dcb
2cda9cff997eeb95d
29af6a42f8c46c22a
2e83da23565fe9209
220b329658c76f9da
2a21ee4ee6c11e961
218bf471272837a0c
2f3cf0254ad2fe9ec
2d3189a7a31ee50ed
2563962864c3d836f
25750387b8f10dfc3
23f097d132729824b
27fe85602267a9c0c
22d824cb2dbd14e97
2e2d36b64e1274712
2080a05e81afa757e
29b00a1b09d4501bf
2c9e86f3b01321fcb
34648c60ff479cfcc
2cddf426b6f3284e3
24cf12e21d1375b13
2eade537a9e9b84a9
21e6a784e72f772a7
2eab0d97e67e8d965
29f00362d13160e5b
291f64a5f8b7b9aaf
2e76fadc0fe4b26f7
2e6411ccc47423335
2090a65e657926842
2d1070597b75a3982
21bcb644c9191cfc4
243234426b7a695b0
2895aa765f1936af6
23ca603ba42736348
288391253f04eb8e0
2d2aa13ac2e32f755
24a1395458b6c094b
234c6a8688abdd58c
22faf34bdd58a778d
2955052b5545504db
2b4be5364d5c16643
2cc317d4fefd994f5
2cb75c489765c4980
27f8a874654d498d9
230e24a6c22736435
256a42652b3490747
2a7ea6511f908e939
2baed8072fb10ba2d
2655fa8b2d936ca91
2c889f73e71c5bb9d
32de4d2e7e7a6686d
2f51c59bb23484f07
2335caff435855744
2612f74a29753d5dc
25f7abdeca572368e
242d4b400f91fa106
29dc4a165a380569e
241f075a2c5cf8f08
2db1997b6d79faf04
286bd2f8db6906485
209a320032b8b6cdb
22c83d32677ed564c
293835e4bd9dffcbd
20504485fc3904fba
2ebf437b5971318f9
2320459e5f4acca44
25411d116f495de33
24c8ea517498d99d8
2f579825cbd7fd4d9
2b0b35a06f8db539e
24d3d0fe9d0c86277
2abd07000ad7ec712
22846a9a8fccebb60
2ddf7b445ec30f1d7
222b6a5c231a25bcd
2f2d83e9b15ec8bc8
2acabb54e6f3dafd2
227e811a86e379888
2079e80feb686d64f
234c0d25ef4e27e56
2440e3d612de8d5c8
2a6beb32417d0877e
357f758b164101a7e
2dcb2d72bf3fbcd1a
26b1b2b61f9e8e891
212f3f0fea6548bbb
20a0016d0f1005cfc
25e170dd4e28f8ba7
2925121b1d9f10cd7
28bc41def53635154
2e6f5364587444c3a
2bb2bcceb5e0ff55a
225fdbf5bdbb099c7
2d0b5463f8b2fd33a
2cfe7acb7d8b743be
29b543c12db87ea22
24a872b45b9a53a9f
27a2c9ce0831aa194
21bfcffeb5bac6d54
263aad500d1d328e5
22daaa5a756f78e5f
2ac5b2340d1511c29
25849ddd5c6bbdfbf
2721d183b620ccc83
2e4285d399cd55c34
2c4454f972b6b5b36
29faf3749ef093498
2c9a5c13154d9ad6d
23473fe27aac6dd98
2f82da7ba1ac26ff1
2234fdeffe36bdb51
28bddad54069e3a74
217239b849a8e57a5
261a23d8a1fcf8a83
3eac1830cf2bf123b
2f3a5829c895ac5a7
2582d874770c56a42
29831110132424999
2e7b75b6597ed401d
2e50a970920a0b997
2f443b2282502e321
2fda364dec5e2effb
2f1573cedaba7c91d
269da75991ff6e03e
268f2ce38cfbf0ba4
2060584e210b79470
2e937f7a0e3227df0
292027a7f1da446df
20f9387908ae65a1a
255244ab9a0abcff5
2abc933094e024b76
2ebc6c37ddd92fcbb
213a2357ecfbb115c
281b8c578e2e93fc0
2deffe50605237b70
25f205240fefab053
2f6b2b79c83792274
2d4f9d80c5c01a46d
2791b5820dae0c561
2ed5c7d731d8c7eb9
25a053a59401e5b54
23444733ba79f78f9
23c28fe55a804097d
235d3b82e264b2444
2baee89de38d37ac9
27001ba7cfa481023
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
