# written by scripts/check_base.py --write from rev2/flow/final.def and rev2/flow/final.gds of the release 1.3 build (commit 63950ab, run r018)
# item, count (bytes of the DEF, else elements) and SHA-256; a GDS item is a
# layer/datatype, the library header, or the structures with their references,
# each hashed in stream order with the dates of BGNLIB and BGNSTR zeroed
def 37727060 573752a33c22720a80d114c831cce04b6ce23d2a91dfebd1a72b0ad665a557ad
library 556 abfdf240bd0d8c190c6d05a05b395116dcfd23aa0e6af9153ddde1093ffdecc0
references 386293 1f1420a6d5e6913a306d4cc411aaa5cc018323ce9da93768a99365189dc46a9f
1/0 1072 05ca450083e77452c351ff8c0ae4936ddf0c2220531bff856a999e05ebfb2406
1/22 2 abc239d255c91542956cf7009e7c42c2cffb9e8e72b595d3d10e4eef20e3e460
5/0 850 8aacf71d08d629501930b772e80580d4309a18ceffb0e4b40d1f0b0d6988dd84
5/22 2 d31a04b7b8f1f7c395323d78b14094e3cf4864dce6aaf5856501cf77c3b54c8c
6/0 508456 9ff172623e1702383530fa55b879a428c6498ef23685a71363387817c48f29d3
8/0 31382 555f23c2535d0c439ae1649ded069a91054c91b748520ac096943d2d509275af
8/2 1421 c4947e9e0b2d4280453e0280e50243c61702c0253a2215fba7afcb769103322f
8/22 1 74b0740b91925c346a7f3cd224a445d9259eaebfb382416cd81a398b63318544
8/25 522 8ab3387e29b985317ede66aa3224dc16a19055372a7c42c72068ea133b2421e2
8/29 3 430140ccbde5191ce8d7da0928c487034b4cb133e76a037e06fd7375679c19ad
9/0 9 6e66ebf209a82b67f2ef9e1918ce65d7e2c67ba1260fc12d6d4a3c91958e1bce
10/0 125057 c7d00e0931fa82ddcba220c131ee78c40153cecdb714c9ecc750994688c5b898
10/2 1134 9b5522c126b0a2f20a8a84963d2b196c4c51559779caa85c8ad22ecad165c7b1
10/22 2 19eaa05c498f276ccac59f843d3849a457b298db2de29a7e678e655eb768ab0a
10/25 1109 a9253f133ea518fc3b3e7500d901be39d0d685124a4ec51ff32d47751f3aa1a0
10/29 6 9a51adcced44f847bf2c68fc6094bc5160ad061a5d835d2e9feca3305f2a664e
14/0 494 7cbc33610162aec984c0847c0871fc0f92e0cd2ace3fb8ccabd0badc1dff9a44
16/0 140 5675a119f1461e19330b04833f54701b68bc2a7a6700046ae1564c6d720090ee
19/0 13195 b20d26fd3817beeb1764fb12671938d55561dc65a8592a86c176d7150fa6da79
25/0 12 bb7d700b23edb3c2bcb405f2eeebd436140f022eb0ee488efc38d13afe7ba661
28/0 2 8d2527b0e2fbddf1e0918aff8e8a458550fdea0d704697981731b5a58bfca9ed
29/0 34331 37a2305872216ad84c3e9739ee825e1b49132d9361c68b48524c1bc6bb6e059b
30/0 70658 e98cf5f3abf50d25354913f33c1afd4a81d09d763e2017cca55217ed7c546b4c
30/2 1105 3ea719a8534c8f3bb0ca0339103ea4ea6395ae54048c4447a1982b65c72ac13e
30/22 1 90c9eef0a6e98efa1745f1b28314041d3a136663ddc6682ce291871785a9ba0e
30/25 961 d0eefe016f76be4b6d1de822a5158138b554119439999cfd07aa8f82c0216b12
30/29 6 d13ca2d8172d29d152d6e3bd74c7832ffe6127dd923904180d1e94dbcd077222
31/0 326 c7bc149dd89dcb2341e9ee8fc806c9bea1bb2915e6dc5aa2025fa00cea8b091d
39/0 24 47190f861ca0968ff3e38576b8c353636ac3d71b4a10986177373efa8dc335f7
39/4 1 2d1e820c2784d79d0ae522cf5a3d1ad571ff1e2750a36dcc860e2acf4817874e
40/0 52 7764b724ef7916055c611f6343a8310402ca333a37c6bc9b89b2bf9e7c5100a1
41/0 1 b73f505e3819cfc33ababb574b106231f747e507ee3d5b994b0ea237ba51a30c
44/0 7 c76ab2f567c0fc214b7fd009723b6ff09ff40270475b3e80d11a2ff9b72cb3d4
49/0 16260 27526ecc5c7ce7728773cdd09c26ccf6ddc0c12e594d5947d8e9477479e5f9f0
50/0 12778 b30adeb95baf18e1ecc4dbeb37bad1b5f3ccbc4457b944accb10b7e9ee46b0ca
50/2 505 437f331d5db4923541d312c149aae175a328fac6bbda34a0fdc48cbd990127c7
50/22 1 62906b1028211df693c9983e09299d0074d257c2d563048442d3d1646060c89c
50/25 505 aa5ee1827ce43fec486392da5e69e94b49f116c16f9b2f8b4be7759c86d98027
63/0 163 6d06229481406cabcc9353638031b78b1bff0bc8e83270eaeecfd702cbbe233b
66/0 17781 e5db454f91154dd6a4e33fe0a47aae393e418f24b513e44b1e0f9b833a710b16
67/0 15878 f2fa7be8b29646f537b4ad1a361e69a54058756b84b23063b8eab222a49db9e6
67/2 97 632a0aa48f0fbc7cf7ec3b7d26657d81c260770aed83fce487b1b0d179059525
67/22 1 69030143b56c49e76051c394c1c52cacca3ddaa8ff23f670d46b054f82aaf955
67/25 97 267e6a7b0a061db0f902dd8aaff0458074583acd9c88e226522ca348a01392ec
99/31 12 38ebf0792776bf484469cd459d094fc9162a0bc7bad821b7f0bcec2e62322e52
111/0 2 57b546be4ab3384ab9e8af3d65b90aaa481ae5c4e6613c96ccd7c057a5eeb19d
125/0 14880 190bceb88f3c5fc6d1503203b1bbf6981cf48bf680496a2608eebe0e87963161
126/0 789 bc03a365677145a628cc0b29de8aa6e7fdd453046c9d52ac88b114626a019b25
126/2 97 f2a2e30de6af8a5fa436819656f9f4e2128b2ebad209a76b7b2312c88f9991d5
126/22 1 617230b29c174768a7485e4b417bcf1c0e6ef07aabab0289074ebfd8e6bf8e61
126/25 97 bbd09f8bd87f622f349abc0a1ed7965e042b9f3dd297ec661c8246d9f6b4cf50
133/0 8178 e389317226dec93c9a8793d36f6510a2b82f4b09f0f8a27e64688ef19033ec70
134/0 509 ee7ee8070d29ac36b59481d1a49f06840dfeac692395e8f2511f6a5204045754
134/2 175 3c0ad1fe0ecebb7ef04c3bef30a222d7ab8747cb038d713306ae32b6ea975b95
134/22 1 7f6fbb778ba5ce006b382b50d0c51787e4bc058f30a5fe7aa4ebfe7c287f1644
134/25 175 2b9507cccf06a3c503af2123b13c13f19c1a6cae49aff69247a39e563eb87a90
189/4 75 706d42fd4f68d432626e6cbeccb1e19d21befc17d9c06b2c6813701bf1d5b7cf
235/4 2 6c5f0c388b2c162ab4e46f9700bda58148fa2a84adb34c002e568638b3ac8b3b
