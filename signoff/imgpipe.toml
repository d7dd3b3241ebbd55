# image pipeline, the start as the stock flow leaves it

include = "signoff/imgpipe.limits.toml"
design = "tests/cases/imgpipe/imgpipe.json"

[files]
synth = "build/imgpipe/orfs/results/asap7/imgpipe/base/1_2_yosys.v"
odb = "build/imgpipe/start/6_final.odb"
gds = "build/imgpipe/start/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/imgpipe/sdc/func.sdc"]

[[mode]]
name = "pixel"
sdc = ["tests/cases/imgpipe/sdc/pixel.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/imgpipe/model/fakeram7_256x32.sv"]
