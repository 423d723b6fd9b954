# cuscus_teq: sign-off configuration of the top level

include = "signoff/cuscus_teq.limits.toml"
design = "designs/cuscus_teq.json"
patience = 3

[files]
synth = "build/cuscus_teq/1_synth.v"
odb = "build/cuscus_teq/10_eco.odb"
gds = "build/cuscus_teq/10_eco.gds"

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
gds = "build/teq_partition/10_eco.gds"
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

# Every AHB-Lite access is a 32-bit word (Interface, Registers): the byte address, the size and the
# sequential bit of the transfer type carry nothing that the register file uses
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "word accesses only: the byte address, the transfer size and the sequential bit are not read"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# Ports that the specification's limits leave out, at the budgets of the constraints. The fabric reset is
# timed as an hclk input like AHB-Lite, and the core reset is bounded by its set_max_delay alone.
[[timing.port]]
name = "hresetn"
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "hclk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The functional ports keep their budgets in scan shift
[[timing.port]]
name = "s_tone_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_gram_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_llr_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "m_llr_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage", "u_tone_port_reset_sync.stage", "u_gram_port_reset_sync.stage", "u_llr_port_reset_sync.stage"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through synchronizers on clk: two stages for the core, and three for each input port's copy, which is released one edge later"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_desc_fifo.u_fabric_reset_sync.stage1"]
modes = ["func"]
reason = "fabric reset into the clk half of the descriptor queue, through a reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]"]
modes = ["func"]
reason = "synchronized core reset into the hclk half of the descriptor queue, through a reset synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.u_write_pointer_sync.async_in", "u_desc_fifo.read_gray"]
reason = "descriptor queue write and read pointers, Gray coded, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["done_gray", "u_desc_dispatch.done_count[15]"]
reason = "completed-descriptor count to the DONE register, Gray coded; its top bit equals the binary count's"

[[crossing]]
scheme = "synchroniser"
from = ["tone_tlast_error", "gram_tlast_error", "llr_tlast_error", "tone_tag_drop", "gram_tag_drop", "llr_tag_drop"]
reason = "sticky TLAST mismatch and dropped-beat flags, each held until a core reset, to the STATUS register"

[[crossing]]
scheme = "qualified"
from = ["u_desc_fifo.entry"]
to = ["desc"]
reason = "descriptor words, written in hclk and held until the synchronized write pointer has passed them"

[[crossing]]
scheme = "static"
from = ["u_partition*.eq_data"]
reason = "the sign bit of each bias term d_k, which is never negative, is a constant output of the partition and has no timing arc in its view"

[power]
workload = "test=workload"

