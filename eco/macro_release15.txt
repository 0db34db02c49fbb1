# written by scripts/check_base.py --write from macro/flow/final.def and macro/flow/final.gds of the release 1.5 build (commit 8d0e14c, run r022)
# item, count (bytes of the DEF, else elements) and SHA-256; a GDS item is a
# layer/datatype, the library header, or the structures with their references,
# each hashed in stream order with the dates of BGNLIB and BGNSTR zeroed
def 36244404 6154525b4a2ae17c6b81ec05a09b64ca0d7455306f19460cbeae92f022459a7e
library 509 f9144f948969b2b903810e32ab4972bce195028834a854468852db154639f713
references 375673 61e7c4fc52909d751073ab6f124752a48d6a3cf9692fdc9c540ad0880a2bfa20
1/0 927 ae8fb58def7f786abade678b94ae9bbbd519289f6be5c23c9d475c4e0b4b2028
1/22 2 c36a2fd42edcbeeb583176fd027d22cc48987d7a81659df7a35ab1c97247890a
5/0 756 3e16bd096e3e80ef92fb8e451d1b828fd3a1528d703acbf4a61a622b28837119
5/22 2 548f4d2f1b6d5e243d627d375a27cfc4403f3a3fe6b1d844914e96c8d0519a03
6/0 6473 060ce41407f49b11acd77bd642a51850552b2f821d6724f2cdf8ceec89b92a0b
8/0 31968 25daf691fc063fd57f5af8df4c44bd21a7eeb5a522bc10b8a6c18db35209cdd1
8/2 1379 db8ad2bbb0e0be4754f94668912a10dbe3fe8149a411d0e8076aadee41738a57
8/22 1 74b0740b91925c346a7f3cd224a445d9259eaebfb382416cd81a398b63318544
8/25 482 5f1017ccf38664527ebb864e1d8b1790e7ca2af20e0134a3b3b7e7d657c79578
8/29 3 54a11e12ccf0eeb5751dd8c9c5d74756be821362b38ba7d6744ae1204e29b995
10/0 126471 d52260b59bd8e54ad99faad9a57e6f86289a8d843db9d7c3b26efad2016c995b
10/2 1072 4654a22ece308f91382c896d45fbe6a7698e9d26ab153ac0dd6de68cc6df8e9a
10/22 2 5085d272bcba8d7918e24f0a36896ac8fa8ad6fdf998919cb6afa0ff3635c89e
10/25 1048 c13d398dffcb28a381cdf44416c1cf655dc1ee21407fc002561cebe3aa4f2049
10/29 6 fc802a9a27eb590f36eb6c44ac100ae754428a7758442fa91772013921225c47
14/0 418 e64cecd2cd691595800e6f3330489f80b150fad14130ee50c6ba94d222a87e9a
16/0 140 8dbdc27bb7033f74f9fcbbb73a04206f062a511919712fcc213f677268bb4e33
19/0 236 53fbff78ce8b3dcd327cf304461f9f292a14bfe0b6ba65f7ff96a2a4a4fb7a4e
25/0 12 628e54d495a0688a4f9c229a63677132c9a2ca5271700257eb6bca44c2e02fe3
29/0 226 6682904e0d11557202ef367edac2aa5db45db7dbefce6a353e26fd85b61186fd
30/0 74262 fea91070271dfe41e72ce4303dc165ac2587ffe269658720c9b9f5cc4a5ef476
30/2 1036 33f59642c19d429a15a350a330573f0ff74c3a5d55d07850bc0209cd7274a698
30/22 1 90c9eef0a6e98efa1745f1b28314041d3a136663ddc6682ce291871785a9ba0e
30/25 892 98e3727a8aa3291332022580a8094809fd6d35331166391245a28eb09ec2c2ca
30/29 6 a1b69080ddbf5577c14a10474ddc5a526f6ae797400a39e33656b942e960441c
31/0 229 cc9c194d16e7a94e341a7f2e5452627b4eaae472a4c8257a9a8f5c04f7dd11ef
49/0 100 3e86e9c37f4a1d0c0aa6e7369b1215a581c2ab5edfeff7408ede7f3af15e9a5f
50/0 14029 6aaf7557c840a4e44996f8ba7d0a88560e36c84180f6b8092535ef39518c548f
50/2 438 2963cd1d9e1e665fc51f8c884113e062ccf97d5c8e032e3b029222efb9193703
50/22 1 62906b1028211df693c9983e09299d0074d257c2d563048442d3d1646060c89c
50/25 438 03e4542a581375372991d68e6f70308b2c3b2119787763d33a760c02ce0e98fc
63/0 83 5dbb03a6021b9f1f5e8b518474e4c03bd11c4369279216a954f9c1a82f67011e
66/0 37 e51bb7805baac3995e5c1ae564c7f77b34dbc95bd90f6573b3cddb51de885e5d
67/0 15511 55a46a92cae5e7c4e35970356ed47352d087c4012de7a12914e7d4dadfd3e527
67/22 1 69030143b56c49e76051c394c1c52cacca3ddaa8ff23f670d46b054f82aaf955
99/31 2 064e8d74c008b1b5c961eb993a4f7e718b69088bfdc8f404812f6d0230bef2fb
125/0 9 df70474472d66dd58a6ed102a839dce41851f4dce595489684713d5d0ec44339
126/0 299 f4c17e804c7b9ee934400f949d2ac528164b6113dc93c886ad8cc07462427a2d
126/2 207 0b637601e283da58582de163c0890f3e997db48223266776f1318a20f4119c95
126/22 1 617230b29c174768a7485e4b417bcf1c0e6ef07aabab0289074ebfd8e6bf8e61
126/25 2 1506e515f80821cfd1b48ef370724c5ad24cc865d50be416a029c5cafbad31e3
189/4 67 bb3709a9c10be94c7bac1b43ee3b0e3fb4ad523d9b458fbac8c82f99207ad8d4
235/4 2 6c5f0c388b2c162ab4e46f9700bda58148fa2a84adb34c002e568638b3ac8b3b
