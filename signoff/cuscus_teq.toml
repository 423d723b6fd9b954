# cuscus_teq: sign-off configuration of the top level

include = "signoff/cuscus_teq.limits.toml"
design = "designs/cuscus_teq.json"
patience = 3

[files]
synth = "build/cuscus_teq/1_synth.v"
odb = "build/cuscus_teq/6_final.odb"
gds = "build/cuscus_teq/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cuscus_teq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cuscus_teq.shift.sdc"]

# Hardened partition, four copies
[[macro]]
name = "teq_partition"
lef = "build/teq_partition/views/teq_partition.lef"
gds = "build/teq_partition/6_final.gds"
lib = { slow = "build/teq_partition/views/teq_partition_SS.lib", typical = "build/teq_partition/views/teq_partition_TT.lib", fast = "build/teq_partition/views/teq_partition_FF.lib" }

# Memories inside the partition, named at both levels
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Transform banks
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

[power]
workload = "test=workload"
