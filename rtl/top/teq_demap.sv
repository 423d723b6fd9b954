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

  logic [1:0]   round;
  logic [1:0]   issue_index;
  logic         divider_load;
  logic         divider_busy [2];
  logic [22:0]  ratio [2];
  logic [2:0]   setup_layer;

  logic         read_want;
  logic         word_valid;
  logic [3:0]   dim_index;
  logic [7:0]   read_index;
  logic         granted;
  logic         capture;
  logic [2:0]   select_layer;

  logic         advance;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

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

  // Divide two layers at a time, then pass each ratio twice through the multiplier, in layer order.
  // The stream starts once the last setup product has reached its ring.
  assign divider_load = state == STATE_SETUP && phase == PHASE_LOAD;
  assign setup_layer = {round, issue_index[1]};

  for (genvar d = 0; d < 2; d++) begin : g_divider
    teq_demap_divider u_divider (
      .clk   (clk),
      .rst_n (rst_n),
      .load  (divider_load),
      .size  (size_q),
      .dsum  (dsum_q[24*{round, 1'(d)} +: 24]),
      .busy  (divider_busy[d]),
      .ratio (ratio[d])
    );
  end

  // Sequence the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      phase <= PHASE_LOAD;
      round <= 2'd0;
      issue_index <= 2'd0;
      done <= 1'b0;
    end else begin
      done <= m_llr_tvalid && m_llr_tready && m_llr_tlast;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_SETUP;
            phase <= PHASE_LOAD;
            round <= 2'd0;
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
              if (issue_index == 2'd3) begin
                round <= round + 2'd1;
                if (round == 2'd3) begin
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

  // Read one symbol word ahead, replacing it only when its last dimension leaves
  assign bank_ce = read_want && (!word_valid || advance);
  assign bank_we = 1'b0;
  assign bank_addr = base_q + read_index;
  assign granted = bank_ce && bank_gnt;
  assign capture = state == STATE_STREAM && word_valid && advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_want <= 1'b0;
      word_valid <= 1'b0;
      dim_index <= 4'd0;
      read_index <= 8'd0;
    end else if (state == STATE_SETUP) begin
      read_want <= phase == PHASE_DRAIN && issue_index == 2'd3;
      word_valid <= 1'b0;
      dim_index <= 4'd0;
      read_index <= 8'd0;
    end else begin
      if (capture) begin
        dim_index <= dim_index + 4'd1;
      end
      if (granted) begin
        word_valid <= 1'b1;
      end else if (capture && dim_index == 4'd15) begin
        word_valid <= 1'b0;
      end
      if (granted) begin
        read_want <= 1'b0;
      end else if (capture && dim_index == 4'd14 && read_index != size_q) begin
        read_want <= 1'b1;
      end
      if (granted) begin
        read_index <= read_index + 8'd1;
      end
    end
  end

  // Pick one dimension of the word
  assign select_layer = dim_index[3:1];

  teq_demap_datapath u_datapath (
    .clk         (clk),
    .rst_n       (rst_n),
    .advance     (advance),
    .in_valid    (state == STATE_STREAM && word_valid),
    .in_symbol   (bank_rdata[32*select_layer + 16*dim_index[0] +: 16]),
    .in_odd      (dim_index[1]),
    .in_imag     (dim_index[0]),
    .in_code     (mods_q[2*select_layer +: 2]),
    .in_final    (dim_index == 4'd15 && read_index == size_q),
    .setup_valid (state == STATE_SETUP && phase == PHASE_ISSUE),
    .setup_step  (issue_index[0]),
    .setup_code  (mods_q[2*setup_layer +: 2]),
    .setup_ratio (ratio[issue_index[1]]),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last)
  );

  // Hold the pipeline while a finished beat waits for the register. The hold depends on flops only,
  // so that TREADY from the far decoder reaches no more than the output register.
  assign advance = !(beat_valid && m_llr_tvalid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_llr_tvalid <= 1'b0;
      m_llr_tlast <= 1'b0;
    end else if (beat_valid && !m_llr_tvalid) begin
      m_llr_tvalid <= 1'b1;
      m_llr_tlast <= beat_last;
    end else if (m_llr_tready) begin
      m_llr_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !m_llr_tvalid) begin
      m_llr_tdata <= beat_data;
    end
  end

endmodule
