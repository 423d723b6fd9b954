# teq_partition: sign-off configuration of the hardened partition

include = "signoff/teq_partition.limits.toml"
design = "designs/teq_partition.json"
patience = 3

[files]
synth = "build/teq_partition/1_synth.v"
odb = "build/teq_partition/10_eco.odb"
gds = "build/teq_partition/10_eco.gds"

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

# Partition bench: loads offered in reset, stored words kept through it
[[extra_bench]]
top = "teq_partition_tb"
files = ["tb/teq_partition_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset"]

# A parameter beat's bits [223:208] are zero by the interface, and a tone beat's top 32 bits too
[[allow]]
what = "unread_input"
names = ["mean_data[208]", "mean_data[209]", "mean_data[210]", "mean_data[211]", "mean_data[212]", "mean_data[213]", "mean_data[214]", "mean_data[215]", "mean_data[216]", "mean_data[217]", "mean_data[218]", "mean_data[219]", "mean_data[220]", "mean_data[221]", "mean_data[222]", "mean_data[223]"]
reason = "bits that the mean stream's formats leave zero"

[power]
workload = "test=workload"

# Port budgets from the top's wiring: each port is one flop-to-flop path through the spine, which takes
# 250 ps of the period (derived in the constraints)
[[timing.port]]
name = "load_*"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "mean_*"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Results keep a minimum output delay so that the partition's own hold repair pads the boundary paths
[[timing.port]]
name = "eq_*"
output_ns = [-0.04, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
