#!/bin/sh
# Run the fabric benches on broken copies of the RTL, each of which must fail
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$root/build/fabric_rtl}/mutants
survived=0

# Copy the RTL, apply each edit, which must change the file, and expect the bench to fail
mutant() {
  name=$1
  file=$2
  bench=$3
  shift 3
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -RL "$root/rtl" "$work/$name/rtl"
  for edit in "$@"; do
    cp "$work/$name/rtl/$file" "$work/$name/unedited.sv"
    sed -i "$edit" "$work/$name/rtl/$file"
    if cmp -s "$work/$name/unedited.sv" "$work/$name/rtl/$file"; then
      echo "ERROR $name: the edit $edit changed nothing"
      survived=1
      return
    fi
  done
  if ONLY=$bench RTL="$work/$name/rtl" BUILD="$work/$name/build" "$root/tests/fabric/run.sh" > "$work/$name.log" 2>&1; then
    echo "SURVIVED $name"
    survived=1
  else
    echo "killed $name: $(grep -m1 '^FAIL' "$work/$name.log")"
  fi
}

mutant no_fabric_clear top/teq_desc_fifo.sv tb_fabric \
  's/assign read_rst_n  = rst_n \& fabric_rst_n \& core_ready_clk;/assign read_rst_n  = rst_n \& core_ready_clk;/'
mutant no_core_clear top/teq_desc_fifo.sv tb_fabric \
  's/assign write_rst_n = hresetn \& core_ready_q;/assign write_rst_n = hresetn;/'
mutant read_before_write_clear top/teq_desc_fifo.sv tb_fabric \
  's/assign read_rst_n  = rst_n \& fabric_rst_n \& core_ready_clk;/assign read_rst_n  = rst_n \& fabric_rst_n;/'
mutant late_core_ready top/teq_desc_fifo.sv tb_fabric \
  's/^  logic        core_ready_q;/  logic        core_ready_q;\n  logic        core_ready_late;/' \
  's/^    core_ready_q <= core_ready_async;/    core_ready_late <= core_ready_async;\n    core_ready_q <= core_ready_late;/'
mutant unsampled_core_ready top/teq_desc_fifo.sv tb_fabric \
  's/assign core_ready = core_ready_q;/assign core_ready = core_ready_async;/'
mutant one_cycle_error top/teq_ahb_regs.sv tb_fabric \
  's/assign ahb_hresp     = reject || error_second;/assign ahb_hresp     = reject;/'
mutant any_size top/teq_ahb_regs.sv tb_fabric \
  's/default: size_ok = 1'"'"'b0;/default: size_ok = 1'"'"'b1;/'
mutant full_in_core_reset top/teq_ahb_regs.sv tb_fabric \
  's/queue_full \&\& core_ready};/queue_full};/'
mutant done_read_in_core_reset top/teq_ahb_regs.sv tb_fabric \
  's/AddrDone:   ahb_hrdata = {16'"'"'d0, core_ready ? done_count : 16'"'"'d0};/AddrDone:   ahb_hrdata = {16'"'"'d0, done_count};/'
mutant flags_read_in_core_reset top/teq_ahb_regs.sv tb_fabric \
  's/core_ready ? stream_sync : 6'"'"'d0/stream_sync/'
mutant level_read_in_core_reset top/teq_ahb_regs.sv tb_fabric \
  's/core_ready ? queue_count : 3'"'"'d0/queue_count/'
mutant full_read_in_core_reset top/teq_ahb_regs.sv tb_fabric \
  's/core_ready \&\& queue_full, core_ready ?/queue_full, core_ready ?/'
mutant late_fabric_reset top/teq_ahb_regs.sv tb_fabric \
  's/  logic \[15:0\] done_count;/  logic [15:0] done_count;\n  logic hresetn_q;\n  always_ff @(posedge hclk) hresetn_q <= hresetn;/' \
  's/phase_valid <= ahb_hready \&\& ahb_hsel \&\& ahb_transfer;/phase_valid <= ahb_hready \&\& ahb_hsel \&\& ahb_transfer \&\& hresetn_q;/'
mutant no_slot_rule top/teq_ingest.sv tb_ingest \
  's/tone_room\[p\] <= tone_ahead\[p\] < 7'"'"'d63;/tone_room[p] <= 1'"'"'b1;/'
mutant no_spacing top/teq_ingest.sv tb_ingest \
  's/\&\& tone_room\[tone_part\] \&\& !load_valid\[tone_part\];/\&\& tone_room[tone_part];/'
mutant tag_ignored top/teq_ingest.sv tb_ingest \
  's/assign gram_match = gram_tag == alloc_tag;/assign gram_match = 1'"'"'b1;/'
mutant drop_after_pass top/teq_ingest.sv tb_ingest \
  's/assign tone_drop  = tone_valid \&\& alloc_valid \&\& !tone_finished \&\& !tone_match;/assign tone_drop  = tone_valid \&\& alloc_valid \&\& !tone_match;/'
mutant no_drop_flag top/teq_ingest.sv tb_ingest \
  's/tone_tag_drop <= 1'"'"'b1;/tone_tag_drop <= 1'"'"'b0;/'
mutant late_ready_clear top/teq_ingest_buffer.sv tb_ingest \
  's/always_ff @(posedge clk or negedge port_rst_n) begin/always_ff @(posedge clk) begin/'
mutant tlast_ignored top/teq_ingest.sv tb_ingest \
  's/gram_tlast_error <= 1'"'"'b1;/gram_tlast_error <= 1'"'"'b0;/'
mutant early_loaded top/teq_ingest.sv tb_ingest \
  's/if (tone_ahead\[p\] < gram_ahead\[p\]) begin/if (tone_ahead[p] > gram_ahead[p]) begin/'

if [ "$survived" -ne 0 ]; then
  echo "fabric mutants: FAIL"
  exit 1
fi
echo "fabric mutants: PASS, every mutant killed"
