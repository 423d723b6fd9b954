// Allocation scheduler

module teq_scheduler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sched_desc_valid,
  output logic         sched_desc_ready,
  input  logic [48:0]  desc,

  output logic         softmap_start,
  output logic [7:0]   softmap_size,
  output logic [15:0]  softmap_mods,
  output logic [7:0]   softmap_tag,
  output logic [7:0]   softmap_base,
  input  logic         softmap_busy,
  input  logic         softmap_done,
  input  logic [95:0]  softmap_v,
  input  logic [95:0]  softmap_w,

  output logic         transform_start,
  output logic         transform_inverse,
  output logic [7:0]   transform_size,
  output logic [7:0]   transform_base,
  input  logic         transform_busy,
  input  logic         transform_done,
  input  logic         transform_in_b,

  output logic         dist_start,
  output logic [7:0]   dist_size,
  output logic [7:0]   dist_base,
  output logic [1:0]   dist_bank,
  output logic         dist_prior,
  output logic [15:0]  dist_noise_var,
  output logic [95:0]  dist_v,
  output logic [95:0]  dist_w,
  input  logic         dist_busy,
  input  logic         dist_done,

  output logic         collect_start,
  output logic [7:0]   collect_size,
  output logic [7:0]   collect_base,
  output logic [1:0]   collect_bank,
  input  logic         collect_busy,
  input  logic         collect_done,
  input  logic [191:0] collect_dsum,

  output logic         demap_start,
  output logic [7:0]   demap_size,
  output logic [15:0]  demap_mods,
  output logic [7:0]   demap_base,
  output logic [191:0] demap_dsum,
  output logic [7:0]   demap_tag,
  input  logic         demap_busy,
  input  logic         demap_done,

  output logic [3:0]   owner_transform_a,
  output logic [3:0]   owner_transform_b,
  output logic [3:0]   owner_softmap,
  output logic [3:0]   owner_demap,
  output logic [3:0]   owner_home,

  output logic         alloc_done
);

  // Work queue entries
  logic [7:0]   entry_size [4];
  logic [15:0]  entry_mods [4];
  logic [7:0]   entry_tag [4];
  logic [15:0]  entry_noise [4];
  logic [3:0]   entry_prior;
  logic [191:0] entry_values [4];
  logic [1:0]   entry_bank [4];
  logic [3:0]   entry_mapped;
  logic [3:0]   entry_ready;
  logic [3:0]   entry_inverted;

  // Stage pointers, oldest first
  logic [2:0]   head;
  logic [2:0]   demap_next;
  logic [2:0]   inverse_next;
  logic [2:0]   collect_next;
  logic [2:0]   dist_next;
  logic [2:0]   forward_next;
  logic [2:0]   prepare_next;
  logic [2:0]   tail;

  logic         softmap_running;
  logic         transform_running;
  logic         dist_running;
  logic         demap_running;
  logic [1:0]   map_entry;
  logic [1:0]   transform_entry;
  logic [1:0]   dist_entry;
  logic [1:0]   demap_entry;
  logic [1:0]   port_a_bank;
  logic [1:0]   port_b_bank;
  logic [3:0]   bank_free;
  logic [3:0]   bank_waiting;

  logic [1:0]   prepare_index;
  logic [1:0]   forward_index;
  logic [1:0]   dist_index;
  logic [1:0]   inverse_index;
  logic [1:0]   demap_index;
  logic [1:0]   head_index;

  logic         free_one;
  logic         room;
  logic [1:0]   pick;
  logic         transform_idle;
  logic         softmap_idle;
  logic         inverse_wanted;
  logic         forward_wanted;
  logic         forward_skip;
  logic         inverse_go;
  logic         forward_go;
  logic         prepare_go;
  logic         dist_go;
  logic         demap_go;
  logic         take_desc;
  logic [1:0]   result_bank;
  logic [1:0]   spare_bank;
  logic [3:0]   allocated;
  logic [3:0]   released;
  logic [3:0]   home_set;
  logic [3:0]   home_cleared;
  logic [3:0]   waiting_set;
  logic [3:0]   waiting_cleared;

  assign prepare_index = prepare_next[1:0];
  assign forward_index = forward_next[1:0];
  assign dist_index = dist_next[1:0];
  assign inverse_index = inverse_next[1:0];
  assign demap_index = demap_next[1:0];
  assign head_index = head[1:0];

  // Place every allocation at word 0. Small allocations do not share a bank, because a bank has a single
  // owner apart from the distributor and the collector.
  assign softmap_base = 8'd0;
  assign transform_base = 8'd0;
  assign dist_base = 8'd0;
  assign collect_base = 8'd0;
  assign demap_base = 8'd0;

  // Find free banks
  assign free_one = |bank_free;

  always_comb begin
    casez (bank_free)
      4'b???1: pick = 2'd0;
      4'b??10: pick = 2'd1;
      4'b?100: pick = 2'd2;
      default: pick = 2'd3;
    endcase
  end

  // Choose the next jobs
  assign take_desc = sched_desc_valid && sched_desc_ready;
  assign sched_desc_ready = (tail[1:0] != head[1:0]) || (tail[2] == head[2]);
  assign transform_idle = !transform_busy && !transform_running;
  assign softmap_idle = !softmap_busy && !softmap_running;

  assign inverse_wanted = inverse_next != collect_next;
  assign forward_wanted = (forward_next != prepare_next) && entry_prior[forward_index]
                       && entry_mapped[forward_index];
  assign forward_skip = (forward_next != prepare_next) && !entry_prior[forward_index];

  assign inverse_go = transform_idle && inverse_wanted && free_one;
  assign forward_go = transform_idle && !inverse_wanted && forward_wanted && free_one;

  // Let a new allocation take a bank only while at most two banks belong to allocations ahead of their
  // inverse transform. A soft map may wait on the decoder for the inverse transform of an earlier
  // allocation, and the bank outside those three always comes free for it.
  assign room = !(&bank_waiting) && (bank_waiting != 4'b0111) && (bank_waiting != 4'b1011)
             && (bank_waiting != 4'b1101) && (bank_waiting != 4'b1110);
  assign prepare_go = (prepare_next != tail) && free_one && room && !inverse_go && !forward_go
                   && (!entry_prior[prepare_index] || softmap_idle);

  assign dist_go = (dist_next != forward_next) && entry_ready[dist_index]
                && !dist_busy && !dist_running && !collect_busy;
  assign demap_go = (demap_next != inverse_next) && entry_inverted[demap_index]
                 && !demap_busy && !demap_running;

  // Track the banks
  assign result_bank = transform_in_b ? port_b_bank : port_a_bank;
  assign spare_bank = transform_in_b ? port_a_bank : port_b_bank;
  assign allocated = (inverse_go || forward_go || prepare_go) ? (4'b0001 << pick) : 4'b0000;

  always_comb begin
    released = 4'b0000;
    if (transform_done) begin
      released = released | (4'b0001 << spare_bank);
    end
    if (demap_done) begin
      released = released | (4'b0001 << entry_bank[head_index]);
    end
  end

  always_comb begin
    waiting_set = 4'b0000;
    waiting_cleared = 4'b0000;
    if (prepare_go) begin
      waiting_set = 4'b0001 << pick;
    end
    if (transform_done && !transform_inverse) begin
      waiting_set = waiting_set | (4'b0001 << result_bank);
      waiting_cleared = 4'b0001 << spare_bank;
    end
    if (inverse_go) begin
      waiting_cleared = waiting_cleared | (4'b0001 << entry_bank[inverse_index]);
    end
  end

  always_comb begin
    home_set = 4'b0000;
    home_cleared = 4'b0000;
    if (prepare_go && !entry_prior[prepare_index]) begin
      home_set = home_set | (4'b0001 << pick);
    end
    if (transform_done && !transform_inverse) begin
      home_set = home_set | (4'b0001 << result_bank);
    end
    if (inverse_go) begin
      home_cleared = 4'b0001 << entry_bank[inverse_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_free <= 4'b1111;
      bank_waiting <= 4'b0000;
      owner_home <= 4'b0000;
    end else begin
      bank_free <= (bank_free & ~allocated) | released;
      bank_waiting <= (bank_waiting & ~waiting_cleared) | waiting_set;
      owner_home <= (owner_home & ~home_cleared) | home_set;
    end
  end

  // Take descriptors into the queue
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         desc_clk;
    logic         values_clk;
    logic         take_dsum;
    logic [48:0]  fields;
    logic [191:0] values;

    teq_icg u_desc_gate (
      .clk         (clk),
      .enable      (take_desc && tail[1:0] == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      fields <= desc;
    end

    assign entry_size[e] = fields[7:0];
    assign entry_prior[e] = fields[8];
    assign entry_noise[e] = fields[24:9];
    assign entry_mods[e] = fields[40:25];
    assign entry_tag[e] = fields[48:41];

    // Keep v and w until the distributor starts, then dsum until the demapper starts
    assign take_dsum = collect_done && collect_next[1:0] == 2'(e);

    teq_icg u_values_gate (
      .clk         (clk),
      .enable      (take_dsum || (softmap_done && map_entry == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (values_clk)
    );

    always_ff @(posedge values_clk) begin
      values <= take_dsum ? collect_dsum : {softmap_v, softmap_w};
    end

    assign entry_values[e] = values;
  end

  // Record the bank of each entry
  always_ff @(posedge clk) begin
    if (prepare_go) begin
      entry_bank[prepare_index] <= pick;
    end
    if (transform_done) begin
      entry_bank[transform_entry] <= result_bank;
    end
  end

  // Mark the finished stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_mapped <= '0;
      entry_ready <= '0;
      entry_inverted <= '0;
    end else begin
      if (take_desc) begin
        entry_mapped[tail[1:0]] <= 1'b0;
        entry_ready[tail[1:0]] <= 1'b0;
        entry_inverted[tail[1:0]] <= 1'b0;
      end
      if (prepare_go && !entry_prior[prepare_index]) begin
        entry_ready[prepare_index] <= 1'b1;
      end
      if (softmap_done) begin
        entry_mapped[map_entry] <= 1'b1;
      end
      if (transform_done && !transform_inverse) begin
        entry_ready[transform_entry] <= 1'b1;
      end
      if (transform_done && transform_inverse) begin
        entry_inverted[transform_entry] <= 1'b1;
      end
    end
  end

  // Advance the stage pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      demap_next <= '0;
      inverse_next <= '0;
      collect_next <= '0;
      dist_next <= '0;
      forward_next <= '0;
      prepare_next <= '0;
      tail <= '0;
    end else begin
      if (take_desc) begin
        tail <= tail + 3'd1;
      end
      if (prepare_go) begin
        prepare_next <= prepare_next + 3'd1;
      end
      if (forward_go || forward_skip) begin
        forward_next <= forward_next + 3'd1;
      end
      if (dist_go) begin
        dist_next <= dist_next + 3'd1;
      end
      if (collect_done) begin
        collect_next <= collect_next + 3'd1;
      end
      if (inverse_go) begin
        inverse_next <= inverse_next + 3'd1;
      end
      if (demap_go) begin
        demap_next <= demap_next + 3'd1;
      end
      if (demap_done) begin
        head <= head + 3'd1;
      end
    end
  end

  // Start the soft mapper
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      softmap_start <= 1'b0;
      softmap_running <= 1'b0;
      owner_softmap <= 4'b0000;
    end else begin
      softmap_start <= prepare_go && entry_prior[prepare_index];
      if (prepare_go && entry_prior[prepare_index]) begin
        softmap_running <= 1'b1;
        owner_softmap <= 4'b0001 << pick;
      end else if (softmap_done) begin
        softmap_running <= 1'b0;
        owner_softmap <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prepare_go && entry_prior[prepare_index]) begin
      map_entry <= prepare_index;
    end
  end

  assign softmap_size = entry_size[map_entry];
  assign softmap_mods = entry_mods[map_entry];
  assign softmap_tag = entry_tag[map_entry];

  // Start the transform, inverse first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transform_start <= 1'b0;
      transform_running <= 1'b0;
      owner_transform_a <= 4'b0000;
      owner_transform_b <= 4'b0000;
    end else begin
      transform_start <= inverse_go || forward_go;
      if (inverse_go) begin
        transform_running <= 1'b1;
        owner_transform_a <= 4'b0001 << entry_bank[inverse_index];
        owner_transform_b <= 4'b0001 << pick;
      end else if (forward_go) begin
        transform_running <= 1'b1;
        owner_transform_a <= 4'b0001 << entry_bank[forward_index];
        owner_transform_b <= 4'b0001 << pick;
      end else if (transform_done) begin
        transform_running <= 1'b0;
        owner_transform_a <= 4'b0000;
        owner_transform_b <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (inverse_go) begin
      transform_entry <= inverse_index;
      transform_inverse <= 1'b1;
      port_a_bank <= entry_bank[inverse_index];
      port_b_bank <= pick;
    end else if (forward_go) begin
      transform_entry <= forward_index;
      transform_inverse <= 1'b0;
      port_a_bank <= entry_bank[forward_index];
      port_b_bank <= pick;
    end
  end

  assign transform_size = entry_size[transform_entry];

  // Start the distributor and the collector together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dist_start <= 1'b0;
      collect_start <= 1'b0;
      dist_running <= 1'b0;
    end else begin
      dist_start <= dist_go;
      collect_start <= dist_go;
      if (dist_go) begin
        dist_running <= 1'b1;
      end else if (dist_done) begin
        dist_running <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dist_go) begin
      dist_entry <= dist_index;
    end
  end

  assign dist_size = entry_size[dist_entry];
  assign dist_bank = entry_bank[dist_entry];
  assign dist_prior = entry_prior[dist_entry];
  assign dist_noise_var = entry_noise[dist_entry];
  assign dist_v = entry_values[dist_entry][191:96];
  assign dist_w = entry_values[dist_entry][95:0];
  assign collect_size = entry_size[dist_entry];
  assign collect_bank = entry_bank[dist_entry];

  // Start the demapper and retire the entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demap_start <= 1'b0;
      demap_running <= 1'b0;
      owner_demap <= 4'b0000;
      alloc_done <= 1'b0;
    end else begin
      demap_start <= demap_go;
      alloc_done <= demap_done;
      if (demap_go) begin
        demap_running <= 1'b1;
        owner_demap <= 4'b0001 << entry_bank[demap_index];
      end else if (demap_done) begin
        demap_running <= 1'b0;
        owner_demap <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (demap_go) begin
      demap_entry <= demap_index;
    end
  end

  assign demap_size = entry_size[demap_entry];
  assign demap_mods = entry_mods[demap_entry];
  assign demap_dsum = entry_values[demap_entry];
  assign demap_tag = entry_tag[demap_entry];

endmodule
