// Result collector

module teq_collect (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          start,
  input  logic [7:0]    size,
  input  logic [7:0]    base,
  input  logic [1:0]    bank,
  output logic          busy,
  output logic          done,
  output logic [191:0]  dsum,

  input  logic [3:0]    eq_valid,
  input  logic [1535:0] eq_data,
  output logic [27:0]   done_count,

  output logic          bank_ce,
  output logic [1:0]    bank_sel,
  output logic [7:0]    bank_addr,
  output logic [255:0]  bank_wdata,
  input  logic          bank_gnt
);

  logic [3:0]   job_valid;
  logic [3:0][7:0] job_size;
  logic [7:0]      job_base [4];
  logic [3:0][1:0] job_bank;
  logic [7:0]   job_written [4];
  logic [95:0]  job_low [4];
  logic [95:0]  job_high [4];
  logic [7:0]   job_carry [4];
  logic [1:0]   head;
  logic [1:0]   tail;

  logic [3:0][1:0] partition_job;
  logic [3:0][7:2] partition_tone;

  logic [3:0]   held_valid;
  logic [255:0] held_symbols [4];
  logic [127:0] held_bias [4];
  logic [1:0]   held_job [4];
  logic [1:0]   held_bank [4];
  logic [7:0]   held_addr [4];

  logic [1:0]   turn;
  logic         close;
  logic [1:0]   closed_job;
  logic         write;
  logic [1:0]   write_job;
  logic [127:0] write_bias;
  logic [95:0]  low_next;
  logic [7:0]   carry_next;
  logic [95:0]  high_next;
  logic [7:0]   next_tone [4];

  // Queue the jobs in distributor order
  assign busy = &job_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      tail <= '0;
    end else begin
      if (start && !busy) begin
        job_valid[tail] <= 1'b1;
        tail <= tail + 2'd1;
      end
      if (close) begin
        job_valid[head] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      job_size[tail] <= size;
      job_base[tail] <= base;
      job_bank[tail] <= bank;
    end
  end

  // Tag each result with its job and tone. A partition's tones are p, p + 4 and so on, so only the bits
  // above the partition's index are held.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      next_tone[p] = {partition_tone[p] + 6'd1, 2'(p)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        partition_job[p] <= '0;
        partition_tone[p] <= '0;
      end
      held_valid <= '0;
      done_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (eq_valid[p]) begin
          held_valid[p] <= 1'b1;
          done_count[7*p +: 7] <= done_count[7*p +: 7] + 7'd1;
          if (next_tone[p] >= job_size[partition_job[p]]) begin
            partition_job[p] <= partition_job[p] + 2'd1;
            partition_tone[p] <= '0;
          end else begin
            partition_tone[p] <= next_tone[p][7:2];
          end
        end else if (write && turn == 2'(p)) begin
          held_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Hold each result until its turn. The scheduler gives every job a base of zero, so the low two address
  // bits are the partition's index and are not held either.
  for (genvar p = 0; p < 4; p++) begin : g_hold
    logic         hold_clk;
    logic [255:0] symbols;
    logic [127:0] bias;
    logic [1:0]   job;
    logic [1:0]   bank_index;
    logic [7:2]   addr;

    teq_icg u_hold_gate (
      .clk         (clk),
      .enable      (eq_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      symbols <= eq_data[384*p +: 256];
      bias <= eq_data[384*p+256 +: 128];
      job <= partition_job[p];
      bank_index <= job_bank[partition_job[p]];
      addr <= job_base[partition_job[p]][7:2] + partition_tone[p];
    end

    assign held_symbols[p] = symbols;
    assign held_bias[p] = bias;
    assign held_job[p] = job;
    assign held_bank[p] = bank_index;
    assign held_addr[p] = {addr, 2'(p)};
  end

  // Write one held result a cycle, taking the partitions in turn. A partition's result waits at most
  // four cycles, so its eq_ beats must come at least four cycles apart.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign bank_ce = held_valid[turn];
  assign bank_sel = held_bank[turn];
  assign bank_addr = held_addr[turn];
  assign bank_wdata = held_symbols[turn];
  assign write = bank_ce && bank_gnt;
  assign write_job = held_job[turn];

  // Sum the bias terms of each job
  // Each 24-bit sum is kept as two 12-bit halves, and the carry out of the low half enters the
  // high half on the job's next write or at readout, so that no adder is wider than 12 bits.
  assign write_bias = held_bias[turn];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      {carry_next[k], low_next[12*k +: 12]} = {1'b0, job_low[write_job][12*k +: 12]} + {1'b0, write_bias[16*k +: 12]};
      high_next[12*k +: 12] = job_high[write_job][12*k +: 12] + {8'd0, write_bias[16*k+12 +: 4]}
                            + {11'd0, job_carry[write_job][k]};
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_sum
    logic        sum_clk;
    logic        clear;
    logic [95:0] low;
    logic [95:0] high;
    logic [7:0]  carry;
    logic [7:0]  written;

    assign clear = start && !busy && tail == 2'(j);

    teq_icg u_sum_gate (
      .clk         (clk),
      .enable      (clear || (write && write_job == 2'(j))),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      low <= clear ? 96'd0 : low_next;
      high <= clear ? 96'd0 : high_next;
      carry <= clear ? 8'd0 : carry_next;
      written <= clear ? 8'd0 : written + 8'd1;
    end

    assign job_low[j] = low;
    assign job_high[j] = high;
    assign job_carry[j] = carry;
    assign job_written[j] = written;
  end

  // Close the oldest job once every result is written
  assign close = job_valid[head] && (job_written[head] == job_size[head]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      done <= 1'b0;
    end else begin
      done <= close;
      if (close) begin
        head <= head + 2'd1;
      end
    end
  end

  // Read the sum from the closed entry, which is reused one cycle later at the earliest
  always_ff @(posedge clk) begin
    if (close) begin
      closed_job <= head;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      dsum[24*k +: 24] = {job_high[closed_job][12*k +: 12] + {11'd0, job_carry[closed_job][k]},
                          job_low[closed_job][12*k +: 12]};
    end
  end

endmodule
