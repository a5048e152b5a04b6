00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
374d64e2f1f118b11
2b729a45264baf0af
26c4c61d8c2e1b261
2b6856d2f445807ff
2605a7be10846b8fd
2ef957b61456a0126
2ea0db4e5dedcf724
22225b4cfe188373d
2f5a1ed042f20fe4e
21594027a33999eaa
2e872b25c8438ca6a
2e8ad3a3f7edff46e
2c8e30f489b942cae
23aa897b2e66e2385
2f23e92d4c8bb436e
24a6c192d7b41d188
23cacf0c91d61ff46
2b1abae8d01fb8cd6
25ff8492c51994791
2e4ed163001ded335
224e900ad854265fb
29d37fe38a006584a
2b47b6da440246adc
2aaadf72c99ad17b3
2f70402c46318606b
2e5eff16137d88986
28fe40a90df9d7484
2ae48eef049874d71
2d0fdac8618ad4002
28327e649c1403345
2435a9c9caf677b0d
20f649c980d19be8a
351c2befe2dca6fa2
2dd3fd23f9bf7e8f8
2f5ae39b43ff59d77
26422e5535e40b2a4
28940507f0f0b6214
2dc423bb81f635712
2c90aa672758bae7f
257aba80f66a329fb
2e369fc2f770d64a4
290a9cac33694e655
2123811639fae1f29
2b6e5f85549064fc9
2971ea0e0a284eb6a
2c39618d5d4fd2e6b
2f5d03aced6ec3bbc
2a147ed2305057c13
27e35cf168a99175b
20a3d7c844599ea9e
2dba1115172bb61db
2f59efc814386566b
2bfc9d3c455bf9777
2f9ec3c38847bfdec
22f1496bcafc4e326
20e01246d201dbb1f
2c75da0fc05d16621
2b23a7a79bb1bb0be
2c7c4a83d3b1c4285
2f7110c7e4f5baf05
2dc485337b2d37ad6
24104f32bb83c16d0
279a46c5270dbaa33
2ee1921457dbca713
3667f23d10dc2f02f
29011a52a6476545e
26cd65b08acc6a88e
27ceb11c8bb537c84
2c001556b2f059755
247bacd03b0e34b8f
268b2005e2105f252
2a70ded811580362b
226c56cd07cb44346
2520a8f62e44a46b2
21adfaee68de4eab8
28b8ad3ba05169239
2959f06c19b990461
2825ec47a90e8dcc1
27ba851a88045b889
28682c1f7de01547f
2940d24743300aa24
25268a4767fbcdcf1
2b8953218619d694c
29df4be01eb0b0916
24523a4e12005baed
2618379e53dce467a
20ddcbaa857565869
2394508f32a4f456e
24115aec4fc4f9f5a
23bb0efe886777bb9
2f03cd1260392ce9d
27022df6e3df4619e
2919420871db672e7
2a4e22a9d37140e2d
24cfb436e30e83a8b
2a95dbaa6b859d0f8
302c60dd70a581944
25ed0488f34404aad
2b5732a1f0f21c774
2b5377adef0d95409
29ccd56c55c7f94db
2c9a8bacd20d2d4df
24d490e270e93f453
28a50b7ffc9d4d8b6
2825904d4d4d5b7a2
26b58ded1c471c31f
2f11d15e8e9b09570
2b0a28ac750b79895
21141ab8b332d078b
25b7b78564d5a7466
2c6e3139d1dc2f60e
21035e3ff2ea767a6
256c4bf36705f7519
216ee25970ada1dec
22a777d4d73d0c8c4
21ec5f6dcf1c6272f
2cc599a3a4d8c9338
23bc107b7559063c6
24147ace243d62568
281b6b3dde9a025fd
201c48c9f873940ea
2736cee25c7fb3402
219f54d422b8bbb99
2c756758bf98f5fc9
266f6fcc1d268b99d
263156641bea5db59
204753ff8a6a33c5d
2c64a089bec87ddde
37b2b454a3243e6fd
232cbfd59bd82787b
2d1aed99a835aa5fa
2128caab31f62c8f9
2b459556406f6798c
26be55312581ae260
2100440e2b2405744
2a14f43569c666ac0
25ed336c4345fda28
2cad2cacc09e13e5c
27f322f2ecc44d1fa
28180ad1d64797f6c
23b742439e4ad83de
2a043abc965ec4a07
2f726e4c89cbb4d25
2b1aef7f8b2bce9d2
29c85f81b04c52b03
239f4a38c6c8b740f
2d4f416632a88c52b
24aa222739ec8aa05
2dead2c930537531b
258e6b04a316a5e91
2d7c22da99e8c69d7
2d4ecfa72d70fd478
2f7476ce27851f477
283ea1de13d88a0ca
2788ca59c739f3b58
2cb7716214850f1f8
2e3357775b6799b3f
260960326a8368faa
2a53d5fd6970e3ed7
22da17e1c4b2aa77b
37c9af26363737fb0
2abdc7dee9c00d35c
29e2da725d5560abc
29c166ed6e2b1f565
2bc0c28af7aec67d6
27a9369f7a8992742
20b13ec24d5eec220
288816cb5452e28be
2758fd095b6bf6b9a
2267f9529c461a46b
2d1a331401f2860f7
20dda5bb16bfc9e57
2d1651cbe0a7a2577
282ac0b75d2b52b28
22e82769b55186fd3
25b69af20880cde16
247505f4d6d073aaf
22df3d6f3c9efb5b2
2a7d36e0a6b4ddc2b
2fd778188d88024c0
28f949493163b6f6e
2bf5126a83a54c39e
2a073a67e55697c30
2267aba2c0b53e646
27f5419393017034f
22ca46d969ebb5690
2146993161ab0a129
2cf7465b77ca4ebea
242ecf896d5a61d82
2ab68b9c9d8d39eb6
2ed575ae7fd2d432f
2367839657ce32a31
35eb5bd722a55ab94
2acaf49703a51205d
262b9f83ecd853e9c
21d9f53c20f6da89b
2580948712db58200
2337bfed7554c7183
2643d791d7f47c399
24536d64a85efbff4
2552f91fb472adff0
29f7ec8d1ddf6de46
221ae56499140f7c5
2264feb1f04ea86ec
2dc841d6702989b6d
2dac1508b70a21882
23dbe27ba4c9aa73c
25deb77e1d18081e1
276ca6385af61cf40
205257c825ddbcad4
29b26050f126dda3c
2e82c5e57663b36fe
2bc107a4f2ea00be5
2ca7add35497370f7
281e9e7855c49032b
29fa8e742b97284ba
2bf86584f5fb5602b
2a5abe591897c69ea
2daf0bae75d95fef5
29ae9df356e22d05d
284a62ffe2b2e19d1
2b6db52c4b67bd832
23b2177179f8bec4a
28d81c245d949e558
38daf730565e37d49
2f8882a7520d45178
2ed4abca933c63418
2b322cd6edfaa67ae
25581a6a4700398d5
2b39fbd12f03719aa
2d8545c143c50e32b
231d4d1b569a00fae
26fcdb23b579e9191
2832f30b5b39779af
2d304d5bf9534dac9
2ca9d31d6b2cf6cc8
210f10cc6aa6a107b
246de6c862efabec3
258a38caefe490550
2b4533b75fb2b39d8
21d7029096628fb00
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
3840c4dd968c0e924
2f2afa410e86ea52f
2dccf84d59de1d517
2971941169849fd53
25530d791f35fd4cd
22846d3347e252b03
29c474908c816e7ec
2d492616570f69b45
2ba6550e2f340a22b
2b6d3aa007d4a40cc
2953cb2a4990b6e60
2f552697d2fbdb87e
229f4d537dd8df65c
2042b184e8e4882c5
29834c9cf360070c4
2beb465efa7f37efa
26cf31007de3263de
2bc8189aaf62c1816
2700523e88e8cd452
213b96172f5777034
2c23363e2548cc19d
260f9f5248114303c
28d481f0e64e27c8a
2f4663a355aff61e1
2613f42cec8db99c3
26fad6b6994cf5368
21115c64ae99e7acb
2909cd256c2f16e8b
204e89d889ef96614
2fd10de59e8de38b5
2cbb7787da464e5a1
27e09c509bf690584
33992eaaa8ac258e9
2e401dcc3545b8f95
2dc1ba65f705d1812
21803e26ced51e25a
21c0781361eef9035
2716cfd596147c279
23cf2eeca60f9f550
256e8e30876f6f8f5
2702b1d02cb0eed87
2c36093352527abe5
2bfd9332a76268989
2e048c82387aeff38
2725875107eb1deb1
20c8e2d2172993b12
261bbc0a7a99675d0
2fa6d60cff40fbe34
21340eb4fda4f8f4a
223e9aa9caf19eb61
266b93cb12d2c15c5
2cf1802813490521d
27f8a0812e560b0ee
291dc947e52898f6c
26a135b02b464b682
2c61d975f3db3c95a
2e0efec0cb5198f64
2e196e244de15e2d3
2e6acc3d0120b2260
265e3067eb957cc2c
2d566123d1ac9537d
23f55cb9b42a1c670
27b36642e7a765765
2ff9ed8df57526a1a
3a235c46006c780d1
23d9745f71f2adc56
2ec07160a06861a9d
2630210f11a966451
27b08ee61384e3a6a
22d67d36db9e15aa3
23484968f8b01d81e
204d53d904d6091cd
2f1d54ef19c949796
2fb0cd8b0edd912e0
2f31106112aa540f4
2b42186c661652bfd
21650d7cac7bd3ad4
28d83c7585e168cdd
2a8678ed68e21e51f
2f1ba22c5fc346821
2acaef01b28c1d46b
298e7d172bc5aca03
23fff94c24ced5937
25684cbbf19deddb0
2234ef537f3520d98
2db8199d17940290c
25e404ad5ea6b8f72
2f59d00bcd81541b3
29c63d2cd100d734e
2f63328d0a3229a20
2f1391cf2e2648565
25a918af7360f2c6d
254942092b45b4a73
2d893b1593ed639a7
265acd06a22ebb84a
2b4f25dcfb06858e4
336dea3616f16f5f7
23b0aab5713386ffe
2e6ae79404189fb8e
2647562008cd8e5ab
2a364592456d6503d
28318e289f3804e4b
2081f6d2386f0e058
2b27f7e7cac3269e5
2029f1ddde630355e
2c6e9d88d0c7b9757
2e04c55c89e606204
2f88b568302cd4753
276f618388c804619
2f8d419d15b4a9726
27e95ca124e249521
220a100931ede2bd5
28ee16b1a1df9c7d0
259ba084e13322ed7
286a12681357da7a6
274a765db63fa2df2
265d025ee5547996c
27d58a92e2e60c705
2b259427e27196139
216e5cff1299cfa8d
284ff411da482b82a
27ebf2f9652669964
2eeb59d3415b891db
29c7ae246ff04861b
2b3761d694f279f54
2728bf9c69cdb4224
29734205b691cd4ae
21fa34d5d5114c827
3ee7ae338c43dcbf0
239963945bc5435a3
2195466d11b1fde1b
2e34a48f7cd6a91fc
20d668a2ca1a620fc
2a8372e204d057e8d
24eb72b4d032dc0e8
23bd2953aec61f4cd
20b716d00c3811c41
242c8ad32048f8d8f
27837e4ffb20af18c
235de01bfe3627e6d
20826c81d11f4a8fc
24a25341d72526f46
2a4adc3aa8e8eca71
202a2caa5d4ddc99a
2f6dd786e12b60952
224cff02e3de16aaf
2ee0d09069f099dc9
24a9f8ed2dcbbbe8d
2bbbbbde02c97d3b3
2a583a1bd5f439262
27b045067f7e4c8e0
2d168f99d73fd047f
28f7d81e5eda4b023
2a196c66d5393a3f9
2c9c2452b4cf08cb5
2b296d59d46ae7837
26355a1bfa5065a9c
2d8cd1c5689de8271
2ee19104a9dd23904
2714e44788cf7aa06
3c882f096ab40caaa
2d9c2d0f90ea5321c
29e1f0e674c5838c2
21bce43cc596ff5ec
259fda1db1707e744
21f3e420edd466a87
2aeb2a60beb88f40e
2ef89f65e853a640c
207de1d954fd73cea
25bf9dc612d82bbd8
22c92a11e45711cf9
25f2108868cab050a
240b23b274c11eeab
205b2e166cedfc9bd
274bedb632aa4451b
22ac6abe91013b0bf
24851a6eac3170a1d
21886a73f0e8e5a7a
21ea5fabd6bcd4732
2079a44caf3e44401
2b8d4eaa6827979e1
2f6a04b462299ffbe
27f1007e8a9ceb203
227434ca035d18f02
245f261f9b129f31b
239d72d9adb1f870b
20a4a89a8b5bd5d1e
254f85e63b5ed9c66
2d89c3934edcc4563
28f0f4364f82ddca3
2d6aa82f0feae673b
223c3e99afd6509da
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
