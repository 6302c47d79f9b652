# Checksums of release 2.1's layouts, from the build of its release run on commit 7e48fa8
# (sha256sum of each file in that run's build folder); the GDS carries its write time, so the database
# and DEF stand for it
bd42bdec3774f21bd2dd0ae690bc56a2b2d9201bcc1b7699dee88e84552cfcfb  build/flow_a/results/sky130hd/roa/base/6_final.odb
4bb3c2dd2163345d5e02c3001e09897c43c041db60d29ce12015afa977fe9466  build/flow_a/results/sky130hd/roa/base/6_final.def
3a95a19df1d1ee50c21a2294599318296f9d6679f5edc3236001016e5230f469  build/flow_b/results/sky130hd/roa/base/6_final.odb
57c36cf80229269a06d6e706b206d3d59aa03f4db16a40638c7f577a7ea7bb75  build/flow_b/results/sky130hd/roa/base/6_final.def
