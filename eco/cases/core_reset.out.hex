00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
30e4bd00558bc15e5
26976b8cc3a883919
23485b84b032c273f
289b1c9efee4aae02
2a8cb25ba529010a6
2ccd5e210002d93dc
2e625bc4535b00495
29c10f26984990a81
2fa42fe7cc34850e4
28b88d13d4f18c672
29605b44f22b0892f
21b00bb7312098462
2079a2474df5c9465
28391804d4eb832d5
20cabb19545da2336
29d03a63afbdd5d0b
2fd64b9e5bd0edb5a
274cee17cc4e24fb0
2025c06c9bc1a6364
2bf3da1800a44a6b9
249e39b97c884ca50
20e9f77cdfd290bac
2dd5b1c98fc9f1fb2
293750bf81770aa4e
262c162349df2695e
2c6060105e715f6fb
27338b17bcc6d2ab9
2ffee3e9d60ac3dbd
253050dde5ad65836
27e820da067488f87
2c6c07a30865feb12
2fed3f0f56923afc9
390e15629a3c1d33a
2a79a17baa515eb29
2b12a1d57b7fd03cf
2f625fb8175eefafe
24167ae4cf27e888e
2dc3fcc508c5060f0
26d44628485703afe
2ca5d8c91ff5aa866
230c73ec6d5b0730f
2a2248852978f8255
2e6eca7ae8732e003
2e515e7b1fea59cb1
233f2d2dd61779952
24ffd108d2a4d8edb
27da890855c3aff27
22124593614b33852
2d5b5a94ed6ead107
216cf80eaf61ec4d5
280c3a8b115f475bd
21f4ac11f0ff306dc
2edb8aa4a7bac4fde
263d3aad1c0b10538
25e05ea8390b94b0e
291741ef424a11772
208c4a0a8e71a3fe3
208648a2f644a4d1a
27cb47b370b720af2
2f0a5f2977520e096
2d06e352771b5daf4
24095287c1444dbb8
20cd5912560b144d0
23e226bc83fac3680
3fc5b7764506bc6d2
207623ba96851f6cf
20059ac402c14e12f
26525bb0263618c60
29b580551c25d53a1
27b2df59638ea6e8a
29f7589649037519f
2d8234fae105904ba
21a1a3e477dd56e1e
2426aec50a63ace72
27641e6935bf6ed0e
24e5b1b2202dc7ffa
2f6ac5a7c45fa0d96
2cf42cae1891a2158
27f2c44aba1548de7
25fe826d22155a517
22a234f0f428d099a
251a6c3c315c59068
21ed23d61be48ee56
2ddb6b22d2ea8bdea
2c38fb1eff2ee5280
221cd0872de07e035
2f4e7ffcd474395be
2e4ca80dac7901c4f
2fbbff9df0d6c26c7
2c98cf7ba8616758f
261e20294c480c6cc
2789352ee88c56496
22dd3e7ad24bebdf7
2cb3cc58ab574c3dd
25a3d6e68a2856cfa
2dee88a474183542c
37b5ea978246b2962
2b9372fdcd8a9e672
288ff254607a9b352
2ec7e03c5bec2bca8
2672baaeb2ed5d4d6
2302c8366cadde53a
2504f6066c0ba7739
2972930b440bd6482
26b7a98c15b374e91
206041d1d310eb3e5
201406912a32fc02d
2fc4f7a0cccb2aa6d
20382208076974eae
2db2ad2cff51e5f73
2abd51fb1d5431efb
2b6fc24ced698cf99
20f1047522c50385a
2bb49bc56ee7acd99
26440baea701fdaf0
21237212b22272fe9
23b22fa3fc533c2fa
276a2291c7a337349
20d167de4bca7393c
2c9de5841e0786b7f
216ee830b7f7bc93f
237df185f193eedf2
2d62e112849e1da38
23e1a95e2314fa740
2727d1685f0af8a56
2cf4ff9312b54c7b2
2dde248aad1244f15
2abc385afd281baf2
392402957a00a7448
29349aa2f66a74ae9
240364f4409c89604
2873ca7705ddf5a0b
28ff00fe434af3838
2b78a9bf115487e7e
2532ab37aa3098033
2b64da572314ad374
2723cb117751f4e6b
2991e312830eb1ea2
28be0b459763e5ca7
23bf45778ed0ddaf4
289d29084873ced70
207265c1783a11fc0
2dd64a26bde462e04
2f86a525216eba5a6
2587524326e4ce0e5
2d68a11bbab604734
2f6e3dae38bd52302
2c3dfed2976ec93a0
28d86886e7e5adad1
25b193e170e45867c
2109ead87b2530c39
2c3ca31c6b79e4186
2a7d193ce090fde86
291e4b89dcc2292b9
2f51bf5296297e22a
251f4d182858b3a85
24ea8325eb4854728
2e1a3fddde5508576
2448e0808a4b08511
2dc3b40916907a7d6
36865c87183f20e39
2775e5bdd7680e9af
25cfd8f86daf2bc74
2a2ca61716b82f13c
226998a352712eb26
2d1bf647b4c18d170
2b663a0cb4d3540dd
2fb7ac10832b4af0d
2e280cec4106c4225
2718f3bc308db2f38
2f7d4f6a1d84d0446
2509dca09d63d7a9c
22047057d73907617
24dce19dcf2cd3010
241354399a5d16e6c
2cb320b721c2e2a7e
25138f4022423ee56
29a0274f4180d9f26
2273b0d0fb6cefd37
2f01d7cb2abab834d
29fe7fa8c042827ec
24e8056af35f3b498
2ace39316e3208fda
2c91d538ea949c23a
2604b97e13176a5a8
20118379ed212a01d
2de52f67800c492e8
23a4ad2822bc9b8bc
2ff98cd4a12a0d0b1
21d80cb3b31602df1
2f7fad740355daad3
2970db0a6cab9e7be
3b3662082629c7b86
21fe44512b323abb6
2ddd1999abccba04e
293b8044fc9d8903a
2f5936a69fcdef3ad
29b66d64280f2f5fe
2613086c1f91dedce
2e3b828e8f0fbd492
2a07b84ed817b5df0
2fb464a3417252a45
2377f46964a2e777f
2c499249f7d154634
2e933967e8feac2bf
20dc708a28eb225f3
23ccd536be9cd22fe
284e60c51f6a9f10b
2581732ca0327e9bc
270a517c7b3c1b969
2139e2d12180f0b9d
24fb65624ae2566bf
2b46a6018eb90fb33
2bd76db852a38f33f
2801e4fa174c41275
2e4d9beb368154646
26130e242fa1e4284
28601d40cb2933291
2f96150f6d15611bd
23d0af3af6f157f16
22a6eacc56a295f3b
2bc33140d838f9aea
2f490f19afe530d76
2810c42a443bbb5b2
3c381abdf0253e598
2d5f148ffff13ae58
2828c24d3d57745c1
200730939d923d230
2d5da8b99e53bce57
2500995ab9d532dfc
22381a2a28a3ad259
28059412afd501816
2bd69497fc2596fc5
243889a6e5bab7652
2b603bbd62143bcb9
250ca0b04a754a8e5
29bd40f95b8026995
2c9faf32990dd3887
267ee22fc5e5d4ad5
2a555324f635284c0
23855ee4a2ba4055f
2ea9126fbe5fa1d67
29f46bf97c50846d7
2a89c8c9f78707032
20235fa71b7a76427
23c026afbe19763bd
2cb3faab36964f49a
2c9f059362dd53e09
2e3672244da85714e
2e3d982dee1e88482
2374596bf777f7341
24947df899826cae8
205c6f42e82d11fd9
2157e7f84dbf78d37
2f5de230bab49df1a
29ced3cdc97a1fb0b
328b66233afca9152
26e3f2af7918fa318
246bb394c8cbc49a3
24c3249629ef9ec22
2477466fab29ae8ef
22f65eb132a888b30
25c0eff14390b8402
2c533df87847f5e72
2ac35ed044064e4ac
2d0766c2223bd31ea
2a235557030f9400f
2bd1256a97f2881c5
28096d2fa320788a1
25743481a04e8b55b
2d6c7bc30dec3aaa4
2bfe1091809808ffe
23f3c29249b22376a
209aeb6bc56a6f645
2f5960df4a1f74a86
2dbb13e4dbdb864e4
2a24e44a3ab799ca8
2ead4fde75600def0
27c268dc426983907
28d74884cc39e2a91
294d651bbddd4efdc
245f5953d57f53d99
2babaeca768a6c34d
218dd7d1af9c88697
2847d06be3e772dd4
27bc1431f0edea765
2b3aed0ba6a6cae10
25ad8e6c20d4d30cd
313f58fcf987f3694
2b82843f391d58d21
2ab6217b1126d1451
207f0b56df358bb26
25fd917e0a2772aed
27a04c8a8a05f14fe
2f78a0ef960a8a9a3
283dbb24f76994177
2812aaf7351483db4
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
34306f6c799a7e717
22582f42fa0a71563
21ce687926306e8b5
25fa3e3faa11942ef
2afc46beb14820e79
20fbb39b75bc810f8
2437ecc7e1bca464d
2654aca433dc065fc
200a14f677454cff1
244c96284251d693c
2bdefe69a64bb009d
2cc50a3f8a242eb1c
2804f71d8a6b0f29b
2f26372084107a6ba
2a87d0ec550908d30
256b908e16d0947e9
278f7c59182ca1c64
2f79c409c7699ecfe
2317e49a108412c6f
2a8e9ceaba9531f84
2c5e22cab3b2246d1
27bd8f73b44ac28f5
24c38035664429132
2573c1c8d2c2d2b32
222bd0bda134b6e9c
203eff72e427059d5
2f1c00be847e4af70
28543ea86b5bd681a
23f5f448a1cf6b737
2ab8db16de141da47
290251d9164167ae3
2c11c3f14cf10da0d
37ba616305aed5943
2da2fd3c7334c87c9
25bb257a0e90b7c29
26e2b08c9dab7170b
2fdb6bad3aed2654f
269f340de2fb9cc5f
2f8b22f45e09e4806
2ffdde5cdbbccbf64
2dee0c79092588a80
2668f85cd66fcfaa8
21ad01475dce5cd26
222f56542ab2a29e6
28c1e2e232b0af922
274f1e435e5921d88
242ea858b6075f186
268507aeda0f5e8d2
24a38b6c820fea362
2cb58f63ccce37fa4
2e8e00166a8e96ada
2f542207a9aa5e44b
2f7e8e3f5b462908e
2cc1af38c9c8fe297
27e0215b47af33e9a
2d0482052ab480359
2f67fbc48abdf49ff
223537473329c50a1
26ca41c54e544b4d0
2ff150e8e773d2f77
21cf4dfb5edcd4c17
20147c1c3f8d26f07
2ff5652d235cd53fe
2287f4215bf8cdc8b
381543b5b95e24693
29ac84c917ef92abb
2d75cd7f8c9e5b53e
2300b1ed655601a07
217c9a551bdd10388
2172dc77abca3b63a
26e73fae6c695a694
25d7c1ff597d3653c
2acfd495482f673e9
277bd2f384c0f77b9
227a0d4739806943e
2ee1c8d526d22057e
2c66643dcddeb293a
281e2074a23d78f5c
228b9ae13e805509d
2c9d6845a00a990b3
25b94a84784cd5107
29e324566255c3658
2b14a84abd0fbb931
2daa556841f7545b0
27cffb0c26eb2838c
23f07a471d217c532
2bde99bd74831c6a8
261e9bdf389fb689b
23f2a13dce5a558ea
2ac68eadd2d9b5b8a
246d5798319cf1897
2d3265747540f7ef3
2f299097253892bef
2aa4aa9ac4f8de01f
27513e7eca19e9afb
25cd7c210fff028bd
3f0ebbb35bcbbbea7
230110e1b492136b6
2df4559e8103b5a67
2f3bff31b558b844a
2a38bf505210f4eb1
25ec674b4452ee41e
20a1ed72fced9c1e6
2fa984ad745292775
2c4e49daa38e8a933
2fb780d13189b9560
2f9c6d4275a51a8cd
2005896dfd0a7e84e
2aaa182d81877f411
274205c811000e40d
2511de5e1a9940f2d
26a3d40cedaee2011
2146e71303cb38572
2ad7106c004222782
2cb76d125eddbc209
27c075e3c0ea91d9a
2562f9d31359dd4e4
2f81f9225d51d38b1
2b7a680f81f7c4261
2b59e2445f6b3cfdd
2e5c7ab0a20f7bad2
2b108c2e81a055de0
20467bc6ac1ee62b6
2d0ab0b56f7687ec5
205ea664666c2c779
2154a7e230c97a468
2823c73319e633904
21f2d0839012bb6ac
3fba627629d08a3df
2c6046604639afc2e
28933b493b2d31d81
22fe2c3d71d07f044
2f8cc852aecdf97ac
20658d5360374cda2
27e55123f29377180
25f4f80a3d4f5f896
2efe5b342441fad41
213a2a57f5fa99ca3
2a46b07d0b0ba4e71
21698a3c434e31dc5
2390b1deaa1a11cfd
27cea10b2943b2c61
2faebf58391006c2e
25fedc346151cd688
25a11a4dafc7bb87e
2e8cc03e2dd63c66d
2026a15d0ef0cad76
2526c3aba8d5a8bca
225deea189a339b6e
2d3349259750f7212
28bfebaac518ca7cf
2b5c09b20d411b415
21deb2baad76272ae
2d1ee96eb1765215b
2a5b9148d6a1f3145
224fc8ce264220380
247d3524c578b41a1
27ae54e5364b5af28
2ef558eed06cf8e7e
2d913b93bb827494f
30e1e0ba6b796c729
2c41c52497f526ea7
226874d27787579ed
2025d8c72de9faaf9
268d861cdcc7ba07b
2a7260ef1fd5d50f5
26ed373f7b17f994e
2437de35d8ecf6fbf
26fd99deab6934f9d
2ca763f20244c5f6c
2bd34d8f2bf1664d7
2af328672d4235052
25d8e23de3f000b40
252b6dad759600429
225a2a646312fdfac
2c512142c6bcac2aa
2af895fbc86305cfc
226d2a050ded9553c
21d9110bd013e6c9e
2342c5f6362493380
27b90a5b92ef5c113
29c6ff95a25c94fad
2a491c735223b7dda
21486e623d698474f
26ff11267d6a0988e
28f44ced347a9adc0
2011c2ca77f6ca13c
2120c216de8244a33
22348aa152b3da8a0
2b866cc689c75f49a
2b0bbfaaaaf8a5bff
26325692f2346632d
36f047f209a66b8c0
240afc00f34e60e9d
2c78aff244aa5f64a
2fa73aaee3f3adbb9
2d8758610618544c1
25a5c25cb93c5356f
257aa00357177825f
23ef397688d670032
2225cb24fc377b7df
2489170f9bec5373d
218e2a999ddf76485
22c6605a28d82df53
2ef65a52767f72b41
245fc5e28c5a79890
281bc5099bcdb666e
2ec33a8ab579e7de4
28943a06a99e9b592
24f24854128931dc7
2024149bd0de77f17
27cbd49ec837f3207
25a2ba29912acdcf1
299035077e486325e
26a4600801c74b69f
238dfa84c3dc69e07
2d77fec22746f50be
269c8b216b7fb4b9e
2c4674808f743ef62
251171aea9430a748
24b3ae2b4857bd74b
2ff04192c6ecb3995
2fe039b0c230016bd
2b5fdfdb2492818a2
3880ae4240de7ba6f
2b33823dc2c605cb1
236f08e1473b63a62
217ccd138e8198a09
27d4feaf0fc95ed98
26e163e14e8c209ae
2f3275263d2bdcf3e
283ebf6ed8a1dac73
27375cd8245b0bd2a
2ec4780494c3e94ff
2fd7b2f48f5508be5
2e4ba07cc434a09dd
2bf77fcd13893941e
2d623995b8e57da08
2d2f58d9f54f54111
27a3a4e812a4e2b4e
20725fde93d0fdf5f
2b2770335671bf904
2934c6735ca5b57c8
2f86c786cca2cb948
2d212a679b6db6f73
21735576c9f6850ec
26f97dec22ea7c054
2363591cc0d80945b
25076e2c99789c376
299050557259a9ab4
2fc480561baa51af4
230c3fb1b5151bc60
27750bf5930e7d315
213a6f0d07a6fed7b
24360e380e3992ded
2d2da6aea10354f82
38b36314d59908713
2f235e9ed69b70dae
2f26f9aa1c69dfd8a
27d038e1088c9f3dc
2b8421c7fd15bd618
2e7aa3e13ccfc0779
25ea62e61d2d0ab40
203d73d33a5be0f49
255e117702e7f9b69
203b514cc0a425a8a
2ad38e547b83ec96f
231a9451eed0dec9e
21a1d39e9056ba4a3
2ae1660acae7de5e9
2b2a3dac0105f27b6
27261346712701574
2dc15131d524497fb
2f7782907ac507e39
26433364d5da1a5f2
2d340b81a63695c1c
25a4d3fe05884ef45
210d1bdcc3c3d5a2d
2b13bdc685bd1e1b0
2eb8ff6c6dd5ccb25
281d0126fbb09fcde
28c0f577bcaba067c
2604895663d95e7db
2375b9213f1053678
2707a847dddcf046f
20f7ced09afc12953
278d80bdddcd07be9
22f5b7d7f8d096c19
3c70ead0a2c52a485
2a916dab1aa586c7c
26b4646eac0a3c8eb
28945fa150ae14ecf
259babd457aa79d04
27e901bfed8b932b9
2ca36a1a67d424137
22143b3594411aa9a
22885502a19bf1f99
2964285d4403e2f44
2724c721c392bc0f3
21137ed01a16c2803
2e7141c9e2c42d008
23c8a57e3eb3dc511
2b3734a0c6a4f2bfb
2d5265fef921d9862
2572eacd7a9f6c45e
20613c48f247a89ec
2fbd7da519d9390a2
22ece5e3d211ea931
296d44782018d2686
2d9e7117dcd61d042
27716bdf0e5697dee
299b12aace0caaf02
24071281d06786caa
2e92f60a0cff844c8
258ec7eea147a221a
269cc64b54808b50d
25db1b913da79b9fa
2e04c063eaec4b74c
2ddfb5788c941c8fc
217f0befc8419ab46
3abd71f7e77a7b17e
2d5bb416229a12531
2cc3a042bef2e8001
2229c57ca83587275
21138e80bc4017544
2585fb0a604e8f18a
2e2e7401aca406368
2d630713ade79a1ff
2f1be81a599276dc6
213134dc3715f2844
2f07367dbdab02027
2a69bde1eade00c25
20d197c6dc3e442a8
2711b91d0801ce63c
212fdff15620ab4d0
26f3afe3b9c32a3cc
2f8e4bc667edf02a9
2b4c7b02b6ef0f01e
26ca1a3f331d6ac9f
2888c2fefb33b8c47
252d4707136558b9e
2074769f669800e62
2c4d78203e0d5e61b
2fa235a5f8baa5bc9
2edf969a785ea7694
231f66309731907f9
2420bb360ddb3e3be
2e7cb4a329683a40c
2ef0a9b71e9ea596e
2481330d121c8aebb
2e4cc7de4d26942bb
2d601e01d270a1cce
38b50ca7bc66b354c
218239202c0883fec
29303891473e22edd
21e5ad035d943d3b1
2d5c34084684bc18a
22298b0043ffee38b
2ed80682d2193bc41
2d16c1afe85ed6f3a
269762c6ce9ea7d5c
21dde4b6ad84764a9
2590f990db449dbe9
24f49d3cec16b01ee
2bbdd0d9aff401ead
210b514e4e55e1a83
291a9878f1ce62f6e
27751257dfa1d80b5
2d9fff3ea670daaf9
2204fe698f1243915
29a2da4544ed6a38e
2cc4936fe1aed918a
23266c12e578c2acc
20788268cb10367fe
243020db051b58408
2d9cc483f7efdfa00
262cbc512e56f4e1c
2ca20fbfa96203dac
2283af63232b77676
2400a7db148c88c29
2a925b096d22bf353
292ccffc137020f80
27d7540bcc84bfe00
2b57a013768840dcc
326087f764f109f10
27e7e654f23a7fd40
23d1438170d1cc13b
2dad5b74b31ae3191
24a95483eab2679e3
2a2bcd3d4f9c16425
2a4e0795b882ef236
25f23b75afe099b19
22610bad32804785f
2e91efc8c917b880a
2832d78501bb378db
2cafad8ece2474419
237d3b2d6fb9568ae
20fc742a4f0669c6a
2928792f1b458eb5a
2ee13e33d75b70b42
26ffe10d8dd1df43e
2c1c42c4957a65c17
228f58127521b3890
2e20ac3bef8066008
277be092d1aa06530
246b9453502eddc44
2b75d4aa176302ef3
2d5feb84d5b2b0dff
24bead3d001f13202
2646805b0c3b14ac3
28f12b48af0b22cba
2e7e4caab57df7cb2
2715417a7b3cda002
2572ef9e61d0d0a3c
23f7b8392f64ec7c5
2396bd681a820ac83
3b2f908684b0e621b
2e989f2bdd75a9e59
27b57b89d6d3a42e9
251a192e283d19526
2a280b4f0197efc9c
2315078f3a8bbccf1
223bec8a52f852cce
2d21484860d875ca6
2c4af65d577e1ad18
20128c7f2aaf3ddd2
2fb3c1d291752342f
2ab436a3c67a5b7d7
2f042b925270b9042
238aa1b5df1c5ebe0
279ae92a7c85c6e81
24e26a2b2b378aefe
2093bbc3f7d03df52
28cb1bd3be45abc7d
23155634b64955bfa
20d29236e160fb79c
27093cd2368501d2f
2ecdd788ce50642a2
26a73d58caad44fc6
2ac683de4109218d3
2d6a334e45401fe7f
22ace7f6cfa757434
23ae27d2064ebf95d
2b03a06d148c22f23
2ffaaf68349b4242d
2425ba53d78c6093e
2113c6ee115cb942a
24ead9f3c41d4c3ce
333f43fd9834d1bb5
2d39b61cc9fc4f6e8
2eb1d6419579c6518
275dd8e9053a15977
293f95103691bb748
276ac72ce332bbc31
2ce571ff0a38830b3
22b41aeed35194ad1
28bb6de142f9a3f2f
23c1062f036901d5d
2cf369dd5af30f651
23c5461328b322865
2ca8a7ef4f50d84f2
2aa14d2d5b7df5ebb
2136ac2908a9d3f94
23f6296eb7c868578
2de4d6557e0c9420c
246c062cb0b2fb837
26dab39cc9c31c45a
21d199bb823a181d7
24cfbf1c1a3460851
25fc68455cfbc24a1
21a3408da6eda3dbf
2b6a0032300191eb0
2da843c10260d3c9a
23292d5fc03fc140a
29cf9fa2cd57778be
27144f466efeed64a
2b9345d29191df814
2ed47faa515e9c75c
2ce1d425867e16d3d
22913234d6ee04ba2
3a21280c0ddf782df
29b16df410215962f
2ace1c84916ed01f9
25c7c2a26f41a5bc0
24e81b94968478fd0
269169be2c7d6af4e
287512262cb668139
23910305c37760feb
28ed1174ec39b823b
2613d6db8522858c3
21b42cebddd3f2507
28f866eaddbd97389
2026bc86e75cdc9a1
22aa1871711375d1f
2511b26998ee48f25
20fb2f2775370395b
237a51bf8f56f7ad8
2f6629f36179e7794
272462cac54f96639
22f19ceec54e147d2
276525c249eaf8e03
2073da89ca63929dd
2e750fe3686719105
2024bb7d49d660502
283cbec3bf44a5f45
21e3da5079975ba27
22c9421c30a1ee733
231be5d25bb4dfcb4
2c998abb124c71764
2b6e3c8e4a6901db3
2400d59056a33ebb5
27f606c6aef4145b2
3d3795afe3aa9041f
2588c73de5ce25700
2c2812987080916b4
254f8ec28d16f03e8
291c4368d6e07a60d
26317f62dd1de5993
231ecc06d8cdbeec5
21cdd88e899042c77
23f8257e494a70aab
2d0964348fef61d15
2a6b2b67fd25eed22
2d00ecf22f4880ce9
2c8430622162db9c6
2a691be910f4e2ab8
29490f82111fb0684
2b8aebb2146f5146d
24d9bea17fd4b22a0
26ac74de45c2db357
21563fef5391ed209
253f443850850f9ce
284656e98ef3ff838
26a856754e9b38abb
2901dffaca22026ce
2ab622e88803a8dd4
26608d898d542df09
23554296de5137232
2ad19f0a6f846433b
2559508442d69da47
276af13d1fe5a0fa1
2dbbb70a4462fd082
272c6051efca6fc84
265b59abc016262a8
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
