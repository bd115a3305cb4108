# Generated file, do not edit. Made by: scripts/cell_digest.py write --def build/flow/results/7_final.def --out eco/release_3_0_cells.digest --source 'release 3.0, its final DEF'. Source: release 3.0, its final DEF
# row <y in DEF units> <components> <sha256 of the sorted lines 'name master x y orientation status'>
row 11340 633 5eb16093c9fad7da62a893cc2faed41e7a76c77ddc22cd4869e9689db4fa3260
row 15120 464 17f56c450aaf4db8fc319069faa66ba21cc7ef00226f167e0652f7fa63b98eb6
row 18900 542 cfe6cb3ac3c40d6a2eb88c8099e1e5a3a076df80cfab63d29715a96045dc4087
row 22680 562 856583e976ed595efdced83a5a3f4f7896f266d65a6b34933609cb7cabd2da8b
row 26460 521 51409148f1846b7f54a23aae2789672bc63c239a49cc9ce73348cf90666ebf75
row 30240 537 9496e24b3402ccb93f9aa2e3184f9d75464bd117a8d581400d59c31c914dd53e
row 34020 544 1d07c1e3a5cc943db61435cfd9207077e342ddbc9efe9ccc420a029533616cc5
row 37800 543 8a37db84b0174dd7355466a37d76ab1fa296f0528bcdd214669f839719de18b7
row 41580 573 3eefc7dc0fa11020a557482a3d93e9bea1188b284601015361bd36dc1217ce99
row 45360 554 c3848dd9a4e28d6ae64fff2d0061ba0912dc4aa85e4aeb7ceedeb4c8d2832222
row 49140 590 f105920cfeb0c06978ed1810f2ce910c71c07dacecafeaafc636f2b50d02a16e
row 52920 579 2213896499258aab1e6b6c6d3e944f0f8b8e24e30c5cbb77c91cb057ee4159fa
row 56700 528 2c48a9779e8b292f20c84458ff6472d8f46dc90d86c7f7d5d407dab489b3113d
row 60480 547 eb5c2236327bbdff19e43dde086d69326f4bdfe0eb9e31f2a0f675eff80ad94e
row 64260 577 9ba7361c6ff4b440a944ebb0db8c72468c5d743a7c698cb32353d93c6c301d73
row 68040 602 9a3e1af135191b9262098d3877c7de57e328d39e63813658df24bddf820491ed
row 71820 450 1d0fa5907f986a319f2e30ae49602f3fe361a6d82ce4a57492e473686bef8765
row 75600 588 35326be372f4b56fe853015a56576bc39ac7a56ead976faabfb6003633514600
row 79380 561 90dfff71a3cbdd936909a2ef3b4f3d1a3587b7976f52e41f2ea8b4a6c363f6f7
row 83160 561 46273aea5dfdc63a3fcea0a96bcf6c7153124d7c739ea2024629e328fe02076d
row 86940 481 a4f3c54cef5ab4191a04e177f47630b29f49d2a5223cb48efa423f5d11bff112
row 90720 548 982c7a62d43c304b0dac3be1602d9b8b41d6db779d4c153b60112df0140efff4
row 94500 566 6f632cdb894febef0ab7854efb5f37afa545d1ed624716a3bf228fbe87cdbf0f
row 98280 616 46025d94150884d0ddc9aedac15528e1ed32c4c7e196b39eb5fcea3790e8af4f
row 102060 647 3bc7e19bed3680c2d98fbfd2d4fd683f02102889b60294363d98c3009175c79d
row 105840 679 3f4ddee6d2c137b2fe022b09a70612c000a976a60b4f62083e2e09680a717038
row 109620 368 6ac0121430f3f4d91f6d519db2d128d68f0a97bc9c7a47fac981cf490ddc3d1b
row 113400 310 be0a1fc26a434956f7a855764f41bd8e463eff6f5e9db3e03771bff05b6bb8b1
row 117180 337 02d32b732a0cb4cdbacfdd6863a97c15def53470a4a27dd7cb14ff52561f6220
row 120960 321 fe03bd0af815b0c11f9e2610eae6f688232b78943cc54a309f1e56a7b58f40cb
row 124740 324 0c1139a107008f735ec49a8fd8f97c66b6ef8c87210b2da961f59d7b0c28e1cb
row 128520 300 f673ac3e66da5f02faeac604bf030c23ebc25c69f31b73b92cb32af59584d52f
row 131340 1 1a5b18f5f54a4536f3d01942b279eeb624ab1919a0a7343bd30ba83bddcb3895
row 132300 337 609fc33025ddec0fdef9bb760fdf244a8d7230e4926b41aa40476f89520510af
row 136080 302 1c46f88bde18694af4991ac6d0440b6cbc0acd774f4156acf2e9f3c706acc139
row 139860 310 f73590bd9eff90bfa0498dd6502e8b726252680c8f747df1ec758b9fb14f370c
row 143640 271 df5a7ba727fe95e7b9d637c2c564eea96d40d32ad73e3df56e61a53f4984f039
row 147420 349 27541cd5d926dbdf36f31cea8877fc5003a9f7cd6fd247d67d486b688f6a5e5e
row 151200 271 f26f998d3606a28b6f223839bdb94ca155a31466d76ee3549b34354d23666da9
row 154980 328 9d43869cebebe4ef83908f6d9534721498f89ed4fe6a5818ada31fa17f5e45b2
row 158760 302 18a7d7e5b931d36a1047f65278d8965d68f127d4f89baaada567503ca968e81c
row 162540 288 81a565cfe03c8d9d86d46870816aab35647330917be96ce77caa240108582e91
row 166320 315 2e0b5b28d32515a94b1d6b43a39829781fcffd5e66a3c69224fe491dee3e8275
row 170100 185 70a1ab20fa0964c4687ed002d0cddd60a548eb23ba924246286519860337f0a6
row 173880 311 78eb8ddc9ce52094dcaa753af4537fb98162963edd51cc17c556ad567816313e
row 177660 203 92b6a65f19ce76a183b56d82276aadafdfef07b62767d581b2845120ca96c322
row 181440 246 03a24dd9d769e9ffa6d67d8cb4bde02c3be522e39a1c8f042afa03a06fdf2616
row 185220 226 1f23166496e9c30b86437f6ba602b76a36b7036b8bfa99763e46f7f1e963cabd
row 189000 265 c8406078dd17d24af2c0764ef8421fed249c9a03116cd8656d4ac1571de6bcdb
row 192780 269 5c62e99101b3f8dadf92ab967f01c61b035b95261788216343fb500fe6a9b2ed
row 196560 309 8e60ccef9a909799d947fc4524d5ea0dcfb327a4dbeca40a6a7c767cd96dbd79
row 200340 598 ff40c630fac174345b319e9150074f70923012305cba32008001e09adf7b4cd9
row 204120 587 1e2a5d4bf312e8ddf26625983499106a2b0e1c4ca8c5fadf45adf4d6d6476f8c
row 207900 610 8c441c555ce3eb5ed8b098ea192045028ae191caa5a237a9bae3290d1018e2f2
row 211680 595 106a8be8114cce65b44743f0d21eddd992d02cc59200937b82f5c20b9565d401
row 215460 580 96a21855040df13f0cf68f490e430167d07d1c159d384a1b5fb099f45df965c0
row 219240 664 d31ef1b411e6cfedf55c251501db757e7a0a98e752d3faa1ac779fc30f23cd24
row 223020 608 afa72f63271a9a9fc862f8ead1248162dacf11eff05a9b9e0340eb61753fe757
row 226800 592 3fe327cab1b52de9e835d94a00d94b27d25682d7595c692ea8346e6766c897f1
row 230580 576 1b5fdd69d4b7c4a304827915fa5f6bb5a9330b0975ecc8c9eb95da36780707d3
row 234360 338 0ef54d93fe3e0e1825ec2c5878c10a34bf68c87433f0017187adf53a065bda2b
row 238140 314 59d00d6d094a83aca1f8b5f7ea250e33bdef541911c4f5cdce3f724cbd12abcd
row 241920 318 fc26601a2f40a9eaebbaf7163b3f2e59f520c9bab8469c2f8db75f9c0234a9b6
row 245700 347 bae3581e06ca96fdb068d3d532f25ff5f7383a3df3aac33aacdbba947a29c4cc
row 249480 318 a3ffd8b460fab60a5721ef5ec0212dddd0334bb8ff5f852fc7fa461faf4cae20
row 253260 306 7f33640b1e59ea0c51dbfe489436ea4ff9268e6b481f049b6acd45400efcfc56
row 255700 1 49554fb08f6019498943aef10ec93e43386c33f5d1d54405291af7f1f7e949a6
row 257040 283 1ecad3f8d3677f369d7830beeb036b224f37319bfe294622a3d49ec8a299e756
row 260820 335 a03a2b0e7d4aed0f42e118a8dc34793c03edff281ceab437debd3eabdfeaa474
row 264600 292 29ad66f5790158e38c3473b86970ecb356638f8794c82c1b8a67f8609507269c
row 268380 269 15384fed496d6b450d80bfaf7e3ee2bd9551b2df3c38dae98b4bc66b0720da37
row 272160 284 9cf38c059ab29668f06626419f41e3a9e5135e6284d22d8c0073a4d0ebd2358c
row 275940 271 6e0d470e2cce45946bb012c99899c328d1228a9ce8eeff40a4588718bdefd5ee
row 279720 290 6b26d97891cba2bb4beb47b31409291f45885561110d0545374d40ee38de4458
row 283500 309 fa71fef6da791943ffa5afad3ebb9a48724840d3ef35d72e118f67eec1748b0b
row 287280 278 781c15389fde05d3d8bcf9e82ce60f7885c600d0bcb14e2ad59e7477c75fe772
row 291060 310 f9f7c849c7fd6bfc378b7f8f0b5814728827469a42504b54dfe1a5266846acf5
row 294840 305 f97f137cc0b2ce6452d5e851abda0c2dd43a996803b93c37a4dc664386f467d3
row 298620 318 aea6bd7bc96b9b48cfa4c7c9716bea6f57eecd8f1bee8311bb25d81d238b1a14
row 302400 335 fdb0c473a2a19c028270284e1d785dbcd68a4e6e7a511f20d12308289e77d76f
row 306180 287 9908c9eaf6a0c88cb1ebd8972a8c411e274d4eac570e58e59662c67f9cf272bc
row 309960 333 84e1f388ab93e83e6bbe37294889a73874ebb165783511788d94857f275ecb6e
row 313740 304 46c020d8b78d614d86d9763a463bc6a1b4d9d3beaeca3be42b6530bbcd2f0867
row 317520 305 7799993675d95d450a2d7be474345bd8afd066fbe88e49a7fb68ac5e431ef148
row 321300 371 f2aa3bdc4c526e9b0fca1a16817f5f811e68465b4916abc9d2146a2bcfbcb77a
row 325080 629 757afd3d0de102e402b8328c81701e278e519a33e77c33802581521e89cad336
row 328860 582 06fd0e3333b7e572235a990ff1c564914c5c90b53cde52476777db1b019b2f16
row 332640 561 57fedfecb527e5b8ec0cbd2f9567ab36586c6ba4346d58ce1796f74ff8bb97ef
row 336420 541 218a670316e72baaac33968179b4f3446e7346e3e227e93e0cde0becd9b0c849
row 340200 560 75ce314d9fb8e46e3b9d1be15ee42f3b51e8d55ba6da55fd951f9198287cd5ea
row 343980 658 eaa1cfd874e691c71396aeef903121c943c0429107059b3f7f8e6cfe111f997f
row 347760 623 b7c58f2a8ede654071bf9151abf96474eab87e3c1d0232e50bd0c7df0c697604
row 351540 590 3764310874b772fe32662b6d36f3374bd1fbae350bedd12151114da49d71c106
row 355320 617 9ad3335c2b740383388a3d9d6cac842c05c6f733550467e17094883c26f9e96e
row 359100 363 9f87633fa6ce28ff1ade2dedb4d647bb198c1e4c64def7b17e8a9017d62e7a68
row 362880 344 d962cc3c65e8e5de84efa41b5b2dd7db7cd130a8ffccd3758491e1d89468d949
row 366660 338 5a7c024a4ad0777408d0d47b0257526735c0bdff65e5c4f35b312c6020b43fd7
row 370440 328 8e5142e9f98e169d5477852ca8b540b207c88b8cb10d3c2ea1279df488e05fb2
row 374220 337 85165e7555be1d85bf48988c11c9291bdbb9733222125d32e8c54dbdf8ff403b
row 378000 337 3567e54aebed6ee57633e51e3cba15b42003466f37191986fdd3d217fd7e3ec4
row 380060 1 ff1fc157c023c161871a152100fe59e6b7dade39d66115421386f2e632b3a2f5
row 381780 337 50f6fba98751546592786c2c9eaa108253e2b9ff33caf99792f2a4a6cf032e4c
row 385560 312 d6893bca6127f23e2dc8f09ca3232e60c78083cba4087c16140c460d425339e6
row 389340 329 b004f61ec085be8390bf27468ce2969feb185577c82d572e6545c23e9de02cbf
row 393120 313 0560bb42ab85c3d610ba05d15d3d105b22b599dea0c1bf6c676feaa716faf171
row 396900 324 3ea6fecb03097835f577344e91cee3211f15a03d82bab19c4f5e67af909697b4
row 400680 309 5de5d2460a6d87e3857ca15ceaef019f69e95e64a3c09ceb7049f27cba3c7aec
row 404460 319 8de9beff1ea98ae5cbda09aada7cc76a68d9fa5701ce8cae320657d09e277b13
row 408240 325 54ec621f8c959ca3e6ea3c888415bbfaa15f44a11987a3ad0023d724c19ea35e
row 412020 326 ccab762de07e233f1febebab52882f91428c50c1bb40d910e2f45ac4ac0df061
row 415800 274 485137855e0b5ddc00550d708d45d0e3bedf81db9cfb4c333482522708b829e4
row 419580 337 c3f80fa7b1cbd487c568f1262e8ee963745c1224cf89610f5a130eaa1f818709
row 423360 298 68c668395cdbf3b2d638b5452221cc6bec160b894b3078fc45a9c80266bba325
row 427140 306 2a6c793cea12d68383828b731a53674753e5fbe4ab46e65a0a6470201ea4456f
row 430920 340 5c7ccfbae8c801ea3de58f2fea17621dfd26bd661a6edf864c5d868bf9bf63c5
row 434700 340 c6bd74d88f664ee6d833a231334436196e7a562752525642bce938d0cbfa0327
row 438480 354 28f44c3d0c6b2b4cb8b1e36c85dca8756c3c1849bb61b8fb490c9e4bf12a8782
row 442260 324 a49db84f1c060b4007d9370c5d2480cd322297f93f0e2002a8b90c26c37bd831
row 446040 409 be45563f34d9fa0c77921a4a58322fd1bb5d7ab5ba40f87a8ddbcb4e4cc075f2
row 449820 708 2212e1bff7ae343e16515cf02ac99a007549e4db0506ce68c5a4628b9e42fb49
row 453600 612 51e4aa15afdcbd3815bb87b6be8c1169d925df23c92d04a7e2ccbfcac884ae61
row 457380 661 033db22f1eedf598b65a22032e9b6eeb6625f117cb2b4f361ab06efb494b75d3
row 461160 554 3676a0e7f833c8d0a6d289d4560d70e7f85c9f763b301eaf786b81a6bf351d7f
row 464940 587 c264ddcb34d99e3ba5197ac06a401445d8f4f45ac61f47915fc62c2a2ec1c679
row 468720 725 1698e71def4d425646d2d0f9eaa66b217716ac79efae17efe794a267579a682d
row 472500 627 6777a6b5bc7005340f9d04dea4a7ce73d31f4581e5b615497fb29605c152e075
row 476280 612 951bcd0671bca331cc79a6d7b138b0dd9c16294d97445967f9bf84a19126f4db
row 480060 633 c798c2e77c6cb4d75df32ea7965e166f9419fac3ea23be4bc5aa80e11c064e0d
row 483840 603 3d20db40b9aeffbb3e9ac8a0454e7fdde854cc1b0ba2f5a7b71253657c065da8
row 487620 615 8e99936671b16e17afeaabf69be1a30fbb7664b679a277af1823040648371b2a
row 491400 568 e949784682b93efb5d598898ce5fd16092350643522bd7d01665e6059c887e67
row 495180 605 e65154b3fda5c86900ea83b923ec1c4a0aa46286e85e4bdc014ad8d9c9bcb4a6
row 498960 599 d862d3709036e0d49106b7c195d624e54729c0a25809e57160a139942e6c4d96
row 502740 625 84a925dd7bac1762527c26249a7116d76f2b46ee862345272e5c419eac28d718
row 506520 608 abdc336c172699b014417b15cacbec6e013bba20296d911068fb8e8a8754bf3e
row 510300 606 8fb413f723968de01848c8a3c5b9cfe76d5069add9d0b1128ded86311398c5d9
row 514080 489 da5a320497566e541c96f5925f35209550bf21fa37c9196c35f88bcb1effb0d7
row 517860 580 88485199c7c07440abd263bcb14c8f7767eed737e70701c8a537fa9ed2888bbb
row 521640 553 1b2dc53248bffd628421065c2f15b5caa95fc2a997a065aab1ebab834494e4c8
row 525420 586 a12ad225832827683029f1a87b921d4541299795dbd3dda6c905df7592c8bb04
row 529200 556 116e0d7aec921b08edf1e1b4f3bf7779fc9ce91331ff7f8d20d97b355347bf4e
row 532980 595 f0773c0953550f03826ab08e5378870bd2c5174d248490085cbea082b791c8ce
row 536760 600 baa524cc9368fcb93767270507f2aada34389f17a439ef80d901bd1b0a1abba5
row 540540 581 92d1fb2b1adfea53e8520e6b1ce57506fdce916fa1f7e2a584810d33986a5475
row 544320 640 96c907b301d33de88a31d319bef2fd35a4323c60f4c8a076eaca9d2439e80a1e
row 548100 618 29298a6cfab6c6df3ddf7028109294a4637540832d9540ab61d1beead119bfce
row 551880 595 18b65b8c4b3748f4153f9e03d20d1ed4d0d6b1708e94eb7eecd972a9a52eaffe
row 555660 641 09aa7bac1d8e68d59ce8676db5dedb48e91ed15762f9ad5b74964a9284500e38
row 559440 638 60d6d5d8571dcd7d648c9041f4ca8e260fd6e29010265d6417d40cffe8f54d38
row 563220 644 db6823517700772f46bc93a7fc410bed2b1f3620c2350f7e4840c34d67f36506
row 567000 670 808d8ee3200dd24e36ea554d0e5f45257b5bbebe2291dc76aefc8048c13d25aa
row 570780 629 5b4e2b31ec4d40fd4d04c78331a33d81dfb80a63a03eaae189f52846867fcb73
row 574560 611 cf472ffa0bad3885ec2759f38d53cfb6d1e379fd176caa67575f47d5cde90d09
row 578340 639 2627cb931e6b1b135dd9df43cae20e526192d9954b42773f5be206505992c662
row 582120 622 5587ca9310611efa8dd835fb3a57524ce8715aaa5430b7e4e84ffd337150b074
row 585900 644 e7501139d776a5d7daa995e982eefef61100965ba26c9eaca85e116431bbfb7f
row 589680 616 4108fc29d69ad41f5cec32d38dfccd8e3f25f044a374070c1ede0a84ddf588f0
row 593460 634 635a69a651a7980cb236f5bb60c192bb5914979b0d0d648ead0a239b049fdb96
row 597240 622 ecadfad5b6882178228d516216df9968ebfd177abdb1605f10c83f94e4456289
row 601020 593 ddcbd45400a9c6fc0e2bc0cf6cd16d93e6ec83e045187a3ab259326f7c87794a
row 604800 653 40351378976d6afd2edf812c92afcc33f677ff9acb63aaa9cd947eeb18ab645a
row 608580 622 012e031b6da110f9c7e2fe930b158c25936fbf028ebf48ba3870bd31bfd0a25a
row 612360 649 34a588379c19c2c47f26c1922fd242c87912a419aec931d6a7b804eabac47e33
row 616140 628 3156b01baeb8e0cd46b4d07d125a998bde11689c8ae653a6ee76ed0d2cb3e034
row 619920 653 f91443376ac55dc0a0e8ed9a5acdf438419cafcf31ce81c087d07df6a2998897
row 623700 646 4bfe9c7a45b5fac9ebbadf0aa821f16aa280facd1314d930e1e9de65e89fd4bc
row 627480 609 482a1a8c4dbc42f2c62e89041e69f31bf37ac5641dcfafe737800bffecb94012
row 631260 646 b59bf0f439c0ff37648e455dfe54fce30c299b9364754ffe76bd48027a80b853
row 635040 603 af0bc2e3660ceac7049b593a72cf0b67dff988020c424b169a8ae8aa5814b16e
row 638820 578 c597db3b337eb21f4dedfe42493008e4f64501ab74d1ed2d006e591cfa61d925
row 642600 608 60a578c61b7c290b73bef4ea09707703e5674fa9116742ccd0a37ec4e73069b0
row 646380 627 ee9e6addc8a798d73706ebcd13cca2e354f6106c7ab707561308c083c03150ec
row 650160 589 ad9e09cbf10d6b743a6c8fd2df76b0abc7589102d0df75542fdebfa87637e3d5
row 653940 694 b767327c0131a04bd424ec245f2840a81e8b6c535938decea85f6b191d98591e
row 657720 344 9b82c3637d17d6616b79f67d7d90fbd27e27657dff9d440ebb2cf1e82d878014
row 661500 341 a111a24828928a4516e3ab9a609c41577e5ca081cae856b336013f6b74d85a3e
row 665280 342 87ba8847f20fc61b5b492948f788ca180aff651043d3ba36d54cfe1802a140b9
row 669060 361 521b53bbf83e3d27794434ff8059bcc1ffd48fcf47d606bc59368bf2aedabfaa
row 672840 336 d680e0c28b96ba1416bef8aa5d8d1fafb3e44f9fe89f4fb40393e9e01482e18e
row 676620 347 9d6b4d3ad99747189130193ed6af0cc2c8601f77dda844b5ecdde59794b2f68a
row 680400 320 29785667c8a2a994ea0a9bbfc5cdc1f7d8b4fa6ad0b543f5c3645a8bea0b40e0
row 680460 2 981c3129f31d985b02d622e2c1db4acbd8e385e2e543a07dfcbdfdd8a68ec370
row 684180 355 39cb06167536869f1a7b0cd3a6ecbdab9820862c339aae94078f48ea408a76f3
row 687960 330 9fd27b1bbc37ec4ed5466d797c3e0459749cf050b5f18b093da44e241d90094d
row 691740 372 9468e638c52dd7497553c351f308626b5b16687aea58e41ea50c0bcfa435c33f
row 695520 323 a92e64eca4c145c3e7e2057c8485270a2787bb15411c37cbcff876b7b8bd0f0b
row 699300 357 dfeb3b1a2dfaa3fdf1e83019b3af830d3166f454ec12e5c11af6f538222121da
row 703080 358 401cd38ffd22cf08a2fda766eaf2a295c38716d9217e9cfc3e0d41db36903ac3
row 706860 361 0890a88edd94d04f8dab9dfcd67df6ebbbc46423028a3084f98c02a98f6dd712
row 710640 355 2c3760dc5f83c505a94a3bb1a759a62f6f3c21bd04560d9649adf2f9cd11f39b
row 714420 357 15182c4ebce486577629bd2cadbedfb91c9647b3fec0084bb56901bd87e5044d
row 718200 343 559ff0374a54d74de5b5fc1d01b2bc5abeb818bf83e4cd363e8c0f9e93775267
row 721980 355 5eaea78fbca8dd34609541b5244aa6a42772fc19119bdc160b7dfa1b62c0ceec
row 725760 380 69c5a359c4b7ad724143ecf42a005074cfb6b746e741cf46360bad8d4f0e0641
row 729540 345 8afeae8a1e86b6f24dd089bf9e595d3a82c9844f05de302beb07b3ca9635dfb1
row 733320 357 06a588bf0c446c967358ab006107af731fc0b1c6cababb9486449dcdf3204279
row 737100 329 80f649b44b5965eed3f49808549dc9922b2ff93f2b1aa6160b3071988bf9b90b
row 740880 316 8f2effcc2130d98ef00e2eaff2283c165bf42fc4b7d7f9e7384704a4c9bf2cb3
row 744660 347 967526f7a5e8b5aa4028381d345874bd2e1614e147b12bc9795c02b69c96e8bf
row 748440 356 ae315fbd8aa01d7a0c0c0a12ebe70422b80177ac9a556b6be30fe6477297aa5e
row 752220 371 703b9378782fdfdbf93f46853351bce0022415fe036454f502bceedd003f2ed2
row 756000 378 6a9643317d617665e271fc7c830789f8c7f388a448462b1e2772a1490ac0f8a4
row 759780 343 28034e862b5264e6b43e091671e5587b39a7fe4d9ad81129842debc9b6309f76
row 763560 385 22f4f8d02f63287ea7110eba32aadb455c74e8d5d53a6746ef1a16c5166a5288
row 767340 325 41695834c91fd99d91d713bad7d3d1376738bb5857bfcad7ac29eb1080c03ae7
row 771120 342 cd14300c95bc641f35e64c70d6e121f91eb7b4d3ec0c54bfbd29204c7034dd1a
row 774900 336 38af3b20c8e2382c4a1c96b8d0d9edb7180aa8a1c3f519e0178996609623b036
row 778680 328 4a40db798e7318cd94dd084fceae813d0bb99ae216c1e2d26fbf2308e2c6ce32
row 782460 336 2821d0795dcf87ed2a7ce7c2249681c7fedccbeb1c6774782aeda6d676ad1d19
row 786240 317 32f342161fc7fd6304edcf81358fcae33205218bf09d3945c548092b205ad403
row 790020 322 3f4d6bb4a57a7926765929fb1bc2cec258b959d0e2ae74efe8c8db37c130b70a
row 793800 318 b2ac8d00c14b4c599139de27392ea9c51f479379b487993ec60ef8d6097fddb4
row 797580 317 662f8ebf32e444f9e4d79ab5600bda12345d895518d6a362f7063f605dde832a
row 801360 338 9fa14643d2da6e5189acab0246d4e4641857a6fcd9da98d2f5c21deb36b197d1
row 805140 321 c8b151f000276dbc478c7d8c55fdc44307924e6b66430046580e4e166b0a3bb4
row 808920 322 2804a630d7238a33f99eacb4e7c55aa4597f89aa023370714ac28804b70e80de
row 812700 330 b643dc05fd02929363f1e7827a834534671690f52c5bd479148564888ba9ee7d
row 816480 334 3fb06286789b81b92f4b07ac7890bc898dcfa2db33144472eefdf487724b5eff
row 820260 338 25ad4da393626fa59dbb05b1da66f5daf771803d8b8d2279a27299fc153453d4
row 824040 334 868cffd235819333135c215a6dfbc1424176740966f77ec296ca488c0f4723fa
row 827820 320 ee80c77e0498c25f5ede85943ac4e08b9f74e60b1cf13b1a412999ece525b66e
row 831600 337 e4082c4135deb834d70e8254b8b6318dd79a582c96ef1a02d44d4384f666696f
row 835380 310 86a3075007bfa68f0de8f8a42555b3c57d17c4ed840852e82f7ff6df878393d5
row 839160 298 a832926d5f336cff95aa768272640dcc94469e515383172ac1046f6c578e68c8
row 842940 297 c484e9878b0a9e71e19aaa9971ee57cf66115b100cce84a109d9a5ab8031584a
row 846720 281 ecd414e16f67282ea2e6c7322ed52f493be3c463a73bc81f145a6fb3ac3fe2e8
row 850500 280 cf3571853a65898f4d8643d3c360037eccb30550a5e0b427c205672bc246b7d3
row 854280 204 3e8507a7a456ffced554d2451212ae0bbafe3c110f3a639af436efb6ae7247a1
row 858060 276 10d19c4952426f2d93285605c4dae31bcc0042438690b52e48c34b1b804ca145
row 861840 299 76db805b81933d00d8a7e1f08d7c6cd65501dc45ebe97bd4781afcafe712754d
row 865620 313 63ffac2ac0b913d22c4b5b848bedb5ec92f78d092c6a98d7e674df58bcd5c067
row 869400 323 1cadea6f1d8c814a76c08a14234f36365cceb52e314a23b3236ac94e57dc0460
row 873180 340 6e79212e3ac298b160082b74dd60eaa013af481702174cc9cfa805624961deda
row 876960 552 483906745703971a0e2fb4640fd93308578144956a636be6ae69b5d2334bd6a6
row 880740 547 60a823c7bd3460ff27f5cbcf2868b6cd16aff5376a9ee46c16879083051063cf
row 884520 551 61e6c1ed81e3b89f67df44fa68833dbaed3305b3cc80fe2273a59a9645609838
row 888300 568 03f30f7069205ca754d21099cfb6fdf0da334e3e1dd44708f6bc610eee7ef0f4
row 892080 558 22b38b647faab8d041bd65c78546556ba8a8b176825218221499495b32ea2233
row 895860 570 129bdbe4cef715ff94160e625d47e2acfa7b81cde813e99e0159259ba7b40a30
row 899640 625 6b95102da752ba0871127c9f6bcb5d7ba5d33c45708574788edf74069c6706f2
row 903420 614 df5a3422cea45c539449aee4d2724ba02a3ee86fb263bf9bfb4446afee2cd637
row 907200 717 63157ab78c17e878a21c94cf958eccd2e5a8ac37fbd359f846d9006418d18522
row 910980 659 ed5c6ef026c11cb021d4cc6c0adcc869a5ad2e607a7d0cb5e8be8965a91cb453
row 914760 616 38906cfd382b1935fdaf789dea61d1d452c83be6dd2b142e38055e8a133e65eb
row 918540 591 ac139cef734e2f9d275bc210c68b9c733860bda19ace87021a1dc35e419eeabe
row 922320 585 23e98952c37972a30ff69e07bca11c82fb356c67270824b51d8a18f4fbfc2880
row 926100 588 43acd7bc03d54ff36ccda7cef4f7e6d32807754f70b8d69f304e14df94982a26
row 929880 591 db8fdd4ceed6895bc3420e8c92b1851d16c08b543e01966009296c9f630373ee
row 933660 583 36ace0caa0efd26565c3670bfab33d3a120a88661291ab6a86f97965fbdff30b
row 937440 594 64296bee06d1b6af4a188d2060bb77317eda2b4f92319aa3e025841b22cae737
row 941220 550 127afe7308be80871f38f4dbe1ebbc4bb79f9a89602cd0a9ec5550b4fb6dadd2
row 945000 604 fff9ca65fb850eadae63afc138960a36e216d2903776f032a29083325cc11048
row 948780 631 33a2cd74899178c4b0eb9c091f373f97e1947ee9f858bea6634e43761beaf7cf
row 952560 652 ee40526c5763d7776d3717a3452cf031accf0ee1a2a82fbe4b23d690e77b9137
row 956340 618 bca5db7c3f421694f7aab696b04f7e20d32e0081be63133cf08f9492a7a37b7d
row 960120 662 24060b0175a9afe921a95b375692e2df772b350b813e122a727e005cc5aac19b
row 963900 575 e696bacb521da22a2bf9694530f1eea48dc94c00bada8dd91fd3046fcb62023c
row 967680 551 a2e7ee17827e8db8556c5394d882efea81fd0089f1cada85ef501a41fb4823e1
row 971460 543 ecdff2fdff5af1a7ee8d0987814e55ad6d224fc3ffa18c421a2be8eb17333077
row 975240 621 ba0cffc72c18d2498cfd5ac3bec887d08e314cc0703eac85d7829e4b552812c6
row 979020 564 84a52b2eb6c4e14d4b185b39a5faf20c0a0e794d272db2fcdb4a24585016fb36
row 982800 520 372a3d89ab1b51d43f7af36b525ecdb2a1fefbdedd8ea0972f60ed6b8545c856
row 986580 373 35508085856b11f99cd784b76ebb1a53f78ddc23fa47f9aa0bba8023781b9c0d
row 990360 339 163689408aab5e43fe330efaa01a8d1e187fb2a94092e051d759de3801c15614
row 991800 2 5ef5ca03a4fcaa7113b63ba788864cd82cb1baf420c53ce7acf49074bb3600de
row 994140 343 9345847ea3a0a6a3183cec688a7c8e709cafcbebd509fa0d3979ee0b2b3af1f5
row 997920 380 73aecb08f4fe1dc1725d7cee24f6e76fc59373802a51dec1fa76dd1aae2df54d
row 1001700 322 7a8ab87148ccc5afb6b187fd3af82bf8ccc5b6e25b18f012d82e06789dfcfcff
row 1005480 347 33aa7d09d07757d1b09401dc08922f53da1fdb2ff33d2431aea83e8544dd293d
row 1009260 298 a76cdf107b2ba698d1d4300afa0f9f09cc69e0779db80667191daf0dc969bb19
row 1013040 347 936d5585f179ded649375e956e4817b7f34bf9c9a71b9132943a836f6328825b
row 1016820 320 1db11fa1d863e9247eeb2ef86cedd5c9ad5480669a0641da5fc6dcbeced74f0d
row 1020600 320 3d534d516919d3c119f3af540495b202ea7b9ba637a29121470aca3ae0f40887
row 1024380 323 6a5891b93410b78155742d377df486602eb564e3d74d4e3f4a32fd3f0d71bc82
row 1028160 302 1c4dde1856dd2f26417a6d0da0cfbae91f9ad41f3f429b3313535b404c9f3ec3
row 1031940 299 c62e5c3a25c48f56f5910b39d5527738811bc7527e3d9f1d32711f9d92fa3da1
row 1035720 289 0c694aa955c9798e7bbebde6cee8b0564c9a9edab036f9e6817074c99203ab20
row 1039500 304 af6f1b5431ae706311adc5d2e84bbff55604646fe0c250440666f194e208d4fc
row 1043280 334 639db0c5fb725981f3e1861c68f4413ce19b2103c854111b7e39196b97452f69
row 1047060 345 ee7e0e732ea0526e114b54ae81941604d81614541f836599764ae7bf5ffe4964
row 1050840 345 253aee50c1272c48a6a86a4e97cc9821522eae71fc3ac9fd2b7458137f607ac6
row 1054620 355 a3f7fbd80a008e0695a0d8a550f223440ce640bf6b0f0a72d45495fa813b80ca
row 1058400 337 e57a1e3c82c9ee50243154f75f48b5a3e34249beb607198cc2c35985b4a9c3ac
row 1062180 325 db7333fe4a3ad9ee221fb3368a80dbc9a2ed0f82bb94a4a4362f5fa917799483
row 1065960 326 b4efd26091e77681350587f07986bea3734ba738e312dc0a2e1295b5b7a729eb
row 1069740 300 8e259c67105a0db0cb78952763c568a7d7a1d7d497d16cadbc6d0974c871e2cf
row 1073520 333 0610f5a86296dbc21123b50806aca5b514b2e46a03e9a9431d3320b527637885
row 1077300 322 d8ef9970e31a4dbb6b9bce4bf3037cc4584c2b5ad41a8d861c048fea89e11ba7
row 1081080 311 d17a3a11a236aa9436a2fc6e5afba998962ffb20534a0861a555cfcb780f27cc
row 1084860 324 1caf401b9a1f6dbadeb7bf707fe2d1967e0914f451dfa3ff67ffb4cc8d4837fd
row 1088640 331 fc4e7e44c266fc1c1c740331760939c7eb1a3eb43ea2c674f983f3efadbc0102
row 1092420 336 62f9f5b852dfe82b24b3f71916a28fd3d9f8da0f562ea78bd8a7a7f32ade3ac4
row 1096200 354 91dac197bab708403650a9db121b4431bd45396fd92209202348d8e4c79cf3d3
row 1099980 351 c29bbcfe6088daac826eb3821e42e524c211593054bbfa0a5f55e57ffcbb1b9a
row 1103760 387 bb0c823935582ccdd1a60af16747da63250a8d0e88182746e57f74f23b374317
row 1107540 385 883f283a6142771d63004fb3438ec1c001810f70c4010b6e3012b6958071cd45
row 1111320 349 d63c8cbb3269f2ea85062cd0af6425d487439cc535c0e984b7e57aa9d6e16463
row 1115100 380 b850c38f340555844a3a0db839c1b1b962c7c9635abcba2dad8d2f01bf33cd01
row 1118880 361 5902574afc33222f2c80c230f28841c03591773e765a2e8401b4e63275ddf609
row 1122660 372 dd7d368911095113518a96e46c1623afab55dfca36d659457100c0241dc92274
row 1126440 379 b76a0c4e04e78d1386a9d1dc8f4c9d4b34f015c9fe0bb92e40b9493d3c34edfe
row 1130220 343 bdcac948f8435722c0391687d21a5d30393b351f9777af0388ad1310d8445092
row 1134000 369 8f68dec24e27b4c3a6e1db255c88bb324bfe94367154b18d95cda0279d646dcb
row 1137780 349 4bfdd83043b8c32271349fbcb721851b23132f0d6f5b136f8fcc180bc2bd1871
row 1141560 379 7ae7c09a1fada67c80d3e265ff251b6e3e0962a344388ed611971ade8e1d21db
row 1145340 369 ecba162444ac028d7d58fe457d6084ee2ca62ebf51be82899f379cadd600a7aa
row 1149120 348 5d83dd2ede28767831f70fff5750658a84593b3f43b5993e92912608fd992940
row 1152900 347 05cb475246bf914766365808d7aa9eb916886d79fd0252884286e7417e765d14
row 1156680 341 4dd12ccbe2e8d97cb3e4d329fa66e2476c638880b82a70d87bfd29ea2a0b5bed
row 1160460 333 aeef390e1a9dd3acdbb0c410da604d75797db3a99f83adb0a4c766b9d832ed60
row 1164240 292 920540297bc4c3f5feb08b6bd450846a48e3767b136d7abac28506c5b082285b
row 1168020 309 b66cf6c4b5ce35538e3b80e616e2598224c3d4bf8ea638484c35b0879d16809e
row 1171800 307 074115718620645f9e0237a049750e200227a837f4c3ffc93d0356be5458a59d
row 1175580 293 605a2097904a520d44aa75b838b1e516409acb87f2a2ee9712a82fb738e869f9
row 1179360 330 09dd3e7f2f85d8dbc66099bee1f8c61f200f0484d4c06dd1b61805a3d3cf655b
total 135767 4c0781b1b281d6a0edcee92022cb94fabcba049b05fc49a6cb7572c455fbe242
