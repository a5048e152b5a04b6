00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
31b38eefa6bced784
28596dc00f9e22b92
28a2962679cffeb71
2bbb655a6b16b38cb
2a3327f4a8244d5ac
23c45e2e630146b25
2e92d124dd482dde9
2dbb16331d84cf328
2576f4ecf35aa31d8
2d1b007c7a6884813
2c4ddf902b348eecb
2b6086cfcb70c7709
226a12990cf21a707
25a8d4f22d85ee366
211966d8b5e9d1f19
26eff9e33816ffbff
201989b1fb87a2a06
2394fdb7624a81c33
220b4179b06d59f4c
280c60be227464377
283418144d61a9718
28ebe3735531b31be
207f14cba4d8c006d
2a91036a71e2be049
27a9f05df1ef65bc3
2149d5da8f7d3d0f8
2df2cd35c0cee93ed
2c56b25c3fbd46bc1
2079e03318d619b09
217bdf2963f57f80f
2d89ef93a0414410e
29579d946e1b3dd75
34903753163c370e9
29958b8d6f2ca46e3
2b7409c2d0efa974e
2e21797f8cc288afc
27cec5a92a9313104
2b5cb362ccf101971
2cd537a6a7db6a004
2cd6db272b7e83f45
22a44aa1070aa7b32
217513bd93c30a6ec
22c11496b21bd498c
284a8962f78ec48fb
228560d55bc8a56f2
2bc4cbb5c054047c7
2fc5d013b275a3ea1
2089fe1c4eb2a326a
25b7cb07f8860abd0
2ae5803f88dee300d
2534c838d9b60486b
288e5a7f325e47ac1
2a74d6b1570c05067
240ccf02f63b608ec
2f19e267db892fe9c
29001b6b67d6a0fb3
238aa76a0a7eb2b7f
28b4ade6aeb3c3b3d
2f9b606047c900bf0
2d9c0373acc174556
2195370d8905d30bf
26dd9380cf6052dc7
26934dfb079f87eee
21adb21903fb0b59b
3ba07e4d4f2f2dc9b
2f71e1c00be0285e5
26f26967524b38b89
2e7cf61705bd91bec
28e457e1c7e4e57d0
286da0d150dcbba58
246429b2c37d97138
2e22ef0801c411d02
2b37ba9d11c35d912
2c4993038154dd097
284efecf3dad700f4
23f65fe7cd685c3ef
2db8eed257f3672ac
22563e030569d925a
2b7bdc4dde27d7317
253f1e217c5d025c8
2208f758a7017aa51
200f3f9485d131420
2e62a708affd2f79c
2c7238cbf02eb97a0
253ab824eaf12fdd6
24aa89acd93e8958f
2d92962d647920a12
27579838a866f6958
2c9a438a93229d802
2e5e92903b1857bf8
284b9cecaac837e8c
2a177bee5afd71e7f
2c9baeb059ad6d849
2ad0be7ef09c9ece4
26b9c5bc001f2439b
2a94c1e35bfde418c
3d2d0a4e1fef37332
2d7ea549cacddc472
2c356da9cf6847b5b
2ece52c65e20125b6
295d8c2776ef6d7f6
2fc4e07d295718767
2be95049ef2f4c817
2b8410306080032a7
228163bca36b5a976
2fe445090cff7d9ab
28140f347f8c37fd1
2dea426141b4d4cd9
25acbee7a8d9a05fb
29fcfcd8bf39f196e
2c505e9c0b9a6537d
2a72631eedc547208
241f0ce9b3dbd62a6
26ba97cc4635bd2a3
2451b84bebedc83da
28ea4e8aa3f7ac451
28401656e565bda28
2bd5e16c7e86d2e58
2413e6df8e755d190
218861df188f1c610
2f9c6db7fa01fa4a4
2a8d684dce2de20f6
257368ac602cc1a11
2f3398bcc307ddfc5
276a9f4fc50bc704b
29c2889f8d5bbef2f
2233d5942e3c88ba9
2b272959b85b48d41
33a099508d08a5309
2d4aa41a8044372fa
24db353da894d156a
2a54b53b5736a0278
28850fe71ab295d49
27a523f451a665330
2b8b250b239528b5f
2c72146b844bd4b35
2a9fd0d629dd25090
2b441cdeb3ce11d1e
2122f7af468cc82f4
2d61b460a91e08422
25e2d18a89d6a8013
299c1fea5fa957899
282a586814d64eef6
2b2bb642a07fcfab3
2ac9932cdec25bb75
2dca9adc49fb2dc97
2c9e60562d9c8a600
22ff61b1a70fa629a
2a7e7fa209c0c8b3d
28bbc9d863dc7c35d
27cac3e29c4b01925
22a76b404a5308d3b
207d3853c76e5ce4a
2d776b10f990f55c2
2166ef84e84bdcb55
2beed6b6f1b1de1b4
2ed36c5aa5fa3ffb6
2382381d95843e630
2a8aaf804e2027a44
248d51633819ed299
3628f51aa19358634
2b5b356c54f7f1e97
2bd4cdf46188beacc
2dca6b3962170a70e
2e66b4f69a12110c3
23b48430d734b69be
2b090cd47900f7806
2d5bbda2d231b1527
2ba37fb467c2a1005
254c1b54ffed977e6
2dcea392ee54151bd
2bbe913afafc3c681
24db7aa96f213c03a
24d962f232ea57b31
237692936428bf619
2d1697f3ebc7e31a2
25510003ff0ad4d0b
2779efaf50ebcbf10
2a2e851a6bbc40267
274f5e0e8bb954554
23caaf02d7f47c9a9
2b45e5f4d309dff76
237bb0794aeaefc52
2a499c927ee0dc8d0
23d534031f7c73729
23278b2274edb7d19
2e5057021949df494
26fb597248cb64973
26f7ff171d6180752
2ba4737e24bfdce14
2f10273db4a542ce3
29c8e2d2c0744780c
305118eb3375c4bc2
2d96f7473c707174b
29abbfcd6db7d8f32
241536957fdef734b
27c4e03ad0d203f87
2e0b9c6a74b838455
2cca1d62c969b6f8f
2ccbc102416d6ea02
2afa33ce192fb3836
287128e55b58314cf
2e59f02b6909eef23
223373940825eb53a
2e701797a65aab935
25c15fa3f8c198833
2b48ca6bbefcecd31
23f996a8b5d440c24
234b742d2782e7b24
2231ec452d28e7039
2e51f6cc57693fca2
21588fc5f08b14f04
20c05a05703ebee63
278250347285a7533
2afd24ccdd96f7069
25da055fde0c08158
2ff8a1bdf6857f927
206994ddc6348c7c4
2dfaa12a2fec81392
2baa8d9ef5201f65d
20a93cfec2d63880e
21a17f3303403ead7
2a77db2e83283d74f
26bda608147d4b441
39defdbe07c5c71a7
22b6aae0f92543d3b
2a60e804ac3dd484b
220cf2b99217e0fcb
2b4853623d18a3135
22886b46732afa6c3
2bbd079928f3e41cb
2952a846dfe55ea37
2c6499c7d69a728b0
22f33e1bbc39474c3
2d158b0d4962066b8
28b4f6641335d377d
272f13da3915af087
2bb2468bf1483cfb8
2818234ebd1e37408
20f2e75d0e72e7d5d
2bcb89b96e334baf5
2ccfb8cf8ff2d9de2
2bcbca16275d4d657
29df205f80608a379
2dd0addfc8d1b3a96
26f383f158981cbdc
27cd1ec0bf7fb99c3
288481a86d070311e
23110524987ee8547
21e8559fc6e4365a8
256aba23071d9a6a8
27ba1ac410737a15f
2920dc05f8e93d5dc
24227a2ca5a856505
2097d7b7eca3d79dd
24a46d177114a2bac
3d18ac67465f68ac3
213394c4d1360bf6d
295b0c13eff370e8c
2c944d89c6884c38c
265acabfe2fc44c6b
284f3f09596104d7d
2c25a23993e362c90
2fafaf630165513ad
2d9ea038dc04fe5c9
2edf874b0f6917ab0
231120be50274dbb7
2bd97f893399decf4
24a9f06fb328f3b6f
2ff0c5cef3df10649
257ae241767785c47
28be1551e069d9885
21c27731bdd7f7ae9
263d913d6142f64aa
23c003148d8c4d0ec
213cd7e9d224ebefa
2e1d37a5fe5de4c58
2b94687006f460ee2
23fd55746c32fa56e
2cd83c54fb5e1eaa9
2120aae6e825f6552
2b1d40f9c78dfafa9
2aa880a1adf0e7c69
24942da98d49edbd6
21e646a2e22463480
2abd603e9f1f339b9
26126851a5236c59b
2d94fbb7b7635d78e
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
