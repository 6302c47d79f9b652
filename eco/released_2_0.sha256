# Checksums of release 2.0's layouts, from the build of its release run on commit 502176a
# (sha256sum of each file in that run's build folder); the GDS carries its write time, so the database
# and DEF stand for it
18eb814b6f22b8b13e14d035406ccf631d5287721c7dda940ad2de5466b12362  build/flow_a/results/sky130hd/roa/base/6_final.odb
0dea3b4c1f1fd57935aaf24e961a11c3ef59a382fe5377f535814874fddcc405  build/flow_a/results/sky130hd/roa/base/6_final.def
0d0925863eaccd1ea432e8125f0826edf04ca0c4dff54a56bbd8452d5c09ac6c  build/flow_b/results/sky130hd/roa/base/6_final.odb
ad3e7669a31b171a308a832bb2069222f0bd91c0c1776be9dd83f90737951742  build/flow_b/results/sky130hd/roa/base/6_final.def
