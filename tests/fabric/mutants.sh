#!/bin/sh
# Run the fabric benches on broken copies of the RTL, each of which must fail
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/fabric_rtl/mutants
survived=0

# Copy the RTL, apply one edit and expect the benches to fail
mutant() {
  name=$1
  file=$2
  edit=$3
  bench=$4
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/rtl"
  sed -i "$edit" "$work/$name/rtl/$file"
  if cmp -s "$root/rtl/$file" "$work/$name/rtl/$file"; then
    echo "ERROR $name: the edit changed nothing"
    survived=1
    return
  fi
  if ONLY=$bench RTL="$work/$name/rtl" BUILD="$work/$name/build" "$root/tests/fabric/run.sh" > "$work/$name.log" 2>&1; then
    echo "SURVIVED $name"
    survived=1
  else
    echo "killed $name: $(grep -m1 '^FAIL' "$work/$name.log")"
  fi
}

mutant no_fabric_clear top/teq_desc_fifo.sv 's/assign read_rst_n  = rst_n \& fabric_rst_n;/assign read_rst_n  = rst_n;/' tb_fabric
mutant no_core_clear top/teq_desc_fifo.sv 's/assign write_rst_n = hresetn \& core_ready;/assign write_rst_n = hresetn;/' tb_fabric
mutant one_cycle_error top/teq_ahb_regs.sv 's/assign ahb_hresp     = reject || error_second;/assign ahb_hresp     = reject;/' tb_fabric
mutant any_size top/teq_ahb_regs.sv 's/default: size_ok = 1'"'"'b0;/default: size_ok = 1'"'"'b1;/' tb_fabric
mutant late_fabric_reset top/teq_ahb_regs.sv 's/  logic \[15:0\] done_count;/  logic [15:0] done_count;\n  logic hresetn_q;\n  always_ff @(posedge hclk) hresetn_q <= hresetn;/;s/phase_valid <= ahb_hready \&\& ahb_hsel \&\& ahb_transfer;/phase_valid <= ahb_hready \&\& ahb_hsel \&\& ahb_transfer \&\& hresetn_q;/' tb_fabric
mutant no_slot_rule top/teq_ingest.sv 's/tone_room\[p\] <= tone_ahead\[p\] < 7'"'"'d63;/tone_room[p] <= 1'"'"'b1;/' tb_ingest
mutant no_spacing top/teq_ingest.sv 's/\&\& tone_room\[tone_part\] \&\& !load_valid\[tone_part\];/\&\& tone_room[tone_part];/' tb_ingest
mutant tag_ignored top/teq_ingest.sv 's/assign gram_match = gram_tag == alloc_tag;/assign gram_match = 1'"'"'b1;/' tb_ingest
mutant drop_after_pass top/teq_ingest.sv 's/assign tone_drop  = tone_valid \&\& alloc_valid \&\& !tone_finished \&\& !tone_match;/assign tone_drop  = tone_valid \&\& alloc_valid \&\& !tone_match;/' tb_ingest
mutant no_drop_flag top/teq_ingest.sv 's/tone_tag_drop <= 1'"'"'b1;/tone_tag_drop <= 1'"'"'b0;/' tb_ingest
mutant late_ready_clear top/teq_ingest_buffer.sv 's/always_ff @(posedge clk or negedge port_rst_n) begin/always_ff @(posedge clk) begin/' tb_ingest
mutant tlast_ignored top/teq_ingest.sv 's/gram_tlast_error <= 1'"'"'b1;/gram_tlast_error <= 1'"'"'b0;/' tb_ingest
mutant early_loaded top/teq_ingest.sv 's/if (tone_ahead\[p\] < gram_ahead\[p\]) begin/if (tone_ahead[p] > gram_ahead[p]) begin/' tb_ingest

if [ "$survived" -ne 0 ]; then
  echo "fabric mutants: FAIL"
  exit 1
fi
echo "fabric mutants: PASS, every mutant killed"
