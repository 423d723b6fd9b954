// Microcode sequencer

module teq_sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  head_valid,
  input  logic                  head_ready,
  input  logic [5:0]            head_slot,
  input  logic                  head_set,
  input  logic [2:0]            head_entry,
  output logic                  pop,

  output logic [LANES*53-1:0]   lane_control,
  output logic [LANES-1:0]      lane_set,

  output logic                  gram_read,
  output logic [7:0]            gram_address,
  output logic                  stage_read,
  output logic [5:0]            stage_address,
  output logic [2:0]            x_entry,
  output logic [2:0]            x_layer,
  output logic                  param_set,
  output logic [5:0]            param_index,
  output logic                  recip_valid,
  output logic                  recip_bias,
  output logic [2:0]            recip_index,
  output logic [$clog2(LANES)-1:0] recip_lane,
  output logic                  recip_set,
  output logic                  out_valid,
  output logic [$clog2(LANES)-1:0] out_lane,
  output logic [2:0]            out_index,
  output logic                  send_valid,
  output logic [5:0]            send_slot
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int PERIOD = 128 * LANES;
  localparam int PHASES = 4;
  localparam int WORD = 53;

  // Lane that runs a program phase in a block
  function automatic logic [LANE_BITS-1:0] lane_of(input logic [2:0] block, input logic [1:0] phase);
    if (block >= 3'(phase)) begin
      return LANE_BITS'(block - 3'(phase));
    end
    return LANE_BITS'(block + 3'(LANES) - 3'(phase));
  endfunction

  // Count the cycles of one lane period, a block of 128 for each lane
  logic [9:0] count;
  logic [9:0] count_next;
  logic [6:0] row_next;
  logic [2:0] block_next;

  assign count_next = (count == 10'(PERIOD - 1)) ? '0 : count + 10'd1;
  assign row_next = count_next[6:0];
  assign block_next = count_next[9:7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 10'(PERIOD - 1);
    end else begin
      count <= count_next;
    end
  end

  // Start the head tone on the lane whose block begins
  logic             start;
  logic [LANES-1:0] active;
  logic [LANES-1:0] active_next;
  logic [5:0]       slot [LANES];
  logic [5:0]       slot_next [LANES];
  logic [LANES-1:0] set_next;
  logic [2:0]       entry [LANES];
  logic [2:0]       entry_next [LANES];

  assign start = (row_next == 7'd0) & head_valid & head_ready;
  assign pop = start;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      active_next[l] = active[l];
      slot_next[l] = slot[l];
      set_next[l] = lane_set[l];
      entry_next[l] = entry[l];
      if (row_next == 7'd0 && block_next == 3'(l)) begin
        active_next[l] = start;
        slot_next[l] = head_slot;
        set_next[l] = head_set;
        entry_next[l] = head_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= active_next;
    end
    for (int l = 0; l < LANES; l++) begin
      slot[l] <= slot_next[l];
      entry[l] <= entry_next[l];
    end
    lane_set <= set_next;
  end

  // Read the next row of the program
  logic [PHASES*WORD-1:0] lane_words;
  logic [38:0]            shared_word;

  teq_program u_program (
    .row         (row_next),
    .lane_words  (lane_words),
    .shared_word (shared_word)
  );

  // Hand each active lane the word of its phase
  logic [2:0] phase [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (block_next >= 3'(l)) begin
        phase[l] = block_next - 3'(l);
      end else begin
        phase[l] = block_next + 3'(LANES - l);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n || !active_next[l] || phase[l] >= 3'(PHASES)) begin
        lane_control[WORD * l +: WORD] <= '0;
      end else begin
        lane_control[WORD * l +: WORD] <= lane_words[WORD * phase[l][1:0] +: WORD];
      end
    end
  end

  // Resolve the shared fields to their lanes
  logic [LANE_BITS-1:0] gram_lane;
  logic [LANE_BITS-1:0] stage_lane;
  logic [LANE_BITS-1:0] x_lane;
  logic [LANE_BITS-1:0] param_lane;
  logic [LANE_BITS-1:0] recip_owner;
  logic [LANE_BITS-1:0] out_owner;
  logic [LANE_BITS-1:0] send_lane;

  assign gram_lane = lane_of(block_next, shared_word[2:1]);
  assign stage_lane = lane_of(block_next, shared_word[7:6]);
  assign x_lane = lane_of(block_next, shared_word[10:9]);
  assign param_lane = lane_of(block_next, shared_word[16:15]);
  assign recip_owner = lane_of(block_next, shared_word[25:24]);
  assign out_owner = lane_of(block_next, shared_word[32:31]);
  assign send_lane = lane_of(block_next, shared_word[38:37]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_read <= 1'b0;
      stage_read <= 1'b0;
      recip_valid <= 1'b0;
      out_valid <= 1'b0;
      send_valid <= 1'b0;
    end else begin
      gram_read <= shared_word[0] & active_next[gram_lane];
      stage_read <= shared_word[5] & active_next[stage_lane];
      recip_valid <= shared_word[23] & active_next[recip_owner];
      out_valid <= shared_word[30] & active_next[out_owner];
      send_valid <= shared_word[36] & active_next[send_lane];
    end
    gram_address <= {slot_next[gram_lane], shared_word[4:3]};
    stage_address <= slot_next[stage_lane];
    if (shared_word[8]) begin
      x_entry <= entry_next[x_lane];
      x_layer <= shared_word[13:11];
    end
    if (shared_word[14]) begin
      param_set <= set_next[param_lane];
      param_index <= shared_word[22:17];
    end
    recip_bias <= shared_word[26];
    recip_index <= shared_word[29:27];
    recip_lane <= recip_owner;
    recip_set <= set_next[recip_owner];
    out_lane <= out_owner;
    out_index <= shared_word[35:33];
    send_slot <= slot_next[send_lane];
  end

endmodule
