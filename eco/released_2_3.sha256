# Checksums of release 2.3's layouts, from the build of its release run (commits b5bd952 and 20336c0
# differ in sign-off configuration only; sha256sum of each file in that run's build folder); the GDS
# carries its write time, so the database and DEF stand for it
56b34ce0b4754563b6d0cea7cab0d09502ad6947a0bc9f8d3fbb2598255d6527  build/flow_a/results/sky130hd/roa/base/6_final.odb
9b969a21a4331f1d3d6c34db4636d943c3c178e2bcd75f1e20b32fe3c04e56af  build/flow_a/results/sky130hd/roa/base/6_final.def
e93b6ce0a7f7feb7bd3905ed67d5f162db161463b4bf42e8d4f6894bb0f6b733  build/flow_b/results/sky130hd/roa/base/6_final.odb
32dde28e9e021ec671eb8c187d3bcf72284f937040cbe29463c2f645720a3133  build/flow_b/results/sky130hd/roa/base/6_final.def
