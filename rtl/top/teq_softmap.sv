// Soft mapper

module teq_softmap (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [7:0]   size,
  input  logic [15:0]  mods,
  input  logic [7:0]   base,
  output logic         busy,
  output logic         done,
  output logic [95:0]  v,
  output logic [95:0]  w,

  input  logic [127:0] s_llr_tdata,
  input  logic         s_llr_tvalid,
  output logic         s_llr_tready,
  input  logic         s_llr_tlast,
  output logic         llr_tlast_error,

  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [255:0] bank_wdata,
  input  logic         bank_gnt
);

  typedef enum logic [2:0] {
    STATE_DROP,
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

  logic         take;
  logic         ready_next;
  logic [9:0]   beats_left;
  logic [127:0] beat_data;
  logic         beat_full;
  logic         beat_final;
  logic [1:0]   beat_index;
  logic [1:0]   dim_index;
  logic         full_next;
  logic [1:0]   dim_next;
  logic [9:0]   left_next;

  logic [2:0]   select_layer;
  logic [63:0]  select_field;
  logic [31:0]  select_llr;

  logic         in_valid;
  logic [31:0]  in_llr;
  logic [1:0]   in_code;
  logic [2:0]   in_layer;
  logic         in_imag;
  logic         in_symbol_end;
  logic         in_final;

  logic         mean_valid;
  logic [2:0]   mean_layer;
  logic         mean_imag;
  logic         mean_symbol_end;
  logic [15:0]  mean_value;
  logic         variance_valid;
  logic         variance_final;
  logic [20:0]  variance_value;

  logic [7:0]   write_index;
  logic [28:0]  total [8];
  logic         ring_step;
  logic [15:0]  tail_low;
  logic         ring_fix;
  logic         ring_carry;
  logic [5:0]   ring_upper;
  logic         finish_take;
  logic         finish_start;

  assign take = s_llr_tvalid && s_llr_tready;
  assign busy = state != STATE_IDLE;

  // Step the beat buffer one dimension a cycle
  assign full_next = beat_full ? (dim_index != 2'd3 || take) : take;
  assign dim_next = beat_full ? dim_index + 2'd1 : dim_index;
  assign left_next = beats_left - 10'(take);

  // Sequence the job
  always_comb begin
    state_next = state;
    ready_next = 1'b0;
    case (state)
      STATE_DROP: begin
        if (take && s_llr_tlast) begin
          state_next = STATE_IDLE;
        end else begin
          ready_next = 1'b1;
        end
      end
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
          ready_next = !full_next || dim_next == 2'd3;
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
      state <= STATE_DROP;
      s_llr_tready <= 1'b0;
      llr_tlast_error <= 1'b0;
    end else begin
      state <= state_next;
      s_llr_tready <= ready_next;
      if (state == STATE_RUN && take && s_llr_tlast != (beats_left == 10'd1)) begin
        llr_tlast_error <= 1'b1;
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
    end
  end

  // Take beats until the count ends the job, whatever TLAST says
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_full <= 1'b0;
      dim_index <= 2'd0;
      beat_index <= 2'd0;
      beats_left <= 10'd0;
    end else if (state == STATE_IDLE) begin
      beat_full <= 1'b0;
      dim_index <= 2'd0;
      beat_index <= 2'd0;
      beats_left <= {size, 2'd0};
    end else if (state == STATE_RUN || state == STATE_DRAIN) begin
      beat_full <= full_next;
      dim_index <= dim_next;
      beats_left <= left_next;
      if (beat_full && dim_index == 2'd3) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // Capture while ready, since a beat is only marked full when it transfers
  always_ff @(posedge clk) begin
    if (s_llr_tready && state != STATE_DROP) begin
      beat_data <= s_llr_tdata;
      beat_final <= beats_left == 10'd1;
    end
  end

  // Pick the slots of one dimension
  assign select_layer = {beat_index, dim_index[1]};
  assign select_field = dim_index[1] ? beat_data[127:64] : beat_data[63:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      select_llr[8*j +: 8] = select_field[16*j + 8*dim_index[0] +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_full;
    end
  end

  always_ff @(posedge clk) begin
    in_llr <= select_llr;
    in_code <= mods_q[2*select_layer +: 2];
    in_layer <= select_layer;
    in_imag <= dim_index[0];
    in_symbol_end <= beat_index == 2'd3 && dim_index == 2'd3;
    in_final <= beat_final && beat_index == 2'd3 && dim_index == 2'd3;
  end

  teq_softmap_datapath u_datapath (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_llr          (in_llr),
    .in_code         (in_code),
    .in_layer        (in_layer),
    .in_imag         (in_imag),
    .in_symbol_end   (in_symbol_end),
    .in_final        (in_final),
    .mean_valid      (mean_valid),
    .mean_layer      (mean_layer),
    .mean_imag       (mean_imag),
    .mean_symbol_end (mean_symbol_end),
    .mean_value      (mean_value),
    .variance_valid  (variance_valid),
    .variance_final  (variance_final),
    .variance_value  (variance_value)
  );

  // Collect the means of one symbol and write them as one word. Each half-word is written under
  // its own decoded enable: a part-select at a variable offset reads as a shift by a negative amount
  // once Yosys has read it, and Verilator zeroes that in the sign-off run.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (mean_valid && {mean_layer, mean_imag} == 4'(i)) begin
        bank_wdata[16*i +: 16] <= mean_value;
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
      if (mean_valid && mean_symbol_end) begin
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

  // Sum the symbol variances in a ring of layers, which works because they arrive in layer order.
  // The finish step takes the layers from the head in the same order, while the variance reads zero.
  // The sum is split at bit 15 and the upper half is added in the next cycle. That is safe because
  // the ring moves at most every second cycle.
  assign ring_step = variance_valid || finish_take;
  assign tail_low = 16'(total[0][14:0]) + 16'(variance_value[14:0]);

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      for (int k = 0; k < 8; k++) begin
        total[k] <= 29'd0;
      end
      ring_fix <= 1'b0;
    end else begin
      ring_fix <= ring_step;
      if (ring_step) begin
        for (int k = 0; k < 7; k++) begin
          total[k] <= total[k+1];
        end
        total[7] <= {total[0][28:15], tail_low[14:0]};
        ring_carry <= tail_low[15];
        ring_upper <= variance_value[20:15];
      end else if (ring_fix) begin
        total[7][28:15] <= total[7][28:15] + 14'(ring_upper) + 14'(ring_carry);
      end
    end
  end

  assign finish_start = variance_valid && variance_final;

  teq_softmap_finish u_finish (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (finish_start),
    .size     (size_q),
    .mods     (mods_q),
    .head     (total[0]),
    .take     (finish_take),
    .v        (v),
    .w        (w),
    .complete (done)
  );

  // Check the grant that the word buffer relies on
  always_ff @(posedge clk) begin
    if (rst_n && bank_ce) begin
      bank_granted_at_once: assert (bank_gnt);
    end
  end

endmodule
