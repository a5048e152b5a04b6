00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
32c0a85ff4e000c37
280805af190e74962
2ad962f453c2593af
2086dfd6f5eb0db23
2d54ef062da44add5
2a81600ae45c42cb0
243fdaf16c9723cfc
21a5928009bd9a213
299b99de94e46ac45
2560865bce9e2c168
22ccc1cd9c8145dee
2a1d27a319b030af4
2e40a07b8aa964c16
280c15f7d60990c25
23df704043041d618
2b089038b5f27b2a1
285b04a32c9d877d7
29af9aa274bb450b1
2b752c9dbccf6d329
2b5cff61e10a35b84
2dcec646fd1586876
29e81346cf725e6d0
27248845e5dfa488d
28e6840b294594b1f
27fd4dc239fcf7d51
269487a9169650a03
20b4ff3a190beedc8
28c10d41d43d2484f
2b7a1d1f39a6c38f8
2632d2a62a4c79920
275b027bab56c7020
2b2ba8748f659e25d
3a68c6f3e875fb8ec
28cb1cbe25f6735c6
20b62d67245c4c9de
27e0dc1bd394b5017
2ef51783759034ff7
2eb4cb41b63272e6f
277f1109fb65fab3d
200ca5ae1984f71c5
2b01f32105c1d6a13
2997423c45b8cb98b
217d74f8a82cd12f2
2fd0cc311b0df6590
2c337cf210ea8869c
2585bbfa990e68860
23f77723f5b92e53f
2ff02105061a9c228
2b7de81b267ac6c04
2cb519b3883b32c25
22d95bad7c219cbda
28ba5f06cc3750607
2a50285a2e2147fc7
2c64070ff646c811c
2b069cf370aba3d57
21576ebb5ac31d50a
2fc0094c43fd920ff
247a2c2ec7ee526c3
2ba1c9d496346f4be
2a1aa448c3da25d22
248305af07f6f14c1
2354dfb151f3efa52
21a559b143f2e037c
20cd9a322f5d789c8
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
374acb1fa6ffd4b51
2fa34e7ee40f059c0
2a881a3784c2e76f3
22d22eb639bb499d7
24a0edca3792dde13
2decd627a812416b5
2af5dab15520e6500
23ecafdb9b1bbdcd0
2e5c4efbc9c304ca1
285b7f179382f15ae
2d4b2edc3f7065877
28ccd31c5dcfa2056
2eb55c493eb433a28
2ae196247ad151d91
2f6adc1bb90fda544
239b9cb1f8f5ae219
29dd9e75e68520382
277b8c81859042078
2f8a47f4ad615922b
2d99d42d884ceff93
2f933fdc5cd5f7cfb
29c334f0263b88a8d
277096a874ed58f85
22e85ee3227433118
2e09dc59f63506ab3
222c7d8a65730a16c
2bde47eedc6451fbc
2ef5987f55ac46cb3
271a58fc3ad364ec2
22c4097d89194ff85
2c990586660eafbf9
2f7c62b6f3b9e81c6
3e3953908b73dc581
2e1da68b483a3c3f4
240d5b9ddb752fa2c
28aef26f9a5f96bcd
25ea9895447a574fb
2b772c0388bf71abf
2defb8997da61b55f
282d001de3afad598
25a95b96ca981fe34
2edea545abdb774e6
2e9f97729e9dd6386
25277971b7710d6ef
2fe6dc2b17bbbe33c
24eaf2e1b1f826679
269e895e8b143c906
2d53b98d1ba5fb147
2e8d978e977522465
2e2f37e947db747ac
2569ddbb3a9406b69
2ccbedd6f603998b5
2f3484eb26e4b868a
2d2f0f64c28f62f43
28f4d91b46fa0d99f
21482a3af271f0f15
2f53fd09ac4d3a272
2a90efb6ec333c360
25091bbf22bc70922
290fbcd629016183e
2683691b2886638e3
24956508c656ffd2d
24eb7f799af0dc6dc
2f3e5263edd4f14f1
3588ce8f06bc49f09
2cde34a42b74b8324
2ac29e30d2d1af7c8
2e6d3eb76859f4685
2d9572a8c5f2fd548
24c67c540c3d62ee0
21b1a46f23ad82410
23a8aa5351a472e7c
29df6a7e97df2c383
2d80a0b719150dda8
2a8e8038058d5e244
2be4936d18aebd4ec
2d3d6862ed8d91cee
27a090d30a82dc46f
2bf0f7a35e9a4d52d
23035fc8b139bb205
2cddde538b715c553
239a7566ebc0be04c
2594125e7e7ae3d96
2a4c673185d808fba
2912ee244538e5d08
20754c0c7bcf1794c
2a1b7626dd7719ba8
2510f38815c5d4cd4
2754c97292db8a07c
20816d0b9afbe8f83
2ab18159ad5c7dd0e
23b14e059c43d113b
2338223ae04e4453b
2c393f7c8beeee50a
27025f887218cd239
23a480510ce566a60
3fca8b7622d553e5f
2c560288ec0965900
25b7dae02118cfefb
2efdb54390cde21df
236f75f070124c6a7
2770ed41a7f59548c
28bdb99c459a52ede
2c13d281db8e8b4b9
2e96c75b25cff03be
2376859461e2c3adc
2ac950f019e2da30b
298464778c1fb91c6
2e965e2aacc3dd13e
2edf391c624ca12d8
20562ba3a201dc648
2966fe41a014b85ee
242486c134d17a016
2ebfb97571e8d9cb2
21aa8a0e7ed8b64be
27c7da446ecf13bc4
2474df752ae4ac14d
2ef7bd00eaf335554
2576a92e8ed89f2f7
2bb18331a9109d383
2b44f24d975481bde
2264d4ce4fd592da4
2912b50483fb5c977
20bf1ebe735ffc5c9
22be59ffde38d1382
2b8e1e2ebffeed1d5
21b1b31b0e7087c82
2b58d1baf84531813
349425c45ca1ed8bc
201dddf60983ceb9e
23769c91461e6643d
2c36ef9f026d897ad
2b8561fd1dfaed331
23e3476923bd3ad64
25fb3b183981a1865
2c710ee03a35dc4ce
2dc53e92b71e3cc39
2163ae2bdb28fa70a
2099edd98143b514f
2f2bc0aa61b81e283
22dac1a72f2b78b32
207f56caeb115d741
2117b9d6b655a0c66
2e8fa1f3b2c973735
2f38b2d6b53bd472c
20d3b58b65717c473
2c15b9513e1e5d7f8
2630052133eebed25
2cfcb25c20ce8a6a4
23a3b65b6c08ddf59
2c3e47b36a330382e
2e9db2688215b89a3
2359a926a20f6ebe2
276523ec0654371ae
216b72415ff80512a
2525d2d13a834a737
21e38d2650371285b
26af27265123565bb
2966b5b985d9d8775
2c9cea2100c6de2a0
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
395c3346db8359b2a
2560bf1131da867df
2d2069041bd5b896e
2e9f77c5de86c17e2
2422b20205914a728
28ffa04a1670dd883
23791c5251cf02648
2117f4dc9377e97df
2284ce65eb29d1b4c
23cf6ce351a49d9af
2c5a270ed06d56e84
2ad2c3223d049d870
20d3193f4e40b7e1d
2300113c3bdd1e24b
2eb160faac27edd03
27690b464797c7d1d
24c06fd99dafa1d53
2b771bf14392acd1f
26f359d90fb129aba
2ef823de3bf737681
2a6c2c1b1d692fd44
24fb3fd3b4f02defd
291898a8f6918fe28
216fe03c2d2321fcf
27574d76597be98b0
29574ff6311ac9de6
2c9384c5fa819d995
2ddd4c3087a0ac9f7
23c2150fb1f8d6c9b
241a2b046ddc02cc0
25bbcd390856a60e0
2fd275c8b87c11b47
36e7ffb07e6b99f6d
28ac16762c8ffa5f1
2290ec1c3d8af45bc
2e10bde8bf72baa16
2af3a17b02c3504ed
267cb5a0c1a22640a
2271e46a1e787d7da
22f9ffc01e90a9949
2aa44c5d93a99c8a1
27d661cd51413aa15
2c6257f5b235d0181
228c795eb3af95d1c
25c6bf9d8e493b3bb
28be6b4a89561eb88
2b2239b6d31b263a7
2a89c9d066ee198cf
2e5e84352f1548aa0
27172f8af9a3b15d5
29e932dfe84399c5e
29bb79625a3a1537e
2d9d6b7693af2c172
24806aa8e992c2c1a
239c0dd1ee1be139e
2fcb3a6fa3fe5ed74
239578b99211efe40
2a3620b1127e77002
23cfee67853d3d31e
28bfe622e6d4f9d22
2fa31467bc4c8a6be
24d499e74ade83326
264b61f1057a9f3cd
2c7c8138d2dda3f42
3f5d038ec5a7bc6e1
2b663972d4910ba47
2a98eb5864f957119
29ac0beadc2e53d8c
27060810fafa0bd70
2c9ce2b7dc3c88650
20dbe66a1d2310e09
2d1dd44b9627b7323
21a9cb37c8df4ddd4
2caa359d3d2b3ccf7
289b18c4463d2d43f
271fa0a1bf4b0814e
226880d54694b9209
227c88a39913c341e
26c84381a919859a2
22d4d5d07f94849ac
2da049eded2c45ed8
241019117f91564e9
26ebf5b874b0f72ae
2578e28548746ed67
263b3c95d95b05b61
29531883950f3f95c
264736779ed842320
232274a1f786ce0ea
282100e4ba0eac6f5
2f72d02967f552246
235f0996ab83d8097
231de7b9e73cf5d45
246bc9a57f2ed5146
29fefbffe044bfa7d
24e1b00d2b70c9643
2086eb47c5a19f052
3cb0f8b7c35c692d5
2db1c25422445ef27
211be2a2934bdae01
2d7792f15d01b241e
25a29f8f26f2d1b60
21e084d438b6a2d82
29833c3d9f304c7f8
28b82dc5fc052af40
2f5de5559664a0554
25939bf096de03e13
2706a2a7ae27593b5
2b45bd0211bbbbd0d
266d87649c86b22fa
2f622a874e25fdd93
26e342bf7c93cf56a
2b4488d01214185df
20ffdf97594a7c4b4
2ae55b7330a6b43ef
20dfead14fdbf22d9
2119a696ba3eb0ed3
26dbc62748539f3b0
27fb0efed574b9766
250d374e1801292fa
2e2cb630c8e65470a
28fca0c4e37d9d5f1
25bc6605e2f82024e
2cc385a4b6ebdb102
2294523ff1efd46ec
2d2c194258907d6ca
27f9b5236918f6145
27ee6d1ffc0952e06
2ad4a358783fd52ed
3fac2ac1c204f1099
2f1140cd68d559079
23551b8f239fdd4a9
221b17e16fa59124e
25a8116156d4affab
23b71267ceb28308f
2dbc7d8ce4629bfd7
20ead057b961b2c0a
227e409618883cc13
290ad056dcfb3e1df
28d95c887c0da38c2
2cdfb9d2043283dcb
2687c38d6e5ff71bc
2a82b58c6c97a9f2b
2066c60ea8b234594
2cc0091242b2a7fed
2dd3d9be6fdfeab9e
254b497ba87d5e587
242fc09d66c1774b0
2d2e488e034a47307
252c1f2e0f99a7c5f
2249014a1f9e0a5b9
20b65cf558092810c
2036ab93425defc39
25b862d74c262cd65
2c0f250022176aaeb
2ce2d0aec123bd862
2d02acac897515746
2d2cf8c246f430a22
2729dc119fc5ad174
2eafc78a91c9cae0f
21e7822e2077ece26
32c204d60ce518640
2970dda14c3815a55
2e214455429a8918a
2617a659f5c13d9ea
2537ad3db4edf6f6b
2f561c206f33b06fd
2d11e86d73ba3cf28
2d1b2368375b2e190
2dc8b3c22660b4e98
226182c0164aceba8
2d515eb467791d19a
227d386499289319a
270ccc878e630f492
23f51cadb77cf52c5
2d3a88b9bcb9678d5
2f37366a38540fb0f
216b7cfeaaef0a820
21a59ed75fcc10be9
20acd986daacf8d40
267983d63ad6bfc66
28d30148b16c54702
2109182a0b115446d
240975fd60e8e61ae
2a63745e324ca4090
2849e75281d31dc62
2656f0bdd1d8dfbb3
20b03e4a39feb57e2
2db5807caaf95e610
23f534cb5ecbc0f2b
2b66fe1e122b1a5ca
21bb49b8ab998078a
292ddb8db341cddfd
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3bd708c1525e24f09
2ffd11ec5709dd91e
2000a614c5e9912ed
2f6b7cce5bd01ca54
239fcf9b2fd07e78d
2700837e7446c0f81
2cbfe1c2eeb4ee950
263867c24b41741a7
2220d951c0ef4a73f
20e05b19f13e2da5b
24dcb560cbe4a000f
24d18a14f618f43aa
21d34248a551916de
2cc08d5e6e3b87720
25e8f9b1b36d6e693
28102dde952b67535
22e949d0da0528994
2a5e3af6d271a5714
2440ee52ea1161017
2f47310769ae75a93
24d537efd795c8d8e
26315d59e68cd44e6
2d3f357d957197434
254cea0e1ff30a75f
22360d6a71b5de55e
281cafa6d4e195c8a
2686cf22530e8d3f2
23d1be1c0b50f5786
22deffe84a5899f60
2b52deaa031a4e303
2fe36e1a322666e36
23ffaa040ee87138c
3fd7012a6503562ea
2647d8afebcb4f74d
222ead3708ab26973
22cf336c0fbf7fc98
268820dc5c8a992c6
29dfd2296c45bab97
259b2c2ecd15ca694
24317221aea60e7e1
21707a09d070804ca
2f38ba741601a01d0
25d4194208d9abb11
2b8e33e894c2e487b
2fefe335983db4bc0
2a8d80e1e6ede3e64
27ce5b9a8ca4efe23
24512c056b51fc6bc
29fa7b4a6ea0da35a
2741ed8fd98c3e2f2
2886297f9e15857ab
22f7732b9545eb32b
2285439e086506e70
2405811ba5a8b4936
271ce4f1491955ce1
24b02fa2b752e8f63
2b153edb2ea6a65c4
2aa5c4cce9958fc31
2f3bc84d0de8f8b8a
20b5e80daf6cbf54e
25a3fb317556faec4
270d071692a625bbd
278da1c001889f300
24fab505cbea89752
3d2d4b97d7a3233d2
2cea5bd850f11e343
2119fde0f14d7aef0
22ca6ebcc8f1858b8
229738376e1de93bc
2741cfa7517bc3a33
25064c85926fd8846
287d661a8cf71c842
2fe6db79a6d1a07f9
21e7f12aa134940ac
2102cf47c87a656c1
297137f94ced3956a
2b8bbe805ef5f5cbd
27f2ee6a46dfe2a03
26a72d29b99037e5e
257dfead84ae18e2b
2735e14e22438fd75
2e56c2fdd57a70bc0
2cfaa356042e2a8b9
21f35ae6f8b3f04a7
24e4842174bf355c2
2851a262f98c2f325
20ceb8d3b10d839cd
2cae6c7292139c6c2
27cb1c9e9e045c28c
28a4326ab7c743488
2e97d8f5bd408ad5d
2feff2b31ff7b78cd
29ae1b9f9a00ebb8b
2af0f5f9ea423b0ab
249aa9a6388f7aa80
28fc724ecbb4b94c6
3a64e3aa9660f3869
25e61831da07603a9
29927ff35601b260d
2c1fd0c05fcecad7b
2a1b8452c0e366a09
22e2da84bbc07d62a
27e20b69cf06ac7a8
224fb0aea1889d0a0
2e28f7c132e184070
23bb324bfe045f1e2
2febdc6ef258a8f00
2f3278225eb69eedd
2fcbecc720feedf23
291b6a08dde051120
22923a75dc74f9e63
2da18b69152fecdf2
2b8291a9b4f5b08b5
226759ac8b773faab
25fc503af0e0b354c
2063aaae5ade1e058
26ca1a38645f29827
2839a171880ed9ccd
258b947a4e9b2476e
231815708655e6040
2ed8682cc84c220a5
2d4f26c98bb1b03be
2188a2349f3d096b4
269fd73000082260d
2736c9b7ca4369166
2b757f54c22ce44b4
2aa740351bec98201
2402d3e271ee13ebd
39b61fdc15dc5df1f
25ad3fbb0dae641aa
227cfad8e1628d2a7
295a07b6d81a1a6f0
2d33457cdbebc7d82
2e8d6ef38e16784f5
2db339ffe7c2d87d1
2592a0b8afab58177
2a2e316ec335910f8
21640ed1fdeff1894
2c81044ec5dccc953
2341d73400aaf71f5
2bcf01ee3b55eff49
270bf7951328fd6c3
22fdde6e0a635c273
2905aff8230788ebd
29c2cec45056eeebc
23213efa502cc158f
2f256bbe24922dac1
23913d085830c12f3
2d047ccdccc042d6a
24cb1404f39f33885
24859bb7b6f548b4f
23399b8c2504e3472
2c39a995e84669355
2e4f4cd3ca9ce4b65
20be825bf47dc7750
2589938e04904e179
223922045ea9147d6
25625a5bbf81e0020
2e554e418a057b2dd
2903a08d79ee4bde7
3c8a0113e07efa947
20156219bc1447998
2dd6e6061abc2b3e2
2ecd3d9ce7006bedd
2ed4b744fbbc471a2
2df1c77dba332b3b9
2174a1c398cddb8d6
2865342b1862d8452
2888f345d5fb32564
20c1bf2f99acfda87
270ab58dfd29c5d55
21a31672ecd7eb919
2fd00590ca0f93499
22cc916db5c1880ab
28642138d531ae265
2e6c44d13b3554b08
2ad6449a81326d511
253867f993a33b3b7
2c1131d9862d60fbf
2ffa24d4ffadfe6cb
251493e12cdd7d0e1
24293012111a30331
200222cf7a0f37dbc
2c051b30d2dfb9b25
22eb9dbe272b384ba
20dc8cf92b21b423b
2fcc8f740cee66852
2e68e3228abf3129f
273e0e98a9591eb66
2efdab6fd92f2ab72
2f47016ca1237650c
2e43daea147352cdb
3cf41c5365d46e2c1
2e853551451aa8ffc
2d3277a98e77ce793
237c874338f473470
22f3e4b6c0eb16f19
22cf5d26d0cb18514
2ec296918ff1e6aff
2512e380b070d9c40
28a8931d428c08cbd
2f62a17321461e30d
2f019acc7d1235831
242b8d2a32ce12e7c
2524bbfdba4edc472
2644606a2e3ec19c6
242f2eadf1aaae988
27ee936773c1399b7
25a79c1ddde671007
2bcf17b62c9e81c18
24244ef4c77514b0c
2839d3524803b19f1
241fa692d00d5d90a
2740ad517d0715b4d
29d54ee88bceda662
20acdef0be46eb5f2
2b9f58fca9ca19ec8
245405107190154c8
2847c148c934ce4e0
2e265bbfb94b7f4f0
2512e2ea7c89bc670
2eb099129eb112de6
2955777b215ba5fb9
20c835070267725f8
30f7ef8fd5885ebff
2d76f8c27c9323c55
26e8cc80320cc0cbc
225a6b969666f8b3a
2da34eea64250cd06
2c8ca23e355f176fa
209abb935d8a5ed1c
2f68d2f98dcefbcab
251956f61dfe94a74
25ecec42d9f14ad36
2e0512ad5773499d3
2275311aa85247b1b
2f40ba7673f1962a0
246b164e4a79309f4
2e10e9f7cd1b832bf
2f5855215d608a983
2162455bf8d452092
2e2797c8cbb929c77
2c40e1639e55e04f9
2cf48ca4adb21cad8
278a2e68eac47a5db
201e98b9d1c5278a4
24bef083a08ea7a54
2ab206954deb20c57
2f6d0c3f878ca263d
24516f098d611e775
2fe727422ff5b488f
2268d73ce0a09ce8e
2d2a94068e2db83ac
2ac6a0f086bff52aa
20cf10a4058517370
2396eae9cd94ee0a0
32b7e0a939a944afe
2026f3052cb9bca56
21dd192a29ac36e37
2c2cee1f85d5be6ff
259630c2f3ee06247
2ea0e153880f9b72f
2f00fd7a31087bcc6
2f82364d61c745ef6
2b2711991bad07973
23bf86b1f9bc704d3
22019abca2385ac3b
23d13f9e10f5f41c5
243a70eb439abba98
2f0496a9d0baa9ab0
2ae22ea4554ea32f0
2771f517f1b6eb717
2937fbcc5c1678e05
2de69eae5b0f40985
2c08b32a79f0172e9
20787648e87de2a9a
27a82d9acf3f33303
2a2f84440968c5e02
2d831262b7b858b40
2af7c905411cac9e1
2f29d9d3734bbc007
23fd64ad0d41f2671
2e8d8ece31805f6aa
23fca26a005895bb7
2463be92a74556b9e
291031222d07c8bba
24fd9fa2e5eb872d2
2ffc91a7dd1e093e0
30f648c5a4c167b0b
24ddf6513209e0124
280c96a9d57caecd8
2c4fb0e6c6290d590
29edad4e4fed15def
27eab703b3d5aceb5
24ed5a76590b48bbd
200b8e18797b9ccc9
281f0a6ec3afc2461
24dd93d002f488d6b
25e6f56c5d7204983
2a210b8e94c6f875c
2308fb6d1e9a31c59
2b552a7be96f767c6
2e9c22e05159d45e5
2abe3fc4e6aad3fdd
23b96182656d698b4
2356c954f8739d16f
2a0e3099b912b0345
27a0372014e1bfd7e
2bcb8f757ced54e26
2d37287b430db2009
2e227cf9d41ececd0
21ff6d0f8b1ec5110
213e6b2a271779985
2b830a241ab31181a
2d42dc11c42778a56
217fa435707fa6eac
23e9ac4308a65be8d
28031891c5007a3e9
2131039d687be856b
258622ce77ec7b30a
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
