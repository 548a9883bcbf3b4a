include = "signoff/atu_partition.limits.toml"
design = "designs/atu_partition.json"

[files]
synth = "build/atu_partition/synth/1_synth.v"
odb = "build/atu_partition/final/6_final.odb"
gds = "build/atu_partition/final/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/atu_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/atu_partition_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/atu_partition_mbist.sdc"]
