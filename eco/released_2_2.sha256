# Checksums of release 2.2's layouts, from the build of its release run on commit a23fe59
# (sha256sum of each file in that run's build folder); the GDS carries its write time, so the database
# and DEF stand for it
fbd1ee595418e1c9e8db372b28798bed7a6ccf61423ad64e107f59f2e6d74d59  build/flow_a/results/sky130hd/roa/base/6_final.odb
b41405089e1c18a01d038820c724304c73dbadef0bc2d77bd66528bab5258c3f  build/flow_a/results/sky130hd/roa/base/6_final.def
0a9b3cf1ebde386f9f8b851da43e8ee83a2fd68afc258799786fbe1888542d74  build/flow_b/results/sky130hd/roa/base/6_final.odb
cf145264672466fdb08a4a89f6ac4ffc329edba65c5dff3a55e9e1c2093e8d1a  build/flow_b/results/sky130hd/roa/base/6_final.def
