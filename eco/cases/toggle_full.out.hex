00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
39a9e7f65abc703cc
2d435694ddb47179a
288c96e053f3a2987
23a533492154b041e
26984b1c36f2ae9cc
2c378923e2a12166c
2dfcefd2e6fceea00
29dfcf077ba95402d
21b5c3f00344e5ab1
2a68a5d81d57e5972
2a4c1b5da82883d80
2d4e32d968161ebbb
244d88a1aff269ab2
27d0ed8e2935751a5
264568e24256988da
22d2b4d037a41298a
2ba5f33e2c5426ef8
25a3dc2615e4c1de7
203adeee9138e1849
248c2c25a870cf5c9
2be5f646d8d569a83
20654df8f4913351b
2fe38643eb4fb5931
20cc7126c25f4ba50
2febbe2d9815dd82b
203c11621e8dc5fc6
2fbd11934ff9fbe40
2eb296acdc98b8b59
2e4076c57ffbae66f
270eb8341bbf10bb2
2fc78866030d79e9a
298de8db56eefe8ac
3c3d7368eb342e9e9
2d40f7a9f044bf4f6
2a142c10edba69d0f
2c5b459d2ed1f3299
210286e23072fe5fe
2d12386918a942573
2c2ce5ce79ab42edd
29f4bca6f91a24b74
24821834d0d7b7a64
2125b190bde748862
2e20b1f043a77dea9
203f59d31101cb7ee
24968cd8eae1a1c2e
2040f260291a6b372
2d496cb863cf4c7cf
20132625a8774e676
2570e51aa343df42d
2b938a91623de30b6
2a73a42fdf41034bc
2062b56f916c9e362
279e208f07b08a3fc
220f130baf74580e5
25f7736560a331f89
2916e89a12df127e9
2382535b49feb4719
29390545abaf152e9
271075341d9bda284
2a7f8a375df5ba9a9
21bd5c2d606662a6b
21556311d0bd4f750
2857866309f23ebab
2cff5fcb31d1b1b92
35591c12bddc50282
200c66749f9c8e07f
235205f5dd4c3cf6f
2bb049ff9e55b55f4
2198f5c780cda9804
215b274ccf0d4c843
2ddce2cf17c41dc42
2fe24f1507116e609
25a029893e9251f09
214c6a6e00937827e
2fe222425bab8a69b
255bbc0581b6eb838
22f036bc700007ac0
2d99460bbac69ad87
29e8c1a2d1666857e
2fed0c33bf5ce6b7b
290790e4b8ab0f941
2b30be382a2eeddec
2b4f5986104ccfe9b
2cf7d9e51736f25f8
208ef6f3f05c1c3b4
286c367783da4fa5b
241b040a536802b2f
29690b341a21a9fb2
2cdfac79fcafaa44f
2accced01efa19e91
29f2aad5751550a79
249ab1b758a46744f
243df570a443ed6f5
2deaf9b717e03ab16
220c100c903a0bb4e
2b73d06877205e195
00000000000000000
00000000000000000
00000000000000000
00000000000000000
37cb399a9a14418e2
2deea983ca116fbb7
2be0aeb9a6ee4ef72
24f1902722b7cee0a
2a20f5bec3d32726c
280ddc8887a7e5d12
2cffa6193e65ba863
23a4dea1522a58fd2
22442aaac98b65eda
2a20dcb293ed3965d
28dc12aefd1419634
27c1d8bdf390e0b9e
2f7e26992f384e2e7
269f573c93c784707
2b2015ac0b3f99093
2abce59b484790ab7
25217a21f6ac32956
2b9a9740ce4889d30
24e08f52995b9f2fe
276abd6678e83468a
271563483a42058df
2d83be34a61b6ea70
28b9177e222396ddd
2d9173336e39956de
2baa43ba5ba3477a2
2e95fbc1d7d4823a0
25728db1d0351959c
2fae7572adb205608
299154a48622d9dd7
2b968bd7eb7d930d0
2adb7468511d55739
27b76ed4d8bab00c9
34425f7b2d3a55758
2cb29a9791a85f441
2fd62e31c0b7a825c
2abe4ae64e40aeea7
2aa45d2eacac82f3a
2c9650a5260b47c4e
2f0d3cfa715f9bc38
27ac1dee3762587e4
25a05611a68290ded
274139308196b7405
275bbb7bf4d77eb13
27b6453bd83192ad9
274c74a4b497624ae
212b3bdcae799abbd
2a9668e8a669ca6d0
240cb5e99af187b21
2fa3eaa3d2d05960e
26a7773ae8484c396
2f6c7e0b64424970a
2617bbe99159b4cc5
2a880aae13a156973
248c039832048779d
28f222ccec0cf392a
22f48e70b17cfeb2c
2b74cc61e71652fcb
2f2b47aea957e6be6
25fdc090c7f60a367
280afb37c6cad70f6
2f6b7f0b9af1d9c24
2742a0c4a9ab45962
2865c652a2927839e
2fe50ef85df8ee838
35444f5eb12f71079
21a41df31bf1930b8
2af3f806888471e7b
2333089faed72b88a
2eeec3b497e9c851d
28ce33536503ac3b7
2d6cd81bb34098e4f
2a79fed27c66fad7a
2c6b1fb7e8be83e1e
295d477833f3a7c21
2a2a6ab54feb11191
23c44e0e24e2ba8da
27447cfad9cbf0461
2080418284d0791b8
2c5a2ac6aac64965a
2137911167faf1515
2f7904b0b02fe9fd3
26d86420639cd7e3b
234ff4c69caeaa8dc
2ade536b16a36a839
2843951f851066814
2a598326b86c46b48
2b5921bb0a6e3d8e4
2845eefdc14a575d4
281ccb00423099ad9
2f9354e9737a22a58
2acfc26c143e7b8af
2733c5cd344c86ac4
20ffd2c3727002794
2a50370edee4ce41b
286da2b39f9db9b34
2106433d4f8af733e
39a2232e2057609c8
2a6f8562c22fb3088
28d7adbc6d141944d
2012c4430bd3fafc5
27a0d7703caa68746
219a4cd3ef91c8e7b
2b4530dd038c2c837
29af24be391c6b681
23072b9c82735a030
2025ff2d84b307668
28fb4930e30eeea69
2b544c8e440d0927c
276ee3d3aa50cad6c
2ea02d6bef524afea
2cf79676319f48b6f
284226aedf3b8e94e
24e05c8f43181f698
2c655511f20951d24
2ecbff62efddbcdbe
24f6867e30def4946
2f06119ba3c424ebf
239d5ff389b3da213
2e0fdde249ec75647
29d6d4569940072fc
2e485bdf82e3c8732
230c5e92e4e6e6d3e
260dfba6c41c4388b
2a036448499f1d611
234ead53af2a2d374
2960cff2b4b841bd4
2dd21f102a8e59038
2df8dc5fd40964f5b
39a2b87c0fc32c8bf
2c4a1c62385d3038d
24011f8df86ea8de1
21a2e18289a0767a6
29f3b790474777aa8
2cf0664fd52501c08
24af0387ab18becfc
283561d855d913d63
24fce00f5b278e4c5
264bd06b6fe749584
252b32988ceeba1b1
22a3d50cb811bafab
2b2b56997f98c4aaa
2d89c50e8960da305
2cb138f5f6943a96b
26b5ef6dc8de27366
2ac10dcc3dec52f60
2ca562a3f0356f838
2c31b8671ef0fb0eb
2d1ab3efbf34a315f
2e634d3b1d5768473
2d0bf7fe9494616fd
23dbf2a36dbd6078a
283f78a9ed700e1c9
2c89c5f8cfb0346b9
2db9adda7048d61b1
273cbcc82ea682244
29b96ad28562d7017
24aefa6541cbbcf63
2167271257443566f
2e8f38b7f446eee6c
2e207cdc70c6e8d18
3c3fe83951d3cb3a4
2a774c586c8822cab
2d007359594dd81af
290ea187614be6f9b
21ec66cf080b2aed8
286a707249cb20c4c
2f52b5936b71ea2b6
2258ac58f52ff943e
20d094ea784c86edd
235c704a809f30e56
2e32a0aaa73b0f206
27f39df319361f7a3
26fdc331565cbc8fc
2904808bd3282b6d3
2ec08a2c8e137d02c
2edc15de7f7bad6a5
21a202c38c6ecda8f
2c317580b0e16e049
258e2edd5695f14df
2b9f37f3306c8c862
21189b6def805db4c
2bc59e24a425b2c0b
24e5b2c68d528d55b
22c0b84930e48c73c
241b897aa4c77a855
24a98ef680ec10121
29724aa4e5a104c02
274e361f5ea98b015
27ae71e4e09b02811
20499f57f123a02e7
200f022ab87848c91
277a5fbdf8418f730
33f5f5253ce103551
20e6a74938c242c54
2e6e1497b6949356d
224e3ce79f9a85c0c
28e91fcf7af50bb72
22d52736c7e36407c
2ce158dbdfecd5bc8
2a57d1420fc433e64
2f4bc1b70d39910e9
2c9c2ae6ddc78f265
214732efd7e00b586
2e30e1abc5ae47ad5
20e54dd808769f324
2c60a821ef6fcb4cd
2973ad9e802fbed56
2157d0c767b629368
2d6b0806065f8fbb3
286f6f64ff2761c47
23736c94d3c96f2fe
2cb9567b4f1cc1654
287328e384080f3db
212f2aca48626ed88
228be6097870589fa
2e4f215101fae018f
2ccbd41bad5f649d8
2648902d39088757d
2808b4069cdc6d837
27c26cfc1f5425d13
2cd638764852cacf9
20ed72cd050d26903
2e1443db6c496618a
2ac541a193fc6046f
3aa1b3539e0b825b8
24fc7f68c5ffa0897
25f77bfed2aa8f263
22910ec11565c5ae3
21d4f7e9f3cf8c6a9
2d18c2673392abd0d
221c686e9f5fe3f05
2242d192dcde72cc9
2a521668e7fd2df5c
23852fa00cb7a2bb9
21990124445b6b77c
2dddbcc93ace8544c
2a43aea45fe8191cf
23771108b6c116ad3
2e14f01b0aed0b26c
2093936ba6d9dec5e
2395bead99f9b72d7
23a243b1ebf66c846
24de881de83f36256
2476513193e970875
288217541cfcf2403
248014921a44860a0
28ecab76515685aaf
28f3884c3c578ae12
2e93d93baf7cfa8c8
21da434b835241dac
2b504763739983c4f
2abb8142794bf0977
281b30ca342a530d9
2658b632353610270
29ad407f4d34d52c3
216bf439434bc6686
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
322db30b39c79f9e2
253b046fdc8233001
2be655cd51ea8462f
274f4921db109cd0f
2f323924b55459b09
21577b40926d33feb
2df3d98041b9b9f36
272bda39b675450ef
22d3868b3b6530f87
22a9418eb80ca95c5
25c980ca4e6a82a0e
2a0ea67ce7347c594
2f0b1741969e2b3e3
2d40135e4cf2fecd7
284c7514df20fc5fd
2dca2c5f444a74d6d
2b262836c04da8a4c
2fe8f55f47d1e8391
2432a1d04248ad7d9
224be23cbd4aa9f60
2620b39022fd610a3
2822678492dfeec93
233c5557466d7d980
26290882935e5ca76
295b6d29fa158d66f
28db9a1aa1cb1e587
20a649af968a19322
214bf8735790c413b
2dfb90cc12c908516
2eb34ccf7fb301cc3
20e068d89a568c14f
224eb1f04c64b1f7e
385d36da8d3bc09c2
233bcf92538f76ac1
2b05ec9899d097f65
248520a9297774695
2bd400d4cba3fc6ad
24ed12828343bc0b2
29890b39def92c3ef
22edbbacdff470a91
2539d2cb39ec8b9a8
25f98e1b0a46ca81c
2cd737f991c4aebd2
215748db5380d5bd4
2e221d2d52ca36593
25b09d571dfcfcee6
20512e3570cfebb9a
2b1da51f77f5ef459
2b5e2e1db8064f8bb
23ef3ca97e7708610
2ae4ee0d95311e644
2a73b271801cea91c
2676dd6ec925cb595
244d23c8855b0f917
2eaff4c5a3fe8e8dd
22dbb97ebbe43a14c
20f53b2e252e81e4e
2a5f6bbb4d3b7ee2e
2f683fdf453a0bef4
28bdb0922df0e7b63
2950e12ed8d8b7d71
267651554add0de0e
26e219d591eb8bd65
2b6697dc389615089
3e51aae282762146c
273e5057d5e135fcd
210c16afda7e97a32
278a70a94c90d042a
2215c1e0d6cad694e
2f929c4399b319b65
2bd4b3fac5e2be67d
22cacd3abe035a66e
2314102a81d004593
294ffc86aedd31fe9
2fa43bbb745003d95
22fd2fb8e43807c78
2f824d75cadeb3dc5
2d257ce72971106e2
2b45f954442017e7f
24017b916417936d9
2e16b16024d0316e8
241e5a232542860cc
24a189335572336a9
2a226b248ab1bc56e
20cb17a4b4782e536
21116fffbbc93d8c8
226beb6397a363698
24fa2bbe4b266cea1
246acc5d336cf2c84
20870baa9a2f9e626
2144aee2692105b08
2027ef9b6bf1008cf
29600f4cf7848e222
2542baff17dec8547
2b83cf5cd7a9d3c92
256f0c2c3a135183c
37989657dc1e5d225
2ce271f023ca8a54f
242d88750a468b940
2c4168625c0615514
2cd4954387c50e235
257b28264f81cc988
2a8b3ab5e83b589c1
2e233e542f1afce47
21596c9d337b7e251
236d16829d91f96f4
279f472de85444f2e
200356c11cd994639
246714f7df9529fe0
29178dd6f198106a7
232a48f065fda9ff5
2f3b2c5420ac0dc5e
2505d51bb0e244f5e
20089d05d400148d6
20251b42394bd073a
20913c05034af3949
2041d18d094b273ad
242eb8819ee7d077a
2692c7217a6bc43a2
2d591d4cabaf13d3f
234b74497dc5b3039
2cf3950516795f416
2bb941b75fc3cb38c
2b5a64a24aed11640
23fd9faccddf04475
2fc12d4fc97de6e39
2f76b836f45ff596b
291167fa540cf7346
31a3b6625e3397c10
24b38abc97086d42d
2ad9dd402f65f43e7
2188b37fbba1102e0
24daec5c9db6b4dc1
2407f3596f6217995
2622f263c0d2e3672
2ae4ff1487dea9f61
23ded8fe82a36c509
2a665eaf1b3cbbd5e
29d2235cc5bb78546
2e9cae0d9cc20e9af
2521ed76bfb21ee93
2e8fd859d9b9466a9
2bbb36b65b23f43b9
24a639c288c61a0f0
2fa56d56c2a7a3534
255fec4b4b8cf126f
217726e140676e784
23609d9f4467462d6
215e70f4873f25d73
2d14ada26b4bbed7a
28396fb75ba0c79f5
26acaf6e5fd7aba3e
22616bfd3a344a5a3
20dfb32172731a5a1
28abdddef213983e9
28a580145ff27c2c9
27395504748bde9fb
22077b44cb9875c7e
254bf8f8a0214a752
2f6d29383c42c5ff2
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
00000000000000000
