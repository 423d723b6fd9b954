// Tone and Gram ingest

module teq_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tone_port_rst_n,
  input  logic         gram_port_rst_n,
  input  logic [255:0] s_tone_tdata,
  input  logic [7:0]   s_tone_tuser,
  input  logic         s_tone_tvalid,
  output logic         s_tone_tready,
  input  logic         s_tone_tlast,
  input  logic [255:0] s_gram_tdata,
  input  logic [7:0]   s_gram_tuser,
  input  logic         s_gram_tvalid,
  output logic         s_gram_tready,
  input  logic         s_gram_tlast,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [7:0]   desc_size,
  input  logic [7:0]   desc_tag,
  input  logic [27:0]  done_count,
  output logic [27:0]  loaded_count,
  output logic [3:0]   load_valid,
  output logic         load_kind,
  output logic [5:0]   load_slot,
  output logic [1:0]   load_word,
  output logic [255:0] load_data,
  output logic         tone_tlast_error,
  output logic         gram_tlast_error,
  output logic         tone_tag_drop,
  output logic         gram_tag_drop
);

  logic         tone_valid;
  logic         tone_pop;
  logic [255:0] tone_data;
  logic [7:0]   tone_tag;
  logic         tone_last;
  logic         gram_valid;
  logic         gram_pop;
  logic [255:0] gram_data;
  logic [7:0]   gram_tag;
  logic         gram_last;

  logic         alloc_valid;
  logic [7:0]   last_index;
  logic [7:0]   alloc_tag;
  logic [7:0]   tone_index;
  logic [7:0]   gram_index;
  logic [1:0]   gram_word;
  logic         tone_finished;
  logic         gram_finished;
  logic         tone_match;
  logic         gram_match;
  logic         tone_drop;
  logic         gram_drop;

  logic [6:0]   tone_count [4];
  logic [6:0]   gram_count [4];
  logic [6:0]   done_seen [4];
  logic [6:0]   tone_ahead [4];
  logic [6:0]   gram_ahead [4];
  logic [3:0]   tone_room;
  logic [3:0]   gram_room;

  logic [1:0]   tone_part;
  logic [1:0]   gram_part;
  logic         tone_at_end;
  logic         gram_at_end;
  logic         tone_want;
  logic         gram_want;
  logic         send_tone;
  logic         send_gram;
  logic [3:0]   send_part;

  // Buffer each stream
  teq_ingest_buffer #(.WIDTH(265)) u_tone_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (tone_port_rst_n),
    .in_valid   (s_tone_tvalid),
    .in_ready   (s_tone_tready),
    .in_data    ({s_tone_tuser, s_tone_tlast, s_tone_tdata}),
    .out_valid  (tone_valid),
    .out_ready  (tone_pop),
    .out_data   ({tone_tag, tone_last, tone_data})
  );

  teq_ingest_buffer #(.WIDTH(265)) u_gram_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .port_rst_n (gram_port_rst_n),
    .in_valid   (s_gram_tvalid),
    .in_ready   (s_gram_tready),
    .in_data    ({s_gram_tuser, s_gram_tlast, s_gram_tdata}),
    .out_valid  (gram_valid),
    .out_ready  (gram_pop),
    .out_data   ({gram_tag, gram_last, gram_data})
  );

  // Measure how far each stream runs ahead of the results
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      tone_ahead[p] = tone_count[p] - done_seen[p];
      gram_ahead[p] = gram_count[p] - done_seen[p];
    end
  end

  // Register the room in each partition a cycle ahead of its use. A count can
  // rise by one in that cycle, so room is given only up to 63 tones ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_room <= '0;
      gram_room <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        tone_room[p] <= tone_ahead[p] < 7'd63;
        gram_room[p] <= gram_ahead[p] < 7'd63;
      end
    end
  end

  // Pick one beat for the load bus
  assign tone_part   = tone_index[1:0];
  assign gram_part   = gram_index[1:0];
  assign tone_at_end = tone_index == last_index;
  assign gram_at_end = (gram_index == last_index) && (gram_word == 2'd3);

  assign tone_want = tone_valid && alloc_valid && !tone_finished
                  && tone_room[tone_part] && !load_valid[tone_part];
  assign gram_want = gram_valid && alloc_valid && !gram_finished
                  && gram_room[gram_part] && !load_valid[gram_part];

  // Match each head beat against the allocation's tag
  assign tone_match = tone_tag == alloc_tag;
  assign gram_match = gram_tag == alloc_tag;
  assign tone_drop  = tone_valid && alloc_valid && !tone_finished && !tone_match;
  assign gram_drop  = gram_valid && alloc_valid && !gram_finished && !gram_match;

  // Give the Gram stream the bus first, since its four words a tone set the rate.
  // The bus select leaves out the tag match to keep the compare off the wide
  // data mux, so a tone beat also waits while a Gram beat is dropped.
  assign send_gram = gram_want && gram_match;
  assign send_tone = tone_want && tone_match && !gram_want;

  // Pop sent beats and dropped beats
  assign tone_pop = send_tone || tone_drop;
  assign gram_pop = send_gram || gram_drop;

  // Decode the partition loaded
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      send_part[p] = (send_tone && (tone_part == 2'(p))) || (send_gram && (gram_part == 2'(p)));
    end
  end

  // Take a descriptor once both streams have ended the last allocation
  assign desc_ready = !alloc_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else if (!alloc_valid) begin
      alloc_valid <= desc_valid;
    end else if (tone_finished && gram_finished) begin
      alloc_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      last_index <= desc_size - 8'd1;
      alloc_tag  <= desc_tag;
    end
  end

  // Step the tone stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tone_index       <= '0;
      tone_finished    <= 1'b0;
      tone_tlast_error <= 1'b0;
      tone_tag_drop    <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        tone_index    <= '0;
        tone_finished <= 1'b0;
      end else if (send_tone) begin
        tone_index    <= tone_index + 8'd1;
        tone_finished <= tone_at_end;
      end
      if (send_tone && (tone_last != tone_at_end)) begin
        tone_tlast_error <= 1'b1;
      end
      if (tone_drop) begin
        tone_tag_drop <= 1'b1;
      end
    end
  end

  // Step the Gram stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gram_index       <= '0;
      gram_word        <= '0;
      gram_finished    <= 1'b0;
      gram_tlast_error <= 1'b0;
      gram_tag_drop    <= 1'b0;
    end else begin
      if (desc_valid && desc_ready) begin
        gram_index    <= '0;
        gram_word     <= '0;
        gram_finished <= 1'b0;
      end else if (send_gram) begin
        gram_word <= gram_word + 2'd1;
        if (gram_word == 2'd3) begin
          gram_index <= gram_index + 8'd1;
        end
        gram_finished <= gram_at_end;
      end
      if (send_gram && (gram_last != gram_at_end)) begin
        gram_tlast_error <= 1'b1;
      end
      if (gram_drop) begin
        gram_tag_drop <= 1'b1;
      end
    end
  end

  // Count tones sent to each partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        tone_count[p] <= '0;
        gram_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (send_tone && (tone_part == 2'(p))) begin
          tone_count[p] <= tone_count[p] + 7'd1;
        end
        if (send_gram && (gram_part == 2'(p)) && (gram_word == 2'd3)) begin
          gram_count[p] <= gram_count[p] + 7'd1;
        end
      end
    end
  end

  // Publish the lower of the two stream counts a cycle after the counts, so
  // that no mean beat can reach the spine registers ahead of its last load word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        done_seen[p]           <= '0;
        loaded_count[7*p +: 7] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        done_seen[p] <= done_count[7*p +: 7];
        if (tone_ahead[p] < gram_ahead[p]) begin
          loaded_count[7*p +: 7] <= tone_count[p];
        end else begin
          loaded_count[7*p +: 7] <= gram_count[p];
        end
      end
    end
  end

  // Drive the load bus, whose valids also hold off a second beat to a partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= send_part;
    end
  end

  always_ff @(posedge clk) begin
    load_kind <= send_tone;
    load_data <= gram_want ? gram_data : tone_data;
    if (!gram_want) begin
      load_slot <= tone_count[tone_part][5:0];
      load_word <= 2'd0;
    end else begin
      load_slot <= gram_count[gram_part][5:0];
      load_word <= gram_word;
    end
  end

endmodule
