58932893d4cb50e7ba60e04b2353d5488c6618ffb236514688c1d45db2cbc8c8  bf_tile/final/bf_tile.def
9eca3765c9672f43475ad8a34215ec904a885e24fda53d9d25ab2701737df94d  bf_tile/final/bf_tile.v
0d2126c4d5af377dbdc3e5c7fcc901056ecaa40636480f2052596c32e559d3ce  bf_tile/final/bf_tile.gds
2c435a8610418a29553038de79a0d98099d5c8613263bffb8a3e70c3faf15662  essence_bf/final/essence_bf.def
368a221481eccae02ed5f0f5f8b08ec0dc09ae1f4c0534fd94d83d7b1be0f4dc  essence_bf/final/essence_bf.v
bf99a2e7d901edc7762f019d13b879cc5c5238e0b7f00f401b2111999cc54565  essence_bf/final/essence_bf.gds
