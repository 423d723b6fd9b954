# teq_partition: sign-off configuration of the hardened partition

include = "signoff/teq_partition.limits.toml"
design = "designs/teq_partition.json"

[files]
synth = "build/teq_partition/1_synth.v"
odb = "build/teq_partition/6_final.odb"
gds = "build/teq_partition/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/teq_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/teq_partition.shift.sdc"]

# Gram store, two a partition
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Tone staging
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
