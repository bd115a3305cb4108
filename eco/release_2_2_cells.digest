# Generated file, do not edit. Made by: scripts/cell_digest.py write --def build/flow/results/7_final.def --out eco/release_2_2_cells.digest --source 'release 2.2 (commit 5aee984), its final DEF built from a clean checkout; the record build'\''s COMPONENTS section is identical'. Source: release 2.2 (commit 5aee984), its final DEF built from a clean checkout; the record build's COMPONENTS section is identical
# row <y in DEF units> <components> <sha256 of the sorted lines 'name master x y orientation status'>
row 11340 585 51c77cb6ec182f80d8fa6d2b5e653c52f6fe3be6611dc3fefbdaa396885f04d9
row 15120 521 8a9ac417e0f86ad2111525be00f7d720e2264bb7aca949d52dd07bebb08dcaed
row 18900 522 420a1d42302454d07fe0e31122b4eb4b5dcdfacfb91ae9185917b8119a44365b
row 22680 581 0d148e7fc5aed79818ff9d8a6205eda7f3c6931b9c366b48ec697fcab472d3d2
row 26460 550 4870f295214cfa9aeda1ff10e83242add2b348623be5e73c0392ecdd1f3cef90
row 30240 571 13cc88b7d3e571ac682b707b0f88150497bf4e222800f6fad7461f841066a5cb
row 34020 621 4ebe13bd701581ef004c17e32f9f681b418ed7151a38505236903af9e826ca1f
row 37800 564 1b0fc3d0b19b7144e6610922e33de672106e268215b82667326650fce6d552bd
row 41580 593 548c42e18970ffdf9a4c126d13604897496f3046157ca118772d3896cf0aed03
row 45360 568 c9c9950edbe55f8d060555c78b297198af74af3de3be375b93cb613434aa043a
row 49140 604 04a8cc845f57fc9935edeed4f6fe1cb7ff55c4a1f8cd1ffc2ecea9a5a2a51e5e
row 52920 608 a39b10ef4d12c50dad2df33549fea97a54d7163023f74179f6621634a9e50de5
row 56700 556 516b140c8150b9f23381e810f629ff3574ed860cca5f25ea7f7e6fe715f49e57
row 60480 540 aab29addc22e9e354075c5c5a007d3ca6fa4b46f0b2360f40a4dc8eec51414ee
row 64260 580 1d3bf64b68904dae21453c7de06ea9d30e4b6c0278c449e1929314a0137535cf
row 68040 580 d6bbe1af35a13fd529dccb32dd634b6dd8263192000bdb0f8019d84f566ba914
row 71820 474 3a73200119288ec3361a44a462f21b06a5792dd64897bc9c80ab3ff646a41831
row 75600 623 290efcedaed41e24b27302a20cdd0e37a376a9665c109685e18f0adca6a28c0b
row 79380 572 b3a16f534e1eaf6248c2d3e8d694413a3a278dcb7cd1e1337654827ce7ecc382
row 83160 649 dfca4cda5fcd9855e3b896d1a50f3fde5811a1904cdd3a753014170594a0b789
row 86940 504 f0ae3fa419be928bb57e434fe9f88b50cbb3a1eb60b993f794ed9f38ab2a1d33
row 90720 595 1e54c09d9305adb1f3c5753c921054273cec01eb4c3ad9c5642db799bef4e6a3
row 94500 576 4d7035fd1f61a3d277a50f8ef17238121f4acdf5b3ebb4d4e9c46121aa4f3c4e
row 98280 569 1f4983adbb4aaca5de21618809c945dbef727f3e1ff2e6162c78836755cd70b5
row 102060 576 5e6fbd0a74e7088d662b4aa979bff36f3f31612892dcc2fe0d478ab631db6ddd
row 105840 622 1f7f68e0765a2e8c4a2c58d303950e0dd00de068e4ef36942ad0f9af7e673c00
row 109620 312 215a4823fe699652dfdab6a44e38ccf8ea2edc4e40cc89e29bd0e4aac7bb8755
row 113400 320 ee0e6818ad9d5057d2d1cb5255f4581d836c48e8503c79518ed1b9d078093c77
row 117180 294 966061e857c2ddfe531af3570f8f35d16adb6f1fcc7c235e5bc45a40ac4c5680
row 120960 344 1c719ecac79bd125b1fa55e7e5b4f862314a848563176715b983f8f14feeac0d
row 124740 337 c1c06110357197a1d9c2bead0bb1fded4b76ac51e57843fd5d68baf5bef5ecf5
row 128520 315 df51cc470ea5a66bc8e4320038e6bac88b129f8b0302b05d2ebb6c059ff9f652
row 131340 1 1a5b18f5f54a4536f3d01942b279eeb624ab1919a0a7343bd30ba83bddcb3895
row 132300 326 7e59dadaf86ed44a7f81a7236fa1279e90292a1641cd5fc601a836b42bc2f877
row 136080 322 94731630c948db30c98407cd1cab701c18b3e239580eae5754d11fa0263e8edf
row 139860 281 94c2a1f46f794b99883844be7335a56ad2b9756e95738d706cdbe01e94b39ae9
row 143640 282 cfae46ab1fd331bf624bdee1444a9ccfcf91781fd1263e23d9f7056e6b1c1e6b
row 147420 279 f8cc5ef3fc3dc42276da318dfdee400ad0d45297e8eb1b7a78280eca2e779183
row 151200 300 5aa8dfea235664e14fb69a69832e0b88796940f2c332b6d2686fbda2e9c69ef9
row 154980 317 61bdd9a7d0d98f9f4e7ffb2bef3459f422694a70aebd0cbff75df60c58840d60
row 158760 304 24fab0291c1565c8fbd111dd783e7db23585a87282d57823cf12b036951167da
row 162540 300 56ce3291689c4fce29fc6b9695bf84e7515b4578758f1230c49a8d1369aef5ae
row 166320 306 6fa9758bf4bd66fb3a82c112ced6cfd8c62f8bfe23f3381b647df8ee1bf625e5
row 170100 177 b8d79e587d80437af0119af7625b356246c0458d1857c7c3f2bca890b3a02a76
row 173880 295 d2edb9dc1de8d232afc1dce60f4e841758f1511d79b67c31eed93c088d00daa0
row 177660 238 007b75d945f7811fe85d6cf6cab59b6252489c4eccc27d11fc673ce9b50b31ea
row 181440 236 ed33e45e5f277560c837f9ceea6e5d03af3b2ac3d2769e7c6e6d9ca86534659d
row 185220 237 9e601411295795370a58bcccd84ff3dd687f0cd23429ea6dc379f0c6b3a400c0
row 189000 283 562edcb07e9b11de00f535f8a1a3ad04e0b3e369380fa0a313535b5b5a1b4cf2
row 192780 284 3cf2974481274d7fbafe978e5ee92b0fd90597f9312a08e05f74688bf4174b2e
row 196560 310 c972ccdfea9bf988e4691beda51f9447c8da3d72673f39b18eaa5e0be22cf646
row 200340 536 7eeea813db1ccc27e6841ee4006cde17d614cfb1fbecc87f83287929ee86f9c5
row 204120 497 540b17394494737ca8b3799dec4766776be04227720ab71134157d42f44bb331
row 207900 551 c21841d5d9d4d2353e2bacc5e68e6c6e8e6261332d486b7d7dad398e58307ad9
row 211680 641 ac37b459dc4ce2167a8c157597075d30e3e78fb6e6df814deaf0f714b6cd7614
row 215460 577 c1f46ab5d3504e31d1fcebdbdc62f7da3c235a816010469dbc15b63e9a16c395
row 219240 545 4dcfa240836ab40564748c6af1922fe86a832c86ccb9f39dbe797aae41f79811
row 223020 588 44e30c19d79bf9e65a062ee56cf197aa099cbf3f14d5e656a1dea24be9d4fcd0
row 226800 544 9aded65e9803d7b83b8d30aa4bda0614f6f569b6873871d23b68d8a214ab38eb
row 230580 576 af3fc9663bb90e3dd1706a920ce7e220148c098a5f89cf1cdf56c5b82f9bb7e3
row 234360 329 73b3ff52dfa9ea31e3f9cd23e0fcdd97c0d4165e7214e97eaeda00dae102b29f
row 238140 327 d580ff2a7083e40caab942320f72b5a9b4d9ce8ea544caf6ca3d64bafed1035e
row 241920 326 56cdf859f9f6549c216766bd849a156826311d8a5ea6cea771293c0457176cfa
row 245700 339 5eb1c9defaf0f91673cbfcf4c4aec34c0bb5806cf68690f350a9b40341f7b274
row 249480 350 454aae0edf950a2ba5a4154b9b89daeda7528487cccaaa60450a5543cc9722f3
row 253260 308 cc0987254fccc422f87533fb51fc7681493f2b2dfdc80f380d23db658adfd085
row 255700 1 49554fb08f6019498943aef10ec93e43386c33f5d1d54405291af7f1f7e949a6
row 257040 324 eb6c2b6a8d9498fa865e3b1af03ea388435016458c980facdaf53738d86c1466
row 260820 329 45abfd25aade37f8e278b81bce118899439e6bf054987a0e2d77775b674805c6
row 264600 330 3d5bb1d01d3324230b3412021685508a04a4cbfd7d0e3450eafb10ad3e3f4de1
row 268380 339 aa6b0aa0bab5f8fe4c7fd134b4a46c1941778f92f29ed019869ecc8db7e5aa93
row 272160 322 3669df156fae21a7c38ab2719ecca500432814009931d6ea643f83ee0e81ab1e
row 275940 296 8d1e243d9515af3ea6159f6ed4acf2faac58e8074590d9e70a0b43d028bf479c
row 279720 317 a41bfb226a48cb13354233923775c4b257da32bdd75f7d9f77ef6afff7f38276
row 283500 284 a6e7ce7e40d5f9e24784751a8fc92747956509c04ed769d65253b4dcdb86c87e
row 287280 272 10aa2f2d183d2b8af5496b6f3680eba470df3392c7e2c59b5d138e63d35a25e5
row 291060 309 c30c1062e4fce9d44a9217f76d1cd15d792c2025ef5e05727cfb7c1b5ce81331
row 294840 307 30d39d5508826ba7cbad096dd0e8b07ac6416780c145b88d64cd4da5098cdafa
row 298620 291 58769f52a927a042f209560ea2b20598e6a6f2e73db04031eef57a1ba4a2c840
row 302400 310 50e82e0eea31868a38353b081f4965b9a46d8c8a05ffc98ea64e8d4275b5510b
row 306180 293 d57724d1e076ba2c9a5e43118cd597c6953f1a35f87eee5e873e703799d83a5c
row 309960 276 7f98a8b2bde56bdcd27694f59ca647eb32e8590e62fb4afab829a6d2a4e0393b
row 313740 293 20db6b558744020ae00b7f075e91c89391923c88a520fa624d802be09f81319b
row 317520 299 c867d7a4ca16d12a5187752bd9870bfbd55596d3e1faa78505fde0b70f340211
row 321300 325 ed2a3fa8d8faabfbed1623f2457550cb2b8b3a01139669207feea6b1edfdf7b8
row 325080 434 9b55b1fe0bbd05fcb7accb17184823d28c22b64af6a1754040ad1dd18e625531
row 328860 564 fd10d8e327ad98fc03d50db0b54184b0bc6380af1f2f36d77de2520117e1e2e1
row 332640 486 bdd653affed9607b51e33114941f5eb79aa307226bb1f217a764f4c6ab8a05f6
row 336420 548 a01c8e67c3d44c1595f795964e34f65f5afe54e5bcc6290e655e7741d643b2d6
row 340200 616 47617bf05a31e8d43a98393a409eb56aa54513c725b2e1a81ba83d23f85a00e0
row 343980 558 ab29acd09fb89c668fb9a0a56f1e3592435582ed0573dee93e6c60159533b4de
row 347760 549 cd0c84b6dcc17a90b133c937b1fe0fa7f3744b08f623b66b10bb38d76e8fd0ed
row 351540 561 b0b6af5507c09baa42894de648834b4d2cc84c322e8c89484d53f977089c2297
row 355320 562 cd6d05b0b7ff48a3995f7f30740dd1df5b87dbc3765304f115afaf53635c2b09
row 359100 318 f264aaa9141e51475746435a0ed006c319a58bb7f1b3891afa899ff8c2bc8a09
row 362880 304 28bfd1dfae78108a79b2f81113b2305cede8829530737ed3a818e0220e02812c
row 366660 315 e2543ef82e05034bf3ada1d13d3f0f002ab4d2b5abc6a68474633f5e86d55349
row 370440 312 8c58a654c2f9d22ec968b7787ea233af3adcebd1a4d0849b89b6e7895aa55f07
row 374220 289 237e0a013a3c064a4341ec1df9972cc131f30e195e3d1c3c9ce71b20b56eaf26
row 378000 313 c02ac2d801e08384f4ddcc962dbd6ec8bcd4c4a3ff12ebdecca16f66dcc6b39f
row 380060 1 ff1fc157c023c161871a152100fe59e6b7dade39d66115421386f2e632b3a2f5
row 381780 279 175765ed6ac66383c5cd54c6ca714694deda8a80815323a086da51e4daec465b
row 385560 327 6d8b7614d348e15e079152f3ef7e660325d041258ef0ef69c29145304de9771b
row 389340 326 27f03451d03855b5e68e24e102afed6b43c555b194fe9e89b04f6fc4279545af
row 393120 329 54bc20da54e8c0ec29aa1c6a25814963da0ee97385e18d7e1347b89b3425c1e9
row 396900 334 22cf14cc36344cbd3f64efa8e5716af94c82d11e14988d1397fa37299405f782
row 400680 330 06a3997b7ef5ae547e5c74859d238c18af2467567f41eb3ad6e6c8dc6ad07fac
row 404460 328 fe3aaac0e871819dde8b3ef97e54f4d6665e9c948aebd1dacb7ef7253b9a7cfb
row 408240 322 1a1e4d2697f1d201b1373daf2a154f3bf6d27e4cee901ed193ea4332378b59b5
row 412020 320 39818992b01fbc7a343f4e2181d5cd09c3ffb5a93d9045f0f6150978fdc18931
row 415800 327 c12c35c7b1aad7a215c9675561b76de3960b7d0dc489b33396524ec295254b40
row 419580 317 a1f47f20083c7c6a54c0b6ab06af68b5b6aac39ea0b0a00e4b66fe2e2720b8ee
row 423360 371 a03f142ec030cc7d8e5b5cab32b411f7f903e300d01877d2e536cdebda23dad2
row 427140 356 e5f1a92dfdbfbbb5f2edfc9c5a4852dbec3820ed5b5bec53c13751c4203bb6aa
row 430920 386 f0c95da6825c7e4efbb0a2747e1b92064edf9cb27f60bbeb0013d33d207954c1
row 434700 324 30b58125e8a7781718574b254011b8a02c7c69efdb9377ca4737f0be02800c2b
row 438480 365 725892cdabf662b95e288747bc8e4bb418e2b9cefea98392475e9f978438f64d
row 442260 315 67123599d8034afe87380ec6cf2df1a2921af4df4e5da05e5188763c8633140e
row 446040 353 72b802389c5df9599fc3bde11698c582c98522b0807fec358df7b5f63e42ca48
row 449820 512 bcb87f91110de48b718a7587aa15eaae1c16f902d261998781fd039d14958d45
row 453600 598 2d44bb271ba7da40dbc76975827920c38d73089bcb89f8fd9766782233d601c2
row 457380 484 e93fd5c95b40492b45d6e6434999d5ffd0dbaced9b38df170f08188703964e1b
row 461160 601 251b038f4d79f87a88f94fde324c10506a6937a321a0b347f960e3c09f04a1e9
row 464940 704 fe415ef341f7bbbb00ae69a3da87e1a27f13ee032b0f8d66e32e849bc5f41ddc
row 468720 579 5d4c6eec932c04bb34c97532475e3a1e6970b8f5da772b027510ad3b737058b6
row 472500 558 ff9fa48b15b9e303d1582ccd831c57f8ca0917bdef4a2425f4d68d758704fd25
row 476280 561 145c20fbb07d3db9c51f33c899c4bec86cea85d4875bdff570d0091babe6269f
row 480060 600 ec5f519f5a312b8d763642e5b2050cb4377a4ceb2492207770a6fc54612cf635
row 483840 585 69d192fd1ecc95ee8b9a2f4079abf7473c3c3b794bb455503ad21d4809d66a96
row 487620 563 209ec9e1dff8278ecb4f8f6ba9879bb3a0896d3cea410854407cd672c774dd7b
row 491400 609 c4ff0642aa648c4cf222a53ff5f106c0709b56c66e0d68dc84c679abe94d0780
row 495180 590 6986e9713fa0ad643a1880f409712d8c0d56d4f74cc50ff39dff04a75703d0ca
row 498960 579 f5e72c0d44767507208db50d2c5c5e0eab95fe54494448a28a203a6b91c5e45e
row 502740 610 fd149b32fa4349ff7544fb0b0035dac7eaf1564b4487449ce84a92b593a438f2
row 506520 602 d9138ba53203acac8e65bef8be7581988c436b1747685226e083c2788fbbe146
row 510300 518 d2f4f755ce443b703ce93a433f81e0940ebb241cf387e19f7563ead9e6f68c04
row 514080 558 1990ab026f8d35eda65a31e6b800c02fdb9a4563f45fc5883815e0033054f2db
row 517860 517 9f615c2ede7a9970cbf11d1f77409fc72e0623529c68f13d27123339721fabee
row 521640 547 a365e923f9acfa28a7f5ba75b61d8513caace703360802a06b5e27b49665c7c3
row 525420 595 6af4a03835833d95bc1606ac13bac5eb24bf5984ec17826bbcac692f40a43d0c
row 529200 579 e12d74f31c4b9abc0bfdf465ad14796ca52e8f8cf27cd4815652f1bf0dcb8c2a
row 532980 624 08f72720b59c5b9146f58a520e0e3a4d146c7ae4ea62eb3b01d55caefe08c540
row 536760 607 f3a546b14e1c5c66e8923f1cd2872f5317dbe1e6c614b8fbb49be9e535265468
row 540540 599 6e9febee7f0556588bd40d1c2c407ecc355895f0fec074b15c3e2ae514a41a6a
row 544320 618 d5ea81f1f0890c7e35ed53bbcd0db5e747f43b9e2272ea82c663b7f73cb5c480
row 548100 646 0c58d2fd057bb6abfccf637989b891da5854669011796af89a009a8d3558c636
row 551880 620 f051594db1248667fe760636895655bab157e104f245bccf722503d7c9c81c29
row 555660 700 f8aeb13a8b4d3753d1a67b5a51cf99b54035bc14635e26215df04f6566f97685
row 559440 607 28e06fc2da9fe84222c7b3123e65f29bb0e170d0aa188e37453690ab95d0d73e
row 563220 679 7bc53b97bcdf840f5250fc6fa426e67380e80fb18e23f815221d2d396c6fd623
row 567000 652 99bcd5778574b4d140adc9e61913804de489cf80a7d0a27e0bdebe8f8975d18f
row 570780 666 6183fb9226776987ac08f520b9c545422a48375a98e6c613549636269101cc72
row 574560 686 741b82bae3e6dce6833131dd6edbcc7d753f690253d3d22e7187d558a8204def
row 578340 684 8cda10aaceab77e43b48770298981670a12b64f9c2364b8e67611f6a20f35325
row 582120 683 87d165928937287f38d51a724b586cf9c5bac0c0d8d2c6a04e3d0f26d5a732ff
row 585900 706 60d16d008ea6b1791c3743047bf3bdc0f32d115f3ec6fc68b537545ea7166844
row 589680 656 cda0d31dbafacda83a1301bf453c660ea1b64e93b312711c7f4760582773d28d
row 593460 697 8ab161fabe173bdbcf91f42f9cb8586b5b26044c544e3c6c58ed766813707187
row 597240 659 0ddf3b4ef963c1459c4097ec3264805c9ac83c6e1e3bd8bb260eca300e21fd27
row 601020 655 ecd75834b11a5a94fb20d35bf7fc9dbe7cde707ebbb78410ec2399451398b4b4
row 604800 663 0b7c0dd4571bab0d14533e46ca81277864d37f6889e79e6d387512a946d2bef5
row 608580 651 065d267a638a4f5a2f7310b4eed7b5b35f83091993a8a4569eb658e5999ed114
row 612360 594 d6e57e3185327b0c8866ba4820aca23728c7f4519ecadf3240f9cc95524b102c
row 616140 620 97915dba395f82094d12d5662ad7f984deb3c866e0f3313e7057779e62fce1b4
row 619920 618 0aa7cf3f24c6a06ce431d02851d74ec166e582d2834328e7c5f96f3277513561
row 623700 620 37b31cbb053c95a07b6a64f480bd15301f06bf99601450b9f48918a2b6509e0d
row 627480 617 e1deaf346c98150d8da58b3e092b1363bb76f164fb72a444314018681613e13e
row 631260 614 eda6e1ef5a5a9fd968fa6018905045960399360348ac0ef73060ddf7e32b70f6
row 635040 619 bc77150ea3da8f68e150aaf27fe1a96df398ced6ad4bbf596f347c6e2ded604e
row 638820 603 f3cad4eb23b4c92060cac0fc927deaed8f6771c16ff97df4a83f06def1be1feb
row 642600 645 486512493ce218f879fa257c3b9819e9b95a3130f47480b5996d13842e29fa2b
row 646380 614 dcadc786ea6e4719328aa9af931119bddd8057d4fed4cd7589ab74a67a02f520
row 650160 599 a04932dae8e10fdca9be7cae3d2d498026a4c285876e0d021c3554cefcbee325
row 653940 667 3df8ebb3c9ea491f4a034ce79b1dbd2413cd238e0fcff3ae194ae1b39d769d5b
row 657720 344 bd2dd39bddf846c76f1cda5ec994e912f8ac3acbba9868bd25f3d8784888ba5c
row 661500 346 e35a0dca14088239f82b2bc13a21299a002c82344cfee5648a038141089dee56
row 665280 335 f5a3da425c9f91a47635c7885775744961ecde358673b765b9de0c45b28f28c0
row 669060 331 c063a00bf304e495eed54be0cf8d06514acab082a13c6c9d4deb3c07118427b7
row 672840 346 0a5d33ac57613ef623e76230d85b8e04592d23a292dbb66d5aedb252ee7467f9
row 676620 373 03154df9d6344475c15e08020338f57a67834adc425ddd68f8b257fa158ac35a
row 680400 355 c2f64aa657c6eaaae0dc32baaebc4c6ff869f089e283a99c1895b575c81b516e
row 680460 2 981c3129f31d985b02d622e2c1db4acbd8e385e2e543a07dfcbdfdd8a68ec370
row 684180 361 91969570066a82647af739b5a83314a1ec5221c751e6937edbbc9b2370d7e9ad
row 687960 354 876e2aec0dc4e568c6c83b40a2f3dff91f072117067f0b46eb3207e14183a260
row 691740 348 d0520611c4914d00477135729a3068e03c0b33df6f8c5ae30c052c249d403fe7
row 695520 357 387ae124fb36efa28587b275bf23807f9b52dba3dec9d8f27b16b38d3c4fa761
row 699300 366 981930968f9eb43a85c629c0b600979889c4fbe1547d14d96470dd0c1ee91fa8
row 703080 344 90d218d16ca16a15acc2e7aa184495173883a5af6e061825c3f1802fed1691ed
row 706860 362 bf926758b334f6950f8e8d0fef781e1942d953e19c6df56bbea4ff9a143ece7e
row 710640 345 5da793c4800114897144060749fbeda74dad7c5286af32792d84355d31cdd180
row 714420 357 ae0d115fc09bdbaf244319c3e0bb68ce2628239e8a44da1184fd346846c00462
row 718200 339 7178ff2cf6e8d36194ee6d2c24b6609768a71b55988f9310b73acf3702484a31
row 721980 369 bb078d9bc13aa552c1c1abb04d2d6fdc7340419f26562ff69a921f5f778873c7
row 725760 335 99047122ff93ba7f88b94ee9de4e3784400d39bc472836582f0b5e31fe2f0fc1
row 729540 354 c816efc169d49b20a68aba00cdca94571420d392bb9926b3373adc5de40a5c22
row 733320 339 a12b1a4e0e4ef040e7988f0e9be0d36b7ba3b5359503cf207c571bed658068ff
row 737100 354 3f1fae5a11e8bce3cecc2eb2742a4f66ed47202fc6d2e5c162c7bcf5744f6fa7
row 740880 328 77884fb388ad185fa343d1ed4e2530f4960e790691fd13b73860e2873f5082be
row 744660 343 0f635176e576c52a7307d19676e2d5b4cce2822a1458ed8162cca18a1a3ba684
row 748440 336 05f8b969ca80fc9d184e0c7a30e6cd80bcabc0d6c5ad6f969a03911e944e99fc
row 752220 345 6c2ce72e01360f7b801c810a5a25b9ba98c36e4f8ea6101200fb9907c81d31e1
row 756000 328 c5b64335d12a326255ef7724f94fd7e6defe970584b759c917e38064913d7adf
row 759780 364 98081597777572acb2f1131c65cbafdc5cc47163ad533c7820231491f1a47e7f
row 763560 335 36cb1d7ad34d8671dacdde062ec4b706d91c4338d8268c3e13efa19f614225df
row 767340 323 a87a8ca956c2c8bc44533a500e38c24090dae765fdbbaf384b23e38af8603ca4
row 771120 358 48a8342761f1911d543d9558da92f7a4d8b93db13171e843224ffb0e026e69f4
row 774900 336 a57440a7cbd2fa92870748707451d366e4137ee86ec6f3c53e4b25dc2385ced9
row 778680 361 c519a4b1d11c6d51087b1a1cddce388653fbe20b7ba1973fab92817efac31d81
row 782460 335 256e3ff85c370c5b23c1826d59eaec1cb5c23c585efb08e52e553c05129a55c6
row 786240 333 d74d6b22936379e04c238e44f1a08196fd3050f097f72f2587554235a9605121
row 790020 349 06b02027999d1f2eabb36f78803bf674acaa78897444056b9539a46e9a6777a7
row 793800 372 393ab8e3a2c8959f07284cc165f3d8da8c2cb126ea309c26ff11bd858fea8b61
row 797580 339 0e2b449d70152a3894eb0e5e6aec149503ab7d75fc33d5bf1fa853ff6d0c2f22
row 801360 363 56f98ebcb6731f369d14c423231a132b633e4c999e9c853aa8e41dc2389d9c73
row 805140 355 8c3eef2a526c07893621efa5e3a5dff68bc83e8f1aa47f12c65aa5a19565fee4
row 808920 318 b25b2a4199d89fe130b19ea20195e243cd6e6df674ac59b63181958a102f45b9
row 812700 348 7e5227662b65fc5391ad984611c2506578235a182595416197ab1be75059bfca
row 816480 316 81ba60a5b8c251833c3c90a927b7735b351858f104dfa79132f09742a1f355a5
row 820260 303 76c0adb295eb739373ca3a8aacb2014a04d8f069bc7c7ffa3d322479c11318ca
row 824040 329 d68efa593ccb35315ee6d64289b067320c1e8f8322c552891f413bcacfacc9f2
row 827820 272 551c216858d687f6a061cc3e89f93d26c6a033df8b15163f842f42d51f6d7191
row 831600 304 61fb5591ab47497202fe60c4496f1f31ea20f4b965b55a19b5b63df9e454a7ea
row 835380 331 a04c7c5762ba564c69a0785ca6c49ad36a93bbc184308db972634aa357ea77f0
row 839160 305 c74d17508347f8a564033bdc32b915855ce0ca185019779e69e342a195d0937b
row 842940 330 3b370c601df02658e21e718d5c928c17b6404e66c547a410f30a79b564efcd45
row 846720 316 6a831622c0301f04d253adac51546e9efe155a5791d3c6b7843fa15fd41f4302
row 850500 285 4f705a3a6a7b5b45245bf73f065a48ca7d7afa2d0a1d04c4b6279cffc19d309e
row 854280 199 f1e9f55e66c6e7161b675d89efe5bc195c77afbc1bb435ff2076c7f2595310f9
row 858060 285 1dafaf8fb2bb0557718358913baf794d7d9dbae66fd0d838366586fc0ea98060
row 861840 280 e3824fa327c43121262672d8e8ddcf02028bb73c9e9366c9158a7ee36d65860f
row 865620 310 80b6076e951d2901ef77f92265a376c677d1221ea640af2081676e465eec7b70
row 869400 305 dba3315159766c9d1b7fb01af3a5ff8eb8cc5c8462a0a547598aa29e231c546a
row 873180 359 8bae5b893ea4688d9f060c7b03111c9adfb781750b99b8f68092e83637b49f3d
row 876960 479 01353ddd644446daf59add33f0e3f489aa739ad91a1e7f0432f963db4652355c
row 880740 594 de18c1e39fe998428551481673e97fc3787ae8203f0e34f7612604eec6164948
row 884520 504 6a80110ca39a5a415443a28d963382017e250d9f7a9608b61169e40363b094e4
row 888300 484 0cb5ac090fdec2f3ddca453882e668a333c6f6d0709828b913a4c3e607b89b00
row 892080 604 d355a3d4d0e08515a3ebe1786939155505b65cb835b05ed37276c65fabc795d0
row 895860 480 17673547df22d9cb03163f9b1afc278bc5bafc7b4342e39c0056b1d89bf81949
row 899640 592 ddbbbecc7065988db734ef48a7bd11068a8eced825a412292435af8a3bfcb217
row 903420 698 5dbd5518f3c932869d7db18b7f075faa4a90731f22282069e3798ad4129d99a0
row 907200 679 4cb005b2f95a70fbe665fb2e3d6e6319bffad069a18c108e595bc89d29d075fd
row 910980 618 32d9ff217e2c2db26deed4e4cb1d2910bf81716ab50036253869030482752714
row 914760 597 e9fdf01702a7881a95d0f1b268f856f3829cef1c51a443b1397b5f0b323c78de
row 918540 601 18603604012ecb8e8b542dedaf1f172246c39764ca900ab4c9a27dcfa2de18ba
row 922320 603 c4b4f10f1ec13b95a268d50596a17a168a646ea4f7706a5c16ab848f9ae8d7ac
row 926100 599 a7f367747699a05333a25b746cbcb06c43cfb53924ec9cdc67dafbcdd33558a9
row 929880 571 d65a4311215dcdfc87a410bab7f6e78214663e47b72853d83fa6824e889315b7
row 933660 613 70901d21804ff0b7ffd6dff59925f88ba3ec29447e356ef8e278a81e48689482
row 937440 604 6087fb1ae03cbf1b4935745e30013576d4ea22b64f255c6f3b31c74b9d3dd345
row 941220 609 de3cc5aebfeb5d0c61a3b8618a540a67ea661bbaaf471bca18a7c4883e0e1c14
row 945000 594 c08d62ec4c544fdd3598cddb5d13ce4f063d4a7d3050a69328bc1cea308c9055
row 948780 611 102ca9b40418f902bd5df0bb86a910e601b6efdeb9d6fd8fe11c561e3672d897
row 952560 673 3e23c663490858e5c2ee1569cc9a98907afa0aa0cb6dde30918f1d02b6fead25
row 956340 704 03b00fe975fda66538109217dd0354435b8a41ff4f4bdd4c2971b5171928d196
row 960120 616 e036d2fdc3eb67da5d59799d96b16c60af7df1bbdb52f1be383210232a697cb5
row 963900 511 1bc1c240d3b296ec2c7c4dfbeac43ac1645da0cc4ba843be526cc89712cfeecf
row 967680 612 555e2489b43ca6e339b7520f56abf5efe02574a1927cf2046d5221a030a32111
row 971460 492 8cb8cfa420b81536c43d4ef1755b5186ffd5037f8e2cecb3c4b8c06bcd7cbf8a
row 975240 507 76ae921b866a50d88e7894baf473819e6333dea56d098202f5f902117f548969
row 979020 544 d174e8cf82b6a27fbdfa863bb838340ffbcf74b6631983f3ecfa759c36c4989b
row 982800 494 e9d5a417a293da5c9b02a081a6b7666956f3816ea543fc33fbf6a19afb2ed8df
row 986580 329 5141ef884d20d9dd482dae180f09ea033828fcfe544c77495b72a14cf1223bce
row 990360 323 c3c2de5f208d4bb96c14e43905076591e0f7f7ec1f811748fa1d590d9c9a7bd7
row 991800 2 5ef5ca03a4fcaa7113b63ba788864cd82cb1baf420c53ce7acf49074bb3600de
row 994140 293 391f051b391ac8f36ef5c6f5eec67e3c4b77d68bbac875003c6ffe1160223a17
row 997920 339 a7d1595782c86e0acb8d1c5b4f31db9c10d7d5f15cfe8d00dc11769132931989
row 1001700 275 313c0e913221f1aa12819176b8735b61fb8bd9c75ffe94bb8ce5b810e601b290
row 1005480 326 51de04e8cba33d489cc25be948b37a266f51b72714ce08156e5018fa36524922
row 1009260 293 848649031db97fb911a27949bb1314dcea832fa365874b9eea87ba757618c55c
row 1013040 299 119fee832bd29c4db17e3ff3dbe7e1fc783f7e5b21584bdabc2ba99781e6512a
row 1016820 313 eb0b03040bff5efee3992efd11df0c8a8a0346af60652d3efd1534be2d38700f
row 1020600 310 c41f2b37613a9852e38698cb800d4bd1e72c5bc48bc4ab9a90832903dcf9ee3e
row 1024380 369 f974c518dedacdc9780e25302ef267d93edd705c51da0150242d2397ba56349c
row 1028160 309 bfd2073a1a3066ee640e76e739224dcb61ef412b3bee0010aa7f688949684121
row 1031940 370 fbf4ef29dd9a1a341377d9983cc892f055e93b5f19a0280604c985e55faf95a8
row 1035720 324 cbdee733bb8697dfb42bc33e732b83acdc9e6b0207c1b513c46640d0af8d0e20
row 1039500 327 7230e3313a9b424e60237de02353eb047a1a1e37e599131ef141e004d776ffe6
row 1043280 334 3fc7d1d742403eb089642a631fa42ad596accac196c84e712728963df3771a4a
row 1047060 347 5117934a2c446a95019646f6103d153e9dc436f4ebd47c1c8adb4e33d6a4ecc1
row 1050840 349 4b233302fa004d19111b353b90da8adfc1d43c81e4efed777e0cb125e4ad23f3
row 1054620 339 312be8375920490f825d8e4862b521794b83bca2bbfeb98e3793659bf2004ff9
row 1058400 325 14312247378aa1030587dd3e9a6015f1289782a9fc3945096ef29c15c4a023b3
row 1062180 352 c6a9706be414531c04ee99f6fa68f3071c855f3d8758ef792d166e110c2224ea
row 1065960 305 cf1e33f594eebcea4b03dd06ea5b9697452b15566bc0728ead6bffd7c1785990
row 1069740 331 2532afd86ebae636c83c1aa67e4bbd9f32937d0f7854f3b2b24c4f44a49cc158
row 1073520 343 91c997771928712f99f4a7df937e4207ce401c49b2eaeba6750eb51abd28bf63
row 1077300 299 49f8007bea67dbbf91a7b0d9499457d7263f8d0f6a83ebce8e987be3b1c3a32e
row 1081080 328 7bea15850ae76efcf4a5458cb993eaf089aa307e30e73c75ec63dce5a9fbaefd
row 1084860 334 79f18b46e408861fe030f785cc7393ddf0dc34854918606efb6dbc79f3e46dc0
row 1088640 331 69057c11628ff9f9286a36904bebe15f057a379a4c8d496090d54aa3a54b67c3
row 1092420 336 0cb004f1dadf55dad78fc64aa490af4877d47846b46d49648afb579dfe34f212
row 1096200 318 5a526f5aed27a74bd6abf9a6e9178318c587fc9e26f3653b8a5d558f7fcf6195
row 1099980 346 db39351eeab235299833626a9a957b5435e2cec22b95e1cc640c4d18e0ab0730
row 1103760 334 c36d8d2bd991ce3b99c316c0f2d99078bc72f650e030f7c144c3cdd4bebdf766
row 1107540 345 2c015137754cec48a888bb6ebf0f43c522e7946dbe64e4914cb2c601473da7bd
row 1111320 355 33145b673ed5e5eda81552d4d023ed66dbd072b7d5e0da1e798e905bdedb0d2e
row 1115100 338 ec5daf50c4c3b490f92adc788d1b13627253ff575224d276b35df51864d9d106
row 1118880 389 f52e6f27e38dfe5bfa72bdab2e6dfe6fe77383b45a7c1a092480f1d83b733d0e
row 1122660 359 d1cbe6fbd35984de16d56682353fef88c201d86be4c4849175db46c45f594380
row 1126440 356 a9983e5bac0e9bc965a28e7fe5aa4cd67ac135255f4dfbe504437744b881a709
row 1130220 353 bd8a07cb501a155bd6490de3d37b58c3934bfb22645cef8df25afbdde3d6b14e
row 1134000 357 37921e65dcea09c12b9d9d323f8b2332896e76b0b88fa2a3771e1d908d6ce4b9
row 1137780 364 c430d59eff762579263b81b701b40514fc94577de8bad3ae0ac32e53a04b824a
row 1141560 367 d760fa3921ff0c7a0f25a79819fc0f7dd0bfd1255c1a2abd70f045e796cebcae
row 1145340 358 d3dd9a66c1a18375dd8aa5bffad900a9ccef917be425908d3b1e0c925f55e0c7
row 1149120 364 24ad7210a1a54ccb7f5454f0bbb5e23bb0f4fbd49db3526d9b540a35d62fd62e
row 1152900 353 d502b1882fe445817c144300cb0d5b5edc653819e832324aaf75ff6ed4129acd
row 1156680 344 0e1802bb630469ada363c0649f3f551980d065a8ca9eb2681e4889e7772037f8
row 1160460 343 91ed57475512f940e8bc4280eed1c7897b473803d78bc19ecb229a884a75fde3
row 1164240 329 a8eb167c250bf95da3cafb1c5d34213832bd1aef1f864af022849d7ddb0e6e52
row 1168020 336 caf592768b65ef80d368c71f732b3948a8431eaef2b68c746bafa2ef3ad95adc
row 1171800 307 0126f35e49b12bfce00f715c199053063f8cd573b31e9c8299bee3091262782a
row 1175580 297 6b489d9ff5be71f3de5ee9ee7c2dee78a240531f09849a008f781403d93658b8
row 1179360 338 6d0b0a58587675917b5f53db041137f5145d9a5b343ef98fb25f3bf15695cf27
total 134736 ca81b88a7ae4c800f19174195c5dfde481db851aaf4b818458e92ff0db1d11d4
