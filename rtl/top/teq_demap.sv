// Demapper

module teq_demap (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [7:0]   size,
  input  logic [15:0]  mods,
  input  logic [7:0]   base,
  input  logic [191:0] dsum,
  output logic         busy,
  output logic         done,

  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  input  logic         bank_gnt,
  input  logic [255:0] bank_rdata,

  output logic [127:0] m_llr_tdata,
  output logic         m_llr_tvalid,
  input  logic         m_llr_tready,
  output logic         m_llr_tlast
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_STREAM
  } state_t;

  typedef enum logic [1:0] {
    PHASE_LOAD,
    PHASE_DIVIDE,
    PHASE_ISSUE,
    PHASE_DRAIN
  } phase_t;

  state_t       state;
  phase_t       phase;
  logic [7:0]   size_q;
  logic [15:0]  mods_q;
  logic [7:0]   base_q;
  logic [191:0] dsum_q;

  logic         round;
  logic [1:0]   issue_index;
  logic         divider_load;
  logic         divider_busy [4];
  logic [22:0]  ratio [4];

  logic         read_want;
  logic         word_valid;
  logic [1:0]   beat_index;
  logic [7:0]   read_index;
  logic         granted;
  logic         capture;

  logic         advance;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         push;
  logic         pop;
  logic         queue_full;
  logic         write_pointer;
  logic         read_pointer;
  logic [127:0] queue_data [2];
  logic         queue_last [2];

  assign busy = state != STATE_IDLE;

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
      dsum_q <= dsum;
    end
  end

  // Divide four layers at a time, then form the slopes and steps of each pair of layers in one pass of
  // the four lanes. The stream starts once the last setup products have reached their rings.
  assign divider_load = state == STATE_SETUP && phase == PHASE_LOAD;

  for (genvar d = 0; d < 4; d++) begin : g_divider
    teq_demap_divider u_divider (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (divider_load),
      .size  (size_q),
      .dsum  (dsum_q[24*{round, 2'(d)} +: 24]),
      .busy  (divider_busy[d]),
      .ratio (ratio[d])
    );
  end

  // Sequence the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      phase <= PHASE_LOAD;
      round <= 1'b0;
      issue_index <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= m_llr_tvalid && m_llr_tready && m_llr_tlast;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SETUP;
            phase <= PHASE_LOAD;
            round <= 1'b0;
          end
        end
        STATE_SETUP: begin
          case (phase)
            PHASE_LOAD: begin
              phase <= PHASE_DIVIDE;
            end
            PHASE_DIVIDE: begin
              if (!divider_busy[0]) begin
                phase <= PHASE_ISSUE;
                issue_index <= 2'd0;
              end
            end
            PHASE_ISSUE: begin
              issue_index <= issue_index + 2'd1;
              if (issue_index[0]) begin
                round <= !round;
                issue_index <= 2'd0;
                if (round) begin
                  phase <= PHASE_DRAIN;
                end else begin
                  phase <= PHASE_LOAD;
                end
              end
            end
            default: begin
              issue_index <= issue_index + 2'd1;
              if (issue_index == 2'd3) begin
                state <= STATE_STREAM;
              end
            end
          endcase
        end
        default: begin
          if (m_llr_tvalid && m_llr_tready && m_llr_tlast) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Read one symbol word ahead, replacing it only when its last beat leaves
  assign bank_ce = read_want && (!word_valid || advance);
  assign bank_we = 1'b0;
  assign bank_addr = base_q + read_index;
  assign granted = bank_ce && bank_gnt;
  assign capture = state == STATE_STREAM && word_valid && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_want <= 1'b0;
      word_valid <= 1'b0;
      beat_index <= 2'd0;
      read_index <= 8'd0;
    end else if (state == STATE_SETUP) begin
      read_want <= phase == PHASE_DRAIN && issue_index == 2'd3;
      word_valid <= 1'b0;
      beat_index <= 2'd0;
      read_index <= 8'd0;
    end else begin
      if (capture) begin
        beat_index <= beat_index + 2'd1;
      end
      if (granted) begin
        word_valid <= 1'b1;
      end else if (capture && beat_index == 2'd3) begin
        word_valid <= 1'b0;
      end
      if (granted) begin
        read_want <= 1'b0;
      end else if (capture && beat_index == 2'd2 && read_index != size_q) begin
        read_want <= 1'b1;
      end
      if (granted) begin
        read_index <= read_index + 8'd1;
      end
    end
  end

  // Demap the two layers of one beat each cycle
  teq_demap_datapath u_datapath (
    .clk          (clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .in_valid     (state == STATE_STREAM && word_valid),
    .in_symbols   (bank_rdata[64*beat_index +: 64]),
    .in_codes     (mods_q[4*beat_index +: 4]),
    .in_final     (beat_index == 2'd3 && read_index == size_q),
    .setup_valid  (state == STATE_SETUP && phase == PHASE_ISSUE),
    .setup_codes  (mods_q[8*round + 4*issue_index[0] +: 4]),
    .setup_ratios (issue_index[0] ? {ratio[3], ratio[2]} : {ratio[1], ratio[0]}),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last)
  );

  // Queue the finished beats in two entries and hold the pipeline while both are occupied. The hold
  // depends on flops only, so that TREADY from the far decoder reaches no more than the queue's
  // pointer and flags.
  assign advance = !queue_full;
  assign push = beat_valid && !queue_full;
  assign pop = m_llr_tvalid && m_llr_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_llr_tvalid <= 1'b0;
      queue_full <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      if (push && !pop) begin
        m_llr_tvalid <= 1'b1;
        queue_full <= m_llr_tvalid;
      end else if (pop && !push) begin
        m_llr_tvalid <= queue_full;
        queue_full <= 1'b0;
      end
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // Reset the TLAST entries, which reach the port from reset on
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n) begin
        queue_last[i] <= 1'b0;
      end else if (push && write_pointer == 1'(i)) begin
        queue_last[i] <= beat_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && write_pointer == 1'(i)) begin
        queue_data[i] <= beat_data;
      end
    end
  end

  assign m_llr_tdata = queue_data[read_pointer];
  assign m_llr_tlast = queue_last[read_pointer];

endmodule
