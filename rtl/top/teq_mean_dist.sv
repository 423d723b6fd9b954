// Mean distributor

module teq_mean_dist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [7:0]   size,
  input  logic [7:0]   base,
  input  logic [1:0]   bank,
  input  logic         prior,
  input  logic [15:0]  noise_var,
  input  logic [95:0]  v,
  input  logic [95:0]  w,
  output logic         busy,
  output logic         done,

  input  logic [27:0]  loaded_count,
  input  logic [27:0]  done_count,

  output logic         bank_ce,
  output logic [1:0]   bank_sel,
  output logic [7:0]   bank_addr,
  input  logic         bank_gnt,
  input  logic [255:0] bank_rdata,

  output logic [3:0]   mean_valid,
  output logic         mean_kind,
  output logic         mean_set,
  output logic [5:0]   mean_slot,
  output logic [223:0] mean_data
);

  logic         active;
  logic [7:0]   job_size;
  logic [7:0]   job_base;
  logic         job_prior;
  logic         job_set;
  logic         next_set;
  logic [207:0] job_params;
  logic [7:0]   tone;
  logic [3:0]   params_sent;

  logic [6:0]   sent_count [4];
  logic [6:0]   set_start [4];
  logic [6:0]   loaded [4];

  logic         request_valid;
  logic         request_read;
  logic         request_kind;
  logic [1:0]   request_partition;
  logic [5:0]   request_slot;
  logic         request_last;

  logic         stage_valid;
  logic         stage_read;
  logic         stage_kind;
  logic [1:0]   stage_partition;
  logic [5:0]   stage_slot;
  logic         stage_last;

  logic [1:0]   partition;
  logic [6:0]   in_flight;
  logic [6:0]   since_set_start;
  logic         set_free;
  logic         tone_ready;
  logic         request_moves;
  logic         issue_params;
  logic         issue_tone;
  logic [95:0]  unit_weights;
  logic [223:0] tone_means;
  logic         job_clk;
  logic         beat_clk;

  // Round half up, then saturate to 12 bits
  function automatic logic [11:0] quantize(input logic [12:0] upper);
    logic [12:0] rounded;
    rounded = {upper[12], upper[12:1]} + {12'd0, upper[0]};
    if (rounded[12] != rounded[11]) begin
      quantize = rounded[12] ? 12'h800 : 12'h7ff;
    end else begin
      quantize = rounded[11:0];
    end
  endfunction

  // Check the next tone against the counters
  assign partition = tone[1:0];
  assign in_flight = sent_count[partition] - done_count[7*partition +: 7];
  assign since_set_start = sent_count[partition] - set_start[partition];

  // Reuse a parameter set once every tone sent before the previous job's first tone has its result.
  // Those are the tones of the job before, the last ones to name the set.
  assign set_free = in_flight <= since_set_start;

  assign tone_ready = (in_flight < 7'd8) && (loaded[partition] != sent_count[partition]);

  // Issue one beat into the request stage
  assign request_moves = request_valid && (!request_read || bank_gnt);
  assign issue_params = active && (!request_valid || request_moves) && !params_sent[partition] && set_free;
  assign issue_tone = active && (!request_valid || request_moves) && params_sent[partition] && tone_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_set <= 1'b0;
      params_sent <= '0;
      request_valid <= 1'b0;
      for (int p = 0; p < 4; p++) begin
        sent_count[p] <= '0;
        set_start[p] <= '0;
      end
    end else begin
      if (start && !busy) begin
        active <= 1'b1;
        job_set <= next_set;
        next_set <= !next_set;
        params_sent <= '0;
        tone <= '0;
      end

      if (issue_params) begin
        params_sent[partition] <= 1'b1;
        set_start[partition] <= sent_count[partition];
      end

      if (issue_tone) begin
        sent_count[partition] <= sent_count[partition] + 7'd1;
        tone <= tone + 8'd1;
        if (tone == job_size - 8'd1) begin
          active <= 1'b0;
        end
      end

      if (issue_params || issue_tone) begin
        request_valid <= 1'b1;
      end else if (request_moves) begin
        request_valid <= 1'b0;
      end
    end
  end

  // Latch the job fields
  assign unit_weights = {8{12'd1024}};

  teq_icg u_job_gate (
    .clk         (clk),
    .enable      (start && !busy),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_size <= size;
    job_base <= base;
    bank_sel <= bank;
    job_prior <= prior;
    job_params[95:0] <= prior ? w : unit_weights;
    job_params[191:96] <= prior ? v : unit_weights;
    job_params[207:192] <= noise_var;
  end

  // Hold the request until the bank grants it
  always_ff @(posedge clk) begin
    if (issue_params || issue_tone) begin
      request_read <= issue_tone && job_prior;
      request_kind <= issue_params;
      request_partition <= partition;
      request_slot <= issue_tone ? sent_count[partition][5:0] : 6'd0;
      request_last <= issue_tone && (tone == job_size - 8'd1);
      bank_addr <= job_base + tone;
    end
  end

  assign bank_ce = request_valid && request_read;

  // Quantize the spread means
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tone_means[24*k +: 12] = quantize(bank_rdata[32*k+3 +: 13]);
      tone_means[24*k+12 +: 12] = quantize(bank_rdata[32*k+19 +: 13]);
    end
    tone_means[223:192] = '0;
  end

  // Carry the beat through the read cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= request_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (request_moves) begin
      stage_read <= request_read;
      stage_kind <= request_kind;
      stage_partition <= request_partition;
      stage_slot <= request_slot;
      stage_last <= request_last;
    end
  end

  // Register the four mean ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mean_valid <= '0;
      done <= 1'b0;
    end else begin
      mean_valid <= stage_valid ? (4'b0001 << stage_partition) : 4'b0000;
      done <= stage_valid && stage_last;
    end
  end

  teq_icg u_beat_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    mean_kind <= stage_kind;
    mean_set <= job_set;
    mean_slot <= stage_slot;
    if (stage_read) begin
      mean_data <= tone_means;
    end else if (stage_kind) begin
      mean_data <= {16'd0, job_params};
    end else begin
      mean_data <= '0;
    end
  end

  // Take the loaded counts one cycle late, so that a mean beat trails its last load word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        loaded[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        loaded[p] <= loaded_count[7*p +: 7];
      end
    end
  end

  assign busy = active || request_valid || stage_valid;

endmodule
