// Equalizer partition

module teq_partition #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_valid,
  input  logic         load_kind,
  input  logic [5:0]   load_slot,
  input  logic [1:0]   load_word,
  input  logic [255:0] load_data,

  input  logic         mean_valid,
  input  logic         mean_kind,
  input  logic         mean_set,
  input  logic [5:0]   mean_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [223:0] mean_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         eq_valid,
  output logic [5:0]   eq_slot,
  output logic [383:0] eq_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Register the load port, one word held until its memory is free
  logic         load_pending;
  logic         load_kind_q;
  logic [7:0]   load_address_q;
  logic [255:0] load_data_q;
  logic         gram_write;
  logic         stage_write;
  logic         gram_read;
  logic [7:0]   gram_address;
  logic         stage_read;
  logic [5:0]   stage_address;

  // A beat sampled while rst_n is low is ignored. A word taken before the reset still finishes its write
  // in reset, where the lanes no longer read, so that the memories keep it: the pending bit falls only
  // once the write has taken the word.
  logic         load_take;
  logic         load_blocked;

  assign load_take = load_valid & rst_n;
  assign load_blocked = (load_kind_q & stage_read) | (~load_kind_q & gram_read);

  always_ff @(posedge clk) begin
    load_pending <= load_take | (load_pending & load_blocked);
    if (load_take) begin
      load_kind_q <= load_kind;
      load_address_q <= {load_slot, load_word};
      load_data_q <= load_data;
    end
  end

  // Write only in cycles without a read. Reads come on even cycles only, so a held word waits at
  // most one cycle and the next load never finds it still there.
  assign gram_write = load_pending & ~load_kind_q & ~gram_read;
  assign stage_write = load_pending & load_kind_q & ~stage_read;

  // Register the mean port, whose top sixteen bits are always zero
  logic         mean_valid_q;
  logic         mean_kind_q;
  logic         mean_set_q;
  logic [5:0]   mean_slot_q;
  logic [207:0] mean_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_valid_q <= 1'b0;
    end else begin
      mean_valid_q <= mean_valid;
    end
    if (mean_valid) begin
      mean_kind_q <= mean_kind;
      mean_set_q <= mean_set;
      mean_slot_q <= mean_slot;
      mean_data_q <= mean_data[207:0];
    end
  end

  // Memories
  logic [255:0] gram_data;
  logic [255:0] stage_data;

  teq_gram_store u_gram_store (
    .clk           (clk),
    .read          (gram_read),
    .read_address  (gram_address),
    .write         (gram_write),
    .write_address (load_address_q),
    .write_data    (load_data_q),
    .read_data     (gram_data)
  );

  teq_tone_stage u_tone_stage (
    .clk           (clk),
    .read          (stage_read),
    .read_address  (stage_address),
    .write         (stage_write),
    .write_address (load_address_q[7:2]),
    .write_data    (load_data_q),
    .read_data     (stage_data)
  );

  // Parameter sets
  logic         param_set;
  logic [5:0]   param_index;
  logic [11:0]  param_value;
  logic [1:0]   param_ready;
  logic [31:0]  s2;
  logic [175:0] v;
  logic [175:0] om;

  teq_param_store u_param_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .beat_valid (mean_valid_q & mean_kind_q),
    .beat_set   (mean_set_q),
    .beat_data  (mean_data_q),
    .read_set   (param_set),
    .read_index (param_index),
    .read_value (param_value),
    .ready      (param_ready),
    .s2         (s2),
    .v          (v),
    .om         (om)
  );

  // Tones waiting for a lane
  logic        head_valid;
  logic [5:0]  head_slot;
  logic        head_set;
  logic [2:0]  head_entry;
  logic        pop;
  logic [2:0]  x_entry;
  logic [2:0]  x_layer;
  logic [23:0] x_value;

  teq_mean_queue u_mean_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (mean_valid_q & ~mean_kind_q),
    .push_slot  (mean_slot_q),
    .push_set   (mean_set_q),
    .push_x     (mean_data_q[191:0]),
    .head_valid (head_valid),
    .head_slot  (head_slot),
    .head_set   (head_set),
    .head_entry (head_entry),
    .pop        (pop),
    .read_entry (x_entry),
    .read_layer (x_layer),
    .read_x     (x_value)
  );

  // Sequencer
  logic [LANES*53-1:0] lane_control;
  logic [LANES-1:0]    lane_set;
  logic                recip_valid;
  logic                recip_bias;
  logic [2:0]          recip_index;
  logic [$clog2(LANES)-1:0] recip_lane;
  logic                recip_set;
  logic                out_valid;
  logic [$clog2(LANES)-1:0] out_lane;
  logic [2:0]          out_index;
  logic                send_valid;
  logic [5:0]          send_slot;

  teq_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_ready    (param_ready[head_set]),
    .head_slot     (head_slot),
    .head_set      (head_set),
    .head_entry    (head_entry),
    .pop           (pop),
    .lane_control  (lane_control),
    .lane_set      (lane_set),
    .gram_read     (gram_read),
    .gram_address  (gram_address),
    .stage_read    (stage_read),
    .stage_address (stage_address),
    .x_entry       (x_entry),
    .x_layer       (x_layer),
    .param_set     (param_set),
    .param_index   (param_index),
    .recip_valid   (recip_valid),
    .recip_bias    (recip_bias),
    .recip_index   (recip_index),
    .recip_lane    (recip_lane),
    .recip_set     (recip_set),
    .out_valid     (out_valid),
    .out_lane      (out_lane),
    .out_index     (out_index),
    .send_valid    (send_valid),
    .send_slot     (send_slot)
  );

  // Reciprocal unit
  logic [31:0] wb_value [LANES];
  logic        pivot_valid;
  logic        bias_valid;
  logic [2:0]  result_lane;
  logic [2:0]  result_index;
  logic [10:0] result_rm;
  logic [3:0]  result_n;
  logic        rho_valid;
  logic        d_valid;
  logic [2:0]  late_lane;
  logic [2:0]  late_index;
  logic [15:0] late_value;

  teq_recip u_recip (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (recip_valid),
    .request_bias  (recip_bias),
    .request_index (recip_index),
    .request_lane  (3'(recip_lane)),
    .request_set   (recip_set),
    .request_value (wb_value[recip_lane][17:0]),
    .s2            (s2),
    .v             (v),
    .om            (om),
    .pivot_valid   (pivot_valid),
    .bias_valid    (bias_valid),
    .result_lane   (result_lane),
    .result_index  (result_index),
    .result_rm     (result_rm),
    .result_n      (result_n),
    .rho_valid     (rho_valid),
    .d_valid       (d_valid),
    .late_lane     (late_lane),
    .late_index    (late_index),
    .late_value    (late_value)
  );

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    teq_lane u_lane (
      .clk         (clk),
      .scan_en     (scan_en),
      .control     (lane_control[53 * l +: 53]),
      .gram_data   (gram_data),
      .stage_data  (stage_data),
      .x_value     (x_value),
      .param_value (param_value),
      .s2          (s2[16 * lane_set[l] +: 16]),
      .recip_rm    (result_rm),
      .pivot_write (pivot_valid && result_lane == 3'(l)),
      .pivot_index (result_index),
      .pivot_n     (result_n),
      .rho_write   (rho_valid && late_lane == 3'(l)),
      .rho_index   (late_index),
      .rho_value   (late_value),
      .bias_write  (bias_valid && result_lane == 3'(l)),
      .bias_index  (result_index),
      .bias_n      (result_n[2:0]),
      .wb_value    (wb_value[l])
    );
  end

  // Assemble the result in the output register and send it. Each word is written under its own
  // decoded enable: a part-select at a variable offset reads as a shift by a negative amount once
  // Yosys has read it, and Verilator zeroes that in the sign-off run.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (out_valid && out_index == 3'(i)) begin
        eq_data[32 * i +: 32] <= wb_value[out_lane];
      end
      if (d_valid && late_index == 3'(i)) begin
        eq_data[256 + 16 * i +: 16] <= late_value;
      end
    end
    if (send_valid) begin
      eq_slot <= send_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eq_valid <= 1'b0;
    end else begin
      eq_valid <= send_valid;
    end
  end

endmodule
