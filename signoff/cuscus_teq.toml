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
to = ["u_desc_fifo.u_fabric_reset_sync.stage"]
modes = ["func"]
reason = "fabric reset into the clk half of the descriptor queue, asserted at once and released through a reset synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]"]
modes = ["func"]
reason = "synchronized core reset into the hclk half of the descriptor queue, asserted at once and released through a reset synchronizer on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.u_write_pointer_sync.async_in", "u_desc_fifo.read_gray"]
reason = "descriptor queue write and read pointers, Gray coded, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_desc_fifo.u_core_reset_sync.stage[1]"]
reason = "release of the hclk reset synchronizer back into clk, which holds the read half of the descriptor queue in reset until the write half has been cleared"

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

[power]
workload = "test=workload"

# Bumps: each rail's 16 um pads on a 40 um square grid, the rails half a pitch apart, at the crossings of
# the rail's M8 and M9 straps. A pad lies on its M9 strap over its whole height, so it feeds the strap at
# five points 3.5 um apart along it, leaving out those beyond the strap's end.
# Feed points written by tools/bump_sources.py, do not edit by hand
# VSS: 153 pads, 748 points
sources.VSS = [
  ["M9", 18.36, 3.36], ["M9", 18.36, 6.86], ["M9", 18.36, 10.36], ["M9", 18.36, 13.86], ["M9", 18.36, 17.36], ["M9", 58.36, 3.36], ["M9", 58.36, 6.86], ["M9", 58.36, 10.36], ["M9", 58.36, 13.86], ["M9", 58.36, 17.36], ["M9", 98.36, 3.36], ["M9", 98.36, 6.86], ["M9", 98.36, 10.36], ["M9", 98.36, 13.86], ["M9", 98.36, 17.36], ["M9", 138.36, 3.36], ["M9", 138.36, 6.86], ["M9", 138.36, 10.36], ["M9", 138.36, 13.86], ["M9", 138.36, 17.36], ["M9", 178.36, 3.36], ["M9", 178.36, 6.86], ["M9", 178.36, 10.36], ["M9", 178.36, 13.86], ["M9", 178.36, 17.36], ["M9", 218.36, 3.36], ["M9", 218.36, 6.86], ["M9", 218.36, 10.36], ["M9", 218.36, 13.86], ["M9", 218.36, 17.36], ["M9", 258.36, 3.36], ["M9", 258.36, 6.86], ["M9", 258.36, 10.36], ["M9", 258.36, 13.86], ["M9", 258.36, 17.36], ["M9", 298.36, 3.36], ["M9", 298.36, 6.86], ["M9", 298.36, 10.36], ["M9", 298.36, 13.86], ["M9", 298.36, 17.36], ["M9", 338.36, 3.36], ["M9", 338.36, 6.86], ["M9", 338.36, 10.36], ["M9", 338.36, 13.86], ["M9", 338.36, 17.36], ["M9", 378.36, 3.36], ["M9", 378.36, 6.86], ["M9", 378.36, 10.36], ["M9", 378.36, 13.86], ["M9", 378.36, 17.36], ["M9", 418.36, 3.36], ["M9", 418.36, 6.86], ["M9", 418.36, 10.36], ["M9", 418.36, 13.86], ["M9", 418.36, 17.36], ["M9", 458.36, 3.36], ["M9", 458.36, 6.86], ["M9", 458.36, 10.36], ["M9", 458.36, 13.86], ["M9", 458.36, 17.36], ["M9", 498.36, 3.36], ["M9", 498.36, 6.86], ["M9", 498.36, 10.36], ["M9", 498.36, 13.86], ["M9", 498.36, 17.36], ["M9", 538.36, 3.36], ["M9", 538.36, 6.86], ["M9", 538.36, 10.36], ["M9", 538.36, 13.86], ["M9", 538.36, 17.36], ["M9", 578.36, 3.36], ["M9", 578.36, 6.86], ["M9", 578.36, 10.36], ["M9", 578.36, 13.86], ["M9", 578.36, 17.36], ["M9", 618.36, 3.36], ["M9", 618.36, 6.86], ["M9", 618.36, 10.36], ["M9", 618.36, 13.86], ["M9", 618.36, 17.36], ["M9", 658.36, 3.36], ["M9", 658.36, 6.86], ["M9", 658.36, 10.36], ["M9", 658.36, 13.86], ["M9", 658.36, 17.36],
  ["M9", 18.36, 43.36], ["M9", 18.36, 46.86], ["M9", 18.36, 50.36], ["M9", 18.36, 53.86], ["M9", 18.36, 57.36], ["M9", 58.36, 43.36], ["M9", 58.36, 46.86], ["M9", 58.36, 50.36], ["M9", 58.36, 53.86], ["M9", 58.36, 57.36], ["M9", 98.36, 43.36], ["M9", 98.36, 46.86], ["M9", 98.36, 50.36], ["M9", 98.36, 53.86], ["M9", 98.36, 57.36], ["M9", 138.36, 43.36], ["M9", 138.36, 46.86], ["M9", 138.36, 50.36], ["M9", 138.36, 53.86], ["M9", 138.36, 57.36], ["M9", 178.36, 43.36], ["M9", 178.36, 46.86], ["M9", 178.36, 50.36], ["M9", 178.36, 53.86], ["M9", 178.36, 57.36], ["M9", 218.36, 43.36], ["M9", 218.36, 46.86], ["M9", 218.36, 50.36], ["M9", 218.36, 53.86], ["M9", 218.36, 57.36], ["M9", 258.36, 43.36], ["M9", 258.36, 46.86], ["M9", 258.36, 50.36], ["M9", 258.36, 53.86], ["M9", 258.36, 57.36], ["M9", 298.36, 43.36], ["M9", 298.36, 46.86], ["M9", 298.36, 50.36], ["M9", 298.36, 53.86], ["M9", 298.36, 57.36], ["M9", 338.36, 43.36], ["M9", 338.36, 46.86], ["M9", 338.36, 50.36], ["M9", 338.36, 53.86], ["M9", 338.36, 57.36], ["M9", 378.36, 43.36], ["M9", 378.36, 46.86], ["M9", 378.36, 50.36], ["M9", 378.36, 53.86], ["M9", 378.36, 57.36], ["M9", 418.36, 43.36], ["M9", 418.36, 46.86], ["M9", 418.36, 50.36], ["M9", 418.36, 53.86], ["M9", 418.36, 57.36], ["M9", 458.36, 43.36], ["M9", 458.36, 46.86], ["M9", 458.36, 50.36], ["M9", 458.36, 53.86], ["M9", 458.36, 57.36], ["M9", 498.36, 43.36], ["M9", 498.36, 46.86], ["M9", 498.36, 50.36], ["M9", 498.36, 53.86], ["M9", 498.36, 57.36], ["M9", 538.36, 43.36], ["M9", 538.36, 46.86], ["M9", 538.36, 50.36], ["M9", 538.36, 53.86], ["M9", 538.36, 57.36], ["M9", 578.36, 43.36], ["M9", 578.36, 46.86], ["M9", 578.36, 50.36], ["M9", 578.36, 53.86], ["M9", 578.36, 57.36], ["M9", 618.36, 43.36], ["M9", 618.36, 46.86], ["M9", 618.36, 50.36], ["M9", 618.36, 53.86], ["M9", 618.36, 57.36], ["M9", 658.36, 43.36], ["M9", 658.36, 46.86], ["M9", 658.36, 50.36], ["M9", 658.36, 53.86], ["M9", 658.36, 57.36],
  ["M9", 18.36, 83.36], ["M9", 18.36, 86.86], ["M9", 18.36, 90.36], ["M9", 18.36, 93.86], ["M9", 18.36, 97.36], ["M9", 58.36, 83.36], ["M9", 58.36, 86.86], ["M9", 58.36, 90.36], ["M9", 58.36, 93.86], ["M9", 58.36, 97.36], ["M9", 98.36, 83.36], ["M9", 98.36, 86.86], ["M9", 98.36, 90.36], ["M9", 98.36, 93.86], ["M9", 98.36, 97.36], ["M9", 138.36, 83.36], ["M9", 138.36, 86.86], ["M9", 138.36, 90.36], ["M9", 138.36, 93.86], ["M9", 138.36, 97.36], ["M9", 178.36, 83.36], ["M9", 178.36, 86.86], ["M9", 178.36, 90.36], ["M9", 178.36, 93.86], ["M9", 178.36, 97.36], ["M9", 218.36, 83.36], ["M9", 218.36, 86.86], ["M9", 218.36, 90.36], ["M9", 218.36, 93.86], ["M9", 218.36, 97.36], ["M9", 258.36, 83.36], ["M9", 258.36, 86.86], ["M9", 258.36, 90.36], ["M9", 258.36, 93.86], ["M9", 258.36, 97.36], ["M9", 298.36, 83.36], ["M9", 298.36, 86.86], ["M9", 298.36, 90.36], ["M9", 298.36, 93.86], ["M9", 298.36, 97.36], ["M9", 338.36, 83.36], ["M9", 338.36, 86.86], ["M9", 338.36, 90.36], ["M9", 338.36, 93.86], ["M9", 338.36, 97.36], ["M9", 378.36, 83.36], ["M9", 378.36, 86.86], ["M9", 378.36, 90.36], ["M9", 378.36, 93.86], ["M9", 378.36, 97.36], ["M9", 418.36, 83.36], ["M9", 418.36, 86.86], ["M9", 418.36, 90.36], ["M9", 418.36, 93.86], ["M9", 418.36, 97.36], ["M9", 458.36, 83.36], ["M9", 458.36, 86.86], ["M9", 458.36, 90.36], ["M9", 458.36, 93.86], ["M9", 458.36, 97.36], ["M9", 498.36, 83.36], ["M9", 498.36, 86.86], ["M9", 498.36, 90.36], ["M9", 498.36, 93.86], ["M9", 498.36, 97.36], ["M9", 538.36, 83.36], ["M9", 538.36, 86.86], ["M9", 538.36, 90.36], ["M9", 538.36, 93.86], ["M9", 538.36, 97.36], ["M9", 578.36, 83.36], ["M9", 578.36, 86.86], ["M9", 578.36, 90.36], ["M9", 578.36, 93.86], ["M9", 578.36, 97.36], ["M9", 618.36, 83.36], ["M9", 618.36, 86.86], ["M9", 618.36, 90.36], ["M9", 618.36, 93.86], ["M9", 618.36, 97.36], ["M9", 658.36, 83.36], ["M9", 658.36, 86.86], ["M9", 658.36, 90.36], ["M9", 658.36, 93.86], ["M9", 658.36, 97.36],
  ["M9", 18.36, 123.36], ["M9", 18.36, 126.86], ["M9", 18.36, 130.36], ["M9", 18.36, 133.86], ["M9", 18.36, 137.36], ["M9", 58.36, 123.36], ["M9", 58.36, 126.86], ["M9", 58.36, 130.36], ["M9", 58.36, 133.86], ["M9", 58.36, 137.36], ["M9", 98.36, 123.36], ["M9", 98.36, 126.86], ["M9", 98.36, 130.36], ["M9", 98.36, 133.86], ["M9", 98.36, 137.36], ["M9", 138.36, 123.36], ["M9", 138.36, 126.86], ["M9", 138.36, 130.36], ["M9", 138.36, 133.86], ["M9", 138.36, 137.36], ["M9", 178.36, 123.36], ["M9", 178.36, 126.86], ["M9", 178.36, 130.36], ["M9", 178.36, 133.86], ["M9", 178.36, 137.36], ["M9", 218.36, 123.36], ["M9", 218.36, 126.86], ["M9", 218.36, 130.36], ["M9", 218.36, 133.86], ["M9", 218.36, 137.36], ["M9", 258.36, 123.36], ["M9", 258.36, 126.86], ["M9", 258.36, 130.36], ["M9", 258.36, 133.86], ["M9", 258.36, 137.36], ["M9", 298.36, 123.36], ["M9", 298.36, 126.86], ["M9", 298.36, 130.36], ["M9", 298.36, 133.86], ["M9", 298.36, 137.36], ["M9", 338.36, 123.36], ["M9", 338.36, 126.86], ["M9", 338.36, 130.36], ["M9", 338.36, 133.86], ["M9", 338.36, 137.36], ["M9", 378.36, 123.36], ["M9", 378.36, 126.86], ["M9", 378.36, 130.36], ["M9", 378.36, 133.86], ["M9", 378.36, 137.36], ["M9", 418.36, 123.36], ["M9", 418.36, 126.86], ["M9", 418.36, 130.36], ["M9", 418.36, 133.86], ["M9", 418.36, 137.36], ["M9", 458.36, 123.36], ["M9", 458.36, 126.86], ["M9", 458.36, 130.36], ["M9", 458.36, 133.86], ["M9", 458.36, 137.36], ["M9", 498.36, 123.36], ["M9", 498.36, 126.86], ["M9", 498.36, 130.36], ["M9", 498.36, 133.86], ["M9", 498.36, 137.36], ["M9", 538.36, 123.36], ["M9", 538.36, 126.86], ["M9", 538.36, 130.36], ["M9", 538.36, 133.86], ["M9", 538.36, 137.36], ["M9", 578.36, 123.36], ["M9", 578.36, 126.86], ["M9", 578.36, 130.36], ["M9", 578.36, 133.86], ["M9", 578.36, 137.36], ["M9", 618.36, 123.36], ["M9", 618.36, 126.86], ["M9", 618.36, 130.36], ["M9", 618.36, 133.86], ["M9", 618.36, 137.36], ["M9", 658.36, 123.36], ["M9", 658.36, 126.86], ["M9", 658.36, 130.36], ["M9", 658.36, 133.86], ["M9", 658.36, 137.36],
  ["M9", 18.36, 163.36], ["M9", 18.36, 166.86], ["M9", 18.36, 170.36], ["M9", 18.36, 173.86], ["M9", 18.36, 177.36], ["M9", 58.36, 163.36], ["M9", 58.36, 166.86], ["M9", 58.36, 170.36], ["M9", 58.36, 173.86], ["M9", 58.36, 177.36], ["M9", 98.36, 163.36], ["M9", 98.36, 166.86], ["M9", 98.36, 170.36], ["M9", 98.36, 173.86], ["M9", 98.36, 177.36], ["M9", 138.36, 163.36], ["M9", 138.36, 166.86], ["M9", 138.36, 170.36], ["M9", 138.36, 173.86], ["M9", 138.36, 177.36], ["M9", 178.36, 163.36], ["M9", 178.36, 166.86], ["M9", 178.36, 170.36], ["M9", 178.36, 173.86], ["M9", 178.36, 177.36], ["M9", 218.36, 163.36], ["M9", 218.36, 166.86], ["M9", 218.36, 170.36], ["M9", 218.36, 173.86], ["M9", 218.36, 177.36], ["M9", 258.36, 163.36], ["M9", 258.36, 166.86], ["M9", 258.36, 170.36], ["M9", 258.36, 173.86], ["M9", 258.36, 177.36], ["M9", 298.36, 163.36], ["M9", 298.36, 166.86], ["M9", 298.36, 170.36], ["M9", 298.36, 173.86], ["M9", 298.36, 177.36], ["M9", 338.36, 163.36], ["M9", 338.36, 166.86], ["M9", 338.36, 170.36], ["M9", 338.36, 173.86], ["M9", 338.36, 177.36], ["M9", 378.36, 163.36], ["M9", 378.36, 166.86], ["M9", 378.36, 170.36], ["M9", 378.36, 173.86], ["M9", 378.36, 177.36], ["M9", 418.36, 163.36], ["M9", 418.36, 166.86], ["M9", 418.36, 170.36], ["M9", 418.36, 173.86], ["M9", 418.36, 177.36], ["M9", 458.36, 163.36], ["M9", 458.36, 166.86], ["M9", 458.36, 170.36], ["M9", 458.36, 173.86], ["M9", 458.36, 177.36], ["M9", 498.36, 163.36], ["M9", 498.36, 166.86], ["M9", 498.36, 170.36], ["M9", 498.36, 173.86], ["M9", 498.36, 177.36], ["M9", 538.36, 163.36], ["M9", 538.36, 166.86], ["M9", 538.36, 170.36], ["M9", 538.36, 173.86], ["M9", 538.36, 177.36], ["M9", 578.36, 163.36], ["M9", 578.36, 166.86], ["M9", 578.36, 170.36], ["M9", 578.36, 173.86], ["M9", 578.36, 177.36], ["M9", 618.36, 163.36], ["M9", 618.36, 166.86], ["M9", 618.36, 170.36], ["M9", 618.36, 173.86], ["M9", 618.36, 177.36], ["M9", 658.36, 163.36], ["M9", 658.36, 166.86], ["M9", 658.36, 170.36], ["M9", 658.36, 173.86], ["M9", 658.36, 177.36],
  ["M9", 18.36, 203.36], ["M9", 18.36, 206.86], ["M9", 18.36, 210.36], ["M9", 18.36, 213.86], ["M9", 18.36, 217.36], ["M9", 58.36, 203.36], ["M9", 58.36, 206.86], ["M9", 58.36, 210.36], ["M9", 58.36, 213.86], ["M9", 58.36, 217.36], ["M9", 98.36, 203.36], ["M9", 98.36, 206.86], ["M9", 98.36, 210.36], ["M9", 98.36, 213.86], ["M9", 98.36, 217.36], ["M9", 138.36, 203.36], ["M9", 138.36, 206.86], ["M9", 138.36, 210.36], ["M9", 138.36, 213.86], ["M9", 138.36, 217.36], ["M9", 178.36, 203.36], ["M9", 178.36, 206.86], ["M9", 178.36, 210.36], ["M9", 178.36, 213.86], ["M9", 178.36, 217.36], ["M9", 218.36, 203.36], ["M9", 218.36, 206.86], ["M9", 218.36, 210.36], ["M9", 218.36, 213.86], ["M9", 218.36, 217.36], ["M9", 258.36, 203.36], ["M9", 258.36, 206.86], ["M9", 258.36, 210.36], ["M9", 258.36, 213.86], ["M9", 258.36, 217.36], ["M9", 298.36, 203.36], ["M9", 298.36, 206.86], ["M9", 298.36, 210.36], ["M9", 298.36, 213.86], ["M9", 298.36, 217.36], ["M9", 338.36, 203.36], ["M9", 338.36, 206.86], ["M9", 338.36, 210.36], ["M9", 338.36, 213.86], ["M9", 338.36, 217.36], ["M9", 378.36, 203.36], ["M9", 378.36, 206.86], ["M9", 378.36, 210.36], ["M9", 378.36, 213.86], ["M9", 378.36, 217.36], ["M9", 418.36, 203.36], ["M9", 418.36, 206.86], ["M9", 418.36, 210.36], ["M9", 418.36, 213.86], ["M9", 418.36, 217.36], ["M9", 458.36, 203.36], ["M9", 458.36, 206.86], ["M9", 458.36, 210.36], ["M9", 458.36, 213.86], ["M9", 458.36, 217.36], ["M9", 498.36, 203.36], ["M9", 498.36, 206.86], ["M9", 498.36, 210.36], ["M9", 498.36, 213.86], ["M9", 498.36, 217.36], ["M9", 538.36, 203.36], ["M9", 538.36, 206.86], ["M9", 538.36, 210.36], ["M9", 538.36, 213.86], ["M9", 538.36, 217.36], ["M9", 578.36, 203.36], ["M9", 578.36, 206.86], ["M9", 578.36, 210.36], ["M9", 578.36, 213.86], ["M9", 578.36, 217.36], ["M9", 618.36, 203.36], ["M9", 618.36, 206.86], ["M9", 618.36, 210.36], ["M9", 618.36, 213.86], ["M9", 618.36, 217.36], ["M9", 658.36, 203.36], ["M9", 658.36, 206.86], ["M9", 658.36, 210.36], ["M9", 658.36, 213.86], ["M9", 658.36, 217.36],
  ["M9", 18.36, 243.36], ["M9", 18.36, 246.86], ["M9", 18.36, 250.36], ["M9", 18.36, 253.86], ["M9", 18.36, 257.36], ["M9", 58.36, 243.36], ["M9", 58.36, 246.86], ["M9", 58.36, 250.36], ["M9", 58.36, 253.86], ["M9", 58.36, 257.36], ["M9", 98.36, 243.36], ["M9", 98.36, 246.86], ["M9", 98.36, 250.36], ["M9", 98.36, 253.86], ["M9", 98.36, 257.36], ["M9", 138.36, 243.36], ["M9", 138.36, 246.86], ["M9", 138.36, 250.36], ["M9", 138.36, 253.86], ["M9", 138.36, 257.36], ["M9", 178.36, 243.36], ["M9", 178.36, 246.86], ["M9", 178.36, 250.36], ["M9", 178.36, 253.86], ["M9", 178.36, 257.36], ["M9", 218.36, 243.36], ["M9", 218.36, 246.86], ["M9", 218.36, 250.36], ["M9", 218.36, 253.86], ["M9", 218.36, 257.36], ["M9", 258.36, 243.36], ["M9", 258.36, 246.86], ["M9", 258.36, 250.36], ["M9", 258.36, 253.86], ["M9", 258.36, 257.36], ["M9", 298.36, 243.36], ["M9", 298.36, 246.86], ["M9", 298.36, 250.36], ["M9", 298.36, 253.86], ["M9", 298.36, 257.36], ["M9", 338.36, 243.36], ["M9", 338.36, 246.86], ["M9", 338.36, 250.36], ["M9", 338.36, 253.86], ["M9", 338.36, 257.36], ["M9", 378.36, 243.36], ["M9", 378.36, 246.86], ["M9", 378.36, 250.36], ["M9", 378.36, 253.86], ["M9", 378.36, 257.36], ["M9", 418.36, 243.36], ["M9", 418.36, 246.86], ["M9", 418.36, 250.36], ["M9", 418.36, 253.86], ["M9", 418.36, 257.36], ["M9", 458.36, 243.36], ["M9", 458.36, 246.86], ["M9", 458.36, 250.36], ["M9", 458.36, 253.86], ["M9", 458.36, 257.36], ["M9", 498.36, 243.36], ["M9", 498.36, 246.86], ["M9", 498.36, 250.36], ["M9", 498.36, 253.86], ["M9", 498.36, 257.36], ["M9", 538.36, 243.36], ["M9", 538.36, 246.86], ["M9", 538.36, 250.36], ["M9", 538.36, 253.86], ["M9", 538.36, 257.36], ["M9", 578.36, 243.36], ["M9", 578.36, 246.86], ["M9", 578.36, 250.36], ["M9", 578.36, 253.86], ["M9", 578.36, 257.36], ["M9", 618.36, 243.36], ["M9", 618.36, 246.86], ["M9", 618.36, 250.36], ["M9", 618.36, 253.86], ["M9", 618.36, 257.36], ["M9", 658.36, 243.36], ["M9", 658.36, 246.86], ["M9", 658.36, 250.36], ["M9", 658.36, 253.86], ["M9", 658.36, 257.36],
  ["M9", 18.36, 283.36], ["M9", 18.36, 286.86], ["M9", 18.36, 290.36], ["M9", 18.36, 293.86], ["M9", 18.36, 297.36], ["M9", 58.36, 283.36], ["M9", 58.36, 286.86], ["M9", 58.36, 290.36], ["M9", 58.36, 293.86], ["M9", 58.36, 297.36], ["M9", 98.36, 283.36], ["M9", 98.36, 286.86], ["M9", 98.36, 290.36], ["M9", 98.36, 293.86], ["M9", 98.36, 297.36], ["M9", 138.36, 283.36], ["M9", 138.36, 286.86], ["M9", 138.36, 290.36], ["M9", 138.36, 293.86], ["M9", 138.36, 297.36], ["M9", 178.36, 283.36], ["M9", 178.36, 286.86], ["M9", 178.36, 290.36], ["M9", 178.36, 293.86], ["M9", 178.36, 297.36], ["M9", 218.36, 283.36], ["M9", 218.36, 286.86], ["M9", 218.36, 290.36], ["M9", 218.36, 293.86], ["M9", 218.36, 297.36], ["M9", 258.36, 283.36], ["M9", 258.36, 286.86], ["M9", 258.36, 290.36], ["M9", 258.36, 293.86], ["M9", 258.36, 297.36], ["M9", 298.36, 283.36], ["M9", 298.36, 286.86], ["M9", 298.36, 290.36], ["M9", 298.36, 293.86], ["M9", 298.36, 297.36], ["M9", 338.36, 283.36], ["M9", 338.36, 286.86], ["M9", 338.36, 290.36], ["M9", 338.36, 293.86], ["M9", 338.36, 297.36], ["M9", 378.36, 283.36], ["M9", 378.36, 286.86], ["M9", 378.36, 290.36], ["M9", 378.36, 293.86], ["M9", 378.36, 297.36], ["M9", 418.36, 283.36], ["M9", 418.36, 286.86], ["M9", 418.36, 290.36], ["M9", 418.36, 293.86], ["M9", 418.36, 297.36], ["M9", 458.36, 283.36], ["M9", 458.36, 286.86], ["M9", 458.36, 290.36], ["M9", 458.36, 293.86], ["M9", 458.36, 297.36], ["M9", 498.36, 283.36], ["M9", 498.36, 286.86], ["M9", 498.36, 290.36], ["M9", 498.36, 293.86], ["M9", 498.36, 297.36], ["M9", 538.36, 283.36], ["M9", 538.36, 286.86], ["M9", 538.36, 290.36], ["M9", 538.36, 293.86], ["M9", 538.36, 297.36], ["M9", 578.36, 283.36], ["M9", 578.36, 286.86], ["M9", 578.36, 290.36], ["M9", 578.36, 293.86], ["M9", 578.36, 297.36], ["M9", 618.36, 283.36], ["M9", 618.36, 286.86], ["M9", 618.36, 290.36], ["M9", 618.36, 293.86], ["M9", 618.36, 297.36], ["M9", 658.36, 283.36], ["M9", 658.36, 286.86], ["M9", 658.36, 290.36], ["M9", 658.36, 293.86], ["M9", 658.36, 297.36],
  ["M9", 18.36, 323.36], ["M9", 18.36, 326.86], ["M9", 18.36, 330.36], ["M9", 18.36, 333.86], ["M9", 58.36, 323.36], ["M9", 58.36, 326.86], ["M9", 58.36, 330.36], ["M9", 58.36, 333.86], ["M9", 98.36, 323.36], ["M9", 98.36, 326.86], ["M9", 98.36, 330.36], ["M9", 98.36, 333.86], ["M9", 138.36, 323.36], ["M9", 138.36, 326.86], ["M9", 138.36, 330.36], ["M9", 138.36, 333.86], ["M9", 178.36, 323.36], ["M9", 178.36, 326.86], ["M9", 178.36, 330.36], ["M9", 178.36, 333.86], ["M9", 218.36, 323.36], ["M9", 218.36, 326.86], ["M9", 218.36, 330.36], ["M9", 218.36, 333.86], ["M9", 258.36, 323.36], ["M9", 258.36, 326.86], ["M9", 258.36, 330.36], ["M9", 258.36, 333.86], ["M9", 298.36, 323.36], ["M9", 298.36, 326.86], ["M9", 298.36, 330.36], ["M9", 298.36, 333.86], ["M9", 338.36, 323.36], ["M9", 338.36, 326.86], ["M9", 338.36, 330.36], ["M9", 338.36, 333.86], ["M9", 378.36, 323.36], ["M9", 378.36, 326.86], ["M9", 378.36, 330.36], ["M9", 378.36, 333.86], ["M9", 418.36, 323.36], ["M9", 418.36, 326.86], ["M9", 418.36, 330.36], ["M9", 418.36, 333.86], ["M9", 458.36, 323.36], ["M9", 458.36, 326.86], ["M9", 458.36, 330.36], ["M9", 458.36, 333.86], ["M9", 498.36, 323.36], ["M9", 498.36, 326.86], ["M9", 498.36, 330.36], ["M9", 498.36, 333.86], ["M9", 538.36, 323.36], ["M9", 538.36, 326.86], ["M9", 538.36, 330.36], ["M9", 538.36, 333.86], ["M9", 578.36, 323.36], ["M9", 578.36, 326.86], ["M9", 578.36, 330.36], ["M9", 578.36, 333.86], ["M9", 618.36, 323.36], ["M9", 618.36, 326.86], ["M9", 618.36, 330.36], ["M9", 618.36, 333.86], ["M9", 658.36, 323.36], ["M9", 658.36, 326.86], ["M9", 658.36, 330.36], ["M9", 658.36, 333.86],
]
# VDD: 128 pads, 640 points
sources.VDD = [
  ["M9", 38.36, 23.36], ["M9", 38.36, 26.86], ["M9", 38.36, 30.36], ["M9", 38.36, 33.86], ["M9", 38.36, 37.36], ["M9", 78.36, 23.36], ["M9", 78.36, 26.86], ["M9", 78.36, 30.36], ["M9", 78.36, 33.86], ["M9", 78.36, 37.36], ["M9", 118.36, 23.36], ["M9", 118.36, 26.86], ["M9", 118.36, 30.36], ["M9", 118.36, 33.86], ["M9", 118.36, 37.36], ["M9", 158.36, 23.36], ["M9", 158.36, 26.86], ["M9", 158.36, 30.36], ["M9", 158.36, 33.86], ["M9", 158.36, 37.36], ["M9", 198.36, 23.36], ["M9", 198.36, 26.86], ["M9", 198.36, 30.36], ["M9", 198.36, 33.86], ["M9", 198.36, 37.36], ["M9", 238.36, 23.36], ["M9", 238.36, 26.86], ["M9", 238.36, 30.36], ["M9", 238.36, 33.86], ["M9", 238.36, 37.36], ["M9", 278.36, 23.36], ["M9", 278.36, 26.86], ["M9", 278.36, 30.36], ["M9", 278.36, 33.86], ["M9", 278.36, 37.36], ["M9", 318.36, 23.36], ["M9", 318.36, 26.86], ["M9", 318.36, 30.36], ["M9", 318.36, 33.86], ["M9", 318.36, 37.36], ["M9", 358.36, 23.36], ["M9", 358.36, 26.86], ["M9", 358.36, 30.36], ["M9", 358.36, 33.86], ["M9", 358.36, 37.36], ["M9", 398.36, 23.36], ["M9", 398.36, 26.86], ["M9", 398.36, 30.36], ["M9", 398.36, 33.86], ["M9", 398.36, 37.36], ["M9", 438.36, 23.36], ["M9", 438.36, 26.86], ["M9", 438.36, 30.36], ["M9", 438.36, 33.86], ["M9", 438.36, 37.36], ["M9", 478.36, 23.36], ["M9", 478.36, 26.86], ["M9", 478.36, 30.36], ["M9", 478.36, 33.86], ["M9", 478.36, 37.36], ["M9", 518.36, 23.36], ["M9", 518.36, 26.86], ["M9", 518.36, 30.36], ["M9", 518.36, 33.86], ["M9", 518.36, 37.36], ["M9", 558.36, 23.36], ["M9", 558.36, 26.86], ["M9", 558.36, 30.36], ["M9", 558.36, 33.86], ["M9", 558.36, 37.36], ["M9", 598.36, 23.36], ["M9", 598.36, 26.86], ["M9", 598.36, 30.36], ["M9", 598.36, 33.86], ["M9", 598.36, 37.36], ["M9", 638.36, 23.36], ["M9", 638.36, 26.86], ["M9", 638.36, 30.36], ["M9", 638.36, 33.86], ["M9", 638.36, 37.36],
  ["M9", 38.36, 63.36], ["M9", 38.36, 66.86], ["M9", 38.36, 70.36], ["M9", 38.36, 73.86], ["M9", 38.36, 77.36], ["M9", 78.36, 63.36], ["M9", 78.36, 66.86], ["M9", 78.36, 70.36], ["M9", 78.36, 73.86], ["M9", 78.36, 77.36], ["M9", 118.36, 63.36], ["M9", 118.36, 66.86], ["M9", 118.36, 70.36], ["M9", 118.36, 73.86], ["M9", 118.36, 77.36], ["M9", 158.36, 63.36], ["M9", 158.36, 66.86], ["M9", 158.36, 70.36], ["M9", 158.36, 73.86], ["M9", 158.36, 77.36], ["M9", 198.36, 63.36], ["M9", 198.36, 66.86], ["M9", 198.36, 70.36], ["M9", 198.36, 73.86], ["M9", 198.36, 77.36], ["M9", 238.36, 63.36], ["M9", 238.36, 66.86], ["M9", 238.36, 70.36], ["M9", 238.36, 73.86], ["M9", 238.36, 77.36], ["M9", 278.36, 63.36], ["M9", 278.36, 66.86], ["M9", 278.36, 70.36], ["M9", 278.36, 73.86], ["M9", 278.36, 77.36], ["M9", 318.36, 63.36], ["M9", 318.36, 66.86], ["M9", 318.36, 70.36], ["M9", 318.36, 73.86], ["M9", 318.36, 77.36], ["M9", 358.36, 63.36], ["M9", 358.36, 66.86], ["M9", 358.36, 70.36], ["M9", 358.36, 73.86], ["M9", 358.36, 77.36], ["M9", 398.36, 63.36], ["M9", 398.36, 66.86], ["M9", 398.36, 70.36], ["M9", 398.36, 73.86], ["M9", 398.36, 77.36], ["M9", 438.36, 63.36], ["M9", 438.36, 66.86], ["M9", 438.36, 70.36], ["M9", 438.36, 73.86], ["M9", 438.36, 77.36], ["M9", 478.36, 63.36], ["M9", 478.36, 66.86], ["M9", 478.36, 70.36], ["M9", 478.36, 73.86], ["M9", 478.36, 77.36], ["M9", 518.36, 63.36], ["M9", 518.36, 66.86], ["M9", 518.36, 70.36], ["M9", 518.36, 73.86], ["M9", 518.36, 77.36], ["M9", 558.36, 63.36], ["M9", 558.36, 66.86], ["M9", 558.36, 70.36], ["M9", 558.36, 73.86], ["M9", 558.36, 77.36], ["M9", 598.36, 63.36], ["M9", 598.36, 66.86], ["M9", 598.36, 70.36], ["M9", 598.36, 73.86], ["M9", 598.36, 77.36], ["M9", 638.36, 63.36], ["M9", 638.36, 66.86], ["M9", 638.36, 70.36], ["M9", 638.36, 73.86], ["M9", 638.36, 77.36],
  ["M9", 38.36, 103.36], ["M9", 38.36, 106.86], ["M9", 38.36, 110.36], ["M9", 38.36, 113.86], ["M9", 38.36, 117.36], ["M9", 78.36, 103.36], ["M9", 78.36, 106.86], ["M9", 78.36, 110.36], ["M9", 78.36, 113.86], ["M9", 78.36, 117.36], ["M9", 118.36, 103.36], ["M9", 118.36, 106.86], ["M9", 118.36, 110.36], ["M9", 118.36, 113.86], ["M9", 118.36, 117.36], ["M9", 158.36, 103.36], ["M9", 158.36, 106.86], ["M9", 158.36, 110.36], ["M9", 158.36, 113.86], ["M9", 158.36, 117.36], ["M9", 198.36, 103.36], ["M9", 198.36, 106.86], ["M9", 198.36, 110.36], ["M9", 198.36, 113.86], ["M9", 198.36, 117.36], ["M9", 238.36, 103.36], ["M9", 238.36, 106.86], ["M9", 238.36, 110.36], ["M9", 238.36, 113.86], ["M9", 238.36, 117.36], ["M9", 278.36, 103.36], ["M9", 278.36, 106.86], ["M9", 278.36, 110.36], ["M9", 278.36, 113.86], ["M9", 278.36, 117.36], ["M9", 318.36, 103.36], ["M9", 318.36, 106.86], ["M9", 318.36, 110.36], ["M9", 318.36, 113.86], ["M9", 318.36, 117.36], ["M9", 358.36, 103.36], ["M9", 358.36, 106.86], ["M9", 358.36, 110.36], ["M9", 358.36, 113.86], ["M9", 358.36, 117.36], ["M9", 398.36, 103.36], ["M9", 398.36, 106.86], ["M9", 398.36, 110.36], ["M9", 398.36, 113.86], ["M9", 398.36, 117.36], ["M9", 438.36, 103.36], ["M9", 438.36, 106.86], ["M9", 438.36, 110.36], ["M9", 438.36, 113.86], ["M9", 438.36, 117.36], ["M9", 478.36, 103.36], ["M9", 478.36, 106.86], ["M9", 478.36, 110.36], ["M9", 478.36, 113.86], ["M9", 478.36, 117.36], ["M9", 518.36, 103.36], ["M9", 518.36, 106.86], ["M9", 518.36, 110.36], ["M9", 518.36, 113.86], ["M9", 518.36, 117.36], ["M9", 558.36, 103.36], ["M9", 558.36, 106.86], ["M9", 558.36, 110.36], ["M9", 558.36, 113.86], ["M9", 558.36, 117.36], ["M9", 598.36, 103.36], ["M9", 598.36, 106.86], ["M9", 598.36, 110.36], ["M9", 598.36, 113.86], ["M9", 598.36, 117.36], ["M9", 638.36, 103.36], ["M9", 638.36, 106.86], ["M9", 638.36, 110.36], ["M9", 638.36, 113.86], ["M9", 638.36, 117.36],
  ["M9", 38.36, 143.36], ["M9", 38.36, 146.86], ["M9", 38.36, 150.36], ["M9", 38.36, 153.86], ["M9", 38.36, 157.36], ["M9", 78.36, 143.36], ["M9", 78.36, 146.86], ["M9", 78.36, 150.36], ["M9", 78.36, 153.86], ["M9", 78.36, 157.36], ["M9", 118.36, 143.36], ["M9", 118.36, 146.86], ["M9", 118.36, 150.36], ["M9", 118.36, 153.86], ["M9", 118.36, 157.36], ["M9", 158.36, 143.36], ["M9", 158.36, 146.86], ["M9", 158.36, 150.36], ["M9", 158.36, 153.86], ["M9", 158.36, 157.36], ["M9", 198.36, 143.36], ["M9", 198.36, 146.86], ["M9", 198.36, 150.36], ["M9", 198.36, 153.86], ["M9", 198.36, 157.36], ["M9", 238.36, 143.36], ["M9", 238.36, 146.86], ["M9", 238.36, 150.36], ["M9", 238.36, 153.86], ["M9", 238.36, 157.36], ["M9", 278.36, 143.36], ["M9", 278.36, 146.86], ["M9", 278.36, 150.36], ["M9", 278.36, 153.86], ["M9", 278.36, 157.36], ["M9", 318.36, 143.36], ["M9", 318.36, 146.86], ["M9", 318.36, 150.36], ["M9", 318.36, 153.86], ["M9", 318.36, 157.36], ["M9", 358.36, 143.36], ["M9", 358.36, 146.86], ["M9", 358.36, 150.36], ["M9", 358.36, 153.86], ["M9", 358.36, 157.36], ["M9", 398.36, 143.36], ["M9", 398.36, 146.86], ["M9", 398.36, 150.36], ["M9", 398.36, 153.86], ["M9", 398.36, 157.36], ["M9", 438.36, 143.36], ["M9", 438.36, 146.86], ["M9", 438.36, 150.36], ["M9", 438.36, 153.86], ["M9", 438.36, 157.36], ["M9", 478.36, 143.36], ["M9", 478.36, 146.86], ["M9", 478.36, 150.36], ["M9", 478.36, 153.86], ["M9", 478.36, 157.36], ["M9", 518.36, 143.36], ["M9", 518.36, 146.86], ["M9", 518.36, 150.36], ["M9", 518.36, 153.86], ["M9", 518.36, 157.36], ["M9", 558.36, 143.36], ["M9", 558.36, 146.86], ["M9", 558.36, 150.36], ["M9", 558.36, 153.86], ["M9", 558.36, 157.36], ["M9", 598.36, 143.36], ["M9", 598.36, 146.86], ["M9", 598.36, 150.36], ["M9", 598.36, 153.86], ["M9", 598.36, 157.36], ["M9", 638.36, 143.36], ["M9", 638.36, 146.86], ["M9", 638.36, 150.36], ["M9", 638.36, 153.86], ["M9", 638.36, 157.36],
  ["M9", 38.36, 183.36], ["M9", 38.36, 186.86], ["M9", 38.36, 190.36], ["M9", 38.36, 193.86], ["M9", 38.36, 197.36], ["M9", 78.36, 183.36], ["M9", 78.36, 186.86], ["M9", 78.36, 190.36], ["M9", 78.36, 193.86], ["M9", 78.36, 197.36], ["M9", 118.36, 183.36], ["M9", 118.36, 186.86], ["M9", 118.36, 190.36], ["M9", 118.36, 193.86], ["M9", 118.36, 197.36], ["M9", 158.36, 183.36], ["M9", 158.36, 186.86], ["M9", 158.36, 190.36], ["M9", 158.36, 193.86], ["M9", 158.36, 197.36], ["M9", 198.36, 183.36], ["M9", 198.36, 186.86], ["M9", 198.36, 190.36], ["M9", 198.36, 193.86], ["M9", 198.36, 197.36], ["M9", 238.36, 183.36], ["M9", 238.36, 186.86], ["M9", 238.36, 190.36], ["M9", 238.36, 193.86], ["M9", 238.36, 197.36], ["M9", 278.36, 183.36], ["M9", 278.36, 186.86], ["M9", 278.36, 190.36], ["M9", 278.36, 193.86], ["M9", 278.36, 197.36], ["M9", 318.36, 183.36], ["M9", 318.36, 186.86], ["M9", 318.36, 190.36], ["M9", 318.36, 193.86], ["M9", 318.36, 197.36], ["M9", 358.36, 183.36], ["M9", 358.36, 186.86], ["M9", 358.36, 190.36], ["M9", 358.36, 193.86], ["M9", 358.36, 197.36], ["M9", 398.36, 183.36], ["M9", 398.36, 186.86], ["M9", 398.36, 190.36], ["M9", 398.36, 193.86], ["M9", 398.36, 197.36], ["M9", 438.36, 183.36], ["M9", 438.36, 186.86], ["M9", 438.36, 190.36], ["M9", 438.36, 193.86], ["M9", 438.36, 197.36], ["M9", 478.36, 183.36], ["M9", 478.36, 186.86], ["M9", 478.36, 190.36], ["M9", 478.36, 193.86], ["M9", 478.36, 197.36], ["M9", 518.36, 183.36], ["M9", 518.36, 186.86], ["M9", 518.36, 190.36], ["M9", 518.36, 193.86], ["M9", 518.36, 197.36], ["M9", 558.36, 183.36], ["M9", 558.36, 186.86], ["M9", 558.36, 190.36], ["M9", 558.36, 193.86], ["M9", 558.36, 197.36], ["M9", 598.36, 183.36], ["M9", 598.36, 186.86], ["M9", 598.36, 190.36], ["M9", 598.36, 193.86], ["M9", 598.36, 197.36], ["M9", 638.36, 183.36], ["M9", 638.36, 186.86], ["M9", 638.36, 190.36], ["M9", 638.36, 193.86], ["M9", 638.36, 197.36],
  ["M9", 38.36, 223.36], ["M9", 38.36, 226.86], ["M9", 38.36, 230.36], ["M9", 38.36, 233.86], ["M9", 38.36, 237.36], ["M9", 78.36, 223.36], ["M9", 78.36, 226.86], ["M9", 78.36, 230.36], ["M9", 78.36, 233.86], ["M9", 78.36, 237.36], ["M9", 118.36, 223.36], ["M9", 118.36, 226.86], ["M9", 118.36, 230.36], ["M9", 118.36, 233.86], ["M9", 118.36, 237.36], ["M9", 158.36, 223.36], ["M9", 158.36, 226.86], ["M9", 158.36, 230.36], ["M9", 158.36, 233.86], ["M9", 158.36, 237.36], ["M9", 198.36, 223.36], ["M9", 198.36, 226.86], ["M9", 198.36, 230.36], ["M9", 198.36, 233.86], ["M9", 198.36, 237.36], ["M9", 238.36, 223.36], ["M9", 238.36, 226.86], ["M9", 238.36, 230.36], ["M9", 238.36, 233.86], ["M9", 238.36, 237.36], ["M9", 278.36, 223.36], ["M9", 278.36, 226.86], ["M9", 278.36, 230.36], ["M9", 278.36, 233.86], ["M9", 278.36, 237.36], ["M9", 318.36, 223.36], ["M9", 318.36, 226.86], ["M9", 318.36, 230.36], ["M9", 318.36, 233.86], ["M9", 318.36, 237.36], ["M9", 358.36, 223.36], ["M9", 358.36, 226.86], ["M9", 358.36, 230.36], ["M9", 358.36, 233.86], ["M9", 358.36, 237.36], ["M9", 398.36, 223.36], ["M9", 398.36, 226.86], ["M9", 398.36, 230.36], ["M9", 398.36, 233.86], ["M9", 398.36, 237.36], ["M9", 438.36, 223.36], ["M9", 438.36, 226.86], ["M9", 438.36, 230.36], ["M9", 438.36, 233.86], ["M9", 438.36, 237.36], ["M9", 478.36, 223.36], ["M9", 478.36, 226.86], ["M9", 478.36, 230.36], ["M9", 478.36, 233.86], ["M9", 478.36, 237.36], ["M9", 518.36, 223.36], ["M9", 518.36, 226.86], ["M9", 518.36, 230.36], ["M9", 518.36, 233.86], ["M9", 518.36, 237.36], ["M9", 558.36, 223.36], ["M9", 558.36, 226.86], ["M9", 558.36, 230.36], ["M9", 558.36, 233.86], ["M9", 558.36, 237.36], ["M9", 598.36, 223.36], ["M9", 598.36, 226.86], ["M9", 598.36, 230.36], ["M9", 598.36, 233.86], ["M9", 598.36, 237.36], ["M9", 638.36, 223.36], ["M9", 638.36, 226.86], ["M9", 638.36, 230.36], ["M9", 638.36, 233.86], ["M9", 638.36, 237.36],
  ["M9", 38.36, 263.36], ["M9", 38.36, 266.86], ["M9", 38.36, 270.36], ["M9", 38.36, 273.86], ["M9", 38.36, 277.36], ["M9", 78.36, 263.36], ["M9", 78.36, 266.86], ["M9", 78.36, 270.36], ["M9", 78.36, 273.86], ["M9", 78.36, 277.36], ["M9", 118.36, 263.36], ["M9", 118.36, 266.86], ["M9", 118.36, 270.36], ["M9", 118.36, 273.86], ["M9", 118.36, 277.36], ["M9", 158.36, 263.36], ["M9", 158.36, 266.86], ["M9", 158.36, 270.36], ["M9", 158.36, 273.86], ["M9", 158.36, 277.36], ["M9", 198.36, 263.36], ["M9", 198.36, 266.86], ["M9", 198.36, 270.36], ["M9", 198.36, 273.86], ["M9", 198.36, 277.36], ["M9", 238.36, 263.36], ["M9", 238.36, 266.86], ["M9", 238.36, 270.36], ["M9", 238.36, 273.86], ["M9", 238.36, 277.36], ["M9", 278.36, 263.36], ["M9", 278.36, 266.86], ["M9", 278.36, 270.36], ["M9", 278.36, 273.86], ["M9", 278.36, 277.36], ["M9", 318.36, 263.36], ["M9", 318.36, 266.86], ["M9", 318.36, 270.36], ["M9", 318.36, 273.86], ["M9", 318.36, 277.36], ["M9", 358.36, 263.36], ["M9", 358.36, 266.86], ["M9", 358.36, 270.36], ["M9", 358.36, 273.86], ["M9", 358.36, 277.36], ["M9", 398.36, 263.36], ["M9", 398.36, 266.86], ["M9", 398.36, 270.36], ["M9", 398.36, 273.86], ["M9", 398.36, 277.36], ["M9", 438.36, 263.36], ["M9", 438.36, 266.86], ["M9", 438.36, 270.36], ["M9", 438.36, 273.86], ["M9", 438.36, 277.36], ["M9", 478.36, 263.36], ["M9", 478.36, 266.86], ["M9", 478.36, 270.36], ["M9", 478.36, 273.86], ["M9", 478.36, 277.36], ["M9", 518.36, 263.36], ["M9", 518.36, 266.86], ["M9", 518.36, 270.36], ["M9", 518.36, 273.86], ["M9", 518.36, 277.36], ["M9", 558.36, 263.36], ["M9", 558.36, 266.86], ["M9", 558.36, 270.36], ["M9", 558.36, 273.86], ["M9", 558.36, 277.36], ["M9", 598.36, 263.36], ["M9", 598.36, 266.86], ["M9", 598.36, 270.36], ["M9", 598.36, 273.86], ["M9", 598.36, 277.36], ["M9", 638.36, 263.36], ["M9", 638.36, 266.86], ["M9", 638.36, 270.36], ["M9", 638.36, 273.86], ["M9", 638.36, 277.36],
  ["M9", 38.36, 303.36], ["M9", 38.36, 306.86], ["M9", 38.36, 310.36], ["M9", 38.36, 313.86], ["M9", 38.36, 317.36], ["M9", 78.36, 303.36], ["M9", 78.36, 306.86], ["M9", 78.36, 310.36], ["M9", 78.36, 313.86], ["M9", 78.36, 317.36], ["M9", 118.36, 303.36], ["M9", 118.36, 306.86], ["M9", 118.36, 310.36], ["M9", 118.36, 313.86], ["M9", 118.36, 317.36], ["M9", 158.36, 303.36], ["M9", 158.36, 306.86], ["M9", 158.36, 310.36], ["M9", 158.36, 313.86], ["M9", 158.36, 317.36], ["M9", 198.36, 303.36], ["M9", 198.36, 306.86], ["M9", 198.36, 310.36], ["M9", 198.36, 313.86], ["M9", 198.36, 317.36], ["M9", 238.36, 303.36], ["M9", 238.36, 306.86], ["M9", 238.36, 310.36], ["M9", 238.36, 313.86], ["M9", 238.36, 317.36], ["M9", 278.36, 303.36], ["M9", 278.36, 306.86], ["M9", 278.36, 310.36], ["M9", 278.36, 313.86], ["M9", 278.36, 317.36], ["M9", 318.36, 303.36], ["M9", 318.36, 306.86], ["M9", 318.36, 310.36], ["M9", 318.36, 313.86], ["M9", 318.36, 317.36], ["M9", 358.36, 303.36], ["M9", 358.36, 306.86], ["M9", 358.36, 310.36], ["M9", 358.36, 313.86], ["M9", 358.36, 317.36], ["M9", 398.36, 303.36], ["M9", 398.36, 306.86], ["M9", 398.36, 310.36], ["M9", 398.36, 313.86], ["M9", 398.36, 317.36], ["M9", 438.36, 303.36], ["M9", 438.36, 306.86], ["M9", 438.36, 310.36], ["M9", 438.36, 313.86], ["M9", 438.36, 317.36], ["M9", 478.36, 303.36], ["M9", 478.36, 306.86], ["M9", 478.36, 310.36], ["M9", 478.36, 313.86], ["M9", 478.36, 317.36], ["M9", 518.36, 303.36], ["M9", 518.36, 306.86], ["M9", 518.36, 310.36], ["M9", 518.36, 313.86], ["M9", 518.36, 317.36], ["M9", 558.36, 303.36], ["M9", 558.36, 306.86], ["M9", 558.36, 310.36], ["M9", 558.36, 313.86], ["M9", 558.36, 317.36], ["M9", 598.36, 303.36], ["M9", 598.36, 306.86], ["M9", 598.36, 310.36], ["M9", 598.36, 313.86], ["M9", 598.36, 317.36], ["M9", 638.36, 303.36], ["M9", 638.36, 306.86], ["M9", 638.36, 310.36], ["M9", 638.36, 313.86], ["M9", 638.36, 317.36],
]
# End of the feed points
