# Made by eco/layout_digest.py from the release run of 09e8dae
evr_slice.def.components ba366e0ae2ff5b6c8e3950e527f4fcb97a2af1e0b7627d7b3bd21ba09f343b35
evr_slice.def.pins f91c513dcd147887d034f7cc6b68ce83dc49ff0f8077e5093fc9e362444e9d48
evr_slice.def.routing.M1 869bb39b71ce3c96aab9d45090c88e402750c300a1c3a9badb817feddecfdb41
evr_slice.def.routing.M2 be2e8b6975870a40cebf0cd9d4337f29249d913301a2cb8b6f9d8d304d2ef22a
evr_slice.def.routing.M3 3f819a8e997177c4ff3613d010545a527608a34df2ae6efc8b21cab15bc30fe5
evr_slice.def.routing.M4 5b7988bba5c1cd5cd9801c250b4cb42aecf4677364a2053e6baa613af1aee047
evr_slice.def.routing.M5 8ae447d0ebda41ef9cd66b3ee026b898cb1e024dc223a8b4a6eb4c1da9f5d4b5
evr_slice.def.routing.V1 80386e0e3ca435dd6268e7b950422459eabe658a03031c1f56bb245f1ab6696d
evr_slice.def.routing.V2 ca47676cd39ccd3d8a6c58e6d9b74766effed5026053e92aab2b5d8e19756ad0
evr_slice.def.routing.V3 9eff90edc6e707612ea975e985126f2c0a553ae003504fa939ea8c41649b1b2e
evr_slice.def.routing.V4 3ef03cc0f0b2c6df02a7617ea50890d0f2cbc0264eccdc19d87bd0399c60e185
evr_slice.gds.19/0 3e4a8a5f5cc191584bbca348214406eacf996dab2ab59bae7d150b61bc42f759
evr_slice.gds.20/0 2f6abea9502dc1a9608cf44bcdc0768bef62df35ae327452a3e98042ceb6e665
evr_slice.gds.235/0 2b16a02d8cabfda741ebb7d7e69173cb1dc9ad2327c7702a41578b75c1262161
evr_slice.gds.30/0 3b50ca0fda745d38b56b2f589e4ff1a56b6716de9c506052fb54e56531b76ef1
evr_slice.gds.30/2 8af4527d20c253fafc1964565d7b0fa942463dced59a21ca843fd5b5060c0118
evr_slice.gds.30/251 0b4986e3fec6a6ccd1ee94e4456989d80094b359bcba2f454da1dd74259d47ea
evr_slice.gds.31/0 f9bb08803b941d5df27e295fa07c958ad905b13b5af51ab7c67cdf9568a89efd
evr_slice.gds.40/0 2cfd6920e4ca457775ac10f007f68c9fd52ca6baa01bb5411e88142117766886
evr_slice.gds.40/2 fec59503b9163a6d12cd6177ba5d0e28cf45353c36392be09b1f9dba214bad95
evr_slice.gds.40/251 93ff84bba316396f7a84fde01d9ca1888fc77956b9321eef9f8c23af0dd3da2b
evr_slice.gds.50/0 def29d3c3abad2206e26f3f70967c9c655a148185465cabc48f42e3253edde3d
evr_slice.gds.50/2 3ba7f04ac4cb4f4ae594549816e105231eca3c55971110e5a25973146648927a
evr_slice.gds.50/251 dd23d95dc2f97bce13afc39fdd0e6250bbb4593dd363d396348752d7e80c8d04
evr_slice.gds.cell.AND2x2_ASAP7_75t_L d21e6466b58418914a2125e2416beb2bb9452bcfd4f9ad88d9c7bcc60806a231
evr_slice.gds.cell.AND2x2_ASAP7_75t_R 428cba5483aef9cfa91b17907d4fcd6243bb9cc7ef48da2b9ddff77ae6412802
evr_slice.gds.cell.AND2x4_ASAP7_75t_R 45a8faceeb00b47719ff8fd703b5a931ccdd2c4333ec7021e7f5afb06253cc1f
evr_slice.gds.cell.AND2x6_ASAP7_75t_L 378829fa273d70b9ebe2654a82f1858ce585a3f617d33fdf4e9a4742c92ca812
evr_slice.gds.cell.AND2x6_ASAP7_75t_R 8c382a8d08fa42949c8de3e1d367d4b5883e75009a41db6decf5d2040d62ed68
evr_slice.gds.cell.AND3x1_ASAP7_75t_L e210694c37cfadf335bfc9d3a064dfc99f29245005229b1814968ec20403e9e0
evr_slice.gds.cell.AND3x1_ASAP7_75t_R 75f520e719ee6ac2434c7a40d57abc0936b6dff7028dc8d98d477a7a6ac5f2f3
evr_slice.gds.cell.AND3x2_ASAP7_75t_L 273505986ea6ac94de255fdea3d6874e914c5bfc778f42f63c53e7d278f82963
evr_slice.gds.cell.AND3x2_ASAP7_75t_R fb2b099ef845478b89623c2512871f1cd8c7c1c1999c1b389acf9883956494fd
evr_slice.gds.cell.AND3x4_ASAP7_75t_R 3be3cd9bc9ec49294674637261aa5b8b8c1ba21a0beee7d1f1712d2c944cbca8
evr_slice.gds.cell.AND4x1_ASAP7_75t_L 28f3c3b83c41c49277f2ccbc13b7ae191ceab43e5e944ebaf5f4a75798ad2632
evr_slice.gds.cell.AND4x1_ASAP7_75t_R 6b73b0a95da6d67fe15d7b303deece14bd6f95e05897a8753cccd6859d4c9d2b
evr_slice.gds.cell.AND4x2_ASAP7_75t_L 07734ac4e8cd9975fe066c736e79bd0ae6581e6467bf197816007802ba611b76
evr_slice.gds.cell.AND4x2_ASAP7_75t_R d5ac5974005ad6282cfaf2c9c20e8a97959726b0300e2fc44c5457f96a3afc23
evr_slice.gds.cell.AND5x1_ASAP7_75t_L b27d8dd8d36a9fe64fbf7127d8b6f92f974eba3cf75f3f36b95b7da201cae9e1
evr_slice.gds.cell.AND5x1_ASAP7_75t_R 6c2ccb5321cee8e516ae965d4cb9e52afdef6f397da51da4b98d27ada34e36c9
evr_slice.gds.cell.AND5x2_ASAP7_75t_R 7072d4af563c03637c48fa3658870548f6327a3c85148c74364ef4242e87d236
evr_slice.gds.cell.AO21x1_ASAP7_75t_R 54567a7634f1863b6a2b61f469c0365da06f9577e2ad7a72a83892dd26d2c7a7
evr_slice.gds.cell.AO21x2_ASAP7_75t_R 7a24f7c2815eada271219b1feb4e89fed4e42642018c34fe0ca6a70a9640ec70
evr_slice.gds.cell.AO221x1_ASAP7_75t_R 4a394a60da3bd6d064c5d31cdf0a11a7c16f291ab129f1ebc1ff8b673221a92b
evr_slice.gds.cell.AO222x2_ASAP7_75t_L 05c542eab5f8fee95bc48d7b435a880da34a75425ce035f671bb40f29c05e1bf
evr_slice.gds.cell.AO222x2_ASAP7_75t_R e1fff926d4e2ea0f40471239f1e776555d4f97cea41dc3d1cdf429a81aea3065
evr_slice.gds.cell.AO22x1_ASAP7_75t_R ec8849d26b50caf272a273f6c2a43d1a88bb0e3e170a3d38af73dbbe0cd13172
evr_slice.gds.cell.AO32x1_ASAP7_75t_R 4d5fe01f173d19873c7ae331283978fd3a16149c9462b859d445c243f856804a
evr_slice.gds.cell.AO32x2_ASAP7_75t_L f872ba973bb782761bd6c78f95fe8fca71a758a07ec1a52a5b4dbc662b2cb32b
evr_slice.gds.cell.AO32x2_ASAP7_75t_R c9acc1ce8e6554a2511f217705538a044135de9d065667452ca012362619b7b4
evr_slice.gds.cell.AO331x1_ASAP7_75t_R 3be35a5f3ba767d2f0e20d4a076dd28231b5f1c1f78c2faad9a7ef928b60ca4a
evr_slice.gds.cell.AO331x2_ASAP7_75t_R cef2de107080dce914d9747ed2c0e4a8a478ca87a7f6976a29c55d72ca0c80ef
evr_slice.gds.cell.AO332x1_ASAP7_75t_R bbbb2f080a9eca353a941a0d6a0cd1a8e47479d1e237e54e89b05cbba7e93b07
evr_slice.gds.cell.AO332x2_ASAP7_75t_R 7d9a286a73e8715517274e9aaf7edbd3f96da148050466a62f2022b3e8202e89
evr_slice.gds.cell.AO33x2_ASAP7_75t_R d7969093ab096418f05fc667975b3cbfb222c42167e1f1812f208f93989f68a0
evr_slice.gds.cell.AOI211x1_ASAP7_75t_R df4ed2f4533e019344eb0a85d6ee57e4d8a6c32aca8903d7ed794dd89530944a
evr_slice.gds.cell.AOI21x1_ASAP7_75t_L c1181c87b6e50cff422887132405395bf2ef41896b9268ea3979b7c3873c2ab0
evr_slice.gds.cell.AOI21x1_ASAP7_75t_R 35b5f4ad8a2195f0f7c988fcfe1049010113e26dffea408b767756868c4f1c0f
evr_slice.gds.cell.AOI21xp5_ASAP7_75t_R e5a0b8e14e4a35280fdfc214365eba1ece4b4fed695355421403ae5abf01850e
evr_slice.gds.cell.AOI22x1_ASAP7_75t_R eca3bfcd5c158ee8f0032982d229a3b603507d8876e1239374f7238c1d793598
evr_slice.gds.cell.BUFx10_ASAP7_75t_L 84262aa501fab85369341011f29d75dabb6f5e137930fb65b05ffaaf252a5397
evr_slice.gds.cell.BUFx10_ASAP7_75t_R c740b8d8b42567a1df5661ffee9edd1f1f0e35df8938d61d9a90765ef2cc6b07
evr_slice.gds.cell.BUFx12f_ASAP7_75t_L d797493a5b5b20c3ffd4b48fa1bbd1c811d961c3e4d860d42a645462d25786cb
evr_slice.gds.cell.BUFx12f_ASAP7_75t_R 49f8164ec64fbacea436ad5c883afe47fd633cfcf92ae41b35b04057bf2f4fc8
evr_slice.gds.cell.BUFx12f_ASAP7_75t_SL bf24ad51191639ae0cbed7421d7cb239100d628772239fcc75a8e16f7f3edab1
evr_slice.gds.cell.BUFx16f_ASAP7_75t_R a4ff673719b4ca073da6e8532331a7111443e4f89211b3c3b7cd02b69065dc37
evr_slice.gds.cell.BUFx24_ASAP7_75t_R d62d3c3bd2b95b58c99210ed65066b2a758b35e08335335d3a229002c4a22528
evr_slice.gds.cell.BUFx2_ASAP7_75t_L 265f4f380a0c606a1d61448ea6dcae8dba0fccc66a8ec1dca99247e6304992cd
evr_slice.gds.cell.BUFx2_ASAP7_75t_R cac1e0de2c6142d9c8f6b5429bcacbdd327c925aa84dd2affcfc2d92b58333cd
evr_slice.gds.cell.BUFx3_ASAP7_75t_L 1e2e081335505403efb4231fa1aa7eb198ed63229f1d75e4ec6e1980313186df
evr_slice.gds.cell.BUFx3_ASAP7_75t_R 151626ad3b15481df2fc766c2e79e40318666b4eac0a4cbd8aece0acaa3e5fa8
evr_slice.gds.cell.BUFx4_ASAP7_75t_R ff88dcef6b605beeb6681b3f4b96267667b54e5f73e18b83e1b42cbfcde01b0d
evr_slice.gds.cell.BUFx4_ASAP7_75t_SL 1fa83f362a18753569698ddc00c141a5f3260daf7e53c4133961866b373048b2
evr_slice.gds.cell.BUFx4f_ASAP7_75t_L 54be333721a04f693d9a6ea4dfdecf3a48ae069d47eabfd121d6f4b32ae015c7
evr_slice.gds.cell.BUFx4f_ASAP7_75t_R 2f1db9855fa30afa57df4d3ab39c7cf35e2185eebae569b69ff6486a7861ce11
evr_slice.gds.cell.BUFx5_ASAP7_75t_L b838ef1e3583d39d3167df93a214a1a45cd141d4164cb1c6d21526c25b6b03c9
evr_slice.gds.cell.BUFx5_ASAP7_75t_R cd044990be066b1d492fce00adb2df2fc0ae225b3cb6552ad3abf573d83f58e2
evr_slice.gds.cell.BUFx6f_ASAP7_75t_L 41a090285a7e1c4a4219909d7fe42df89b973219f6f6a69578de4a0db433861b
evr_slice.gds.cell.BUFx6f_ASAP7_75t_R 0788f53ef7c21822ea028daeef0dc8f13687511210ccbfb51441dfc8cd0707ef
evr_slice.gds.cell.BUFx6f_ASAP7_75t_SL 07a218a0df5ff102a14408775351c454faf85ccc648f8af6ed451269ffc7f46e
evr_slice.gds.cell.BUFx8_ASAP7_75t_R 2dad314ac803cb7275e463675dd004e7a535bb14661c7b525f2a7edd40e0a29d
evr_slice.gds.cell.BUFx8_ASAP7_75t_SL 1f19b5135c23599242c6d422d8b382fa8a647d072a324582132e3be09bbb5ecc
evr_slice.gds.cell.DECAPx10_ASAP7_75t_L ba81c004f24be9c9bb977879811bebfaba8ee599a65bf729cf033570f84c6e29
evr_slice.gds.cell.DECAPx10_ASAP7_75t_R a2437a9d6644125d5d78fa20aee4b9352bef5e4ac273445e21776c5e6cd71f8a
evr_slice.gds.cell.DECAPx10_ASAP7_75t_SL 192d1756733fda1f4ae9ed41dfb5dfac8e6b541cb929b101a64701ae4f12e4e3
evr_slice.gds.cell.DECAPx1_ASAP7_75t_L cd28259a84a7bdcf2949cce9f374200019966cda8bb6c7b971b790c57439417a
evr_slice.gds.cell.DECAPx1_ASAP7_75t_R a705083119e98af97f232b9fd774841d850ee53de0fad0feb5cca883ad35bcb3
evr_slice.gds.cell.DECAPx1_ASAP7_75t_SL 3ba8af685010d2b0904d2b5e96312271b30e9ccc10c67b48e914fd7fdbc1eb29
evr_slice.gds.cell.DECAPx2_ASAP7_75t_L 49fbb51bcd20b8891d6862e9765784e986825e52fd58ca6a84b65a952b7d548c
evr_slice.gds.cell.DECAPx2_ASAP7_75t_R ef011e757196f7518edf8bf7c425021571748074293237117c0b6224ac3ecb30
evr_slice.gds.cell.DECAPx2_ASAP7_75t_SL 206d3894d21c8b14652ed2dcb8b7ef9de3c7d4638f78163928299aaf89f5ccf1
evr_slice.gds.cell.DECAPx4_ASAP7_75t_L afc76ddb66132519b00452233b70be602594930078a6799f095bdebc97fd0067
evr_slice.gds.cell.DECAPx4_ASAP7_75t_R b4e02141df372dc04ff11d8a4f51b85d1e1b30f84e05216fd39a38a3e19aba45
evr_slice.gds.cell.DECAPx4_ASAP7_75t_SL 2455dcfbcdf9bb8e4bc7fd3c876e3c68534b03da5597cecbb335614caa54d988
evr_slice.gds.cell.DECAPx6_ASAP7_75t_L d70270048510296dd0b7f97f9cbdf33d8ca4979d411a52ab810367a68da8cd0c
evr_slice.gds.cell.DECAPx6_ASAP7_75t_R bbf2c06cb62624c66bfb3e7e9588252823202e6e4d90d511d4044591b668fa47
evr_slice.gds.cell.DECAPx6_ASAP7_75t_SL eb4449d39698bcb13a0cf523edac05c3d888d3f7f0549a0b061a95bace234b9e
evr_slice.gds.cell.DFFASRHQNx1_ASAP7_75t_R ac8ee414643294be55ede843e1643a24d1d99411d23be61c3273514df8d7ae6b
evr_slice.gds.cell.FAx1_ASAP7_75t_L 318fa922da929524d72dc08e461b7e6b930a46f6d99ea11861319fc983467659
evr_slice.gds.cell.FAx1_ASAP7_75t_R 5f79e2aa558930b0fce25fe6c03a0172f497b8424e94d4fffe2a7f9d87e8d985
evr_slice.gds.cell.FILLER_ASAP7_75t_L 92d9797d708391ea94a43dc91b5ec28948201da12e7046cd65fc2e373566349d
evr_slice.gds.cell.FILLER_ASAP7_75t_R 4f19c913bf58adf25ed4d5a28fb0f94777d0393610894f2deef69c3ab1d0c446
evr_slice.gds.cell.FILLER_ASAP7_75t_SL 6d0602d446a3baf1a4e8d41b5be796be7ed5d6cec66ef9621cb20bf137d1cf61
evr_slice.gds.cell.FILLERxp5_ASAP7_75t_L 908a7104d7efb282c8b1bd1adfd0429795eed40542fb6a690df60786c69d5016
evr_slice.gds.cell.FILLERxp5_ASAP7_75t_R 7ed969a25e1c45286dbcc743089786c8626eb238e3dcf63915c6cb61f2bd04f5
evr_slice.gds.cell.FILLERxp5_ASAP7_75t_SL e77d432c2d75c0ec4e35cfcd74fcec2b09943bf5012b2fde6567a3af8e272cd3
evr_slice.gds.cell.ICGx1_ASAP7_75t_L d91c4a35d6b519c9c606128b72a8b6e73db0595bb4c30ef9b4e01b1f9c6996e4
evr_slice.gds.cell.ICGx1_ASAP7_75t_R 75e076b237ba6329bb1dd2bcbfe33c67d024bca550db90baad40c206e865acc2
evr_slice.gds.cell.ICGx2_ASAP7_75t_L 28cab8cf90b76c6407fb484bfb24895034854108ea8e83572b409916715bbfe0
evr_slice.gds.cell.ICGx2_ASAP7_75t_R f7e4acc8620e6389f2f8aa37e26cb21022dfe72b7217c0457723badd8850ca92
evr_slice.gds.cell.ICGx2_ASAP7_75t_SL 89b142a53514ec6ddea5939810e4d3bd50df528e008b663f7a47318bf2c8ca34
evr_slice.gds.cell.ICGx2p67DC_ASAP7_75t_R 31268224feda3a99acbaa07be595a5eecaee615ddd9a8115924d19c49084ce73
evr_slice.gds.cell.ICGx3_ASAP7_75t_L 904b895792ca2c36a02b1e34e7593921fbebc9e65c13fc9abe3927b2dcd62e84
evr_slice.gds.cell.ICGx3_ASAP7_75t_R 8a56e284afefd3e261fee3646567a1b7eb6220badcf6c886444e4869564bb097
evr_slice.gds.cell.ICGx3_ASAP7_75t_SL 49fe4fe2d39949bb6f81e830fd04d0957a77ea31b78ae28ddd81625c34ac05c4
evr_slice.gds.cell.ICGx4DC_ASAP7_75t_R c0b3140b32a775e393c957b396a7136ed121f5c0631bb3050a745d7459259067
evr_slice.gds.cell.ICGx4_ASAP7_75t_L e78d0f450897192fd3b0728f28d9bab2476d30b30558fe7b24f79f6b5046e9e3
evr_slice.gds.cell.ICGx4_ASAP7_75t_R c0d1246c38701fc01f1c0717c0600f0a28ac4878d2d047d29a80d47a4099ddb7
evr_slice.gds.cell.ICGx5_ASAP7_75t_L 889e4ac9ce8c793eb6a523b6b4f784181dde9b9a2c306e78f3b527393baf37df
evr_slice.gds.cell.ICGx5_ASAP7_75t_SL 05ea3e2fec2e061edf81a794b076e65b99c9fa41a89341fa9fca1fc71c718bb9
evr_slice.gds.cell.ICGx5p33DC_ASAP7_75t_L a119af2e89aa8e9ab57be0fcee9d80ebf36c8c3fbabf69863721ac17aa183bf5
evr_slice.gds.cell.ICGx5p33DC_ASAP7_75t_R 645c18f2552dccd59e5c3619e97150b2fd0caaf47b28d7ed4da82e615e4f13fe
evr_slice.gds.cell.ICGx6p67DC_ASAP7_75t_L e5285b0fdd8a48bf03ff36679790a0677b1d1af8e1ad716c6a965f6175d41439
evr_slice.gds.cell.ICGx6p67DC_ASAP7_75t_R 56c20d7b8733b568afca697b9093e3825083996212131333f64d656cf6dc7568
evr_slice.gds.cell.ICGx8DC_ASAP7_75t_R 9bef0addebfc46efc0e9d65d07612f6441400084ee96a12921927b09178033f9
evr_slice.gds.cell.ICGx8DC_ASAP7_75t_SL 0d812e327e2b718cbe6b24614afcc19656395b90ee3a8be8a0b8749cfaae2d4a
evr_slice.gds.cell.INVx11_ASAP7_75t_R ad8cd57f26745bfaa783222106ff76148e5347796f41ca6651cb9d63f659f940
evr_slice.gds.cell.INVx13_ASAP7_75t_R 6eacf1ddd584e878753ee309086ce2e6758eb8312e98a90a8f197046559d9a51
evr_slice.gds.cell.INVx1_ASAP7_75t_L 62ed0dd7ef9e28c1273ecf2160a0b56068a580740116a8803ff38d49124b70cc
evr_slice.gds.cell.INVx1_ASAP7_75t_R b42913efff2d4c898b3fab70544836e0b9abc236ab83bcfb6048b7af5b94ed36
evr_slice.gds.cell.INVx2_ASAP7_75t_L 00e68278c7f24a58186e1730713ff1551cd015bc3a133e237f868dcf93f5dfee
evr_slice.gds.cell.INVx2_ASAP7_75t_R 7c72881453e821b9b2a29b9597000a08e011e994e5794034f1ac47e6d23da48d
evr_slice.gds.cell.INVx3_ASAP7_75t_L e93872be1736b6351d6ff7ba11e03944da6a75ebc26d4ad3aab5c6b2ab7fcac7
evr_slice.gds.cell.INVx3_ASAP7_75t_R 96b2f53a7d39f434fff3bd0641c51530327d294b734c76b14c12900362393aa4
evr_slice.gds.cell.INVx4_ASAP7_75t_L 36cc7bcfc78ff6ededf794b5ffdc49652f72cec87166cbfaae07e1d256f785ab
evr_slice.gds.cell.INVx4_ASAP7_75t_R f13f9ed292449da3cafcc5ae7180d20e66bed8aa7617c7d8480381f0c0b7fd31
evr_slice.gds.cell.INVx5_ASAP7_75t_L f1710114ff1ffab6b7201c0037bf48ff19b8ab5f7861f6ec7fc7203f6d5681c6
evr_slice.gds.cell.INVx5_ASAP7_75t_R 6805af0550363693c0c98977cf250b7aa95401f268c65f6ebfda3819d3d68e37
evr_slice.gds.cell.INVx6_ASAP7_75t_L f28058101401c213db8dccc0be7321c5ebb27a520c2be5205adff1349208e614
evr_slice.gds.cell.INVx6_ASAP7_75t_R 114799380575290d75ce5e25a5e5d8a07b1b904d0a4e7c299c13ff1d7e3ce5a3
evr_slice.gds.cell.INVx8_ASAP7_75t_R 3412d8797033b0f2cd52e63e91c62645205902bb983c9ecabe11f73c895e3f65
evr_slice.gds.cell.MAJx2_ASAP7_75t_L 3611286dbf45a02bcecfe8dd29573b2f60c91ce2ab2f7cdd8a7e5702d767f2cb
evr_slice.gds.cell.MAJx2_ASAP7_75t_R a1d598d27aca1399007cb7e648251cd510b4e6eea437bc1a37e7d6caf1ee251a
evr_slice.gds.cell.NAND2x1_ASAP7_75t_L dce6ac6793f83995738cf34e6be1fb653fae6689af3a12123ae176eb6629ac52
evr_slice.gds.cell.NAND2x1_ASAP7_75t_R 72e0216b195fa49fb0684e02ad548898bd06c828abe41e673bbc0a34a2a72e21
evr_slice.gds.cell.NAND2x2_ASAP7_75t_R a01542a0f43028a72542b224a432c81caa126604129427081d790afbe4c1db40
evr_slice.gds.cell.NAND2xp5_ASAP7_75t_R 3a7c686770a63ae7b60d922d7969126015dddaccd276b596ee9e6dc88b46cb4b
evr_slice.gds.cell.NOR2x1_ASAP7_75t_L 10a61522064d8126b40345f066bff73b7fada9ae4b072e435ee68c2bfe3a6e43
evr_slice.gds.cell.NOR2x1_ASAP7_75t_R b6aaeb82a223a12528e250ace7ed311995678f1657592c1f8560013f75b379c0
evr_slice.gds.cell.NOR2x2_ASAP7_75t_L 00b4bf43f7b8c3ad9a36b9e258aa0a211d951d92717247d9de5775bf69271875
evr_slice.gds.cell.NOR2x2_ASAP7_75t_R 3f4a765b9f7a9cfd6993d9ae434e52731ed9067fcb91dc130b85baab1c109633
evr_slice.gds.cell.NOR2xp33_ASAP7_75t_R 3dd07c589e55b44d071b79d8dd2c5d4a86fc24d4702a689dc6284f9b5a6db849
evr_slice.gds.cell.OA211x2_ASAP7_75t_L b871aa3877d4cebb930bd2f1ecbbb5d669c6fc11e8b8ed6b261de7116793e166
evr_slice.gds.cell.OA211x2_ASAP7_75t_R 06825ebcc26d101e0ba514ae9d22c6df472b5aec84a12b02858dd425378aa67e
evr_slice.gds.cell.OA21x2_ASAP7_75t_L 1a4d5c34361c388a862290565ccdd2ebcb00c42d547985654b09e566b8dbc281
evr_slice.gds.cell.OA21x2_ASAP7_75t_R c46f54e3dbaebf66a72dc20a3de7cedc0361d9ffc43209fec99aba121214fe21
evr_slice.gds.cell.OA22x2_ASAP7_75t_R 6a65e0840e5cb3a5d66f54f0b53e98d8a251e888bd21fba6b5adf171ea90038d
evr_slice.gds.cell.OA331x1_ASAP7_75t_R 64c9eb5dd084ce20ad1c34794b672cef3155edea8923e1c6af7287d7c4fe22aa
evr_slice.gds.cell.OA331x2_ASAP7_75t_R 30529a52d789a5558eabeee3f661170c7b4b9136e7f20a22af221ccadade6a09
evr_slice.gds.cell.OA332x1_ASAP7_75t_R 5bb90f810f225ae1c2de40306202ade09a371856b22d92c631f4476921e916fb
evr_slice.gds.cell.OA332x2_ASAP7_75t_R 4a0815fc6bba4d4c61c2416f1b6dd81d593e1722cd0850cdc6938a88672a9884
evr_slice.gds.cell.OA33x2_ASAP7_75t_R faaba8cb7df089dfa58739ea34c78f6c252232ad6697f9ca3ef577433f5a840b
evr_slice.gds.cell.OAI21x1_ASAP7_75t_R 2f60ef0fa3bccf5a0f3e732dec5eb5dc83ed4c3a4c600281981b09c4df16669c
evr_slice.gds.cell.OAI21xp5_ASAP7_75t_R 977d49a7949110815f7af3d923b4fe1afc0404e3a84415d0c763f7254452890a
evr_slice.gds.cell.OAI22x1_ASAP7_75t_R 7b2d7d2f7bd1001759242f476af2af94d110670f508d4bd19d6d0f67d89daa64
evr_slice.gds.cell.OR2x2_ASAP7_75t_L a6e98092f7d5039149a113c61940fab2b9161985433e8441af98461c8a614a07
evr_slice.gds.cell.OR2x2_ASAP7_75t_R c81cd5c63436968d34ebfd92aec2694afbbd0b9daef45a46fdf92034946d73a7
evr_slice.gds.cell.OR2x4_ASAP7_75t_L e3d1beb2d37860b5e436d10ca92ba61d2b1a0356c717a5e3032542d0e2355b1e
evr_slice.gds.cell.OR2x4_ASAP7_75t_R 78db9924055ab640b756f78fcc2f30a25d44ac80978c29d13403a4acf1974075
evr_slice.gds.cell.OR2x6_ASAP7_75t_L 107241de1bf51200e39709d2a0dca795e6e50e70dbf0bf6e505f1d3d006a846c
evr_slice.gds.cell.OR3x1_ASAP7_75t_L f3500b3ba54d7ba47f72c7b5637540fc97ea123f80afc3048f3f67f63a28f180
evr_slice.gds.cell.OR3x1_ASAP7_75t_R 6a0f0745603747f2f0196dae1ce8726dd9a4467dd7964630b7283ad698d616ad
evr_slice.gds.cell.OR3x2_ASAP7_75t_L a6b280fdde8d3d6f06512d129ceba98713586cd6982b6f3b3ca6c7dbeaf4ce8a
evr_slice.gds.cell.OR3x2_ASAP7_75t_R d37fb328b0243d0e8f6ad71dbe6a0b8addf71f3331b2d124fe6675179c447876
evr_slice.gds.cell.OR3x4_ASAP7_75t_L 002caca2395b36f17358db5344dee5df69f738d8566a425d84e36efa39e81c26
evr_slice.gds.cell.OR3x4_ASAP7_75t_R 4471f0f655e20a98057297226692a92acc4ad72ba19ee204606afc0c88760b9f
evr_slice.gds.cell.OR4x1_ASAP7_75t_L 7c42cf9b7fc30f307367e6f391d09389023b7d4df8635c326b07cce38726d158
evr_slice.gds.cell.OR4x1_ASAP7_75t_R a0c4230b0ed7cead9eab687500d7845c91e0ee23f3438451def5cc3637621151
evr_slice.gds.cell.OR4x2_ASAP7_75t_L 310915d3f1c12f7272ebc6b738c1380271d1b432e7d3ad0ca4e86c2a755ec63f
evr_slice.gds.cell.OR4x2_ASAP7_75t_R 5585e372da641d19dbfcc988fbace25f1b0a6f337ed6e5eec9c55f668535af03
evr_slice.gds.cell.OR5x1_ASAP7_75t_R 5afaf4953261cf9f0b5b7ca70f1bf43d09da0266ea6f96da8b84cee740ba32d3
evr_slice.gds.cell.OR5x2_ASAP7_75t_R f2e801626fc7e7b7f470dba61c0ee63d6d382fb09e1eac7b637ee3121d6798ce
evr_slice.gds.cell.SDFHx1_ASAP7_75t_L e392ba176509c856709d65f6f99f7d31fc04c3b340b79f2e31c7f0367f712c2b
evr_slice.gds.cell.SDFHx1_ASAP7_75t_R ffc7f0d08368efdccc5d49306cba5de5955819d84d3b68132285cfc0cfe0c3d3
evr_slice.gds.cell.SDFHx2_ASAP7_75t_R a231b900dac1b67183668fae6fa5200f3b0b469bd54b2300e8b274c4ff0f111a
evr_slice.gds.cell.SDFHx3_ASAP7_75t_L a82b0bc336034e660e280a6a5b1049acc0cc437d1b6b205cf87d5f032b296596
evr_slice.gds.cell.TAPCELL_ASAP7_75t_R 8a458869f0e4aa90683077bf1a359d2ca938e14c3ec1a93b06c7938558be40f5
evr_slice.gds.cell.TIEHIx1_ASAP7_75t_L f25d749cd9f8ad36c640976c7d793188447546e2ff569f7c436a7ea002e3a5f0
evr_slice.gds.cell.TIEHIx1_ASAP7_75t_R 3d2216636be3ca7c1d25ef9198a76deb44d540f4ead826ad9d3c82d5ec525e59
evr_slice.gds.cell.TIELOx1_ASAP7_75t_L 99712e172891e9dd6dbc4a9b3512b328c0f74dfe621d07c29e8a753e3f6f1d7d
evr_slice.gds.cell.TIELOx1_ASAP7_75t_R b1e4adb8db6c2299641ff228d4cb7f89272c242ec857b1313accb3060e5a6f43
evr_slice.gds.cell.VIA_VIA12 d7a9f4a5807aecfe007f564e71821820fd091ce8c0b59404faced7ba43e666bb
evr_slice.gds.cell.VIA_VIA23 9714fa33d4e0c616cdd6c04a58d942aceee24717783248c4de21cad3a8b463e0
evr_slice.gds.cell.VIA_VIA23_1_3_36_36 7cdd619c6e5b48d26f50a9702aa18f2045685febcb1cd5dd039a703dbe0e93b4
evr_slice.gds.cell.VIA_VIA34 289f89e5172c726e3514953aa7d23b1a25f0d3491df238d992be9a0acfdd6ac4
evr_slice.gds.cell.VIA_VIA34_1_2_58_52 1ffe3a3a2b5d5befc40f095c7686abe888e8d4c5b7a4d4ce0c9c110134469551
evr_slice.gds.cell.VIA_VIA45 464dbaf22e743085ce64ac9d55c180eeb85323b498187481a8249f074f8b5af8
evr_slice.gds.cell.VIA_VIA45_1_2_58_58 5153afb8c96e6067cedbc29790b04ede7e140aa34f36eddcdeb62f545266224d
evr_slice.gds.cell.VIA_via1_2_23976_18_1_666_36_36 b20c677c998a9d6a448db95ed123bd579531ab61ba0d0a42d5f430b4f8d02fb4
evr_slice.gds.cell.VIA_via1_2_61452_18_1_1707_36_36 2329118e683a82b08ebe57e756f74e7919748ef4efcac461418ab2d85d229abf
evr_slice.gds.cell.XNOR2x1_ASAP7_75t_R cce2e6514cea867d9f85337cc2f4bb2163c3729fb3a63d711d76a526526d3900
evr_slice.gds.cell.XNOR2x2_ASAP7_75t_L d6acd34c2664443630a0833ff9d71077b1c69a4ad8c489aa70c3fabb95a4d897
evr_slice.gds.cell.XNOR2x2_ASAP7_75t_R dea09c59ea3ec1287368f5ba02d80d5118056e36e764b419c18b0d1be9650138
evr_slice.gds.cell.XOR2x1_ASAP7_75t_R 6ba41e6ea35105db2814172d13b41a08da9bec4f309afc8fd933320a153dbb53
evr_slice.gds.cell.XOR2x2_ASAP7_75t_R 99406412a7ee08ca8f128f8d3cc21fc2c35a3087b70eb4110767e09333f6f809
evr_slice.gds.cell.XOR2xp5_ASAP7_75t_R 3ab926d7fac0e189ce8b31b7423c4089db340ef96142027648753b524d22350b
evr_slice.gds.cell.fakeram7_128x64 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
evr_slice.gds.cell.fakeram_256x64 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
evr_slice.gds.instances 59306f61454b6178c81dc9807b065b5443acd6234deb35507c2b6b33983ab075
evr_top.def.components f2374fc59cc9a2120464a275bf0778284e22eb47bc55f5e846997af7f8a32fc2
evr_top.def.pins 7d242957f0851b5a0b4438fe93b75e4195c29114a7650ec827a60844eb2d124e
evr_top.def.routing.M1 56f287a3f97ff9ec5aeefa48c9b68eb7c26b7b279e0aea2fcb99e2b307ba16ae
evr_top.def.routing.M2 89842a53cc21f7d44b2667a6e8cfa127dd637c44d642f72d2cc8bd289d0497ee
evr_top.def.routing.M3 06ff69f172fe0323a3ba19c14bde61288018ba0d99bc620b5fe368462428451f
evr_top.def.routing.M4 28a4e5642a9e20a57936f76776157b14548096b796bd68b70ee4a8a15c8471c1
evr_top.def.routing.M5 cdc89d4a1e077fc9f41fd6a32c54a7c365f78b9b12ac1e4a7ca647b695bba7dd
evr_top.def.routing.M6 38f418c43f9c3f74aa53048b083a9006c03f1503b964e1e18cab3cf946099123
evr_top.def.routing.M7 eba26e06d7ad9ba557fb9b937de69bccd098cb5c63755f015f78836add8e6db7
evr_top.def.routing.M8 64fc6ae4c727bb54954d9301b87122fad0d1d043f2fa9b48b76292205a12287a
evr_top.def.routing.M9 449fe0180563ab530bdc5074f8667f82826d2f1a4656d58c602b2f5898ccd479
evr_top.def.routing.V1 c5b5cd2bdf530c72cfdddfb5db379c8316cbe041798257f36d6fc200515d9a48
evr_top.def.routing.V2 230b198b6612fe67242201619826f74fd3991d7847d7d27a1eabe7d8930b8121
evr_top.def.routing.V3 a98d6f0c89653dee8bbf439b1daf61fd92fe76ca0faa96f2788c9d8645d64af9
evr_top.def.routing.V4 5c9f688d2802ccd84b1f93ee37c52c9e60de44f11a611b131b6ddf11747b96cf
evr_top.def.routing.V5 eb4e6b2e3b8f262ae3167da4f0c383cec7551b73bfe591f9f1a9bb1ac2251675
evr_top.def.routing.V6 458c02274ac1edf6752623ac7479ea43040af9a02af85403e4fbe956498761f3
evr_top.def.routing.V7 28a1cfe47c1ecb8619aa1a9cf2d4b9db3b48d78e3b9351a406e055f4e73872c8
evr_top.def.routing.V8 1583f676456b3a6bab816fac4f5d68d5a7c57f6136849733374aa3d366e75d01
evr_top.gds.19/0 367a70a1e189f07c88edbe507970ee8ba748e5b22221ee38210036e198a3a88f
evr_top.gds.20/0 e325e03ac5b3cf088a4d15b3be2c3f07ae0afe4a41000f134d37f4194d92d8c3
evr_top.gds.235/0 a957c30a0f3eff4078ff6d51da5335803cd37640491ff0bbcc0da2e6c2291058
evr_top.gds.30/0 3a107f7b8c99ec567c0793651fac11cdef20ffd0053b87572dc039fb183e845d
evr_top.gds.30/2 21883d3998f642c6f575812838deeef8bac5df72e999b707d1da9380b649f8de
evr_top.gds.30/251 3e3620db7de26fe7b99dd5cee172ecceb79d1b3fa704f2e23cecf00632e2c38a
evr_top.gds.31/0 4533e32a2b808e6399661ddebd92aba785fdf53f0245839f48b637bb7230fa94
evr_top.gds.32/0 fc719ecdd9ab35eeab1f6374e50bf45ff6e48d2128ae4a8dfc909c650ad81a80
evr_top.gds.40/0 4569bd46fa2ce448871853658a11ee96b5a83337dce5674014395c5e1afccde9
evr_top.gds.50/0 94b57a951fb8800aa7382127ea61b1e01f1951b6c093073cbd0b5dc94b144932
evr_top.gds.50/2 3cfea69467e9d8404d730284df2243b3562261e4a4240d4902f2b6cda231f1a5
evr_top.gds.50/251 f1eeabaf35315cdf4011ece223b409b76dd84afb3735b6d232d2684dfea73401
evr_top.gds.60/0 562a0e34ffd71ae41617c08fcc1c9b56adc0c07dbe585b29a19d27742d064493
evr_top.gds.70/0 bcc816da975b9ff9a91befab27b1de3e85bf6a3c853b5a75eabdffd7f20d5fec
evr_top.gds.80/0 2d27416320c5304eac8f157f1a1099e3140344de06677f5d7ad1496ffa1549d1
evr_top.gds.90/0 1ef859b10b13f460d134d38fb1e5e243d3ed832a38c54fd6fceba7598ea932db
evr_top.gds.90/2 39e911a965c90631e89b4d6139503a4c8a2b3f173782c22b55ec267f34cdefe6
evr_top.gds.90/251 6f18e7ee1f4f04bd0d5d104cff42a15c2791c8e951855208170687999d621456
evr_top.gds.cell.AND2x2_ASAP7_75t_L d21e6466b58418914a2125e2416beb2bb9452bcfd4f9ad88d9c7bcc60806a231
evr_top.gds.cell.AND2x2_ASAP7_75t_R 428cba5483aef9cfa91b17907d4fcd6243bb9cc7ef48da2b9ddff77ae6412802
evr_top.gds.cell.AND2x4_ASAP7_75t_L bf742dfa5baf08097f7d91297520be55373e4371e1fd98357fa9cac90dcd0c5c
evr_top.gds.cell.AND2x4_ASAP7_75t_R 45a8faceeb00b47719ff8fd703b5a931ccdd2c4333ec7021e7f5afb06253cc1f
evr_top.gds.cell.AND2x6_ASAP7_75t_L 378829fa273d70b9ebe2654a82f1858ce585a3f617d33fdf4e9a4742c92ca812
evr_top.gds.cell.AND2x6_ASAP7_75t_R 8c382a8d08fa42949c8de3e1d367d4b5883e75009a41db6decf5d2040d62ed68
evr_top.gds.cell.AND3x1_ASAP7_75t_L e210694c37cfadf335bfc9d3a064dfc99f29245005229b1814968ec20403e9e0
evr_top.gds.cell.AND3x1_ASAP7_75t_R 75f520e719ee6ac2434c7a40d57abc0936b6dff7028dc8d98d477a7a6ac5f2f3
evr_top.gds.cell.AND3x2_ASAP7_75t_L 273505986ea6ac94de255fdea3d6874e914c5bfc778f42f63c53e7d278f82963
evr_top.gds.cell.AND3x2_ASAP7_75t_R fb2b099ef845478b89623c2512871f1cd8c7c1c1999c1b389acf9883956494fd
evr_top.gds.cell.AND3x4_ASAP7_75t_L 7f94b46978c942839c49c3a2b03dc75e2f5c38de39359f9be962bfd6c75adf09
evr_top.gds.cell.AND3x4_ASAP7_75t_R 3be3cd9bc9ec49294674637261aa5b8b8c1ba21a0beee7d1f1712d2c944cbca8
evr_top.gds.cell.AND4x1_ASAP7_75t_L 28f3c3b83c41c49277f2ccbc13b7ae191ceab43e5e944ebaf5f4a75798ad2632
evr_top.gds.cell.AND4x1_ASAP7_75t_R 6b73b0a95da6d67fe15d7b303deece14bd6f95e05897a8753cccd6859d4c9d2b
evr_top.gds.cell.AND4x2_ASAP7_75t_L 07734ac4e8cd9975fe066c736e79bd0ae6581e6467bf197816007802ba611b76
evr_top.gds.cell.AND4x2_ASAP7_75t_R d5ac5974005ad6282cfaf2c9c20e8a97959726b0300e2fc44c5457f96a3afc23
evr_top.gds.cell.AND5x1_ASAP7_75t_L b27d8dd8d36a9fe64fbf7127d8b6f92f974eba3cf75f3f36b95b7da201cae9e1
evr_top.gds.cell.AND5x1_ASAP7_75t_R 6c2ccb5321cee8e516ae965d4cb9e52afdef6f397da51da4b98d27ada34e36c9
evr_top.gds.cell.AND5x2_ASAP7_75t_R 7072d4af563c03637c48fa3658870548f6327a3c85148c74364ef4242e87d236
evr_top.gds.cell.AO21x1_ASAP7_75t_L a8321446b922f345d5b4c306579cdce493af97310b99bf06d213a11720640f12
evr_top.gds.cell.AO21x1_ASAP7_75t_R 54567a7634f1863b6a2b61f469c0365da06f9577e2ad7a72a83892dd26d2c7a7
evr_top.gds.cell.AO21x2_ASAP7_75t_L fcdb12b3427a606a6115928783c3bf5e00a692e3fca8393b1f1f4b92f8151681
evr_top.gds.cell.AO21x2_ASAP7_75t_R 7a24f7c2815eada271219b1feb4e89fed4e42642018c34fe0ca6a70a9640ec70
evr_top.gds.cell.AO221x1_ASAP7_75t_L a2b0de4cba540a8446d9d2029bbc3487f0975ff5e6687785b6f785ec05992ab7
evr_top.gds.cell.AO221x1_ASAP7_75t_R 4a394a60da3bd6d064c5d31cdf0a11a7c16f291ab129f1ebc1ff8b673221a92b
evr_top.gds.cell.AO221x2_ASAP7_75t_L 3d2a1c3bd7fd772abc611316b9fbc973b81178a7c398ce51ecc5593d060d4257
evr_top.gds.cell.AO222x2_ASAP7_75t_L 05c542eab5f8fee95bc48d7b435a880da34a75425ce035f671bb40f29c05e1bf
evr_top.gds.cell.AO222x2_ASAP7_75t_R e1fff926d4e2ea0f40471239f1e776555d4f97cea41dc3d1cdf429a81aea3065
evr_top.gds.cell.AO22x1_ASAP7_75t_L d18207a68065fdfa6ef973a3dcf44d126acb945206523a2ca4e6afeee135102e
evr_top.gds.cell.AO22x1_ASAP7_75t_R ec8849d26b50caf272a273f6c2a43d1a88bb0e3e170a3d38af73dbbe0cd13172
evr_top.gds.cell.AO22x2_ASAP7_75t_L 7716706dabb1ff8e346252607430aeecf0d85593aacdb268e1d675733f683dbb
evr_top.gds.cell.AO32x1_ASAP7_75t_L cac50197ab531e97a1b279ac42f3adf4d72c8adf0eeb703d7b17e490d00eea7d
evr_top.gds.cell.AO32x1_ASAP7_75t_R 4d5fe01f173d19873c7ae331283978fd3a16149c9462b859d445c243f856804a
evr_top.gds.cell.AO32x2_ASAP7_75t_L f872ba973bb782761bd6c78f95fe8fca71a758a07ec1a52a5b4dbc662b2cb32b
evr_top.gds.cell.AO32x2_ASAP7_75t_R c9acc1ce8e6554a2511f217705538a044135de9d065667452ca012362619b7b4
evr_top.gds.cell.AO331x1_ASAP7_75t_R 3be35a5f3ba767d2f0e20d4a076dd28231b5f1c1f78c2faad9a7ef928b60ca4a
evr_top.gds.cell.AO331x2_ASAP7_75t_R cef2de107080dce914d9747ed2c0e4a8a478ca87a7f6976a29c55d72ca0c80ef
evr_top.gds.cell.AO332x1_ASAP7_75t_L 28866d868987597f741272a2fff84e49caa0f7d7bf4014d34930b621956d1b03
evr_top.gds.cell.AO332x1_ASAP7_75t_R bbbb2f080a9eca353a941a0d6a0cd1a8e47479d1e237e54e89b05cbba7e93b07
evr_top.gds.cell.AO332x2_ASAP7_75t_L f7b41ed029c078745e577eda6042d303c44cf1a0a1448c8dc01f46652a2bbf61
evr_top.gds.cell.AO332x2_ASAP7_75t_R 7d9a286a73e8715517274e9aaf7edbd3f96da148050466a62f2022b3e8202e89
evr_top.gds.cell.AO33x2_ASAP7_75t_R d7969093ab096418f05fc667975b3cbfb222c42167e1f1812f208f93989f68a0
evr_top.gds.cell.AOI211x1_ASAP7_75t_R df4ed2f4533e019344eb0a85d6ee57e4d8a6c32aca8903d7ed794dd89530944a
evr_top.gds.cell.AOI21x1_ASAP7_75t_L c1181c87b6e50cff422887132405395bf2ef41896b9268ea3979b7c3873c2ab0
evr_top.gds.cell.AOI21x1_ASAP7_75t_R 35b5f4ad8a2195f0f7c988fcfe1049010113e26dffea408b767756868c4f1c0f
evr_top.gds.cell.AOI21xp5_ASAP7_75t_R e5a0b8e14e4a35280fdfc214365eba1ece4b4fed695355421403ae5abf01850e
evr_top.gds.cell.AOI22x1_ASAP7_75t_R eca3bfcd5c158ee8f0032982d229a3b603507d8876e1239374f7238c1d793598
evr_top.gds.cell.BUFx10_ASAP7_75t_L 84262aa501fab85369341011f29d75dabb6f5e137930fb65b05ffaaf252a5397
evr_top.gds.cell.BUFx10_ASAP7_75t_R c740b8d8b42567a1df5661ffee9edd1f1f0e35df8938d61d9a90765ef2cc6b07
evr_top.gds.cell.BUFx12_ASAP7_75t_R 537f3777a88def251216e32cdbd7d0e0a3906ac0cc5897d1a5d2dbce3231d0ce
evr_top.gds.cell.BUFx12f_ASAP7_75t_L d797493a5b5b20c3ffd4b48fa1bbd1c811d961c3e4d860d42a645462d25786cb
evr_top.gds.cell.BUFx12f_ASAP7_75t_R 49f8164ec64fbacea436ad5c883afe47fd633cfcf92ae41b35b04057bf2f4fc8
evr_top.gds.cell.BUFx12f_ASAP7_75t_SL bf24ad51191639ae0cbed7421d7cb239100d628772239fcc75a8e16f7f3edab1
evr_top.gds.cell.BUFx16f_ASAP7_75t_R a4ff673719b4ca073da6e8532331a7111443e4f89211b3c3b7cd02b69065dc37
evr_top.gds.cell.BUFx16f_ASAP7_75t_SL 296ea7ab28a70a2992c522422f31d674f0fd081d4269b28592c095c3918a0cec
evr_top.gds.cell.BUFx24_ASAP7_75t_R d62d3c3bd2b95b58c99210ed65066b2a758b35e08335335d3a229002c4a22528
evr_top.gds.cell.BUFx2_ASAP7_75t_L 265f4f380a0c606a1d61448ea6dcae8dba0fccc66a8ec1dca99247e6304992cd
evr_top.gds.cell.BUFx2_ASAP7_75t_R cac1e0de2c6142d9c8f6b5429bcacbdd327c925aa84dd2affcfc2d92b58333cd
evr_top.gds.cell.BUFx3_ASAP7_75t_L 1e2e081335505403efb4231fa1aa7eb198ed63229f1d75e4ec6e1980313186df
evr_top.gds.cell.BUFx3_ASAP7_75t_R 151626ad3b15481df2fc766c2e79e40318666b4eac0a4cbd8aece0acaa3e5fa8
evr_top.gds.cell.BUFx4_ASAP7_75t_R ff88dcef6b605beeb6681b3f4b96267667b54e5f73e18b83e1b42cbfcde01b0d
evr_top.gds.cell.BUFx4_ASAP7_75t_SL 1fa83f362a18753569698ddc00c141a5f3260daf7e53c4133961866b373048b2
evr_top.gds.cell.BUFx4f_ASAP7_75t_L 54be333721a04f693d9a6ea4dfdecf3a48ae069d47eabfd121d6f4b32ae015c7
evr_top.gds.cell.BUFx4f_ASAP7_75t_R 2f1db9855fa30afa57df4d3ab39c7cf35e2185eebae569b69ff6486a7861ce11
evr_top.gds.cell.BUFx5_ASAP7_75t_L b838ef1e3583d39d3167df93a214a1a45cd141d4164cb1c6d21526c25b6b03c9
evr_top.gds.cell.BUFx5_ASAP7_75t_R cd044990be066b1d492fce00adb2df2fc0ae225b3cb6552ad3abf573d83f58e2
evr_top.gds.cell.BUFx6f_ASAP7_75t_L 41a090285a7e1c4a4219909d7fe42df89b973219f6f6a69578de4a0db433861b
evr_top.gds.cell.BUFx6f_ASAP7_75t_R 0788f53ef7c21822ea028daeef0dc8f13687511210ccbfb51441dfc8cd0707ef
evr_top.gds.cell.BUFx6f_ASAP7_75t_SL 07a218a0df5ff102a14408775351c454faf85ccc648f8af6ed451269ffc7f46e
evr_top.gds.cell.BUFx8_ASAP7_75t_L eb9bc17f23fed2c9a1b97bf271debe0aa181549936c5b9e5f4b430181a0efccd
evr_top.gds.cell.BUFx8_ASAP7_75t_R 2dad314ac803cb7275e463675dd004e7a535bb14661c7b525f2a7edd40e0a29d
evr_top.gds.cell.BUFx8_ASAP7_75t_SL 1f19b5135c23599242c6d422d8b382fa8a647d072a324582132e3be09bbb5ecc
evr_top.gds.cell.DECAPx10_ASAP7_75t_L ba81c004f24be9c9bb977879811bebfaba8ee599a65bf729cf033570f84c6e29
evr_top.gds.cell.DECAPx10_ASAP7_75t_R a2437a9d6644125d5d78fa20aee4b9352bef5e4ac273445e21776c5e6cd71f8a
evr_top.gds.cell.DECAPx10_ASAP7_75t_SL 192d1756733fda1f4ae9ed41dfb5dfac8e6b541cb929b101a64701ae4f12e4e3
evr_top.gds.cell.DECAPx1_ASAP7_75t_L cd28259a84a7bdcf2949cce9f374200019966cda8bb6c7b971b790c57439417a
evr_top.gds.cell.DECAPx1_ASAP7_75t_R a705083119e98af97f232b9fd774841d850ee53de0fad0feb5cca883ad35bcb3
evr_top.gds.cell.DECAPx1_ASAP7_75t_SL 3ba8af685010d2b0904d2b5e96312271b30e9ccc10c67b48e914fd7fdbc1eb29
evr_top.gds.cell.DECAPx2_ASAP7_75t_L 49fbb51bcd20b8891d6862e9765784e986825e52fd58ca6a84b65a952b7d548c
evr_top.gds.cell.DECAPx2_ASAP7_75t_R ef011e757196f7518edf8bf7c425021571748074293237117c0b6224ac3ecb30
evr_top.gds.cell.DECAPx2_ASAP7_75t_SL 206d3894d21c8b14652ed2dcb8b7ef9de3c7d4638f78163928299aaf89f5ccf1
evr_top.gds.cell.DECAPx4_ASAP7_75t_L afc76ddb66132519b00452233b70be602594930078a6799f095bdebc97fd0067
evr_top.gds.cell.DECAPx4_ASAP7_75t_R b4e02141df372dc04ff11d8a4f51b85d1e1b30f84e05216fd39a38a3e19aba45
evr_top.gds.cell.DECAPx4_ASAP7_75t_SL 2455dcfbcdf9bb8e4bc7fd3c876e3c68534b03da5597cecbb335614caa54d988
evr_top.gds.cell.DECAPx6_ASAP7_75t_L d70270048510296dd0b7f97f9cbdf33d8ca4979d411a52ab810367a68da8cd0c
evr_top.gds.cell.DECAPx6_ASAP7_75t_R bbf2c06cb62624c66bfb3e7e9588252823202e6e4d90d511d4044591b668fa47
evr_top.gds.cell.DECAPx6_ASAP7_75t_SL eb4449d39698bcb13a0cf523edac05c3d888d3f7f0549a0b061a95bace234b9e
evr_top.gds.cell.DFFASRHQNx1_ASAP7_75t_R ac8ee414643294be55ede843e1643a24d1d99411d23be61c3273514df8d7ae6b
evr_top.gds.cell.FAx1_ASAP7_75t_L 318fa922da929524d72dc08e461b7e6b930a46f6d99ea11861319fc983467659
evr_top.gds.cell.FAx1_ASAP7_75t_R 5f79e2aa558930b0fce25fe6c03a0172f497b8424e94d4fffe2a7f9d87e8d985
evr_top.gds.cell.FILLER_ASAP7_75t_L 92d9797d708391ea94a43dc91b5ec28948201da12e7046cd65fc2e373566349d
evr_top.gds.cell.FILLER_ASAP7_75t_R 4f19c913bf58adf25ed4d5a28fb0f94777d0393610894f2deef69c3ab1d0c446
evr_top.gds.cell.FILLER_ASAP7_75t_SL 6d0602d446a3baf1a4e8d41b5be796be7ed5d6cec66ef9621cb20bf137d1cf61
evr_top.gds.cell.FILLERxp5_ASAP7_75t_L 908a7104d7efb282c8b1bd1adfd0429795eed40542fb6a690df60786c69d5016
evr_top.gds.cell.FILLERxp5_ASAP7_75t_R 7ed969a25e1c45286dbcc743089786c8626eb238e3dcf63915c6cb61f2bd04f5
evr_top.gds.cell.FILLERxp5_ASAP7_75t_SL e77d432c2d75c0ec4e35cfcd74fcec2b09943bf5012b2fde6567a3af8e272cd3
evr_top.gds.cell.ICGx1_ASAP7_75t_L d91c4a35d6b519c9c606128b72a8b6e73db0595bb4c30ef9b4e01b1f9c6996e4
evr_top.gds.cell.ICGx1_ASAP7_75t_R 75e076b237ba6329bb1dd2bcbfe33c67d024bca550db90baad40c206e865acc2
evr_top.gds.cell.ICGx2_ASAP7_75t_L 28cab8cf90b76c6407fb484bfb24895034854108ea8e83572b409916715bbfe0
evr_top.gds.cell.ICGx2_ASAP7_75t_R f7e4acc8620e6389f2f8aa37e26cb21022dfe72b7217c0457723badd8850ca92
evr_top.gds.cell.ICGx2_ASAP7_75t_SL 89b142a53514ec6ddea5939810e4d3bd50df528e008b663f7a47318bf2c8ca34
evr_top.gds.cell.ICGx2p67DC_ASAP7_75t_R 31268224feda3a99acbaa07be595a5eecaee615ddd9a8115924d19c49084ce73
evr_top.gds.cell.ICGx3_ASAP7_75t_L 904b895792ca2c36a02b1e34e7593921fbebc9e65c13fc9abe3927b2dcd62e84
evr_top.gds.cell.ICGx3_ASAP7_75t_R 8a56e284afefd3e261fee3646567a1b7eb6220badcf6c886444e4869564bb097
evr_top.gds.cell.ICGx3_ASAP7_75t_SL 49fe4fe2d39949bb6f81e830fd04d0957a77ea31b78ae28ddd81625c34ac05c4
evr_top.gds.cell.ICGx4DC_ASAP7_75t_R c0b3140b32a775e393c957b396a7136ed121f5c0631bb3050a745d7459259067
evr_top.gds.cell.ICGx4_ASAP7_75t_L e78d0f450897192fd3b0728f28d9bab2476d30b30558fe7b24f79f6b5046e9e3
evr_top.gds.cell.ICGx4_ASAP7_75t_R c0d1246c38701fc01f1c0717c0600f0a28ac4878d2d047d29a80d47a4099ddb7
evr_top.gds.cell.ICGx5_ASAP7_75t_L 889e4ac9ce8c793eb6a523b6b4f784181dde9b9a2c306e78f3b527393baf37df
evr_top.gds.cell.ICGx5_ASAP7_75t_SL 05ea3e2fec2e061edf81a794b076e65b99c9fa41a89341fa9fca1fc71c718bb9
evr_top.gds.cell.ICGx5p33DC_ASAP7_75t_L a119af2e89aa8e9ab57be0fcee9d80ebf36c8c3fbabf69863721ac17aa183bf5
evr_top.gds.cell.ICGx5p33DC_ASAP7_75t_R 645c18f2552dccd59e5c3619e97150b2fd0caaf47b28d7ed4da82e615e4f13fe
evr_top.gds.cell.ICGx5p33DC_ASAP7_75t_SL 969364c0dea6c4770123f0280609eca8baae49d95317dbda1f254f4221fd6b99
evr_top.gds.cell.ICGx6p67DC_ASAP7_75t_L e5285b0fdd8a48bf03ff36679790a0677b1d1af8e1ad716c6a965f6175d41439
evr_top.gds.cell.ICGx6p67DC_ASAP7_75t_R 56c20d7b8733b568afca697b9093e3825083996212131333f64d656cf6dc7568
evr_top.gds.cell.ICGx6p67DC_ASAP7_75t_SL ca58cf2592c4e1336f22935779b41a5680612bf6d23c54ab4a2db2ff79a22e74
evr_top.gds.cell.ICGx8DC_ASAP7_75t_R 9bef0addebfc46efc0e9d65d07612f6441400084ee96a12921927b09178033f9
evr_top.gds.cell.ICGx8DC_ASAP7_75t_SL 0d812e327e2b718cbe6b24614afcc19656395b90ee3a8be8a0b8749cfaae2d4a
evr_top.gds.cell.INVx11_ASAP7_75t_R ad8cd57f26745bfaa783222106ff76148e5347796f41ca6651cb9d63f659f940
evr_top.gds.cell.INVx13_ASAP7_75t_R 6eacf1ddd584e878753ee309086ce2e6758eb8312e98a90a8f197046559d9a51
evr_top.gds.cell.INVx1_ASAP7_75t_L 62ed0dd7ef9e28c1273ecf2160a0b56068a580740116a8803ff38d49124b70cc
evr_top.gds.cell.INVx1_ASAP7_75t_R b42913efff2d4c898b3fab70544836e0b9abc236ab83bcfb6048b7af5b94ed36
evr_top.gds.cell.INVx2_ASAP7_75t_L 00e68278c7f24a58186e1730713ff1551cd015bc3a133e237f868dcf93f5dfee
evr_top.gds.cell.INVx2_ASAP7_75t_R 7c72881453e821b9b2a29b9597000a08e011e994e5794034f1ac47e6d23da48d
evr_top.gds.cell.INVx3_ASAP7_75t_L e93872be1736b6351d6ff7ba11e03944da6a75ebc26d4ad3aab5c6b2ab7fcac7
evr_top.gds.cell.INVx3_ASAP7_75t_R 96b2f53a7d39f434fff3bd0641c51530327d294b734c76b14c12900362393aa4
evr_top.gds.cell.INVx4_ASAP7_75t_L 36cc7bcfc78ff6ededf794b5ffdc49652f72cec87166cbfaae07e1d256f785ab
evr_top.gds.cell.INVx4_ASAP7_75t_R f13f9ed292449da3cafcc5ae7180d20e66bed8aa7617c7d8480381f0c0b7fd31
evr_top.gds.cell.INVx5_ASAP7_75t_L f1710114ff1ffab6b7201c0037bf48ff19b8ab5f7861f6ec7fc7203f6d5681c6
evr_top.gds.cell.INVx5_ASAP7_75t_R 6805af0550363693c0c98977cf250b7aa95401f268c65f6ebfda3819d3d68e37
evr_top.gds.cell.INVx6_ASAP7_75t_L f28058101401c213db8dccc0be7321c5ebb27a520c2be5205adff1349208e614
evr_top.gds.cell.INVx6_ASAP7_75t_R 114799380575290d75ce5e25a5e5d8a07b1b904d0a4e7c299c13ff1d7e3ce5a3
evr_top.gds.cell.INVx8_ASAP7_75t_L d66af0134a65cdbd0941f66ae1e85b6a34a5d06e0fac61166b8511882c0b913e
evr_top.gds.cell.INVx8_ASAP7_75t_R 3412d8797033b0f2cd52e63e91c62645205902bb983c9ecabe11f73c895e3f65
evr_top.gds.cell.MAJx2_ASAP7_75t_L 3611286dbf45a02bcecfe8dd29573b2f60c91ce2ab2f7cdd8a7e5702d767f2cb
evr_top.gds.cell.MAJx2_ASAP7_75t_R a1d598d27aca1399007cb7e648251cd510b4e6eea437bc1a37e7d6caf1ee251a
evr_top.gds.cell.MAJx3_ASAP7_75t_L 283fb827b5b945838c6e5fd8698899fafe4dc0a92e376d21a335b03f0e769479
evr_top.gds.cell.NAND2x1_ASAP7_75t_L dce6ac6793f83995738cf34e6be1fb653fae6689af3a12123ae176eb6629ac52
evr_top.gds.cell.NAND2x1_ASAP7_75t_R 72e0216b195fa49fb0684e02ad548898bd06c828abe41e673bbc0a34a2a72e21
evr_top.gds.cell.NAND2x2_ASAP7_75t_L cf26496e910c79d9c9d4bbec75cadd5167452a73345222bf5519b90a31d76e5b
evr_top.gds.cell.NAND2x2_ASAP7_75t_R a01542a0f43028a72542b224a432c81caa126604129427081d790afbe4c1db40
evr_top.gds.cell.NAND2xp5_ASAP7_75t_R 3a7c686770a63ae7b60d922d7969126015dddaccd276b596ee9e6dc88b46cb4b
evr_top.gds.cell.NOR2x1_ASAP7_75t_L 10a61522064d8126b40345f066bff73b7fada9ae4b072e435ee68c2bfe3a6e43
evr_top.gds.cell.NOR2x1_ASAP7_75t_R b6aaeb82a223a12528e250ace7ed311995678f1657592c1f8560013f75b379c0
evr_top.gds.cell.NOR2x2_ASAP7_75t_L 00b4bf43f7b8c3ad9a36b9e258aa0a211d951d92717247d9de5775bf69271875
evr_top.gds.cell.NOR2x2_ASAP7_75t_R 3f4a765b9f7a9cfd6993d9ae434e52731ed9067fcb91dc130b85baab1c109633
evr_top.gds.cell.NOR2xp33_ASAP7_75t_R 3dd07c589e55b44d071b79d8dd2c5d4a86fc24d4702a689dc6284f9b5a6db849
evr_top.gds.cell.OA211x2_ASAP7_75t_L b871aa3877d4cebb930bd2f1ecbbb5d669c6fc11e8b8ed6b261de7116793e166
evr_top.gds.cell.OA211x2_ASAP7_75t_R 06825ebcc26d101e0ba514ae9d22c6df472b5aec84a12b02858dd425378aa67e
evr_top.gds.cell.OA21x2_ASAP7_75t_L 1a4d5c34361c388a862290565ccdd2ebcb00c42d547985654b09e566b8dbc281
evr_top.gds.cell.OA21x2_ASAP7_75t_R c46f54e3dbaebf66a72dc20a3de7cedc0361d9ffc43209fec99aba121214fe21
evr_top.gds.cell.OA222x2_ASAP7_75t_L a716a826102b9bdaac0bfa8611034c557c87ce95cffabb00b22a5fdcca0b2f23
evr_top.gds.cell.OA22x2_ASAP7_75t_L b12d77930e3135e7a060c51c20018e80992eeadc4dedc166bc78c3c9b39d573b
evr_top.gds.cell.OA22x2_ASAP7_75t_R 6a65e0840e5cb3a5d66f54f0b53e98d8a251e888bd21fba6b5adf171ea90038d
evr_top.gds.cell.OA331x1_ASAP7_75t_L bf5ab5454edf0f5258cc10b022127e142f1ee7e8146690e206d92dbb13a63d0e
evr_top.gds.cell.OA331x1_ASAP7_75t_R 64c9eb5dd084ce20ad1c34794b672cef3155edea8923e1c6af7287d7c4fe22aa
evr_top.gds.cell.OA331x2_ASAP7_75t_L 34b73b0309d074078e90eef413bb1450a2c46aafe0a10160c926567110d9ff4c
evr_top.gds.cell.OA331x2_ASAP7_75t_R 30529a52d789a5558eabeee3f661170c7b4b9136e7f20a22af221ccadade6a09
evr_top.gds.cell.OA332x1_ASAP7_75t_L 76b555f2708e9808f924973285892d49cd47c6e96110a2c145580e4c521c6d0b
evr_top.gds.cell.OA332x1_ASAP7_75t_R 5bb90f810f225ae1c2de40306202ade09a371856b22d92c631f4476921e916fb
evr_top.gds.cell.OA332x2_ASAP7_75t_L d5997583b872c4242a9311905e39845a6bc22451dcb5a223c85c813fc45280c3
evr_top.gds.cell.OA332x2_ASAP7_75t_R 4a0815fc6bba4d4c61c2416f1b6dd81d593e1722cd0850cdc6938a88672a9884
evr_top.gds.cell.OA33x2_ASAP7_75t_R faaba8cb7df089dfa58739ea34c78f6c252232ad6697f9ca3ef577433f5a840b
evr_top.gds.cell.OAI21x1_ASAP7_75t_L 29e3d2fc1b498202bebbe75fb93b4d5ee8f010fa9e86d4ee048913dd7c271c92
evr_top.gds.cell.OAI21x1_ASAP7_75t_R 2f60ef0fa3bccf5a0f3e732dec5eb5dc83ed4c3a4c600281981b09c4df16669c
evr_top.gds.cell.OAI21xp5_ASAP7_75t_R 977d49a7949110815f7af3d923b4fe1afc0404e3a84415d0c763f7254452890a
evr_top.gds.cell.OAI22x1_ASAP7_75t_L 2c9c9359cb2676be564d0061d7e645c6286142f12395a1d62e5d968ef89d8066
evr_top.gds.cell.OAI22x1_ASAP7_75t_R 7b2d7d2f7bd1001759242f476af2af94d110670f508d4bd19d6d0f67d89daa64
evr_top.gds.cell.OR2x2_ASAP7_75t_L a6e98092f7d5039149a113c61940fab2b9161985433e8441af98461c8a614a07
evr_top.gds.cell.OR2x2_ASAP7_75t_R c81cd5c63436968d34ebfd92aec2694afbbd0b9daef45a46fdf92034946d73a7
evr_top.gds.cell.OR2x4_ASAP7_75t_L e3d1beb2d37860b5e436d10ca92ba61d2b1a0356c717a5e3032542d0e2355b1e
evr_top.gds.cell.OR2x4_ASAP7_75t_R 78db9924055ab640b756f78fcc2f30a25d44ac80978c29d13403a4acf1974075
evr_top.gds.cell.OR2x6_ASAP7_75t_L 107241de1bf51200e39709d2a0dca795e6e50e70dbf0bf6e505f1d3d006a846c
evr_top.gds.cell.OR3x1_ASAP7_75t_L f3500b3ba54d7ba47f72c7b5637540fc97ea123f80afc3048f3f67f63a28f180
evr_top.gds.cell.OR3x1_ASAP7_75t_R 6a0f0745603747f2f0196dae1ce8726dd9a4467dd7964630b7283ad698d616ad
evr_top.gds.cell.OR3x2_ASAP7_75t_L a6b280fdde8d3d6f06512d129ceba98713586cd6982b6f3b3ca6c7dbeaf4ce8a
evr_top.gds.cell.OR3x2_ASAP7_75t_R d37fb328b0243d0e8f6ad71dbe6a0b8addf71f3331b2d124fe6675179c447876
evr_top.gds.cell.OR3x4_ASAP7_75t_L 002caca2395b36f17358db5344dee5df69f738d8566a425d84e36efa39e81c26
evr_top.gds.cell.OR3x4_ASAP7_75t_R 4471f0f655e20a98057297226692a92acc4ad72ba19ee204606afc0c88760b9f
evr_top.gds.cell.OR4x1_ASAP7_75t_L 7c42cf9b7fc30f307367e6f391d09389023b7d4df8635c326b07cce38726d158
evr_top.gds.cell.OR4x1_ASAP7_75t_R a0c4230b0ed7cead9eab687500d7845c91e0ee23f3438451def5cc3637621151
evr_top.gds.cell.OR4x2_ASAP7_75t_L 310915d3f1c12f7272ebc6b738c1380271d1b432e7d3ad0ca4e86c2a755ec63f
evr_top.gds.cell.OR4x2_ASAP7_75t_R 5585e372da641d19dbfcc988fbace25f1b0a6f337ed6e5eec9c55f668535af03
evr_top.gds.cell.OR5x1_ASAP7_75t_R 5afaf4953261cf9f0b5b7ca70f1bf43d09da0266ea6f96da8b84cee740ba32d3
evr_top.gds.cell.OR5x2_ASAP7_75t_R f2e801626fc7e7b7f470dba61c0ee63d6d382fb09e1eac7b637ee3121d6798ce
evr_top.gds.cell.SDFHx1_ASAP7_75t_L e392ba176509c856709d65f6f99f7d31fc04c3b340b79f2e31c7f0367f712c2b
evr_top.gds.cell.SDFHx1_ASAP7_75t_R ffc7f0d08368efdccc5d49306cba5de5955819d84d3b68132285cfc0cfe0c3d3
evr_top.gds.cell.SDFHx2_ASAP7_75t_L 09a94d5635a81c6997ce22817ce8d3ea5e3b3c9f2f1b91477ec23a1e1d663114
evr_top.gds.cell.SDFHx2_ASAP7_75t_R a231b900dac1b67183668fae6fa5200f3b0b469bd54b2300e8b274c4ff0f111a
evr_top.gds.cell.SDFHx3_ASAP7_75t_L a82b0bc336034e660e280a6a5b1049acc0cc437d1b6b205cf87d5f032b296596
evr_top.gds.cell.TAPCELL_ASAP7_75t_R 8a458869f0e4aa90683077bf1a359d2ca938e14c3ec1a93b06c7938558be40f5
evr_top.gds.cell.TIEHIx1_ASAP7_75t_L f25d749cd9f8ad36c640976c7d793188447546e2ff569f7c436a7ea002e3a5f0
evr_top.gds.cell.TIEHIx1_ASAP7_75t_R 3d2216636be3ca7c1d25ef9198a76deb44d540f4ead826ad9d3c82d5ec525e59
evr_top.gds.cell.TIELOx1_ASAP7_75t_L 99712e172891e9dd6dbc4a9b3512b328c0f74dfe621d07c29e8a753e3f6f1d7d
evr_top.gds.cell.TIELOx1_ASAP7_75t_R b1e4adb8db6c2299641ff228d4cb7f89272c242ec857b1313accb3060e5a6f43
evr_top.gds.cell.VIA_VIA12 d7a9f4a5807aecfe007f564e71821820fd091ce8c0b59404faced7ba43e666bb
evr_top.gds.cell.VIA_VIA23 9714fa33d4e0c616cdd6c04a58d942aceee24717783248c4de21cad3a8b463e0
evr_top.gds.cell.VIA_VIA23_1_3_36_36 7cdd619c6e5b48d26f50a9702aa18f2045685febcb1cd5dd039a703dbe0e93b4
evr_top.gds.cell.VIA_VIA34 289f89e5172c726e3514953aa7d23b1a25f0d3491df238d992be9a0acfdd6ac4
evr_top.gds.cell.VIA_VIA34_1_2_58_52 1ffe3a3a2b5d5befc40f095c7686abe888e8d4c5b7a4d4ce0c9c110134469551
evr_top.gds.cell.VIA_VIA45 464dbaf22e743085ce64ac9d55c180eeb85323b498187481a8249f074f8b5af8
evr_top.gds.cell.VIA_VIA45_1_2_58_58 5153afb8c96e6067cedbc29790b04ede7e140aa34f36eddcdeb62f545266224d
evr_top.gds.cell.VIA_VIA56 3d9fc6a2803510c95422adaa10c74eb209fc192acbc75c99cb5ac653de51fa64
evr_top.gds.cell.VIA_VIA67 ede929cd16a73bfdd43a102679e7e89dc3daef0a551f2a5a92f222ee708e8b78
evr_top.gds.cell.VIA_via1_2_23976_18_1_666_36_36 b20c677c998a9d6a448db95ed123bd579531ab61ba0d0a42d5f430b4f8d02fb4
evr_top.gds.cell.VIA_via1_2_544428_18_1_15123_36_36 07d6440b0d9d30d399814eb3732283333fdee4223edf033bfdb0ef6f79434d1d
evr_top.gds.cell.VIA_via1_2_61452_18_1_1707_36_36 2329118e683a82b08ebe57e756f74e7919748ef4efcac461418ab2d85d229abf
evr_top.gds.cell.VIA_via5_6_120_288_1_2_58_322 eb4afe495e58b566d3d172acd9fd8a35ea4bbbe012dd5c00d29a31cc47a02447
evr_top.gds.cell.VIA_via6_7_544_288_4_7_78_78 7bfa7716c923d7e691e10118faa94936f405592e54761f0b03265e2945cfc45b
evr_top.gds.cell.VIA_via7_8_544_2000_26_7_78_78 f28c15d3b2046193b1193a54234f15bc69618389bbf2acb4eeb627b39324c99b
evr_top.gds.cell.VIA_via8_9_2000_2000_17_18_114_114 389e11e9a08f50ce755c07c4aeea589608476f5cb4ca58c2a3f234bdc35f6abb
evr_top.gds.cell.XNOR2x1_ASAP7_75t_R cce2e6514cea867d9f85337cc2f4bb2163c3729fb3a63d711d76a526526d3900
evr_top.gds.cell.XNOR2x2_ASAP7_75t_L d6acd34c2664443630a0833ff9d71077b1c69a4ad8c489aa70c3fabb95a4d897
evr_top.gds.cell.XNOR2x2_ASAP7_75t_R dea09c59ea3ec1287368f5ba02d80d5118056e36e764b419c18b0d1be9650138
evr_top.gds.cell.XOR2x1_ASAP7_75t_R 6ba41e6ea35105db2814172d13b41a08da9bec4f309afc8fd933320a153dbb53
evr_top.gds.cell.XOR2x2_ASAP7_75t_R 99406412a7ee08ca8f128f8d3cc21fc2c35a3087b70eb4110767e09333f6f809
evr_top.gds.cell.XOR2xp5_ASAP7_75t_R 3ab926d7fac0e189ce8b31b7423c4089db340ef96142027648753b524d22350b
evr_top.gds.cell.evr_slice 42a49de809e52446362442b974abc0ddf7656a4766133ca458e03ea642a4267b
evr_top.gds.cell.fakeram7_128x64 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
evr_top.gds.cell.fakeram_256x64 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
evr_top.gds.instances ff44b4decd89a424915de0d9e928f5417556186d4bb06eb8d02c4024030785a1
