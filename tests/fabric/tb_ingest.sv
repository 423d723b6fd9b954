// Ingest testbench

module tb_ingest;

  typedef struct {
    bit [255:0] data;
    bit [7:0]   tag;
    bit         last;
  } beat_t;

  typedef struct {
    bit [7:0] size;
    bit [7:0] tag;
  } desc_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         port_rst_n;
  logic [255:0] tone_tdata = '0;
  logic [7:0]   tone_tuser = '0;
  logic         tone_tvalid = 1'b0;
  logic         tone_tready;
  logic         tone_tlast = 1'b0;
  logic [255:0] gram_tdata = '0;
  logic [7:0]   gram_tuser = '0;
  logic         gram_tvalid = 1'b0;
  logic         gram_tready;
  logic         gram_tlast = 1'b0;
  logic         desc_valid = 1'b0;
  logic         desc_ready;
  logic [7:0]   desc_size = '0;
  logic [7:0]   desc_tag = '0;
  logic [27:0]  done_count;
  logic [27:0]  loaded_count;
  logic [3:0]   load_valid;
  logic         load_kind;
  logic [5:0]   load_slot;
  logic [1:0]   load_word;
  logic [255:0] load_data;
  logic         tone_tlast_error;
  logic         gram_tlast_error;
  logic         tone_tag_drop;
  logic         gram_tag_drop;

  int           errors = 0;
  int           cycle = 0;
  beat_t        tone_source [$];
  beat_t        gram_source [$];
  desc_t        desc_source [$];
  bit [255:0]   tone_expect [4][$];
  bit [255:0]   gram_expect [4][$];
  int           tone_received [4];
  int           gram_received [4];
  int           done [4];
  bit           hold_done = 1'b0;
  int           gap_percent = 30;
  int           gram_gap_percent = 30;
  int           tone_sent = 0;
  int           gram_sent = 0;
  int           alloc_tag = 0;
  bit [3:0]     last_valid = '0;
  int           reset_edges = 0;
  int           start_cycle = 0;
  int           last_load_cycle = 0;
  int           sizes [9] = '{12, 24, 36, 48, 72, 96, 108, 144, 192};

  always #0.588 clk = !clk;

  always_ff @(posedge clk) cycle <= cycle + 1;

  // Release the port reset copy one edge after the core reset, as the top does
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_rst_n <= 1'b0;
    end else begin
      port_rst_n <= 1'b1;
    end
  end

  // Design under test
  teq_ingest u_ingest (
    .clk              (clk),
    .rst_n            (rst_n),
    .tone_port_rst_n  (port_rst_n),
    .gram_port_rst_n  (port_rst_n),
    .s_tone_tdata     (tone_tdata),
    .s_tone_tuser     (tone_tuser),
    .s_tone_tvalid    (tone_tvalid),
    .s_tone_tready    (tone_tready),
    .s_tone_tlast     (tone_tlast),
    .s_gram_tdata     (gram_tdata),
    .s_gram_tuser     (gram_tuser),
    .s_gram_tvalid    (gram_tvalid),
    .s_gram_tready    (gram_tready),
    .s_gram_tlast     (gram_tlast),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_size        (desc_size),
    .desc_tag         (desc_tag),
    .done_count       (done_count),
    .loaded_count     (loaded_count),
    .load_valid       (load_valid),
    .load_kind        (load_kind),
    .load_slot        (load_slot),
    .load_word        (load_word),
    .load_data        (load_data),
    .tone_tlast_error (tone_tlast_error),
    .gram_tlast_error (gram_tlast_error),
    .tone_tag_drop    (tone_tag_drop),
    .gram_tag_drop    (gram_tag_drop)
  );

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      done_count[7*p +: 7] = 7'(done[p]);
    end
  end

  task automatic fail(input string what);
    $display("FAIL %s at cycle %0d", what, cycle);
    errors++;
  endtask

  // Queue one pass on both streams and, unless it was discarded, its descriptor. A second pass of one
  // allocation keeps the tag.
  task automatic add_alloc(input int size, input int tone_last_at = -1, input int gram_last_at = -1,
                           input bit described = 1'b1, input bit same_tag = 1'b0);
    bit [255:0] data;
    bit [7:0]   tag;
    if (!same_tag) begin
      alloc_tag++;
    end
    tag = 8'(alloc_tag);
    if (described) begin
      desc_source.push_back('{8'(size), tag});
    end
    for (int m = 0; m < size; m++) begin
      data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'(alloc_tag), 16'(m)};
      tone_source.push_back('{data, tag, (tone_last_at < 0) ? (m == size - 1) : (m == tone_last_at)});
      if (described) begin
        tone_expect[m % 4].push_back(data);
      end
      for (int word = 0; word < 4; word++) begin
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'(alloc_tag), 14'(m), 2'(word)};
        gram_source.push_back('{data, tag, (gram_last_at < 0) ? (4 * m + word == 4 * size - 1)
                                                              : (4 * m + word == gram_last_at)});
        if (described) begin
          gram_expect[m % 4].push_back(data);
        end
      end
    end
  endtask

  // Drive the streams and the descriptors with random gaps
  always @(negedge clk) begin
    if (!tone_tvalid && tone_source.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
      tone_tvalid = 1'b1;
      tone_tdata  = tone_source[0].data;
      tone_tuser  = tone_source[0].tag;
      tone_tlast  = tone_source[0].last;
    end
    if (!gram_tvalid && gram_source.size() > 0 && $urandom_range(0, 99) >= gram_gap_percent) begin
      gram_tvalid = 1'b1;
      gram_tdata  = gram_source[0].data;
      gram_tuser  = gram_source[0].tag;
      gram_tlast  = gram_source[0].last;
    end
    if (!desc_valid && desc_source.size() > 0) begin
      desc_valid = 1'b1;
      desc_size  = desc_source[0].size;
      desc_tag   = desc_source[0].tag;
    end
    if (rst_n && !hold_done) begin
      for (int p = 0; p < 4; p++) begin
        if (done[p] < tone_received[p] && done[p] < gram_received[p] / 4 && $urandom_range(0, 3) == 0) begin
          done[p] = done[p] + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (tone_tvalid && tone_tready) begin
      void'(tone_source.pop_front());
      tone_sent++;
      tone_tvalid <= 1'b0;
    end
    if (gram_tvalid && gram_tready) begin
      void'(gram_source.pop_front());
      gram_sent++;
      gram_tvalid <= 1'b0;
    end
    if (desc_valid && desc_ready) begin
      void'(desc_source.pop_front());
      desc_valid <= 1'b0;
    end
  end

  // Check every load beat against the partition it reaches
  always @(posedge clk) begin
    if (!rst_n) begin
      if (tone_tready || gram_tready) begin
        fail($sformatf("TREADY high at reset edge %0d", reset_edges));
      end
      reset_edges++;
    end else begin
      reset_edges = 0;
      for (int p = 0; p < 4; p++) begin
        int loaded;
        int complete;
        if (load_valid[p]) begin
          if (last_valid[p]) begin
            fail($sformatf("partition %0d loaded in two cycles in a row", p));
          end
          if (load_kind) begin
            if (tone_expect[p].size() <= tone_received[p]) begin
              fail($sformatf("partition %0d unexpected tone word", p));
            end else if (load_data !== tone_expect[p][tone_received[p]]) begin
              fail($sformatf("partition %0d tone %0d data", p, tone_received[p]));
            end
            if (load_slot != 6'(tone_received[p]) || load_word != 2'd0) begin
              fail($sformatf("partition %0d tone %0d slot %0d word %0d", p, tone_received[p], load_slot, load_word));
            end
            if (tone_received[p] - done[p] >= 64) begin
              fail($sformatf("partition %0d tone slot %0d reused while its tone waits", p, load_slot));
            end
            tone_received[p]++;
          end else begin
            if (gram_expect[p].size() <= gram_received[p]) begin
              fail($sformatf("partition %0d unexpected Gram word", p));
            end else if (load_data !== gram_expect[p][gram_received[p]]) begin
              fail($sformatf("partition %0d Gram word %0d data", p, gram_received[p]));
            end
            if (load_slot != 6'(gram_received[p] / 4) || load_word != 2'(gram_received[p])) begin
              fail($sformatf("partition %0d Gram word %0d slot %0d word %0d", p, gram_received[p], load_slot, load_word));
            end
            if (gram_received[p] / 4 - done[p] >= 64) begin
              fail($sformatf("partition %0d Gram slot %0d reused while its tone waits", p, load_slot));
            end
            gram_received[p]++;
          end
        end
        loaded   = int'(loaded_count[7*p +: 7]);
        complete = (tone_received[p] < gram_received[p] / 4) ? tone_received[p] : gram_received[p] / 4;
        if (((complete - loaded) & 127) > 64) begin
          fail($sformatf("partition %0d loaded_count %0d ahead of %0d complete tones", p, loaded, complete));
        end
      end
      last_valid = load_valid;
      if (load_valid != 4'd0) begin
        last_load_cycle = cycle;
      end
    end
  end

  // Wait until both streams and the descriptors are drained
  task automatic drain(input int limit);
    int waited = 0;
    while ((tone_source.size() > 0 || gram_source.size() > 0 || desc_source.size() > 0 || desc_valid)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (40) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (tone_received[p] != tone_expect[p].size() || gram_received[p] != gram_expect[p].size()) begin
        fail($sformatf("partition %0d got %0d tones and %0d Gram words of %0d", p,
                       tone_received[p], gram_received[p], tone_expect[p].size()));
      end
      if (int'(loaded_count[7*p +: 7]) != (tone_received[p] & 127)) begin
        fail($sformatf("partition %0d loaded_count %0d, want %0d", p, loaded_count[7*p +: 7], tone_received[p] & 127));
      end
    end
  endtask

  // Clear the model as a core reset clears the partitions and the collector. Beats still at the sources
  // stay there under their old tags, as at a sender that the reset does not reach.
  task automatic core_reset(input int cycles, input bit between_edges = 1'b0);
    @(negedge clk);
    if (between_edges) begin
      #0.3;
    end
    rst_n = 1'b0;
    #0.01;
    if (tone_tready || gram_tready) begin
      fail("TREADY high just after the reset's assertion");
    end
    repeat (cycles) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      tone_expect[p].delete();
      gram_expect[p].delete();
      tone_received[p] = 0;
      gram_received[p] = 0;
      done[p] = 0;
    end
    last_valid = '0;
    desc_source.delete();
    desc_valid = 1'b0;
    rst_n = 1'b1;
  endtask

  task automatic check_flags(input bit tone_flag, input bit gram_flag, input bit tone_drop = 1'b0,
                             input bit gram_drop = 1'b0);
    if (tone_tlast_error !== tone_flag || gram_tlast_error !== gram_flag) begin
      fail($sformatf("TLAST flags %b%b, want %b%b", tone_tlast_error, gram_tlast_error, tone_flag, gram_flag));
    end
    if (tone_tag_drop !== tone_drop || gram_tag_drop !== gram_drop) begin
      fail($sformatf("tag drop flags %b%b, want %b%b", tone_tag_drop, gram_tag_drop, tone_drop, gram_drop));
    end
  endtask

  initial begin
    core_reset(5);

    $display("test: first pass after power-up with no extra beat, then all sizes");
    foreach (sizes[i]) begin
      add_alloc(sizes[i]);
    end
    drain(40000);
    check_flags(0, 0);

    $display("test: two passes of one allocation under one tag");
    add_alloc(48);
    add_alloc(48, -1, -1, 1'b1, 1'b1);
    add_alloc(12);
    drain(20000);
    check_flags(0, 0);

    $display("test: back-pressure with sparse streams");
    gap_percent = 80;
    gram_gap_percent = 80;
    add_alloc(72);
    add_alloc(12);
    drain(20000);
    gap_percent = 0;
    gram_gap_percent = 0;
    add_alloc(192);
    start_cycle = cycle;
    drain(20000);
    $display("note: 192 tones with no gaps loaded in %0d cycles", last_load_cycle - start_cycle);
    if (last_load_cycle - start_cycle > 7 * 192 + 40) begin
      fail("ingest slower than 7 cycles a tone");
    end
    check_flags(0, 0);

    $display("test: slot rule with results held back");
    hold_done = 1'b1;
    add_alloc(192);
    add_alloc(192);
    repeat (3000) @(posedge clk);
    for (int p = 0; p < 4; p++) begin
      if (tone_received[p] - done[p] != 63 || gram_received[p] / 4 - done[p] != 63) begin
        fail($sformatf("partition %0d runs %0d tones and %0d Gram tones ahead, want 63", p,
                       tone_received[p] - done[p], gram_received[p] / 4 - done[p]));
      end
    end
    if (tone_tready || gram_tready) begin
      fail("streams not held back by the slot rule");
    end
    hold_done = 1'b0;
    drain(40000);
    check_flags(0, 0);

    $display("test: TLAST mismatch on the tone stream");
    add_alloc(24, 23 - 5);
    add_alloc(12);
    drain(20000);
    check_flags(1, 0);
    core_reset(3);

    $display("test: TLAST mismatch on the Gram stream");
    add_alloc(36, -1, 4 * 36);
    add_alloc(12);
    drain(20000);
    check_flags(0, 1);
    core_reset(3);

    $display("test: missing TLAST on both streams");
    add_alloc(48, 48, 4 * 48);
    add_alloc(24);
    drain(20000);
    check_flags(1, 1);
    core_reset(3);

    $display("test: beats of a discarded descriptor dropped by the next pass");
    add_alloc(36, -1, -1, 1'b0);
    add_alloc(24);
    add_alloc(12);
    drain(20000);
    check_flags(0, 0, 1, 1);
    core_reset(3);

    $display("test: core reset with both streams in mid-allocation");
    add_alloc(192);
    tone_sent = 0;
    gram_sent = 0;
    repeat (300) @(posedge clk);
    if (tone_sent == 0 || tone_sent >= 192 || gram_sent == 0 || gram_sent >= 4 * 192) begin
      fail($sformatf("reset not in mid-allocation: %0d tone and %0d Gram beats sent", tone_sent, gram_sent));
    end
    core_reset(7, 1'b1);
    check_flags(0, 0);
    add_alloc(192);
    add_alloc(24);
    drain(20000);
    check_flags(0, 0, 1, 1);
    core_reset(3);

    $display("test: core reset with the tone stream one allocation ahead of the Gram stream");
    gram_gap_percent = 85;
    tone_sent = 0;
    gram_sent = 0;
    add_alloc(48);
    add_alloc(24);
    while (!(tone_sent >= 48 && gram_sent >= 8)) begin
      @(posedge clk);
    end
    if (gram_sent >= 4 * 48) begin
      fail($sformatf("Gram stream not behind: %0d beats sent", gram_sent));
    end
    core_reset(4);
    gram_gap_percent = 30;
    add_alloc(48);
    add_alloc(24);
    drain(20000);
    check_flags(0, 0, 1, 1);

    if (errors == 0) begin
      $display("PASS tb_ingest");
    end else begin
      $display("FAIL tb_ingest: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #500000;
    $display("FAIL tb_ingest: watchdog");
    $finish;
  end

endmodule
