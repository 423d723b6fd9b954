// Spine scheduling testbench

`timescale 1ns/1ps

module spine_tb;

  localparam int WATCHDOG = 2_000_000;

  int transform_latency;
  int symbol_cycles;
  int job_setup;
  int map_latency;
  int map_finish;
  int demap_setup;
  int demap_tail;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // Run list
  string  run_name;
  int     count;
  int     sizes [64];
  bit     priors [64];
  int     llr_after [64];
  longint done_cycle [64];

  // Descriptor source
  logic          desc_valid;
  logic [40:0]   desc;
  logic          desc_ready;

  // Soft mapper stand-in
  logic          softmap_start;
  logic [7:0]    softmap_size;
  logic [15:0]   softmap_mods;
  logic [7:0]    softmap_base;
  logic          softmap_busy;
  logic          softmap_done;
  logic [95:0]   softmap_v;
  logic [95:0]   softmap_w;
  logic          softmap_ce;
  logic          softmap_we;
  logic [7:0]    softmap_addr;
  logic [255:0]  softmap_wdata;
  logic          softmap_gnt;
  logic [255:0]  softmap_rdata;

  // Transform stand-in
  logic          transform_start;
  logic          transform_inverse;
  logic [7:0]    transform_size;
  logic [7:0]    transform_base;
  logic          transform_busy;
  logic          transform_done;
  logic          transform_in_b;
  logic          transform_a_ce;
  logic          transform_a_we;
  logic [7:0]    transform_a_addr;
  logic [255:0]  transform_a_wdata;
  logic          transform_a_gnt;
  logic [255:0]  transform_a_rdata;
  logic          transform_b_ce;
  logic          transform_b_we;
  logic [7:0]    transform_b_addr;
  logic [255:0]  transform_b_wdata;
  logic          transform_b_gnt;
  logic [255:0]  transform_b_rdata;

  // Demapper stand-in
  logic          demap_start;
  logic [7:0]    demap_size;
  logic [15:0]   demap_mods;
  logic [7:0]    demap_base;
  logic [191:0]  demap_dsum;
  logic          demap_busy;
  logic          demap_done;
  logic          demap_ce;
  logic          demap_we;
  logic [7:0]    demap_addr;
  logic [255:0]  demap_wdata;
  logic          demap_gnt;
  logic [255:0]  demap_rdata;

  // Distributor and collector
  logic          dist_start;
  logic [7:0]    dist_size;
  logic [7:0]    dist_base;
  logic [1:0]    dist_bank;
  logic          dist_prior;
  logic [15:0]   dist_noise_var;
  logic [95:0]   dist_v;
  logic [95:0]   dist_w;
  logic          dist_busy;
  logic          dist_done;
  logic          dist_ce;
  logic [1:0]    dist_sel;
  logic [7:0]    dist_addr;
  logic          dist_gnt;
  logic [255:0]  dist_rdata;

  logic          collect_start;
  logic [7:0]    collect_size;
  logic [7:0]    collect_base;
  logic [1:0]    collect_bank;
  logic          collect_busy;
  logic          collect_done;
  logic [191:0]  collect_dsum;
  logic          collect_ce;
  logic [1:0]    collect_sel;
  logic [7:0]    collect_addr;
  logic [255:0]  collect_wdata;
  logic          collect_gnt;

  logic [3:0]    owner_transform_a;
  logic [3:0]    owner_transform_b;
  logic [3:0]    owner_softmap;
  logic [3:0]    owner_demap;
  logic [3:0]    owner_home;
  logic          alloc_done;

  logic [3:0]    bank_ce;
  logic [3:0]    bank_we;
  logic [31:0]   bank_addr;
  logic [1023:0] bank_wdata;
  logic [1023:0] bank_rdata;

  logic [27:0]   loaded_count;
  logic [27:0]   done_count;
  logic [3:0]    mean_valid;
  logic          mean_kind;
  logic          mean_set;
  logic [5:0]    mean_slot;
  logic [223:0]  mean_data;
  logic [3:0]    eq_valid;
  logic [1535:0] eq_data;
  int            partition_errors [4];

  int            errors;
  longint        cycle;
  int            demaps_done;

  // Units under test
  teq_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .sched_desc_valid  (desc_valid),
    .sched_desc_ready  (desc_ready),
    .desc              (desc),
    .softmap_start     (softmap_start),
    .softmap_size      (softmap_size),
    .softmap_mods      (softmap_mods),
    .softmap_base      (softmap_base),
    .softmap_busy      (softmap_busy),
    .softmap_done      (softmap_done),
    .softmap_v         (softmap_v),
    .softmap_w         (softmap_w),
    .transform_start   (transform_start),
    .transform_inverse (transform_inverse),
    .transform_size    (transform_size),
    .transform_base    (transform_base),
    .transform_busy    (transform_busy),
    .transform_done    (transform_done),
    .transform_in_b    (transform_in_b),
    .dist_start        (dist_start),
    .dist_size         (dist_size),
    .dist_base         (dist_base),
    .dist_bank         (dist_bank),
    .dist_prior        (dist_prior),
    .dist_noise_var    (dist_noise_var),
    .dist_v            (dist_v),
    .dist_w            (dist_w),
    .dist_busy         (dist_busy),
    .dist_done         (dist_done),
    .collect_start     (collect_start),
    .collect_size      (collect_size),
    .collect_base      (collect_base),
    .collect_bank      (collect_bank),
    .collect_busy      (collect_busy),
    .collect_done      (collect_done),
    .collect_dsum      (collect_dsum),
    .demap_start       (demap_start),
    .demap_size        (demap_size),
    .demap_mods        (demap_mods),
    .demap_base        (demap_base),
    .demap_dsum        (demap_dsum),
    .demap_busy        (demap_busy),
    .demap_done        (demap_done),
    .owner_transform_a (owner_transform_a),
    .owner_transform_b (owner_transform_b),
    .owner_softmap     (owner_softmap),
    .owner_demap       (owner_demap),
    .owner_home        (owner_home),
    .alloc_done        (alloc_done)
  );

  teq_bank_switch u_switch (
    .owner_transform_a (owner_transform_a),
    .owner_transform_b (owner_transform_b),
    .owner_softmap     (owner_softmap),
    .owner_demap       (owner_demap),
    .owner_home        (owner_home),
    .transform_a_ce    (transform_a_ce),
    .transform_a_we    (transform_a_we),
    .transform_a_addr  (transform_a_addr),
    .transform_a_wdata (transform_a_wdata),
    .transform_a_gnt   (transform_a_gnt),
    .transform_a_rdata (transform_a_rdata),
    .transform_b_ce    (transform_b_ce),
    .transform_b_we    (transform_b_we),
    .transform_b_addr  (transform_b_addr),
    .transform_b_wdata (transform_b_wdata),
    .transform_b_gnt   (transform_b_gnt),
    .transform_b_rdata (transform_b_rdata),
    .softmap_ce        (softmap_ce),
    .softmap_we        (softmap_we),
    .softmap_addr      (softmap_addr),
    .softmap_wdata     (softmap_wdata),
    .softmap_gnt       (softmap_gnt),
    .softmap_rdata     (softmap_rdata),
    .demap_ce          (demap_ce),
    .demap_we          (demap_we),
    .demap_addr        (demap_addr),
    .demap_wdata       (demap_wdata),
    .demap_gnt         (demap_gnt),
    .demap_rdata       (demap_rdata),
    .dist_ce           (dist_ce),
    .dist_bank         (dist_sel),
    .dist_addr         (dist_addr),
    .dist_gnt          (dist_gnt),
    .dist_rdata        (dist_rdata),
    .collect_ce        (collect_ce),
    .collect_bank      (collect_sel),
    .collect_addr      (collect_addr),
    .collect_wdata     (collect_wdata),
    .collect_gnt       (collect_gnt),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wdata        (bank_wdata),
    .bank_rdata        (bank_rdata)
  );

  teq_mean_dist u_dist (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (dist_start),
    .size         (dist_size),
    .base         (dist_base),
    .bank         (dist_bank),
    .prior        (dist_prior),
    .noise_var    (dist_noise_var),
    .v            (dist_v),
    .w            (dist_w),
    .busy         (dist_busy),
    .done         (dist_done),
    .loaded_count (loaded_count),
    .done_count   (done_count),
    .bank_ce      (dist_ce),
    .bank_sel     (dist_sel),
    .bank_addr    (dist_addr),
    .bank_gnt     (dist_gnt),
    .bank_rdata   (dist_rdata),
    .mean_valid   (mean_valid),
    .mean_kind    (mean_kind),
    .mean_set     (mean_set),
    .mean_slot    (mean_slot),
    .mean_data    (mean_data)
  );

  teq_collect u_collect (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .start      (collect_start),
    .size       (collect_size),
    .base       (collect_base),
    .bank       (collect_bank),
    .busy       (collect_busy),
    .done       (collect_done),
    .dsum       (collect_dsum),
    .eq_valid   (eq_valid),
    .eq_data    (eq_data),
    .done_count (done_count),
    .bank_ce    (collect_ce),
    .bank_sel   (collect_sel),
    .bank_addr  (collect_addr),
    .bank_wdata (collect_wdata),
    .bank_gnt   (collect_gnt)
  );

  // Partition stand-ins
  for (genvar p = 0; p < 4; p++) begin : g_partition
    spine_partition_stub u_partition (
      .clk          (clk),
      .mean_valid   (mean_valid[p]),
      .mean_kind    (mean_kind),
      .mean_set     (mean_set),
      .mean_slot    (mean_slot),
      .mean_data    (mean_data),
      .loaded_count (loaded_count[7*p +: 7]),
      .eq_valid     (eq_valid[p]),
      .eq_data      (eq_data[384*p +: 384]),
      .errors       (partition_errors[p])
    );
  end

  // Bank models
  logic [255:0] memory [4][256];

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (bank_ce[b] && bank_we[b]) begin
        memory[b][bank_addr[8*b +: 8]] <= bank_wdata[256*b +: 256];
      end else if (bank_ce[b]) begin
        bank_rdata[256*b +: 256] <= memory[b][bank_addr[8*b +: 8]];
      end
    end
  end

  // Data patterns, with a few fields that round up or saturate
  function automatic logic [15:0] mean_field(int s, int n, int k, int part);
    int value;
    value = ((s * 7 + n * 3 + k + part * (s + 2 * k + 1)) % 1024) - 512;
    if ((n + k + part) % 16 == 5) begin
      return 16'h7ffa;
    end else if ((n + k + part) % 16 == 11) begin
      return 16'h8000;
    end
    return 16'(value * 16 + (n + 2 * k + part) % 16);
  endfunction

  function automatic int quantized(logic [15:0] field);
    int rounded;
    rounded = (int'($signed(field)) + 8) >>> 4;
    if (rounded > 2047) begin
      rounded = 2047;
    end else if (rounded < -2048) begin
      rounded = -2048;
    end
    return rounded;
  endfunction

  function automatic logic [15:0] noise_of(int s);
    return 16'(16'h1000 + s * 37);
  endfunction

  function automatic logic [15:0] mods_of(int s);
    return 16'(s * 4099 + 5);
  endfunction

  function automatic int variance_of(int s, int k);
    return priors[s] ? 100 + s + k : 1024;
  endfunction

  function automatic int weight_of(int s, int k);
    return priors[s] ? 200 + s + 2 * k : 1024;
  endfunction

  function automatic logic [255:0] mapped_word(int s, int n);
    logic [255:0] word;
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 16] = mean_field(s, n, k, 0);
      word[32*k+16 +: 16] = mean_field(s, n, k, 1);
    end
    return word;
  endfunction

  function automatic int tone_count(int s, int n);
    int total = n / 4;
    for (int i = 0; i < s; i++) begin
      total += sizes[i] / 4;
    end
    return total;
  endfunction

  function automatic logic [255:0] expected_word(int s, int n);
    logic [255:0] word;
    int           c = tone_count(s, n);
    for (int k = 0; k < 8; k++) begin
      word[32*k +: 16] = 16'((priors[s] ? quantized(mean_field(s, n, k, 0)) : 0) + c);
      word[32*k+16 +: 16] = 16'((priors[s] ? quantized(mean_field(s, n, k, 1)) : 0) + int'(noise_of(s) & 16'hff));
    end
    return word;
  endfunction

  function automatic logic [191:0] expected_dsum(int s);
    logic [191:0] sum = '0;
    int           c;
    for (int n = 0; n < sizes[s]; n++) begin
      c = tone_count(s, n);
      for (int k = 0; k < 8; k++) begin
        sum[24*k +: 24] += 24'(((c * 37 + k * 1000) % 32000) + (weight_of(s, k) & 15) + (variance_of(s, k) & 15));
      end
    end
    return sum;
  endfunction

  function automatic int passes_of(int size);
    if (size == 12) begin
      return 2;
    end else if (size <= 48) begin
      return 3;
    end
    return 4;
  endfunction

  // Present the descriptors in order
  int  desc_index;
  bit  desc_offered;

  initial begin
    desc_valid = 1'b0;
    desc = '0;
    desc_index = 0;
    desc_offered = 1'b0;
  end

  always @(negedge clk) begin
    if (desc_offered && desc_ready) begin
      desc_index++;
    end
    desc_valid = rst_n && (desc_index < count);
    if (desc_index < count) begin
      desc = {mods_of(desc_index), noise_of(desc_index), priors[desc_index], 8'(sizes[desc_index])};
    end
    desc_offered = desc_valid;
  end

  // Load tones into the partitions at one tone every ten cycles. The dispatch hands a descriptor to the
  // ingest and the scheduler together, so the ingest runs at most one allocation ahead of the work queue.
  int tones_loaded [4];
  int load_timer [4];
  int tones_offered;

  initial begin
    loaded_count = '0;
    for (int p = 0; p < 4; p++) begin
      tones_loaded[p] = 0;
      load_timer[p] = 2 * p;
    end
  end

  always @(negedge clk) begin
    tones_offered = 0;
    for (int i = 0; i <= desc_index && i < count; i++) begin
      tones_offered += sizes[i] / 4;
    end
    for (int p = 0; p < 4; p++) begin
      if (load_timer[p] > 0) begin
        load_timer[p]--;
      end else if (tones_loaded[p] < tones_offered
                   && 7'(loaded_count[7*p +: 7] - done_count[7*p +: 7]) < 7'd64) begin
        loaded_count[7*p +: 7] = loaded_count[7*p +: 7] + 7'd1;
        tones_loaded[p]++;
        load_timer[p] = 9;
      end
    end
  end

  // Soft mapper: one symbol every symbol_cycles, after the decoder has answered
  int map_index;

  initial begin
    softmap_busy = 1'b0;
    softmap_done = 1'b0;
    softmap_v = '0;
    softmap_w = '0;
    softmap_ce = 1'b0;
    softmap_we = 1'b0;
    softmap_addr = '0;
    softmap_wdata = '0;
    map_index = 0;
    forever begin
      @(negedge clk);
      if (softmap_start) begin
        int s;
        while (!priors[map_index]) begin
          map_index++;
        end
        s = map_index;
        map_index++;
        if (int'(softmap_size) != sizes[s] || softmap_mods != mods_of(s)) begin
          $display("softmap: wrong fields for allocation %0d", s);
          errors++;
        end
        softmap_busy = 1'b1;
        while (llr_after[s] >= 0 && demaps_done <= llr_after[s]) begin
          @(negedge clk);
        end
        repeat (map_latency) @(negedge clk);
        for (int n = 0; n < sizes[s]; n++) begin
          repeat (symbol_cycles - 1) @(negedge clk);
          softmap_ce = 1'b1;
          softmap_we = 1'b1;
          softmap_addr = softmap_base + 8'(n);
          softmap_wdata = mapped_word(s, n);
          @(negedge clk);
          softmap_ce = 1'b0;
          softmap_we = 1'b0;
        end
        repeat (map_finish) @(negedge clk);
        for (int k = 0; k < 8; k++) begin
          softmap_v[12*k +: 12] = 12'(variance_of(s, k));
          softmap_w[12*k +: 12] = 12'(weight_of(s, k));
        end
        softmap_done = 1'b1;
        @(negedge clk);
        softmap_done = 1'b0;
        softmap_busy = 1'b0;
      end
    end
  end

  // Transform: copy passes between the two ports, two cycles a word
  initial begin
    transform_busy = 1'b0;
    transform_done = 1'b0;
    transform_in_b = 1'b0;
    transform_a_ce = 1'b0;
    transform_a_we = 1'b0;
    transform_a_addr = '0;
    transform_a_wdata = '0;
    transform_b_ce = 1'b0;
    transform_b_we = 1'b0;
    transform_b_addr = '0;
    transform_b_wdata = '0;
    forever begin
      @(negedge clk);
      if (transform_start) begin
        int size;
        int passes;
        size = int'(transform_size);
        passes = passes_of(size);
        transform_busy = 1'b1;
        for (int pass = 0; pass < passes; pass++) begin
          repeat (transform_latency) @(negedge clk);
          for (int m = 0; m < size; m++) begin
            if (pass % 2 == 0) begin
              transform_a_ce = 1'b1;
              transform_a_addr = transform_base + 8'(m);
            end else begin
              transform_b_ce = 1'b1;
              transform_b_addr = transform_base + 8'(m);
            end
            @(negedge clk);
            transform_a_ce = 1'b0;
            transform_b_ce = 1'b0;
            if (pass % 2 == 0) begin
              transform_b_ce = 1'b1;
              transform_b_we = 1'b1;
              transform_b_addr = transform_base + 8'(m);
              transform_b_wdata = transform_a_rdata;
            end else begin
              transform_a_ce = 1'b1;
              transform_a_we = 1'b1;
              transform_a_addr = transform_base + 8'(m);
              transform_a_wdata = transform_b_rdata;
            end
            @(negedge clk);
            transform_a_ce = 1'b0;
            transform_a_we = 1'b0;
            transform_b_ce = 1'b0;
            transform_b_we = 1'b0;
          end
        end
        transform_in_b = passes % 2 == 1;
        transform_done = 1'b1;
        @(negedge clk);
        transform_done = 1'b0;
        transform_busy = 1'b0;
      end
    end
  end

  // Demapper: read and check one symbol every symbol_cycles
  int demap_index;

  initial begin
    demap_busy = 1'b0;
    demap_done = 1'b0;
    demap_ce = 1'b0;
    demap_we = 1'b0;
    demap_addr = '0;
    demap_wdata = '0;
    demap_index = 0;
    demaps_done = 0;
    forever begin
      @(negedge clk);
      if (demap_start) begin
        int s;
        int wrong;
        s = demap_index;
        demap_index++;
        wrong = 0;
        demap_busy = 1'b1;
        if (int'(demap_size) != sizes[s] || demap_mods != mods_of(s)) begin
          $display("demap: wrong fields for allocation %0d", s);
          errors++;
        end
        if (demap_dsum != expected_dsum(s)) begin
          $display("demap: allocation %0d dsum %h, expected %h", s, demap_dsum, expected_dsum(s));
          errors++;
        end
        repeat (demap_setup) @(negedge clk);
        for (int n = 0; n < sizes[s]; n++) begin
          demap_ce = 1'b1;
          demap_addr = demap_base + 8'(n);
          @(negedge clk);
          demap_ce = 1'b0;
          if (demap_rdata != expected_word(s, n)) begin
            if (wrong < 3) begin
              $display("demap: allocation %0d symbol %0d is %h, expected %h", s, n, demap_rdata, expected_word(s, n));
            end
            wrong++;
          end
          repeat (symbol_cycles - 1) @(negedge clk);
        end
        errors += wrong;
        repeat (demap_tail) @(negedge clk);
        demap_done = 1'b1;
        @(negedge clk);
        demap_done = 1'b0;
        demap_busy = 1'b0;
        done_cycle[s] = cycle;
        demaps_done++;
        $display("allocation %0d (%0d tones, prior %0d) done at cycle %0d", s, sizes[s], priors[s], cycle);
      end
    end
  end

  // Count finished allocations
  int alloc_done_count = 0;

  always @(negedge clk) begin
    if (alloc_done) begin
      alloc_done_count++;
    end
  end

  // Print the job starts and ends with +trace
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(negedge clk) begin
    if (trace) begin
      if (softmap_start) $display("%0d: soft map %0d, banks waiting %b free %b", cycle, softmap_size, u_scheduler.bank_waiting, u_scheduler.bank_free);
      if (softmap_done) $display("%0d: soft map done", cycle);
      if (transform_start) $display("%0d: transform inverse %0d size %0d, free %b", cycle, transform_inverse, transform_size, u_scheduler.bank_free);
      if (transform_done) $display("%0d: transform done", cycle);
      if (dist_start) $display("%0d: distribute %0d", cycle, dist_size);
      if (dist_done) $display("%0d: distribution done", cycle);
      if (collect_done) $display("%0d: collection done", cycle);
      if (demap_start) $display("%0d: demap %0d", cycle, demap_size);
    end
  end

  // Check bank ownership and grants every cycle
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (int'(owner_transform_a[b]) + int'(owner_transform_b[b]) + int'(owner_softmap[b])
            + int'(owner_demap[b]) + int'(owner_home[b]) > 1) begin
          $display("cycle %0d: bank %0d has two owners", cycle, b);
          errors++;
        end
      end
      if ($countones(owner_transform_a) > 1 || $countones(owner_transform_b) > 1
          || $countones(owner_softmap) > 1 || $countones(owner_demap) > 1) begin
        $display("cycle %0d: one port owns two banks", cycle);
        errors++;
      end
      if ((transform_a_ce && !transform_a_gnt) || (transform_b_ce && !transform_b_gnt)
          || (softmap_ce && !softmap_gnt) || (demap_ce && !demap_gnt) || (collect_ce && !collect_gnt)) begin
        $display("cycle %0d: request to a bank that the port does not own", cycle);
        errors++;
      end
    end
  end

  // Set up the run
  task automatic add(int size, bit prior, int after);
    sizes[count] = size;
    priors[count] = prior;
    llr_after[count] = after;
    count++;
  endtask

  initial begin
    int size;
    int depth;
    int measured_tones;
    count = 0;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("run=%s", run_name)) begin
      run_name = "b192";
    end
    if (!$value$plusargs("size=%d", size)) begin
      size = 192;
    end
    if (!$value$plusargs("depth=%d", depth)) begin
      depth = 2;
    end
    if (!$value$plusargs("pass_latency=%d", transform_latency)) begin
      transform_latency = 32;
    end
    if (!$value$plusargs("symbol_cycles=%d", symbol_cycles)) begin
      symbol_cycles = 4;
    end
    if (!$value$plusargs("job_setup=%d", job_setup)) begin
      job_setup = 8;
    end
    if (!$value$plusargs("map_latency=%d", map_latency)) begin
      map_latency = 0;
    end
    if (!$value$plusargs("map_finish=%d", map_finish)) begin
      map_finish = job_setup;
    end
    if (!$value$plusargs("demap_setup=%d", demap_setup)) begin
      demap_setup = job_setup;
    end
    if (!$value$plusargs("demap_tail=%d", demap_tail)) begin
      demap_tail = 0;
    end

    case (run_name)
      "b192": begin
        for (int i = 0; i < 12; i++) add(192, 1, -1);
      end
      "mix12": begin
        for (int i = 0; i < 8; i++) begin
          add(192, 1, -1);
          add(12, 1, -1);
        end
      end
      "mix48": begin
        for (int i = 0; i < 8; i++) begin
          add(192, 1, -1);
          add(48, 1, -1);
        end
      end
      "size": begin
        for (int i = 0; i < 2304 / size && i < 32; i++) add(size, 1, -1);
      end
      "noprior": begin
        for (int i = 0; i < 2304 / size && i < 32; i++) add(size, 0, -1);
      end
      "twopass": begin
        add(96, 0, -1);
        add(96, 1, 0);
      end
      "three_then_second": begin
        add(size, 0, -1);
        add(size, 0, -1);
        add(size, 0, -1);
        add(size, 1, 0);
        add(size, 1, 1);
        add(size, 1, 2);
      end
      "twopass_next": begin
        add(size, 0, -1);
        add(size, 1, 0);
        add(size, 0, -1);
        add(size, 1, 2);
      end
      "interleave": begin
        for (int group = 0; group < 4; group++) begin
          for (int i = 0; i < depth; i++) add(size, 0, -1);
          for (int i = 0; i < depth; i++) add(size, 1, count - depth);
        end
      end
      default: begin
        $display("unknown run %s", run_name);
        $display("SPINE FAIL");
        $finish;
      end
    endcase
    $display("run %s: %0d allocations, transform pass 2M + %0d, %0d cycles a symbol in the mapper and demapper",
             run_name, count, transform_latency, symbol_cycles);
    $display("run %s: mapper %0d cycles to the first word and %0d from the last word to done, demapper %0d to the first read and %0d more after the last symbol",
             run_name, map_latency, map_finish, demap_setup, demap_tail);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (demaps_done < count && cycle < WATCHDOG) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    for (int p = 0; p < 4; p++) begin
      errors += partition_errors[p];
    end
    if (alloc_done_count != demaps_done) begin
      $display("alloc_done pulsed %0d times for %0d allocations", alloc_done_count, demaps_done);
      errors++;
    end
    if (demaps_done < count) begin
      $display("watchdog: %0d of %0d allocations done after %0d cycles", demaps_done, count, cycle);
      $display("watchdog: free %b home %b a %b b %b map %b demap %b", u_scheduler.bank_free, owner_home,
               owner_transform_a, owner_transform_b, owner_softmap, owner_demap);
      $display("watchdog: head %0d demap %0d inverse %0d collect %0d dist %0d forward %0d prepare %0d tail %0d",
               u_scheduler.head, u_scheduler.demap_next, u_scheduler.inverse_next, u_scheduler.collect_next,
               u_scheduler.dist_next, u_scheduler.forward_next, u_scheduler.prepare_next, u_scheduler.tail);
      errors++;
    end else if (count >= 4) begin
      measured_tones = 0;
      for (int i = 2; i < count; i++) begin
        measured_tones += sizes[i];
      end
      $display("run %s: %0d cycles for %0d tones, %.2f cycles a tone", run_name,
               done_cycle[count-1] - done_cycle[1], measured_tones,
               real'(done_cycle[count-1] - done_cycle[1]) / real'(measured_tones));
    end else begin
      $display("run %s: all done at cycle %0d", run_name, done_cycle[count-1]);
    end
    if (errors == 0) begin
      $display("SPINE PASS");
    end else begin
      $display("SPINE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
