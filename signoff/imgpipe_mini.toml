# image pipeline, reduced size for CI

include = "signoff/imgpipe_mini.limits.toml"
design = "tests/cases/imgpipe/imgpipe_mini.json"

[files]
synth = "build/imgpipe_mini/orfs/results/asap7/imgpipe_mini/base/1_2_yosys.v"
odb = "build/imgpipe_mini/start/6_final.odb"
gds = "build/imgpipe_mini/start/6_final.gds"

[[mode]]
name = "func"
sdc = ["tests/cases/imgpipe/sdc/func.sdc"]

[[mode]]
name = "pixel"
sdc = ["tests/cases/imgpipe/sdc/pixel.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/cases/imgpipe/model/fakeram7_256x32.sv"]
