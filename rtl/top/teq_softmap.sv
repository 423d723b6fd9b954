// Soft mapper

module teq_softmap (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [7:0]   size,
  input  logic [15:0]  mods,
  input  logic [7:0]   base,
  input  logic [7:0]   tag,
  output logic         busy,
  output logic         done,
  output logic [95:0]  v,
  output logic [95:0]  w,

  input  logic [127:0] s_llr_tdata,
  input  logic [7:0]   s_llr_tuser,
  input  logic         s_llr_tvalid,
  output logic         s_llr_tready,
  input  logic         s_llr_tlast,
  output logic         llr_tlast_error,
  output logic         llr_tag_drop,

  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [255:0] bank_wdata,
  input  logic         bank_gnt
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_RUN,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  state_t       state;
  state_t       state_next;
  logic [7:0]   size_q;
  logic [15:0]  mods_q;
  logic [7:0]   base_q;
  logic [7:0]   tag_q;
  logic         tag_match;

  logic         take;
  logic         ready_next;
  logic [9:0]   beats_left;
  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_final;
  logic [1:0]   beat_index;
  logic [1:0]   data_index;
  logic [9:0]   left_next;

  logic         mean_valid;
  logic [1:0]   mean_index;
  logic [63:0]  mean_value;
  logic         variance_valid;
  logic         variance_final;
  logic [41:0]  variance_value;

  logic [7:0]   write_index;
  logic         finish_start;

  // Take beats under the job's tag and drop the others
  assign tag_match = s_llr_tuser == tag_q;
  assign take = s_llr_tvalid && s_llr_tready && tag_match;
  assign busy = state != STATE_IDLE;

  // Count the beats left
  assign left_next = beats_left - 10'(take);

  // Sequence the job
  always_comb begin
    state_next = state;
    ready_next = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (start) begin
          state_next = STATE_RUN;
          ready_next = 1'b1;
        end
      end
      STATE_RUN: begin
        if (left_next == 10'd0) begin
          state_next = STATE_DRAIN;
        end else begin
          ready_next = 1'b1;
        end
      end
      STATE_DRAIN: begin
        if (finish_start) begin
          state_next = STATE_FINISH;
        end
      end
      default: begin
        if (done) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      s_llr_tready <= 1'b0;
      llr_tlast_error <= 1'b0;
      llr_tag_drop <= 1'b0;
    end else begin
      state <= state_next;
      s_llr_tready <= ready_next;
      if (state == STATE_RUN && take && s_llr_tlast != (beats_left == 10'd1)) begin
        llr_tlast_error <= 1'b1;
      end
      if (s_llr_tvalid && s_llr_tready && !tag_match) begin
        llr_tag_drop <= 1'b1;
      end
    end
  end

  // Latch the job, with the base reset so that the bank address is known from reset on
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_q <= 8'd0;
    end else if (state == STATE_IDLE && start) begin
      base_q <= base;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start) begin
      size_q <= size;
      mods_q <= mods;
      tag_q <= tag;
    end
  end

  // Take beats until the count ends the job, whatever TLAST says
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index <= 2'd0;
      beats_left <= 10'd0;
    end else if (state == STATE_IDLE) begin
      beat_index <= 2'd0;
      beats_left <= {size, 2'd0};
    end else if (state == STATE_RUN) begin
      beats_left <= left_next;
      beat_index <= beat_index + 2'(take);
    end
  end

  // Capture while ready and mark the beat valid when it transfers
  always_ff @(posedge clk) begin
    if (s_llr_tready) begin
      beat_data <= s_llr_tdata;
      beat_final <= beats_left == 10'd1;
      data_index <= beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= take;
    end
  end

  // Map the two layers of a beat each cycle
  teq_softmap_datapath u_datapath (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (beat_valid),
    .in_beat        (beat_data),
    .in_codes       (mods_q[4*data_index +: 4]),
    .in_index       (data_index),
    .in_final       (beat_final),
    .mean_valid     (mean_valid),
    .mean_index     (mean_index),
    .mean_value     (mean_value),
    .variance_valid (variance_valid),
    .variance_final (variance_final),
    .variance_value (variance_value)
  );

  // Collect the means of one symbol and write them as one word. Each quarter is written under its
  // own decoded enable: a part-select at a variable offset reads as a shift by a negative amount
  // once Yosys has read it, and Verilator zeroes that in the sign-off run.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (mean_valid && mean_index == 2'(i)) begin
        bank_wdata[64*i +: 64] <= mean_value;
      end
    end
  end

  // Request the write of a full word. The mapper's bank is granted at once, so the next symbol never
  // overwrites a word that still waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 1'b0;
      write_index <= 8'd0;
    end else begin
      if (mean_valid && mean_index == 2'd3) begin
        bank_ce <= 1'b1;
      end else if (bank_gnt) begin
        bank_ce <= 1'b0;
      end
      if (state == STATE_IDLE) begin
        write_index <= 8'd0;
      end else if (bank_ce && bank_gnt) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  assign bank_we = bank_ce;
  assign bank_addr = base_q + write_index;

  // Sum the variances and finish v and w
  assign finish_start = variance_valid && variance_final;

  teq_softmap_finish u_finish (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (state == STATE_IDLE),
    .add             (variance_valid),
    .last            (variance_final),
    .symbol_variance (variance_value),
    .size            (size_q),
    .mods            (mods_q),
    .v               (v),
    .w               (w),
    .complete        (done)
  );

  // Check the grant that the word buffer relies on
  always_ff @(posedge clk) begin
    if (rst_n && bank_ce) begin
      bank_granted_at_once: assert (bank_gnt);
    end
  end

endmodule
