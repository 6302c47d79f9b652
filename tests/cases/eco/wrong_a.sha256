# A wrong checksum for revision A's released database, for the self-test of the start check
50601961899fe56c48a694f0365335d07fb330c110b42fe7202eee1ebe433d2e  build/flow_a/results/sky130hd/roa/base/6_final.odb
16d56fc76360964a988b0ae9ad4cccf46173e4d4ed2b0207c890ed77b5756fbb  build/flow_a/results/sky130hd/roa/base/6_final.def
