# Checksums of release 1.2's layouts, from the build of its release run on commit 8048dee
# (sha256sum of each file in that run's build folder); the GDS carries its write time, so the database
# and DEF stand for it
fb495c6069986c8cb1738595d35bd2e2600f3662a11dc71cd0f282b9bd77667b  build/flow_a/results/sky130hd/roa/base/6_final.odb
8f91d419f12a70bc59ca2b5323b3f640287d2f15339dec7b4b1a3b98becd27af  build/flow_a/results/sky130hd/roa/base/6_final.def
7e4a21eb9bbaeb83fd84285d7f13b2f834c47c0b7303c24dc00757b4eda54e7f  build/flow_b/results/sky130hd/roa/base/6_final.odb
f5c8d445b4564f23d5064faf95ee35b7294426d4d3a289b4044c9283dc09f6ff  build/flow_b/results/sky130hd/roa/base/6_final.def
