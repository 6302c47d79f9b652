# Checksums of the released layouts of release 1.0, from the release run's build of commit cbf68c0
# (sha256sum of each file, written by make eco1-released-checksums); the GDS carries its write time, so the
# database and DEF stand for it
50601960899fe56c48a694f0365335d07fb330c110b42fe7202eee1ebe433d2e  build/flow_a/results/sky130hd/roa/base/6_final.odb
16d56fc76360964a988b0ae9ad4cccf46173e4d4ed2b0207c890ed77b5756fbb  build/flow_a/results/sky130hd/roa/base/6_final.def
94f06e9a44e8a4f5ed5ad25cdd32f2fcafae52e97a33be89e81fb15f5ba52da9  build/flow_b/results/sky130hd/roa/base/6_final.odb
a94af0fc37ef975576053e1df7d0b62abc6d0788f88843062afd8549acf28ff9  build/flow_b/results/sky130hd/roa/base/6_final.def