# Bumps: each rail's 16 um pads on a 40 um square grid, the rails half a pitch apart, each pad fed at the
# crossing of its rail's M8 and M9 straps under the pad's centre
sources.VSS = [
  ["M9", 18.36, 10.36], ["M9", 58.36, 10.36], ["M9", 98.36, 10.36], ["M9", 138.36, 10.36], ["M9", 178.36, 10.36], ["M9", 218.36, 10.36], ["M9", 258.36, 10.36], ["M9", 298.36, 10.36], ["M9", 338.36, 10.36], ["M9", 378.36, 10.36], ["M9", 418.36, 10.36], ["M9", 458.36, 10.36], ["M9", 498.36, 10.36], ["M9", 538.36, 10.36], ["M9", 578.36, 10.36], ["M9", 618.36, 10.36], ["M9", 658.36, 10.36],
  ["M9", 18.36, 50.36], ["M9", 58.36, 50.36], ["M9", 98.36, 50.36], ["M9", 138.36, 50.36], ["M9", 178.36, 50.36], ["M9", 218.36, 50.36], ["M9", 258.36, 50.36], ["M9", 298.36, 50.36], ["M9", 338.36, 50.36], ["M9", 378.36, 50.36], ["M9", 418.36, 50.36], ["M9", 458.36, 50.36], ["M9", 498.36, 50.36], ["M9", 538.36, 50.36], ["M9", 578.36, 50.36], ["M9", 618.36, 50.36], ["M9", 658.36, 50.36],
  ["M9", 18.36, 90.36], ["M9", 58.36, 90.36], ["M9", 98.36, 90.36], ["M9", 138.36, 90.36], ["M9", 178.36, 90.36], ["M9", 218.36, 90.36], ["M9", 258.36, 90.36], ["M9", 298.36, 90.36], ["M9", 338.36, 90.36], ["M9", 378.36, 90.36], ["M9", 418.36, 90.36], ["M9", 458.36, 90.36], ["M9", 498.36, 90.36], ["M9", 538.36, 90.36], ["M9", 578.36, 90.36], ["M9", 618.36, 90.36], ["M9", 658.36, 90.36],
  ["M9", 18.36, 130.36], ["M9", 58.36, 130.36], ["M9", 98.36, 130.36], ["M9", 138.36, 130.36], ["M9", 178.36, 130.36], ["M9", 218.36, 130.36], ["M9", 258.36, 130.36], ["M9", 298.36, 130.36], ["M9", 338.36, 130.36], ["M9", 378.36, 130.36], ["M9", 418.36, 130.36], ["M9", 458.36, 130.36], ["M9", 498.36, 130.36], ["M9", 538.36, 130.36], ["M9", 578.36, 130.36], ["M9", 618.36, 130.36], ["M9", 658.36, 130.36],
  ["M9", 18.36, 170.36], ["M9", 58.36, 170.36], ["M9", 98.36, 170.36], ["M9", 138.36, 170.36], ["M9", 178.36, 170.36], ["M9", 218.36, 170.36], ["M9", 258.36, 170.36], ["M9", 298.36, 170.36], ["M9", 338.36, 170.36], ["M9", 378.36, 170.36], ["M9", 418.36, 170.36], ["M9", 458.36, 170.36], ["M9", 498.36, 170.36], ["M9", 538.36, 170.36], ["M9", 578.36, 170.36], ["M9", 618.36, 170.36], ["M9", 658.36, 170.36],
  ["M9", 18.36, 210.36], ["M9", 58.36, 210.36], ["M9", 98.36, 210.36], ["M9", 138.36, 210.36], ["M9", 178.36, 210.36], ["M9", 218.36, 210.36], ["M9", 258.36, 210.36], ["M9", 298.36, 210.36], ["M9", 338.36, 210.36], ["M9", 378.36, 210.36], ["M9", 418.36, 210.36], ["M9", 458.36, 210.36], ["M9", 498.36, 210.36], ["M9", 538.36, 210.36], ["M9", 578.36, 210.36], ["M9", 618.36, 210.36], ["M9", 658.36, 210.36],
  ["M9", 18.36, 250.36], ["M9", 58.36, 250.36], ["M9", 98.36, 250.36], ["M9", 138.36, 250.36], ["M9", 178.36, 250.36], ["M9", 218.36, 250.36], ["M9", 258.36, 250.36], ["M9", 298.36, 250.36], ["M9", 338.36, 250.36], ["M9", 378.36, 250.36], ["M9", 418.36, 250.36], ["M9", 458.36, 250.36], ["M9", 498.36, 250.36], ["M9", 538.36, 250.36], ["M9", 578.36, 250.36], ["M9", 618.36, 250.36], ["M9", 658.36, 250.36],
  ["M9", 18.36, 290.36], ["M9", 58.36, 290.36], ["M9", 98.36, 290.36], ["M9", 138.36, 290.36], ["M9", 178.36, 290.36], ["M9", 218.36, 290.36], ["M9", 258.36, 290.36], ["M9", 298.36, 290.36], ["M9", 338.36, 290.36], ["M9", 378.36, 290.36], ["M9", 418.36, 290.36], ["M9", 458.36, 290.36], ["M9", 498.36, 290.36], ["M9", 538.36, 290.36], ["M9", 578.36, 290.36], ["M9", 618.36, 290.36], ["M9", 658.36, 290.36],
  ["M9", 18.36, 330.36], ["M9", 58.36, 330.36], ["M9", 98.36, 330.36], ["M9", 138.36, 330.36], ["M9", 178.36, 330.36], ["M9", 218.36, 330.36], ["M9", 258.36, 330.36], ["M9", 298.36, 330.36], ["M9", 338.36, 330.36], ["M9", 378.36, 330.36], ["M9", 418.36, 330.36], ["M9", 458.36, 330.36], ["M9", 498.36, 330.36], ["M9", 538.36, 330.36], ["M9", 578.36, 330.36], ["M9", 618.36, 330.36], ["M9", 658.36, 330.36],
]
sources.VDD = [
  ["M9", 38.36, 30.36], ["M9", 78.36, 30.36], ["M9", 118.36, 30.36], ["M9", 158.36, 30.36], ["M9", 198.36, 30.36], ["M9", 238.36, 30.36], ["M9", 278.36, 30.36], ["M9", 318.36, 30.36], ["M9", 358.36, 30.36], ["M9", 398.36, 30.36], ["M9", 438.36, 30.36], ["M9", 478.36, 30.36], ["M9", 518.36, 30.36], ["M9", 558.36, 30.36], ["M9", 598.36, 30.36], ["M9", 638.36, 30.36],
  ["M9", 38.36, 70.36], ["M9", 78.36, 70.36], ["M9", 118.36, 70.36], ["M9", 158.36, 70.36], ["M9", 198.36, 70.36], ["M9", 238.36, 70.36], ["M9", 278.36, 70.36], ["M9", 318.36, 70.36], ["M9", 358.36, 70.36], ["M9", 398.36, 70.36], ["M9", 438.36, 70.36], ["M9", 478.36, 70.36], ["M9", 518.36, 70.36], ["M9", 558.36, 70.36], ["M9", 598.36, 70.36], ["M9", 638.36, 70.36],
  ["M9", 38.36, 110.36], ["M9", 78.36, 110.36], ["M9", 118.36, 110.36], ["M9", 158.36, 110.36], ["M9", 198.36, 110.36], ["M9", 238.36, 110.36], ["M9", 278.36, 110.36], ["M9", 318.36, 110.36], ["M9", 358.36, 110.36], ["M9", 398.36, 110.36], ["M9", 438.36, 110.36], ["M9", 478.36, 110.36], ["M9", 518.36, 110.36], ["M9", 558.36, 110.36], ["M9", 598.36, 110.36], ["M9", 638.36, 110.36],
  ["M9", 38.36, 150.36], ["M9", 78.36, 150.36], ["M9", 118.36, 150.36], ["M9", 158.36, 150.36], ["M9", 198.36, 150.36], ["M9", 238.36, 150.36], ["M9", 278.36, 150.36], ["M9", 318.36, 150.36], ["M9", 358.36, 150.36], ["M9", 398.36, 150.36], ["M9", 438.36, 150.36], ["M9", 478.36, 150.36], ["M9", 518.36, 150.36], ["M9", 558.36, 150.36], ["M9", 598.36, 150.36], ["M9", 638.36, 150.36],
  ["M9", 38.36, 190.36], ["M9", 78.36, 190.36], ["M9", 118.36, 190.36], ["M9", 158.36, 190.36], ["M9", 198.36, 190.36], ["M9", 238.36, 190.36], ["M9", 278.36, 190.36], ["M9", 318.36, 190.36], ["M9", 358.36, 190.36], ["M9", 398.36, 190.36], ["M9", 438.36, 190.36], ["M9", 478.36, 190.36], ["M9", 518.36, 190.36], ["M9", 558.36, 190.36], ["M9", 598.36, 190.36], ["M9", 638.36, 190.36],
  ["M9", 38.36, 230.36], ["M9", 78.36, 230.36], ["M9", 118.36, 230.36], ["M9", 158.36, 230.36], ["M9", 198.36, 230.36], ["M9", 238.36, 230.36], ["M9", 278.36, 230.36], ["M9", 318.36, 230.36], ["M9", 358.36, 230.36], ["M9", 398.36, 230.36], ["M9", 438.36, 230.36], ["M9", 478.36, 230.36], ["M9", 518.36, 230.36], ["M9", 558.36, 230.36], ["M9", 598.36, 230.36], ["M9", 638.36, 230.36],
  ["M9", 38.36, 270.36], ["M9", 78.36, 270.36], ["M9", 118.36, 270.36], ["M9", 158.36, 270.36], ["M9", 198.36, 270.36], ["M9", 238.36, 270.36], ["M9", 278.36, 270.36], ["M9", 318.36, 270.36], ["M9", 358.36, 270.36], ["M9", 398.36, 270.36], ["M9", 438.36, 270.36], ["M9", 478.36, 270.36], ["M9", 518.36, 270.36], ["M9", 558.36, 270.36], ["M9", 598.36, 270.36], ["M9", 638.36, 270.36],
  ["M9", 38.36, 310.36], ["M9", 78.36, 310.36], ["M9", 118.36, 310.36], ["M9", 158.36, 310.36], ["M9", 198.36, 310.36], ["M9", 238.36, 310.36], ["M9", 278.36, 310.36], ["M9", 318.36, 310.36], ["M9", 358.36, 310.36], ["M9", 398.36, 310.36], ["M9", 438.36, 310.36], ["M9", 478.36, 310.36], ["M9", 518.36, 310.36], ["M9", 558.36, 310.36], ["M9", 598.36, 310.36], ["M9", 638.36, 310.36],
]
