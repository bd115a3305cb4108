# Generated file, do not edit. Made by: scripts/cell_digest.py write --def build/flow/results/7_final.def --out eco/release_3_0_cells.digest --source 'release 3.0, its final DEF'. Source: release 3.0, its final DEF
# row <y in DEF units> <components> <sha256 of the sorted lines 'name master x y orientation status'>
row 11340 630 eb052aa0590e0e8a2ac41a71126c1ee7505577e4089fa4750cb6aacdc42996df
row 15120 465 4b9766ebf8712623e564484071ce17d975be186c0988c55ca82eac411266dca9
row 18900 540 97123803c66caec365014bdfe5e49f2ea1b15e7f83d3377b928067d632c4333b
row 22680 566 76e50aa9f02c3959bb1c0d7fcacf581ced645e42ad752c69471799c8facc96d9
row 26460 521 b64ab676ce2110728246a60449b3318c7dd39599ee702f09774b72dd4dccfb7e
row 30240 539 64ca1e51a14858e4852c2219ef577b6168c36d5c18b19ada399eb3f5b73f6aab
row 34020 544 56c4db95c2692a220fabe220f6fc37a9293b4665e62f8a5e68183fb5b9ea4d55
row 37800 543 8a37db84b0174dd7355466a37d76ab1fa296f0528bcdd214669f839719de18b7
row 41580 572 9328bcb19a56e0711a6306a364637c5bdddfcb11f66d43b7f9e0d8c4548138fd
row 45360 552 0c94f5d20c2dffc79711eed3293f2eec03a287aac438082828b3cc72f76fbf7e
row 49140 589 f54efa554390de5d48a5df776f3179e0699eb3d3a6b50431101d6bbfc1e2057b
row 52920 579 1399711bd6a0de8d15c443223e22ba923d5293f0331ef8e68174e34763b1a2ea
row 56700 530 4c566d84198a85a515a80bef2d184e4f9046a4b4cc6a49c6771c742e8720f234
row 60480 546 c529508890298e756b7d35f30dc263f7459536680ea1ff20acedbbb9c81ff53f
row 64260 577 9eb05887535a6c55e09b5a177a1f5569bf98282f582aa30a1156fb84f8d7a6b7
row 68040 598 cd1e61bc1eef6dd5f997f3f3ef7b46aa498c3c9e464e2f46c567f14f81e38a8f
row 71820 450 518aa7ab8a3d61bd70c2c62a06369232b37b978feaf1abdb1826f92d1306b0af
row 75600 585 ed4cc86870768c0ccdc2a2b0b7a0574c4a8dc30919f2ebeebb3ae903b27990e4
row 79380 566 f593fa0129050fccc44c98c5240834dc489051dcaba0c1f98f6bd5a38b23919d
row 83160 554 b2a99cbf2b95a184ff05a476b09503368b40a5da59d4bf0e0db8b88f9ef79503
row 86940 481 616fdd52958bb2c4f1b2505f9dafb831a04d871bfdeb9eee2f15aea2be0713f8
row 90720 533 62284603b728952850df9896a5272efdd74247f758124fb1e1d9aa5530276c83
row 94500 562 0e5095e6544eed32de51d2715d31e4006e99154f6c8c7260d0ee00e88210ce92
row 98280 595 09440286a0861fcc1a56ee673d8dff1870489dc7c8d20eb4e18887217dfbca64
row 102060 599 ad8502edae6b8cd5c81c73f677644d26030378d42fe11409a6b30e879d93a177
row 105840 634 fa37a42d497ac432ad0198b8cd06c1464a47baaeb4de57ba79144afc9b0f89c1
row 109620 373 017524f69f4d367913ef9d691ada99d5f0debb336afda430785c6a7e6fac49e7
row 113400 304 fb78c6010d438fbf94345e988844000df586da890300862b186dd88bf656ec39
row 117180 335 20ed52d5f72a3e3bd87be8b72f451c6494dbf626bd9dc7ba1664317931c8c823
row 120960 321 fe03bd0af815b0c11f9e2610eae6f688232b78943cc54a309f1e56a7b58f40cb
row 124740 324 4ade066c37e456182c2abee7235a07dc0b169f51c197caf957a42c1b710b8a4b
row 128520 298 4a31fc8bd51b2a472577e6a0ac3bdb277710665d1b373f7675d2d8440445caee
row 131340 1 1a5b18f5f54a4536f3d01942b279eeb624ab1919a0a7343bd30ba83bddcb3895
row 132300 338 32f407a72d0589c42c1a36ee21358a7a21cb0a9b45e7bb07211ce17ea7cec757
row 136080 307 d6228d841a7119a8b881cc83259ce739c62f3b06b3d0bff9baab674876ac91a5
row 139860 311 7c41f22af1f483d26745f330c377321e989ae1cee050d003af23463ad3c486c5
row 143640 274 1e5c88fdfd16898991f58c1cdaba3b5d7870b116d2d609083e6edb11d978cc58
row 147420 350 65cf461d0418ea12397dd1d15bebc7f7be72eaa6d18ea41e98cbadbebf5448ac
row 151200 271 d4f69d9cbf4f9e3f8b5c18cb7ed192b11f52b7d936bbb139bf28a462eb831945
row 154980 328 807379e9693e57bb08035e78cf3da9aba6372bcb71ca866053df3dc682a3ce15
row 158760 298 1889590d9f156cbdc9ea55dcdcb3bb9d81602dd47f1d1bc33d70bf77b5877fdb
row 162540 284 0e7f73507deac998ed843e8622d3cc41ce3a5f9b2ce907d4d0a9e6b832622847
row 166320 314 5493d21a628f2dd022cc2c7fa3d3f0c752e2bd84789563a5b09a3196ed67786e
row 170100 190 fc0f086988a8d0cc6b78f01dbead280ff61b9025ecac114ba39ea8e4f3536b64
row 173880 309 af79acc9251b45d1015e1d67c2d7a550e7af83c87e9ac1b0f9316a8b79d9603c
row 177660 204 1865b233491fe94093bc9ec028fd34c8772d0c061758acba59c62acca3b5d330
row 181440 249 e62d5f057ca450bf1e9608d6446a0b5b6eccd21a8cb619fd5edb984ed96f526f
row 185220 226 de837b00973ccc94bb711218463763f236ba95fd0a07d900be9a83ef666c9239
row 189000 261 f3e7a97e8966c18d3e1482c103b4db66766fd21e49bce0518abc7d6fd0bdf105
row 192780 268 4046f806984e19115d3608096fa88a139259331028b7410b15c3a714f3587345
row 196560 309 9c84f8b836302551dc5073db46ddb88bece452873fef9e55f74c65dbe2e2e2e6
row 200340 594 bbb8776a8f46884397bb87288ba1553d5791131170176242ca3bd895ecabf193
row 204120 597 f4707f3c85b279e4e9f4ca1823e00ffeafed4090d277d572c33feea0e3b46fc6
row 207900 611 f3288562557e3daa7faa5a43937eb8a264c2550af04955a11bf3fffc31283def
row 211680 585 bf0b4494e64a10c87cc46b3141ed7129828398d62cffacc5d4f03380e5788d58
row 215460 585 0bf616f993ea262718327b0b522ffe0f3f8771542c3f822a2ad50246d36fa34f
row 219240 686 98df07001c93e157a7941809e5b2779e688a88e858ded6b077dc1696fee636ea
row 223020 615 268432a495a9ef40c51476c0d72727d748571f68b0081a41e15e7646b23648ca
row 226800 593 c65cab7635d60bfe431c37ede40bd9567a3cdfe0f821b74b92b5f4c714a49d40
row 230580 596 09fa46c25dfcec704ce72eeaedb2e54f41e244a709aa37852ac307859b520ac7
row 234360 336 590b277022292790c08f3e831ce16f5c38832659dc2a0c74cf1ea0322f59900a
row 238140 315 eb37191957021a7969321341670a2984f4fc80e9cfba6d70cc3da02af6179f15
row 241920 319 7d96d52c616a5b4cdd522c201b8c4535e004a3424d97b5250ed2db863f00ad73
row 245700 343 b04468540a7d52514f69f0cc3f3a5cfb11b09c48e7cab97450a4c81d6eb73791
row 249480 323 30b04a5c4fa23db852bc47192f67ec5535379a0e023f990a1e83ff2697b4981f
row 253260 302 63a8919dedaac26b12bbd593f9740612b0e6d3ccb08731c0d88449e62f47bc3a
row 255700 1 49554fb08f6019498943aef10ec93e43386c33f5d1d54405291af7f1f7e949a6
row 257040 285 b159bb3049cb5b9222242190d3a269c4d6b2c6de96889b7d9c2a650ee7256872
row 260820 336 9a2d1574be5a62f57bcea7728f3b8429dc6f94bf79e64e1c4c99d47d5ee205f4
row 264600 291 7dba2380e3852fc3597671963d862d0b099389934438259aaba8a23f7197d7ea
row 268380 268 b7b372866ba03e0cd5ceb8b6a2cb0f07f0fc47287508394664542b05d01d3b00
row 272160 283 d2aa055c1dd4047ac03bb91488896c1b96130f8937dd0d6d3312ed10c7932344
row 275940 269 d2125c451eaf1fd1e494f95504903aab822a820372dd45c65c65a70e4c7d50dd
row 279720 292 f572070396d6c99eb0342e852451c20d5e574668eb3d0737c51417d9dbfdb70b
row 283500 305 11e7abf30022403c752f81d5a5ebe65eedddaa67e8dc14b8c7ae2b2ea9a794ff
row 287280 280 b3dbd36f632e843fad434ff51dd8d9908583c8db53b59f940b201b535e8011fc
row 291060 312 b6ea4be7c4d7334f44e0d497b3c04ea4fdd8925dd409231c4772e4beb4b4bace
row 294840 301 6c6db641bfb3b5ea26714e88d7eac6036a365129f302015f22504eab4bd48be0
row 298620 320 e436b5e7dc76ca2b1ebdd73eca5f4085c02ce469b7b5c8fb16dedae6388944cd
row 302400 330 713d22425c73e7cf495c54bbf675d01ce6b1fa5ddec09c5cc7cb1e54c0c376f5
row 306180 285 0962caff7de4278f88b535e898aaadb5310aaeffa81097daed76d6acd4b3bf6f
row 309960 332 d2dd8a9a6fcbed34cd7db4b4ce3862a89da3c41d58f3f4843859cbb83a24d25b
row 313740 301 bce16fc9934f611499085dfd71386b7f76386fb29ca48004f9cf29ff147cb8d6
row 317520 303 e1d68311612dbf3c6ec468d462a60936b497d84362c58b3a50ed999a92c7b5d3
row 321300 379 710c59da4a05482235f801f2a03d46953780e544f2ee70ba1b28c497fd90cbbe
row 325080 624 111c3f0d4f27df68a3b693846088d559723a6258a32233d4cfba4813a737632a
row 328860 576 052d5346e2ef71f97e5cd8059ade39f8487ef5b8a87ad85fb51efa4a1a88f11f
row 332640 582 35095647a3ae8b3e42c0b7a6dffbc314d7ef68a7d410db4a76256709076efeb7
row 336420 544 db89ff3972a0651274dad932592a1479ce3e5f8af06789fbf3c67c35aa9bd4bc
row 340200 558 7198aad1af7d4442d5562eaaf7e4546af3660da916fe90cd9a65bb6fc3483e5e
row 343980 673 f1064ce0916e1895b08005ae97aebf77fe53ba3ed582a3bb3cc6bbbfd30c748c
row 347760 635 d05fdacdbf742dbc7e651eef010e4dbfd88e6ad16940e57654aa2b936d4d52b9
row 351540 589 e1a6ff33ee1833d3bcea2e0cb85664532d5c55baf6b79baf0c6bd56172f4f339
row 355320 647 8b4229ac423d7674063eea72dff96f7b679e1b16799096323c65acbd1cc3e693
row 359100 351 436f9050cf4a6fb485485f6768f6040461c8c24f27ec89d65b243a25e2531c13
row 362880 336 abdfdc55a6d4d7fdd2987eb85258700f0f80d8b9b8c20a810b3b7a2e1f68da69
row 366660 336 c4f5e91dab84834490dbc19d0b64d9635dffdd3d52ce034f0bbb90bd75889bbc
row 370440 322 0e3d7fd3ac8c8a5d887134f474d0cd8d9dbbedb2fb33585d8df26d6a30acdac3
row 374220 334 d67f12b129eedd3d8a1fedc6ce5879fbbc82145a908159c4c621969aeece1f2a
row 378000 336 b692d3ace371b8e61a2f5b743249377441223b0b30a1adea2459d663019bea3e
row 380060 1 ff1fc157c023c161871a152100fe59e6b7dade39d66115421386f2e632b3a2f5
row 381780 337 5f153efa9e9f8fae77ca557faec8668a7e2a420ba119afaa587f3b5beb17519f
row 385560 312 cbe49bb57a18e4e0bb6d2d0239446a07d5b2e37e544d4ad768c7cd12c6a87f66
row 389340 330 c8a50ef20a2768f7f52368053fd5e269d7f6bec1584b67c301bbdeac76e2ef43
row 393120 314 bc2b1229cf6be8ce75dd5c5c30c8f4f3302deab2d524788e4a2448a00a8e4545
row 396900 318 9505e03ce662663f084075228c7e269ff711d4fe371778f4f2c3e16049f53cff
row 400680 318 72cb714f01c3d4108075d4113474c880567b528679c3e6c7fbd9fb83c12e2443
row 404460 316 e136842892b3add54e9d084306428f71ee690e568e7b20abf6a1eabf1d86444c
row 408240 324 8f43cdac6001789ca1c9cf1acbf4c405398fb9403494884451a05de82809481a
row 412020 322 35679c23a118622096bb1f5f34bbff740f878f892d801be4ca146e031d82a077
row 415800 274 db320faf2c0e3cda24b990e19b8d56186d4b2578bca2a2e6d4dbf5dd1e4833c6
row 419580 337 e830a740decf24e629f9605fb6fc5554c0b81f851def763677c7c959089d0012
row 423360 303 38f5e8665ef3e6bcfb6d8b0a81830b59e4977e446b3eba4219f6ae5d6d51382b
row 427140 302 9a866df83f56ba86b73759e4c698bc1d440c7efdcef3ea1ce1d30e2b26adba71
row 430920 333 6679a108b76781b25e2eff492b2fb86a0c52d5636724fcf101cad7553abcafa9
row 434700 334 c941bdec79323af907799dcfd3c6a7f21bb47cddee1be267d90ce3f460336b00
row 438480 355 faf6d716703d2ffd99c9ca60c44ee25b3492b897cf0615451ce630ef64ba31ce
row 442260 322 c64fb6255a2612b4dddab02c004a8e6ef7214b11f5d7062d853a7459b99a967d
row 446040 404 6ee10677a2ceb6f6ea80314bb61d7b44659f78638a2737fa65bfd9f7d6bb5428
row 449820 712 4350ef1c38301c2bcc8231f0bff57dceb4d45290f3a6fa902b0bc85a3f6b87aa
row 453600 618 bb9eb4d8c52950124feeb803e1b137ee49c878174c0d23bdd66b1a21265581b4
row 457380 654 d8652273b300bb1f2188463b76822a8b5963605e837242825ab313c6c6923b6f
row 461160 549 0301aca96493758ff0e70406ddaafc604571ee9e86c6069f905616fcca2c29b7
row 464940 584 0a8073f0fa062bd2a75f897111b34986222f7e8e965daa979a7713224fb0119c
row 468720 739 59025b30aa7ad4f892d9da39ad6a0c3abb31b98db629a6767915e0b2f0b81bf1
row 472500 633 e0b93e8def2a231697dae25df3713c82547cc22d5395c82241839f0aa16b8bbe
row 476280 617 f31416d252fa7cc3bc236fff0832865920153d45877437d9a250786d1c4aed6a
row 480060 634 610a83603a5aa36072676b4d7057ed83c2cad54ab3d45042e28f0060f154542a
row 483840 602 8b192929ff4bdbfeea52460648a24d313d1427f8bf11dc94cc50b2d37531466e
row 487620 622 0d6112c34f0357bb9da851135d8857fe4c49768428a91be8198c17964b34cb24
row 491400 565 5a0ca12732138475715e64175e7c35d648f4e112a0697e808a2fe8c4bf11e88a
row 495180 601 05e2046ce2d9104b3bdd0cfc43c1b1f949b6f419d155d3ca240be49870185ed2
row 498960 594 fc17849db36ccfedc5eb9263463d4845f9172af777fafb4d3c0ca5d39086dbae
row 502740 618 0e48ea175435d559f53c03593117041775a7f975a8e817dcc7937c52971dfa99
row 506520 586 ed2ad6161fba296aaf79eb669cd3d00abe4f774a524b38711368b803359f60df
row 510300 606 68353cd3da2f3105880cdf9dc10716de622bfa31656033eed6d76c7ba711b92c
row 514080 495 77f64dc9acae3f4751b4e2f126878d955898c2613788e7c31ec28ed566f0879c
row 517860 575 b3eb137c96a0f59cc2634f4c112ea1a20a2e1b37c930e2568e42d99afebbee3a
row 521640 548 9dc8a1fe6baf42c825195de689d9c27b276f14dfb253bbb5bc88bd0440463f01
row 525420 586 585d05ffe6495a7fc6b0c8984cb6b3c46dc4b07f52c6ebf64645abbc47cbc564
row 529200 557 df070f9a31873dd9e24d999a2ba65f6f6bf8248803284be8e4a9763ecedf6664
row 532980 592 84bef17f6c6dcc7b7e1eb54d8053c445908673765ed36a19d468907034dfb10d
row 536760 612 bae1d8cf616e3c00de611fc253d0b504f1ea02d8f2b9100db1980203ac86d4b9
row 540540 575 55e37d04c164443165ceae8a3c19dd558f64a9d14d89c7237db06d806bff3732
row 544320 631 54e8092659212529df5ae6981ca8680f68ca1f70a374eb3b0a603e4df3d054f0
row 548100 617 6ebd54b622230e3c1d1b035b600f31e237004e3e2350a74f4068dd3f409456a8
row 551880 590 cece37f59040109c278ae32d44ffab500c69f0ae765a8990944458a34b613a66
row 555660 639 16e430abdf13a1c64970c134d7749ed00dc3473b95ab02235dbf04e916870fe5
row 559440 635 d917178fc51a79a50d47c6f0f54a7fdb5eeea0df834b3cf9b00dea4884b23c77
row 563220 639 fed2cd1afee736bf1842e1f7fade1090a50682b153d0d8a0284c06eed62c8e6f
row 567000 674 08f4cd66fa0c7a5c994c0788575a3facdcd4b7c79b499b5b3dafd7e5df65175f
row 570780 620 031e41e23c71a15c5f74c34c6fb43ed1e43079296f276cfa28070a3c61f4f03f
row 574560 604 927c47f652da93e347a7ebf27b9c824550f45af6cb8002daa8f4f0f470b094d0
row 578340 623 58d8e5e82676d1f4e3ee3f46af7c7863bc407813bd6daf42803104e1aedd4dee
row 582120 619 0b502f84ee6ff1d2f8607fa7954e2543febf70bad729442190b6217057917713
row 585900 638 8c66485e29be2121d305d2d858f8013237d899cd86a22a07a9a6eb16576c43f7
row 589680 614 6baab743c11ab547a49ebcdc222ad48555ce7a501b57bd731ff5e8568895034e
row 593460 626 259b5178a9fe4c46c424d7134ae0376e06e468dc2ae937a63c8be8cb09bff3ef
row 597240 619 c22b18786b0e785e68d092302cba3ba4309da7a24033141ccd0a3375bd989202
row 601020 591 66d840e9b0b9974cee5db721a74d2c1c07142bbb73d3927cebc39863f6419198
row 604800 647 d83c52722c94a7f49e1dd08c556fbdbcb4a8a94893f2f223772da914e00aae89
row 608580 613 5a9e99bbff70dfc96fa1c033d9fcdf76d9878228efb97ba2f895054866398bf0
row 612360 641 943b139a3df13f57b9baae866ba556c62680dbf6ab483dc53ddb6d267bae1ad1
row 616140 613 5f45e7b1f616e24c44ffc1cae50bd3bad5631a62f67902e42c0aadb2e60cf29a
row 619920 644 d970933637883be80b96b32797568d4f35b09efe5bf8daddaff155a66c385fe4
row 623700 643 2cc94e469683cb39ae350590f53e4991e8b4f3374124ac63fd03a22726d0dbfb
row 627480 602 4a20aaa3a78b7471863f73e1274a762e7d2a6ec49ebad2cd1e0fcbbcd71d4c14
row 631260 642 3e3b34ce214325ac3f93a0903fa7d942c058bcf8af73727c6b82cae5894e2183
row 635040 591 247d5a735297ab611d323163d4610a13594917ccf40c3aab96801111a2b67179
row 638820 568 7d575c4e70c78cd03059a75863f0772e20b454d7266c61918c8b9e691985660b
row 642600 608 aed47c59bbfa653e6b9c05c934ebd5c66e629fc2c273d1c584b1e135d7195572
row 646380 632 270d0e51e668409ad4d28049246e98c31ed81e858e42874f7258fd05937bc1a1
row 650160 595 304b5c7632ebaa18333e3c23844346da25d816d1d8c42872776fc7cb26745f10
row 653940 690 d44432e79c04a816db269ba488cc65cde9efed0c68b3a53219068294594013dc
row 657720 344 7b35916bd8c89ce42f865d2c9d9e15cbb9bfa7e37f4a4cc454c08f2d61b83701
row 661500 335 37f7acc4e24265c98c9bb9b71c1c990af2bc42a1d0d876e5a9eedf2c1f0187bd
row 665280 340 e6d951acfe842263c3e2ee920016e46f692ae4cdc896c3f8673c88d8171c03b2
row 669060 355 6c9ac36234cbb4f401ae75fd1823a436d212e110c13fb6ebfa289c17860c4b6d
row 672840 332 c519916d8863ce05ee156fe382fdc30e2bef478a13f92bf88359b0f76dd866a8
row 676620 347 da83a11f3fd1a564ef7dc09452bc397f8c3dbc44c2094c554732189a37038702
row 680400 314 f335dff3d351c4f34f2d08aafbec49cc3b05fc910eaf2c8bff2e1adef1420092
row 680460 2 981c3129f31d985b02d622e2c1db4acbd8e385e2e543a07dfcbdfdd8a68ec370
row 684180 356 828f9812129098d5b774a12cb5fd95d2057872268745cbedf0d15c467d317fea
row 687960 338 913dfc0fad2712cf9c688c2ca3e9f4e2597973ace868cb6797644ec22fb68ca7
row 691740 362 8e86fbef2ca3d32a7a460ad1e5aee5802f1a2a9f78af10beb78dad3bfe657c7f
row 695520 325 81b72bbb48b193ea0d3c1466175ecb2fc4ba4ea7add34e8825beef0153d57933
row 699300 350 8f77c2f56ccbe64fc42fdb789edf3b0227b3e9584ee0c1fb794b4d20693f5d68
row 703080 343 efbc1e461b09ddb2ff91ad79d68c9736c83f812dd38434e11718a45287d351b4
row 706860 357 10dead1bd4c44509bfbf5659b96dd95c5c4c75f3c7f38269c038b4326acd91ec
row 710640 355 a5c0606e7c74e5021465950199ce1d606be83e05f4e5a37ac4a8db7648d0d991
row 714420 349 8d7d83ffd5fa4b52036996b3593daa2e7ef3a8c3ff7dca0f4ec29cdbcc04e05c
row 718200 350 99a5eaecb359fd7ccb554b7183f5bdccbd1a2a54c079df5d79e075e1f25ce719
row 721980 358 07e15337fb9d8104a6ced986260d02bdc0a74c377b7107788d18aad2da2b7598
row 725760 377 ae89a6543e044124e04192d55bb7498e3dc7ce9e25ef2d3b4a0ea0143138a701
row 729540 347 8ed24ade319de213935675107362d25d5f0af07844392595bafc91a2ba37bc35
row 733320 358 eb078968433dba65c9b012187bee9485ae0e63b8cf0a37c5d469b0beb20ead36
row 737100 326 c5376e2a5dc458acc7bcca6631272d2caf3f42c990ea2778d190e49abe9d34e6
row 740880 313 d31147d9b7c1efad3022608624d3db92378cd8c907d63d9812ce2d8ebdafc547
row 744660 345 4c14ca423d76175164bad99a879c63307d147d34c7222e581d58fdbbd3e9a236
row 748440 355 62f189fa9838e37e8955fe587c2611b3f72c97ace239a1577c9e0ee6cfc8c80a
row 752220 373 61520c07625e9e3a3b66ad798c21bb89af8ba04d6c41c37392a6a6e30711dd09
row 756000 376 5d9a6d2d4b5ef69cd5a585ad0addd2866e2b0e5d6f1a0e20c5dc4dd07cab489d
row 759780 347 102d0afdff9e2d5e0b46817e9d8e67c5919403b5cc1773a5a7d34642acfd9926
row 763560 386 29ec61acc53c349c3620087a14c775e960224159a3aadc2bf58c4bf5963300bb
row 767340 314 b66016b2f5eb45df875c28e6c6286e4705e411362936bc31162e549fb1d8de2c
row 771120 339 a72210b1e4b64f842599e4c23ebec9a7739d433835d942d4456c3ad62aa72a0a
row 774900 336 2fd78108fec79c1ca84e883d095c5873a5f4d2610682958fc9547681f52613dd
row 778680 325 d307a53ead4d9e39976017af07e87f622e39685b2eeee9831b38b755b1e0d095
row 782460 333 bca919835fe14989b7b92d6d980fe9a4998c364443492f2612663e08e2026ecb
row 786240 318 1485ad89764d315c3880c11b20f85368b0af3ac33718ea75c87488912502f27a
row 790020 326 edd92b61a5f85a83f59051272c3eecd822c931049037d8b94af1187609a38bf6
row 793800 321 462dc3d90d0caf8cbe2fbfb482ffacc313c2eabeb3fdace139b2e15ac083eec8
row 797580 313 18d7762751930dad2c8d87fb1aa87557a1bb243777f7823b8d5f2096cbe91981
row 801360 347 1f882f83655e931e2e2efe1a38a887112867f72c2dac33ba6852ecc1cc46ec25
row 805140 327 4bae8897db28acec8ba82d36f1a586a97ba331b401983643c1c23d33aa62eacb
row 808920 317 eacb0a6bfeb77ea244cfd35d582f7af957dd3b800d92a650c78e7351bf4c4b2c
row 812700 331 0651ccf01e21e4467f144c2165f0e78860268cad56240a67b2ba08b2fac9a744
row 816480 339 7d48d3ffb64b5a090f768a513860749967dd888da597a017a0247b6b86a6dfd9
row 820260 328 8158851a936924e7055260336d93cde296e14da625c6bf1d202333530cc59ce2
row 824040 332 ab5a6a0659df900ef71cba92522c983569819f79be04368d706ebba9fdf16cc4
row 827820 321 5a08a4cf22ea83877f30daa004802c2f3ef52dc8477e33e30beaded48515df5b
row 831600 331 6b80e6695a594d1b9dba45f3be7bdc2fff628e6f1cc7a331b4fabe7850f7f0d3
row 835380 309 790953b5e9c8cd8a89e95a0529ef3297921d246092b6ebce01f6c3f6f9c27d52
row 839160 296 99eafb877a6961539d0586bac881a8ed2f16dc274042ce5b03a9ac102d2c46b9
row 842940 294 145f7fed8a5478dc2a8e136de4c2c324b0dc769dfadb32c413471a0632ec2fb8
row 846720 272 3df20ce3252d9b4d698fb9dae0ce6349364e4e6d675ae8985b1d236c24c3f12a
row 850500 278 667472e8462b221d88cf3ca921cf4268579a05ff5fe71ac715221e7854624c4b
row 854280 204 0120c7277289fb2651dc4591504363c6e02f5ccf58954397aa46f2c54e120402
row 858060 276 b9bee719d5da4497ecc656bc0beaaa19e3727e12b42555c556796fe8e7c412b1
row 861840 297 d1ea4ce9b944a1f5ea54a13b3c70367d770f0e41e3862d138de458eb6a93ae54
row 865620 316 e5ed645ea8f2958d3636c63db476942348d303c3a133efe6515abdf4cac8ad33
row 869400 323 f4bca901500888b981eee75e45a68a1cae60c740dfb72eca8d6c641014213e57
row 873180 338 fc4a188126ca48178a9918e7fdd8d09751faf11c75f0a6638cfaa7301ef7f191
row 876960 554 d533d4f7e7b036ef2e5971c1504f9c59fc295c25ae315331945194cabc9c7e20
row 880740 547 4b3ffa9920c59f502daf41af50cc9292eb0240f60d980d6c7be0c9103ced38c3
row 884520 547 5608720e6134808a517cb1b22bc088f2dd7a805d6b0c4fe08e910a77eeb537e6
row 888300 565 3e22082459c0529dbb40e8e183e46b43820b3fe69333e4b2976a0164d36339e0
row 892080 558 8d96195dfac36d92ed53979797a0f6ed46c3bf537b1b04f26bb3edb141a07bc9
row 895860 567 cc5aa553f716a7ed7db812df09da5d906f14408b0a4dff89c28c0b853691d4dd
row 899640 620 2efb2a69b7e02a8afde56869aae0af534dd551dfff953aa0899dd953fcb12055
row 903420 616 9d0bbe78f0abad4e6b4852ba4528901a33241a04dcca62fef48795352e5d1209
row 907200 723 ebc70445963ac001ee783118ee9fd788e65f941de3e5d9b94c6ec0e818ef2e7d
row 910980 653 5318d9e00d5a72be32a5eddc1d73c79765cad1701a377cd3a86b61763593801d
row 914760 611 e7c1d5e78c92b40a67c7e61794d67fb53286c97f8b84a02da92146bed42bbbc3
row 918540 592 4f85ca9eada6312075ede7de813ec1f90318b526810c3b3eafe724e79ea6b5d0
row 922320 584 955f1ee991adf58e54034f8b2a30aafba63e6c459e9ea018780ba6d7725e8ae1
row 926100 588 42102c96e7617735486fe74ff9c5696c3cb675ec9e9ba844a64cb737367fab30
row 929880 586 88c24d58d61417fb25d6b2bc98dbb90eff1430477efa8d62b84ce18f0227e772
row 933660 588 ffec4ef667673fc555f35306f1533c12d86f60f887c70a650a2c296a613a78ec
row 937440 599 1714d57fd9c4269b273bc7375f70c8aa55aa4bf586468ec1d8fc5ce1f8195da9
row 941220 555 5ae8ff42abcc3c2fc6a714e4bbdf8538a0fe68aac2b5c891866874cd73903458
row 945000 601 0c5b2e8563c11b89b5fdb75fcd4a73395a10ac70180f88215208ea62c09776e9
row 948780 641 7218e2949852586480c238bba1c25f44823da320ac83a0b3fce193b4bbcbae3e
row 952560 657 91f347d84dc63c9cd1353fa63939e980eb5b9f83ed1a345530a955980fa7d9f1
row 956340 612 0c8ab91675a43be99e6608310b507c3878f7527dc5a2c3c3fc789d2b2b00acf7
row 960120 649 5798edf348823462b5f7ecf5b7a42148bb07bbcfb1a5aa40329b70526b0fffe0
row 963900 574 ba236e1610ed8c81e4669fce70792ccdcdd9553da833b8564e9287ef19842d49
row 967680 545 285b6dfe6118fbc46fefa9403ee90016e684bae21077f5d72589d9444470196d
row 971460 543 df195dea54f9b14a826fa8323363bc55425febee9ff1f3be272589394d680603
row 975240 617 104e98decd027619f1163867e5ae3a1c974c3da90b706d011698c7a5532b06f5
row 979020 561 a72eeb045d920d7181f92744f698a0ed0c957851fa181fc10aae6aae9ddf4b8d
row 982800 522 c5fdf5b18445fb7c42b04c1a79b462304c4cc3374e546e6c59d5810e19043bb9
row 986580 376 c2435a5f3a156a3c73aed2d386fc02fabe81062b05fdc20f1433786de324fdcf
row 990360 334 e3711f017b6ea6199f6615d0fa5d89965c7aa24b8bff55256ed0390f73072d3a
row 991800 2 5ef5ca03a4fcaa7113b63ba788864cd82cb1baf420c53ce7acf49074bb3600de
row 994140 348 a12af9d46f7d4ed7cc201b04c6471d3dbe7f5f98afbf3267dd9881429aa8a764
row 997920 379 b8941992a90467c85ef7b1b4b7bc859c4814654c897f17055eb1794d13e3fd54
row 1001700 321 0759d20ae894606cbf4e0de2d5fdcc8c00022d3cef2fb59dba78354607fc6331
row 1005480 340 bcddb68698e37b44bf7541e7b90c426d49b877730c70d15a7962a2b59cf43bc7
row 1009260 297 9c17d30f4bdb09a17ed970af7c4ba812a06693dc12d48f81f3dba58a64a8ee10
row 1013040 340 33ff4c3b622baf4d1234cf6ad8f1c332c8046c54d223b44976e58acca53261e0
row 1016820 321 71d6589a67dc350c81a54551325783bc614b557f85b5541b7040b54731c30172
row 1020600 318 487da0e4f59d44ded5c0bc2c8d95615ff085b9c7e69bb5d44765b6687c5c48c8
row 1024380 322 fb186a57863aae26fd70708aa236eb1bca58073b9d77e4fd112515b008748ba0
row 1028160 303 692eb5e5419241cca0472f885d94603f6603e73f54a9e5f635483d9a6d6501be
row 1031940 297 3b8b4fde141c70c0ad044e9e3e7f624dfef4db430748692172fa6ce8a9d76a9c
row 1035720 290 443872dc0193050e22f29d1bd6496578e913de0696428cdcc713b1aa91390bb8
row 1039500 307 e30ffb3568bb34ed0d429b3ca4ae3d8f04d633de7b1dee8c80a830217db3b219
row 1043280 333 87ee962aead0acb93fb91f4a618c6a9e830dafd6a34f3686a08dab24613fc69e
row 1047060 347 b6cdba15b3d9e8b4e6e02b17a93bcc24d4e24166e358a440eb04fd84325006e8
row 1050840 344 50e291dad444bf69673728c293f2dba6e0c99c687451dd00d67ea7cc329aa22e
row 1054620 340 31d9343a03b7b06bf4bf379dc1d55e32bc8ae6f170e7a9d9d9ef639eedd76656
row 1058400 335 0bd9e37a3cc42cc7c02da435d4b9268ca379a25ae2ee8e05a7e5cf4097c448f1
row 1062180 322 71858e1fb59c4e76b8a554989cbae5e24eec7f333e1bad294aef079a9eac6c9a
row 1065960 326 7b48e43c6b17a28db4fa9ffeb818bcc38f9982ccddb79b28e40c4ba8b3ad0167
row 1069740 303 dd832e19eec175cae37d27b8a82b161bcbdc2f956a9e00d02408353a70b115d7
row 1073520 328 0b92fdc00b9dd0f50b107eaab12b1b9ef7341a90e961adcb5c771b99c1a98ffa
row 1077300 323 6962187629746127ada792d8eff454dae11b8f975c4fceb09c7f124c296fc89b
row 1081080 308 577d158dfa044c90dd86a3e1b223a9ca88a4d5ad730411eb845a735232e291f9
row 1084860 325 c2cecc889b9a0da36a9e39c007f62643ff06c7281a1aa297ca01f120324da340
row 1088640 328 181ada00c7e4f2f0b3b083d54c53e5705ddc88fb8b3e6bd28bf411aee1d73b33
row 1092420 338 fb331e15487ab89eb83fa2ca3260c1df5ff0e87cdcab9750c5ca5458fbbd2a74
row 1096200 358 23d890209e3efe00a94abd19e320cbf709f50126381ad9cfed65fad10c630e25
row 1099980 349 7071c28f5c317db1e533c987fd45763f8417a5cf5f24e28f21992dee6fd3adae
row 1103760 381 cf54ce932c1a6746012b551099a422580ef336d63fc88e55101ed745d689613b
row 1107540 387 691c2e9bee3333dffffe1006fccd56f454ed91cb69fc4290c83938d0959a6966
row 1111320 351 54ee05882d6c56da3711c0db88a1272dfdaf7db2a4e7fee94bce510855bd74c8
row 1115100 384 8ceb556e7cced423d6e59dbbb5ac28f95ce17ef2fc892ded6544fd15822a3d9f
row 1118880 355 0bc064c8728aace234b61f0ee30cb760b54e0b64e05ac0d22805e4ef08abd24f
row 1122660 377 c6da86031f5146a1b16a102dbf0e91bec1b472f3c1220bec6805a4778427bd34
row 1126440 376 943a43ae2e97f19d4b77ff426541e19c66850522cf23ef0261038b4810cd8d50
row 1130220 345 473bc3a9c2b68459a10b23c78eea5cdf7d578bc60f25c58415497f0fe55ba302
row 1134000 368 481b89d05122745efb4bafd8a9b7a44fab9ed1ebcfbac4763639d010002dda40
row 1137780 356 684866e704395513c62862d1bf9987371fc82fce4a93e727c316e055386e7045
row 1141560 384 995196079281179ab7b67cbbd95755b30a1d8b1986ae0cf41c606dfe5162f182
row 1145340 364 8f20306200f3ce4bb980e3460c4d0c58523852b1320511d0e0a693cf5d6ac3f6
row 1149120 352 6f8b4538bce34dec8db0ae8849e04f594547e33d6f605bfb110be2e28f97381b
row 1152900 343 628843c2a65869deb0376a7a21a065110451d63d26b871cdb3b35fa9960040dc
row 1156680 341 d21af01b6ca9a870f9e5abfaf1dd5635012fbdfa6da30a092d9b93a1b47e7e75
row 1160460 332 8a1d222781be9ef7a7f8d042afd8580d40ae45a9c7b08416d01d3fa4d81ef733
row 1164240 291 8af51503f95b108c4f1bb589ed85be83a941296d5c4988d09a8e9d582e99b62a
row 1168020 310 a67cac99b771339281e8db8c9a9cd765c3aecc4130a12d36cbef54e5c3b1701d
row 1171800 305 e055a3d306f566de3e921bd8006c60d8e3bbeca827095b96e8a3efd0717633e0
row 1175580 292 113464af1ff4534a3c44a4c65bfd5b1b1fb1c57634fd0d73ab94469fa32321b1
row 1179360 330 b3327054380bd1a4b5324b2710c6c5fde250d791a61404a7d42e48fc456847e6
total 135368 9785559d03523a08960a3a477cca35c80607aaf21bace474c4330ea4c4bd3bb2
