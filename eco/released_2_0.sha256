# Checksums of release 2.0's layouts, from the build of its release run on commit 359d437
# (sha256sum of each file in that run's build folder); the GDS carries its write time, so the database
# and DEF stand for it
18eb814b6f22b8b13e14d035406ccf631d5287721c7dda940ad2de5466b12362  build/flow_a/results/sky130hd/roa/base/6_final.odb
0dea3b4c1f1fd57935aaf24e961a11c3ef59a382fe5377f535814874fddcc405  build/flow_a/results/sky130hd/roa/base/6_final.def
fb438604ba660d952051d4b2b1ef32bfbc482c8661902e842ec1bb9e7d36aeb2  build/flow_b/results/sky130hd/roa/base/6_final.odb
049fb58567d53193fc83aea8c99da41775c7423bc0e628b038cfca0957b8bb37  build/flow_b/results/sky130hd/roa/base/6_final.def
