// Top-level testbench

`timescale 1ns/1ps

module cuscus_teq_tb;

  // Vector store sizes
  localparam int DESC_DEPTH = 32;
  localparam int TONE_DEPTH = 4096;
  localparam int GRAM_DEPTH = 16384;
  localparam int LLR_DEPTH  = 16384;

  // Register map
  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_STATUS  = 12'h004;
  localparam logic [11:0] ADDR_ERROR   = 12'h008;
  localparam logic [11:0] ADDR_DESC_LO = 12'h010;
  localparam logic [11:0] ADDR_DESC_HI = 12'h014;
  localparam logic [11:0] ADDR_PUSH    = 12'h018;
  localparam logic [11:0] ADDR_DONE    = 12'h01C;

  localparam logic [31:0] ID_VALUE       = 32'h5445_5101;
  localparam logic [31:0] STATUS_MASK    = 32'h0000_071F;
  localparam logic [31:0] STATUS_IDLE    = 32'h0000_0010;
  localparam logic [31:0] DESC_LO_MASK   = 32'hFFFF_01FF;
  localparam logic [31:0] DESC_HI_MASK   = 32'h0000_FFFF;
  localparam logic [2:0]  ERROR_FULL     = 3'b001;
  localparam logic [2:0]  ERROR_RESET    = 3'b010;
  localparam logic [2:0]  ERROR_SIZE     = 3'b100;

  // Stream names for TLAST faults
  localparam int STREAM_NONE = 0;
  localparam int STREAM_TONE = 1;
  localparam int STREAM_GRAM = 2;
  localparam int STREAM_LLR  = 3;

  // Drive inputs this long after a clock edge. Verilator lets a process woken by the edge write
  // a design input before the design's flops sample it, so driving at the edge itself races.
  localparam realtime DRIVE = 0.1;

  localparam int ERROR_LIMIT = 16;

  // Stores are filled with this before reading, so that a short or long file shows up
  localparam logic [255:0] MARKER = {16{16'hDEAD}};

  // Start the fabric clock off the core clock's edges, so that its edges drift over the core cycle
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 0.37;

  // Run options
  string   test_name = "workload";
  string   cases_dir = "tests/cases";
  real     clk_period_ns = 1.176;

  // Ports of the design
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b0;

  logic [255:0] s_tone_tdata = '0;
  logic         s_tone_tvalid = 1'b0;
  logic         s_tone_tready;
  logic         s_tone_tlast = 1'b0;

  logic [255:0] s_gram_tdata = '0;
  logic         s_gram_tvalid = 1'b0;
  logic         s_gram_tready;
  logic         s_gram_tlast = 1'b0;

  logic [127:0] s_llr_tdata = '0;
  logic         s_llr_tvalid = 1'b0;
  logic         s_llr_tready;
  logic         s_llr_tlast = 1'b0;

  logic [127:0] m_llr_tdata;
  logic         m_llr_tvalid;
  logic         m_llr_tready = 1'b1;
  logic         m_llr_tlast;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [169:0] scan_in = '0;
  logic [169:0] scan_out;

  // The design is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  cuscus_teq dut (
    .clk,
    .rst_n,
    .hclk,
    .hresetn,
    .s_tone_tdata,
    .s_tone_tvalid,
    .s_tone_tready,
    .s_tone_tlast,
    .s_gram_tdata,
    .s_gram_tvalid,
    .s_gram_tready,
    .s_gram_tlast,
    .s_llr_tdata,
    .s_llr_tvalid,
    .s_llr_tready,
    .s_llr_tlast,
    .m_llr_tdata,
    .m_llr_tvalid,
    .m_llr_tready,
    .m_llr_tlast,
    .ahb_hsel,
    .ahb_haddr,
    .ahb_htrans,
    .ahb_hwrite,
    .ahb_hsize,
    .ahb_hwdata,
    .ahb_hready,
    .ahb_hreadyout,
    .ahb_hresp,
    .ahb_hrdata,
    .scan_en,
    .scan_mode,
    .scan_in,
    .scan_out
  );

  // Vector store
  logic [63:0]  desc_mem    [DESC_DEPTH];
  logic [255:0] tone_mem    [TONE_DEPTH];
  logic [255:0] gram_mem    [GRAM_DEPTH];
  logic [127:0] llr_in_mem  [LLR_DEPTH];
  logic [127:0] llr_out_mem [LLR_DEPTH];

  int desc_count = 0;
  int tone_count = 0;
  int gram_count = 0;
  int llr_in_count = 0;
  int llr_out_count = 0;

  int tone_base    [DESC_DEPTH];
  int gram_base    [DESC_DEPTH];
  int llr_in_base  [DESC_DEPTH];
  int llr_out_base [DESC_DEPTH];

  // Bench state
  int      error_count = 0;
  longint  core_cycle = 0;
  longint  watchdog_cycle = 200000;
  int      done_expected = 0;

  bit      stream_abort = 1'b0;
  int      gap_percent = 0;
  int      backpressure_percent = 0;
  longint  output_hold_end = 0;
  int      pace_first_tone = 0;
  int      pace_last_tone = -1;
  int      pace_gram_idle = 0;
  int      pace_tone_lead = 0;
  int      fault_stream = STREAM_NONE;
  int      fault_beat = 0;
  int      tone_sent = 0;
  int      gram_sent = 0;
  int      llr_sent = 0;
  int      stream_passes[$];
  bit      stream_feedback = 1'b0;
  int      stream_starts = 0;

  int           expect_list[$];
  int           passes_out = 0;
  int           beat_in_pass = 0;
  int           beats_seen = 0;
  longint       pass_end_cycle  [DESC_DEPTH];
  int           pass_start_beat [DESC_DEPTH];
  logic [127:0] llr_seen_mem    [LLR_DEPTH];

  bit           reset_acted = 1'b0;
  int           release_edges = 0;
  bit           held_valid = 1'b0;
  logic [127:0] held_data = '0;
  logic         held_last = 1'b0;

  // Error reporting

  // Errors are queued and printed by one process, which keeps each reporting site small
  string error_messages[$];

  function automatic void report_error(input string message);
    error_messages.push_back($sformatf("ERROR %0.3f ns: %s", $realtime, message));
  endfunction

  function automatic void print_errors();
    while (error_messages.size() > 0) begin
      $display("%s", error_messages.pop_front());
      error_count++;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      print_errors();
      if (error_count >= ERROR_LIMIT) begin
        $display("BENCH FAIL after %0d errors", error_count);
        $finish;
      end
    end
  end

  // Descriptor fields

  function automatic int tones_of(input int d);
    return int'(desc_mem[d][7:0]);
  endfunction

  function automatic bit prior_of(input int d);
    return desc_mem[d][8];
  endfunction

  function automatic int tones_in(input int passes[$]);
    int total = 0;
    foreach (passes[i]) total += tones_of(passes[i]);
    return total;
  endfunction

  // Vector loading

  function automatic void check_length(input string file, input bit last_written, input bit next_written);
    if (!last_written || next_written) begin
      report_error($sformatf("%s does not hold the number of beats that its descriptors need", file));
    end
  endfunction

  function automatic void load_case(input string name, output int passes[$]);
    string folder = {cases_dir, "/", name};
    int first = desc_count;
    int tones = 0;
    int llr_in_beats = 0;

    // Read the descriptors
    for (int i = first; i < DESC_DEPTH; i++) desc_mem[i] = '0;
    $readmemh({folder, "/desc.hex"}, desc_mem, first);
    passes = {};
    for (int d = first; d < DESC_DEPTH && desc_mem[d][7:0] != 8'd0; d++) passes.push_back(d);
    if (passes.size() == 0) begin
      $display("ERROR: %s/desc.hex holds no descriptor", folder);
      $display("BENCH FAIL");
      $finish;
    end

    // Place each pass in the stores
    foreach (passes[i]) begin
      int d = passes[i];
      tone_base[d] = tone_count + tones;
      gram_base[d] = gram_count + 4 * tones;
      llr_out_base[d] = llr_out_count + 4 * tones;
      llr_in_base[d] = prior_of(d) ? llr_in_count + llr_in_beats : -1;
      if (prior_of(d)) llr_in_beats += 4 * tones_of(d);
      tones += tones_of(d);
    end
    if (tone_count + tones >= TONE_DEPTH || gram_count + 4 * tones >= GRAM_DEPTH ||
        llr_out_count + 4 * tones >= LLR_DEPTH || llr_in_count + llr_in_beats >= LLR_DEPTH) begin
      $display("ERROR: case %s does not fit the vector store", name);
      $display("BENCH FAIL");
      $finish;
    end

    // Read the beats
    for (int i = tone_count; i < TONE_DEPTH; i++) tone_mem[i] = MARKER;
    for (int i = gram_count; i < GRAM_DEPTH; i++) gram_mem[i] = MARKER;
    for (int i = llr_out_count; i < LLR_DEPTH; i++) llr_out_mem[i] = MARKER[127:0];
    for (int i = llr_in_count; i < LLR_DEPTH; i++) llr_in_mem[i] = MARKER[127:0];
    $readmemh({folder, "/tone.hex"}, tone_mem, tone_count);
    $readmemh({folder, "/gram.hex"}, gram_mem, gram_count);
    $readmemh({folder, "/llr_out.hex"}, llr_out_mem, llr_out_count);
    if (llr_in_beats > 0) $readmemh({folder, "/llr_in.hex"}, llr_in_mem, llr_in_count);

    // Check that every file ends where its descriptors say
    check_length({folder, "/tone.hex"}, tone_mem[tone_count + tones - 1] != MARKER,
                 tone_mem[tone_count + tones] != MARKER);
    check_length({folder, "/gram.hex"}, gram_mem[gram_count + 4 * tones - 1] != MARKER,
                 gram_mem[gram_count + 4 * tones] != MARKER);
    check_length({folder, "/llr_out.hex"}, llr_out_mem[llr_out_count + 4 * tones - 1] != MARKER[127:0],
                 llr_out_mem[llr_out_count + 4 * tones] != MARKER[127:0]);
    if (llr_in_beats > 0) begin
      check_length({folder, "/llr_in.hex"}, llr_in_mem[llr_in_count + llr_in_beats - 1] != MARKER[127:0],
                   llr_in_mem[llr_in_count + llr_in_beats] != MARKER[127:0]);
    end

    desc_count += passes.size();
    tone_count += tones;
    gram_count += 4 * tones;
    llr_out_count += 4 * tones;
    llr_in_count += llr_in_beats;
    $display("loaded %s: %0d passes, %0d tones", name, passes.size(), tones);
  endfunction

  // Clocks

  task automatic run_clocks();
    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
      begin
        #(HCLK_OFFSET_NS);
        forever begin
          #(HCLK_PERIOD_NS / 2.0);
          hclk = ~hclk;
        end
      end
    join_none
  endtask

  task automatic clk_align();
    @(posedge clk);
    #(DRIVE);
  endtask

  task automatic hclk_align();
    @(posedge hclk);
    #(DRIVE);
  endtask

  // AHB-Lite master

  // One process runs every transfer, taking requests in order and starting the next address
  // phase in the data phase of the one before. A request may release a reset as its address
  // phase starts, which puts that transfer in the first hclk cycle after the release.
  typedef struct packed {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0]  release_reset;
  } ahb_request_t;

  localparam logic [1:0] RELEASE_NONE   = 2'd0;
  localparam logic [1:0] RELEASE_CORE   = 2'd1;
  localparam logic [1:0] RELEASE_FABRIC = 2'd2;

  ahb_request_t ahb_requests[$];
  logic [32:0]  ahb_responses[$];

  initial begin
    ahb_request_t address_request;
    ahb_request_t data_request;
    bit address_valid;
    bit data_valid;
    bit error_started;
    bit released;
    address_valid = 1'b0;
    data_valid = 1'b0;
    error_started = 1'b0;
    released = 1'b0;
    hclk_align();

    forever begin
      // Start the next address phase, releasing a reset only on an idle bus
      if (!address_valid && ahb_requests.size() > 0 &&
          (ahb_requests[0].release_reset == RELEASE_NONE || !data_valid)) begin
        address_request = ahb_requests.pop_front();
        address_valid = 1'b1;
        released = address_request.release_reset != RELEASE_NONE;
        if (address_request.release_reset == RELEASE_CORE) rst_n = 1'b1;
        if (address_request.release_reset == RELEASE_FABRIC) hresetn = 1'b1;
      end

      ahb_hsel = address_valid;
      ahb_htrans = address_valid ? 2'b10 : 2'b00;
      ahb_haddr = address_valid ? address_request.address : 12'h0;
      ahb_hwrite = address_valid && address_request.write;
      // HWDATA carries ones outside write data phases, which no register may take
      ahb_hwdata = data_valid && data_request.write ? data_request.data : 32'hFFFF_FFFF;
      @(posedge hclk);

      // Check the response cycle by cycle: OKAY at once, or ERROR with HREADYOUT low then high
      if (data_valid) begin
        if (error_started) begin
          if (!(ahb_hreadyout && ahb_hresp)) begin
            report_error($sformatf("second cycle of an ERROR response to 0x%03h has HREADYOUT %0d HRESP %0d",
                                   data_request.address, ahb_hreadyout, ahb_hresp));
          end
          ahb_responses.push_back({1'b1, 32'h0});
          data_valid = 1'b0;
          error_started = 1'b0;
        end else if (!ahb_hreadyout && ahb_hresp) begin
          error_started = 1'b1;
        end else begin
          if (!ahb_hreadyout || ahb_hresp) begin
            report_error($sformatf("transfer to 0x%03h: first data cycle has HREADYOUT %0d HRESP %0d",
                                   data_request.address, ahb_hreadyout, ahb_hresp));
          end
          ahb_responses.push_back({1'b0, ahb_hrdata});
          data_valid = 1'b0;
        end
      end

      // Hand the address phase on once HREADY takes it
      if (address_valid) begin
        if (released && !ahb_hready) report_error("address phase in the first hclk cycle after a release not taken");
        released = 1'b0;
        if (ahb_hready) begin
          data_request = address_request;
          data_valid = 1'b1;
          address_valid = 1'b0;
        end
      end
      #(DRIVE);
    end
  end

  task automatic ahb_request(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [1:0] release_reset);
    ahb_requests.push_back({write, address, data, release_reset});
  endtask

  // Wait for the next response in request order
  task automatic ahb_response(output logic [31:0] data, output bit error);
    while (ahb_responses.size() == 0) @(posedge hclk);
    {error, data} = ahb_responses.pop_front();
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    ahb_request(1'b1, address, value, RELEASE_NONE);
    ahb_response(ignored, error);
    if (error) report_error($sformatf("write of 0x%08h to 0x%03h got an ERROR response", value, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    ahb_request(1'b0, address, 32'h0, RELEASE_NONE);
    ahb_response(value, error);
    if (error) report_error($sformatf("read of 0x%03h got an ERROR response", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected,
                           input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) != expected) begin
      report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             what, address, value, expected, mask));
    end
  endtask

  // Write PUSH and check that it is refused with exactly the given ERROR bits
  task automatic push_refused(input logic [2:0] reason, input string what);
    logic [31:0] ignored;
    bit error;
    ahb_request(1'b1, ADDR_PUSH, 32'h1, RELEASE_NONE);
    ahb_response(ignored, error);
    if (!error) report_error($sformatf("%s: PUSH got no ERROR response", what));
    reg_check(ADDR_ERROR, 32'h7, {29'h0, reason}, what);
    reg_write(ADDR_ERROR, 32'h7);
  endtask

  // Poll STATUS until the masked value shows up
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int polls,
                             input string what);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      reg_read(ADDR_STATUS, value);
      if ((value & mask) == expected) return;
      repeat (8) @(posedge hclk);
    end
    report_error($sformatf("STATUS reads 0x%08h, %s never showed", value, what));
  endtask

  task automatic wait_core_ready();
    wait_status(32'h10, 32'h10, 64, "core out of reset");
  endtask

  // Descriptor queue

  task automatic push_passes(input int passes[$]);
    logic [31:0] status;
    foreach (passes[i]) begin
      int d = passes[i];

      // Wait for room in the queue
      reg_read(ADDR_STATUS, status);
      while (status[3]) begin
        repeat (64) @(posedge hclk);
        reg_read(ADDR_STATUS, status);
      end

      reg_write(ADDR_DESC_LO, desc_mem[d][31:0]);
      reg_write(ADDR_DESC_HI, desc_mem[d][63:32]);
      reg_write(ADDR_PUSH, 32'h1);
      $display("pushed %0d tones, prior %0d, mods 0x%04h", tones_of(d), prior_of(d), desc_mem[d][47:32]);
    end
  endtask

  // Stream drivers

  function automatic int gap_length();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) return $urandom_range(4, 1);
    return 0;
  endfunction

  // Tones in the pacing window, where the Gram stream runs slower than the partitions
  function automatic bit pacing(input int tone);
    return tone >= pace_first_tone && tone <= pace_last_tone;
  endfunction

  function automatic logic fault_last(input int stream, input int beat, input logic last);
    return (fault_stream == stream && fault_beat == beat) ? ~last : last;
  endfunction

  function automatic logic [255:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic tone_beat(input logic [255:0] data, input logic last, output bit taken);
    int idle = gap_length();
    if (idle > 0) begin
      s_tone_tvalid = 1'b0;
      repeat (idle) @(posedge clk);
      #(DRIVE);
    end
    s_tone_tdata = data;
    s_tone_tlast = last;
    s_tone_tvalid = 1'b1;
    taken = 1'b0;
    while (!taken && !stream_abort) begin
      @(posedge clk);
      taken = s_tone_tready;
      #(DRIVE);
    end
  endtask

  task automatic gram_beat(input logic [255:0] data, input logic last, output bit taken);
    int idle = pacing(gram_sent / 4) ? pace_gram_idle : gap_length();
    if (idle > 0) begin
      s_gram_tvalid = 1'b0;
      repeat (idle) @(posedge clk);
      #(DRIVE);
    end
    s_gram_tdata = data;
    s_gram_tlast = last;
    s_gram_tvalid = 1'b1;
    taken = 1'b0;
    while (!taken && !stream_abort) begin
      @(posedge clk);
      taken = s_gram_tready;
      #(DRIVE);
    end
  endtask

  task automatic llr_beat(input logic [127:0] data, input logic last, output bit taken);
    int idle = gap_length();
    if (idle > 0) begin
      s_llr_tvalid = 1'b0;
      repeat (idle) @(posedge clk);
      #(DRIVE);
    end
    s_llr_tdata = data;
    s_llr_tlast = last;
    s_llr_tvalid = 1'b1;
    taken = 1'b0;
    while (!taken && !stream_abort) begin
      @(posedge clk);
      taken = s_llr_tready;
      #(DRIVE);
    end
  endtask

  // Every stream run follows a core reset, after which each input drops beats up to its next
  // TLAST. Each driver therefore starts with a stray beat and a beat with TLAST.
  task automatic drive_tone(input int passes[$]);
    bit taken;
    clk_align();
    tone_beat(random_beat(), 1'b0, taken);
    if (taken) tone_beat(random_beat(), 1'b1, taken);
    if (!taken) return;
    foreach (passes[i]) begin
      int d = passes[i];
      for (int t = 0; t < tones_of(d); t++) begin
        // Keep at most pace_tone_lead tones ahead of the Gram stream
        if (pacing(tone_sent) && tone_sent >= gram_sent / 4 + pace_tone_lead) begin
          s_tone_tvalid = 1'b0;
          while (tone_sent >= gram_sent / 4 + pace_tone_lead && !stream_abort) @(posedge clk);
          #(DRIVE);
        end
        tone_beat(tone_mem[tone_base[d] + t], fault_last(STREAM_TONE, tone_sent, t == tones_of(d) - 1), taken);
        if (!taken) return;
        tone_sent++;
      end
    end
    s_tone_tvalid = 1'b0;
  endtask

  task automatic drive_gram(input int passes[$]);
    bit taken;
    clk_align();
    gram_beat(random_beat(), 1'b0, taken);
    if (taken) gram_beat(random_beat(), 1'b1, taken);
    if (!taken) return;
    foreach (passes[i]) begin
      int d = passes[i];
      for (int b = 0; b < 4 * tones_of(d); b++) begin
        gram_beat(gram_mem[gram_base[d] + b], fault_last(STREAM_GRAM, gram_sent, b == 4 * tones_of(d) - 1), taken);
        if (!taken) return;
        gram_sent++;
      end
    end
    s_gram_tvalid = 1'b0;
  endtask

  // With feedback set, the bench acts as the decoder: it answers a prior pass only after the
  // whole previous pass has left m_llr_, and answers with those extrinsic LLRs.
  task automatic drive_llr(input int passes[$], input bit feedback);
    bit taken;
    logic [127:0] data;
    clk_align();
    llr_beat(128'(random_beat()), 1'b0, taken);
    if (taken) llr_beat(128'(random_beat()), 1'b1, taken);
    if (!taken) return;
    foreach (passes[i]) begin
      int d = passes[i];
      if (!prior_of(d)) continue;

      // Wait for the previous pass to leave
      if (feedback && i > 0) begin
        s_llr_tvalid = 1'b0;
        while (passes_out < i && !stream_abort) @(posedge clk);
        if (stream_abort) return;
        #(DRIVE);
        $display("decoder answers pass %0d at cycle %0d", i, core_cycle);
      end

      for (int b = 0; b < 4 * tones_of(d); b++) begin
        data = (feedback && i > 0) ? llr_seen_mem[pass_start_beat[i - 1] + b] : llr_in_mem[llr_in_base[d] + b];
        llr_beat(data, fault_last(STREAM_LLR, llr_sent, b == 4 * tones_of(d) - 1), taken);
        if (!taken) return;
        llr_sent++;
      end
    end
    s_llr_tvalid = 1'b0;
  endtask

  // Each driver runs in a process of its own and starts over whenever the sequence asks
  task automatic start_streams(input int passes[$], input bit feedback);
    stream_passes = passes;
    stream_feedback = feedback;
    stream_abort = 1'b0;
    tone_sent = 0;
    gram_sent = 0;
    llr_sent = 0;
    stream_starts++;
  endtask

  initial begin
    int started;
    started = 0;
    forever begin
      while (stream_starts == started) @(posedge clk);
      started = stream_starts;
      drive_tone(stream_passes);
    end
  end

  initial begin
    int started;
    started = 0;
    forever begin
      while (stream_starts == started) @(posedge clk);
      started = stream_starts;
      drive_gram(stream_passes);
    end
  end

  initial begin
    int started;
    started = 0;
    forever begin
      while (stream_starts == started) @(posedge clk);
      started = stream_starts;
      drive_llr(stream_passes, stream_feedback);
    end
  end

  // Stop every driver and hold each input valid, with random data and no TLAST
  task automatic abort_streams();
    stream_abort = 1'b1;
    repeat (2) @(posedge clk);
    #(DRIVE);
    s_tone_tdata = random_beat();
    s_gram_tdata = random_beat();
    s_llr_tdata = 128'(random_beat());
    s_tone_tlast = 1'b0;
    s_gram_tlast = 1'b0;
    s_llr_tlast = 1'b0;
    s_tone_tvalid = 1'b1;
    s_gram_tvalid = 1'b1;
    s_llr_tvalid = 1'b1;
  endtask

  // Output checker

  task automatic checker_start(input int passes[$]);
    expect_list = passes;
    passes_out = 0;
    beat_in_pass = 0;
    beats_seen = 0;
  endtask

  function automatic void check_llr_beat();
    int d;
    int beats;
    logic [127:0] expected;

    if (passes_out >= expect_list.size()) begin
      report_error("m_llr_ beat after the last expected pass");
      return;
    end

    d = expect_list[passes_out];
    beats = 4 * tones_of(d);
    if (beat_in_pass == 0) pass_start_beat[passes_out] = beats_seen;

    // Compare data and TLAST
    expected = llr_out_mem[llr_out_base[d] + beat_in_pass];
    if (m_llr_tdata != expected) begin
      report_error($sformatf("pass %0d symbol %0d beat %0d: m_llr_tdata %h, expected %h", passes_out,
                             beat_in_pass / 4, beat_in_pass % 4, m_llr_tdata, expected));
    end
    if (m_llr_tlast != (beat_in_pass == beats - 1)) begin
      report_error($sformatf("pass %0d beat %0d of %0d: m_llr_tlast is %0d", passes_out, beat_in_pass, beats,
                             m_llr_tlast));
    end

    if (beats_seen < LLR_DEPTH) llr_seen_mem[beats_seen] = m_llr_tdata;
    beats_seen++;
    beat_in_pass++;

    // Close the pass
    if (beat_in_pass == beats) begin
      pass_end_cycle[passes_out] = core_cycle;
      $display("pass %0d of %0d out at cycle %0d", passes_out + 1, expect_list.size(), core_cycle);
      passes_out++;
      beat_in_pass = 0;
    end
  endfunction

  always @(posedge clk) begin
    // Check each m_llr_ beat
    if (rst_n && m_llr_tvalid && m_llr_tready) check_llr_beat();

    // Check the stream ports from the first edge of a core reset to the second edge after it
    if (reset_acted && (!rst_n || release_edges < 2)) begin
      assert (!(s_tone_tready || s_gram_tready || s_llr_tready))
      else report_error($sformatf("TREADY high in a core reset: tone %0d gram %0d llr %0d",
                                  s_tone_tready, s_gram_tready, s_llr_tready));
      assert (!m_llr_tvalid)
      else report_error("m_llr_tvalid high in a core reset");
    end
    if (!rst_n) reset_acted <= 1'b1;
    release_edges <= !rst_n ? 0 : release_edges < 2 ? release_edges + 1 : 2;

    // Check that m_llr_ holds a beat until it is taken
    if (rst_n && held_valid) begin
      assert (m_llr_tvalid && m_llr_tdata == held_data && m_llr_tlast == held_last)
      else report_error("m_llr_ changed while TVALID was high and TREADY low");
    end
    held_valid <= rst_n && m_llr_tvalid && !m_llr_tready;
    held_data <= m_llr_tdata;
    held_last <= m_llr_tlast;

    // Apply back-pressure, or hold every result back
    if (core_cycle < output_hold_end) begin
      m_llr_tready <= 1'b0;
    end else begin
      m_llr_tready <= backpressure_percent == 0 || $urandom_range(99) >= backpressure_percent;
    end

    // Stop a hung run
    if (core_cycle >= watchdog_cycle) begin
      print_errors();
      $display("ERROR: watchdog at cycle %0d, %0d of %0d passes out, tone %0d gram %0d llr %0d beats sent",
               core_cycle, passes_out, expect_list.size(), tone_sent, gram_sent, llr_sent);
      $display("BENCH FAIL watchdog");
      $finish;
    end
    core_cycle <= core_cycle + 1;
  end

  // Run steps

  task automatic set_watchdog(input int tones);
    watchdog_cycle = core_cycle + 40000 + 96 * tones;
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);

    // Release hresetn in step with hclk
    #(DRIVE);
    hresetn = 1'b1;
    repeat (4) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    wait_core_ready();
    done_expected = 0;
  endtask

  // Hold rst_n low with the inputs valid, and return with it still low once STATUS shows the reset
  task automatic assert_core_reset();
    clk_align();
    rst_n = 1'b0;
    abort_streams();
    repeat (16) @(posedge clk);
    wait_status(32'h1F, 32'h00, 64, "core in reset with an empty queue");
  endtask

  task automatic release_core_reset();
    clk_align();
    rst_n = 1'b1;
    wait_core_ready();
    done_expected = 0;
  endtask

  // Check every register with a fixed value, and read zero from unmapped addresses
  task automatic check_registers(input string what);
    logic [11:0] addresses[$] = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_DONE, 12'h00C, 12'h020, 12'h024,
                                  12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    logic [31:0] masks[$] = '{32'hFFFF_FFFF, STATUS_MASK, 32'h7, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                              32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                              32'hFFFF_FFFF};
    logic [31:0] values[$] = '{ID_VALUE, STATUS_IDLE, 32'h0, 32'(done_expected), 32'h0, 32'h0, 32'h0, 32'h0,
                               32'h0, 32'h0, 32'h0, 32'h0};
    logic [31:0] value;
    bit error;

    // Read them back to back
    foreach (addresses[i]) ahb_request(1'b0, addresses[i], 32'h0, RELEASE_NONE);
    foreach (addresses[i]) begin
      ahb_response(value, error);
      if (error || (value & masks[i]) != values[i]) begin
        report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                               what, addresses[i], value, values[i], masks[i]));
      end
    end
  endtask

  // Check the registers once every expected pass has left, giving DONE time to cross
  task automatic check_idle();
    logic [31:0] done;
    for (int i = 0; i < 64; i++) begin
      reg_read(ADDR_DONE, done);
      if (done[15:0] == 16'(done_expected)) break;
      repeat (8) @(posedge hclk);
    end
    check_registers("idle");
  endtask

  // Rate over whole allocations: core cycles between the last beats of the first and of the
  // last pass, over the tones of every pass but the first.
  task automatic report_tone_cycles(input int passes[$]);
    int tones = tones_in(passes) - tones_of(passes[0]);
    longint cycles = pass_end_cycle[passes.size() - 1] - pass_end_cycle[0];
    $display("FIGURE tone_cycles %0.2f", real'(cycles) / real'(tones));
  endtask

  // Stream one case through and check every output beat
  task automatic run_case(input string name);
    int passes[$];
    bit feedback = name == "twopass";
    bit measure = name == "workload" || name == "mixed" || name == "small";

    // Add gaps on every input and back-pressure on the output. Hold every result back at first, so
    // that the passes behind the first are inverted and wait for the demapper together.
    if (name == "stalls") begin
      gap_percent = 30;
      backpressure_percent = 40;
      output_hold_end = core_cycle + 6000;
      $display("m_llr_ held until cycle %0d", output_hold_end);
    end

    // Starve the partitions of Gram words, with the tone stream a few tones ahead
    if (name == "sizes") begin
      pace_first_tone = 0;
      pace_last_tone = 300;
      pace_gram_idle = 10;
      pace_tone_lead = 8;
      $display("Gram stream paced over tones %0d to %0d, tone stream %0d tones ahead", pace_first_tone,
               pace_last_tone, pace_tone_lead);
    end

    load_case(name, passes);
    set_watchdog(tones_in(passes));
    checker_start(passes);
    start_streams(passes, feedback);
    push_passes(passes);
    while (passes_out < passes.size()) @(posedge clk);
    repeat (64) @(posedge clk);
    done_expected += passes.size();
    check_idle();
    if (measure) report_tone_cycles(passes);
  endtask

  // Core reset alone

  // Push the two passes of the reset case in turn, with no stream data yet, until three
  // descriptors wait in the queue. The core holds the ones it has taken, and the count of
  // those comes back in taken.
  task automatic fill_queue(input int passes[$], output int taken);
    int single[$];
    logic [31:0] status = '0;
    int pushed = 0;
    while (status[2:0] != 3'd3 && pushed < 8) begin
      single = {passes[pushed % 2]};
      push_passes(single);
      pushed++;
      repeat (32) @(posedge hclk);
      reg_read(ADDR_STATUS, status);
    end
    if (status[2:0] != 3'd3) report_error($sformatf("STATUS reads 0x%08h after %0d pushes", status, pushed));
    taken = pushed - 3;
    $display("%0d descriptors pushed, %0d taken by the core, 3 queued", pushed, taken);
  endtask

  // Stream until the first pass is half in
  task automatic start_interrupted(input int passes[$], input int streamed[$]);
    set_watchdog(8 * tones_in(passes));
    checker_start(streamed);
    start_streams(streamed, 1'b0);
    while (tone_sent < tones_of(passes[0]) / 2) @(posedge clk);
    $display("interrupting the first pass after %0d tones", tone_sent);
  endtask

  task automatic run_rst_core();
    int reset_case[$];
    int first[$];
    int taken;
    logic [31:0] ignored;
    bit error;

    load_case("reset", reset_case);
    fill_queue(reset_case, taken);
    first.push_back(reset_case[0]);
    start_interrupted(reset_case, first);

    // Reset the core in mid-allocation
    assert_core_reset();
    reg_write(ADDR_DESC_LO, desc_mem[reset_case[0]][31:0]);
    reg_write(ADDR_DESC_HI, desc_mem[reset_case[0]][63:32]);

    // Release rst_n and push in the same hclk cycle, before the release can reach STATUS
    checker_start(reset_case);
    ahb_request(1'b1, ADDR_PUSH, 32'h1, RELEASE_CORE);
    ahb_response(ignored, error);
    if (!error) report_error("PUSH in the first hclk cycle after the core reset got no ERROR response");
    reg_check(ADDR_ERROR, 32'h7, {29'h0, ERROR_RESET}, "ERROR after the early PUSH");
    reg_write(ADDR_ERROR, 32'h7);
    wait_core_ready();
    check_registers("after the core reset");

    // Resynchronize the streams and run the reset case
    start_streams(reset_case, 1'b0);
    push_passes(reset_case);
    while (passes_out < reset_case.size()) @(posedge clk);
    repeat (64) @(posedge clk);
    done_expected = reset_case.size();
    check_idle();
  endtask

  // Fabric reset alone

  task automatic run_rst_fabric();
    int reset_case[$];
    int streamed[$];
    int last[$];
    int taken;
    int next_pass;
    logic [31:0] value;
    bit error;

    // The fabric reset clears the queue but not the passes that the core has taken, so those
    // run first and the two pushed after the reset follow them.
    load_case("reset", reset_case);
    fill_queue(reset_case, taken);
    for (int i = 0; i < taken + 2; i++) streamed.push_back(reset_case[i % 2]);
    next_pass = streamed[taken];
    last.push_back(streamed[taken + 1]);

    // Set an ERROR bit for the fabric reset to clear
    reg_write(ADDR_DESC_LO, 32'h0000_000D);
    ahb_request(1'b1, ADDR_PUSH, 32'h1, RELEASE_NONE);
    ahb_response(value, error);
    if (!error) report_error("PUSH with 13 tones got no ERROR response");
    reg_check(ADDR_ERROR, 32'h7, {29'h0, ERROR_SIZE}, "ERROR before the fabric reset");

    start_interrupted(reset_case, streamed);

    // Reset the fabric side in mid-allocation
    hclk_align();
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);

    // Release hresetn and use the registers from the first hclk cycle on
    ahb_request(1'b1, ADDR_DESC_LO, desc_mem[next_pass][31:0], RELEASE_FABRIC);
    ahb_request(1'b1, ADDR_DESC_HI, desc_mem[next_pass][63:32], RELEASE_NONE);
    ahb_request(1'b1, ADDR_PUSH, 32'h1, RELEASE_NONE);
    ahb_request(1'b0, ADDR_DESC_LO, 32'h0, RELEASE_NONE);
    ahb_request(1'b0, ADDR_DESC_HI, 32'h0, RELEASE_NONE);
    ahb_request(1'b0, ADDR_STATUS, 32'h0, RELEASE_NONE);
    ahb_response(value, error);
    if (error) report_error("write to DESC_LO in the first hclk cycle after the fabric reset failed");
    ahb_response(value, error);
    if (error) report_error("write to DESC_HI after the fabric reset failed");
    ahb_response(value, error);
    if (error) report_error("PUSH right after the fabric reset got an ERROR response");
    ahb_response(value, error);
    if (error || (value & DESC_LO_MASK) != desc_mem[next_pass][31:0]) begin
      report_error($sformatf("DESC_LO reads 0x%08h after the fabric reset", value));
    end
    ahb_response(value, error);
    if (error || (value & DESC_HI_MASK) != desc_mem[next_pass][63:32]) begin
      report_error($sformatf("DESC_HI reads 0x%08h after the fabric reset", value));
    end
    ahb_response(value, error);
    if (error || value[2:0] > 3'd1 || value[3] || !value[4]) begin
      report_error($sformatf("STATUS reads 0x%08h after the fabric reset, expected at most the new descriptor",
                             value));
    end
    reg_check(ADDR_ERROR, 32'h7, 32'h0, "ERROR after the fabric reset");
    $display("fabric reset released, new descriptor pushed");

    // Finish the running pass and the reset case
    push_passes(last);
    while (passes_out < streamed.size()) @(posedge clk);
    repeat (64) @(posedge clk);
    done_expected = streamed.size();
    check_idle();
  endtask

  // Registers

  task automatic run_regs();
    logic [11:0] ignored_writes[$] = '{ADDR_ID, ADDR_STATUS, ADDR_DONE, 12'h00C, 12'h020, 12'h7FC, 12'hFFC,
                                       12'h410, 12'h814, 12'h418};
    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h1234_5678};
    int bad_sizes[$] = '{0, 11, 13, 60, 100, 193, 255};
    int good_sizes[$] = '{12, 24, 36, 48, 72, 96, 108, 144, 192};
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    int pushed = 0;

    set_watchdog(0);
    $display("reset values");
    check_registers("after reset");

    // Show the descriptor registers, whose reset value is left open
    reg_read(ADDR_DESC_LO, status);
    $display("DESC_LO resets to 0x%08h", status);
    reg_read(ADDR_DESC_HI, status);
    $display("DESC_HI resets to 0x%08h", status);

    // Read each descriptor register in the data phase of its write, which must return the new value
    $display("read and write");
    foreach (patterns[i]) begin
      ahb_request(1'b1, ADDR_DESC_LO, patterns[i], RELEASE_NONE);
      ahb_request(1'b0, ADDR_DESC_LO, 32'h0, RELEASE_NONE);
      ahb_request(1'b1, ADDR_DESC_HI, ~patterns[i], RELEASE_NONE);
      ahb_request(1'b0, ADDR_DESC_HI, 32'h0, RELEASE_NONE);
      for (int j = 0; j < 4; j++) begin
        logic [31:0] expected = j < 2 ? patterns[i] & DESC_LO_MASK : ~patterns[i] & DESC_HI_MASK;
        logic [31:0] mask = j < 2 ? DESC_LO_MASK : DESC_HI_MASK;
        ahb_response(value, error);
        if (error || (j % 2 == 1 && (value & mask) != expected)) begin
          report_error($sformatf("descriptor register %0d: response %0d reads 0x%08h, expected 0x%08h", j / 2, j,
                                 value, expected));
        end
      end
    end

    // Write read-only, unmapped and aliased addresses, which must change nothing
    $display("writes that change nothing");
    foreach (ignored_writes[i]) reg_write(ignored_writes[i], ignored_writes[i] == 12'h410 ? 32'h0 : 32'hFFFF_FFFF);
    check_registers("after ignored writes");
    reg_check(ADDR_DESC_LO, DESC_LO_MASK, 32'h1234_5678 & DESC_LO_MASK, "DESC_LO after ignored writes");
    reg_check(ADDR_DESC_HI, DESC_HI_MASK, ~32'h1234_5678 & DESC_HI_MASK, "DESC_HI after ignored writes");

    // Refuse sizes that are not supported
    $display("pushes with bad sizes");
    reg_write(ADDR_DESC_HI, 32'h0000_E4E4);
    foreach (bad_sizes[i]) begin
      // Queue the PUSH between other transfers, so that the next address phase waits out the ERROR
      ahb_request(1'b1, ADDR_DESC_LO, 32'h0100_0100 | 32'(bad_sizes[i]), RELEASE_NONE);
      ahb_request(1'b1, ADDR_PUSH, 32'h1, RELEASE_NONE);
      ahb_request(1'b0, ADDR_ERROR, 32'h0, RELEASE_NONE);
      ahb_request(1'b1, ADDR_ERROR, 32'h7, RELEASE_NONE);
      ahb_response(value, error);
      if (error) report_error("write to DESC_LO got an ERROR response");
      ahb_response(value, error);
      if (!error) report_error($sformatf("PUSH with %0d tones got no ERROR response", bad_sizes[i]));
      ahb_response(value, error);
      if (error || value[2:0] != ERROR_SIZE) begin
        report_error($sformatf("ERROR reads 0x%08h after a PUSH with %0d tones", value, bad_sizes[i]));
      end
      ahb_response(value, error);
      if (error) report_error("write to ERROR got an ERROR response");
    end
    check_registers("after refused pushes");

    // Clear ERROR bits one at a time
    $display("ERROR write-one-to-clear");
    reg_write(ADDR_DESC_LO, 32'h0100_000D);
    ahb_request(1'b1, ADDR_PUSH, 32'h1, RELEASE_NONE);
    ahb_response(status, error);
    if (!error) report_error("PUSH with 13 tones got no ERROR response");

    // Reads drive HWDATA with ones, which must not clear a bit
    reg_check(ADDR_ERROR, 32'h7, {29'h0, ERROR_SIZE}, "ERROR after a refused PUSH");
    reg_check(ADDR_ERROR, 32'h7, {29'h0, ERROR_SIZE}, "ERROR after a read");
    foreach (patterns[i]) begin
      logic [2:0] clear = 3'(patterns[i]) & 3'b011;
      reg_write(ADDR_ERROR, {29'h0, clear});
      reg_check(ADDR_ERROR, 32'h7, {29'h0, ERROR_SIZE}, $sformatf("ERROR after writing %0d", clear));
    end
    reg_write(ADDR_ERROR, {29'h0, ERROR_SIZE});
    reg_check(ADDR_ERROR, 32'h7, 32'h0, "ERROR after clearing its bit");

    // Fill the queue, cycling through every supported size
    $display("fill the queue");
    reg_read(ADDR_STATUS, status);
    while (!status[3] && pushed < 8) begin
      reg_write(ADDR_DESC_LO, 32'h0100_0000 | 32'(good_sizes[pushed % 9]));
      reg_write(ADDR_PUSH, 32'h1);
      pushed++;
      reg_read(ADDR_STATUS, status);
      $display("pushed %0d tones, STATUS 0x%08h", good_sizes[(pushed - 1) % 9], status);
    end
    if (status[3:0] != 4'hC) report_error($sformatf("STATUS reads 0x%08h with a full queue", status));
    push_refused(ERROR_FULL, "PUSH with a full queue");
    reg_check(ADDR_STATUS, 32'h1F, 32'h1C, "full queue after a refused PUSH");

    // Refuse pushes while the core is in reset
    $display("pushes in core reset");
    assert_core_reset();
    reg_write(ADDR_DESC_LO, 32'h0000_000C);
    push_refused(ERROR_RESET, "PUSH in core reset");
    reg_check(ADDR_STATUS, 32'h1F, 32'h0, "queue during the core reset");
    release_core_reset();
    check_registers("after the core reset");
  endtask

  // TLAST checks

  // Send one pass with a TLAST fault on one stream. The block goes on by count, so the pass
  // must still come out exactly, and the fault shows in its STATUS bit.
  task automatic tlast_fault(input int pass, input int stream, input int beat, input string what);
    int passes[$];
    int bit_index = 7 + stream;
    passes.push_back(pass);
    fault_stream = stream;
    fault_beat = beat;
    checker_start(passes);
    start_streams(passes, 1'b0);
    push_passes(passes);
    while (passes_out < passes.size()) @(posedge clk);
    wait_status(32'h0700, 32'(1) << bit_index, 64, what);
    $display("%s seen", what);
    fault_stream = STREAM_NONE;
  endtask

  task automatic run_tlast();
    int passes[$];
    int last_tone;

    load_case("reset", passes);
    set_watchdog(8 * tones_in(passes));
    last_tone = tones_of(passes[0]) - 1;

    // Tone stream without TLAST on the last beat
    tlast_fault(passes[0], STREAM_TONE, last_tone, "s_tone_ TLAST mismatch");

    // Keep the bit through a fabric reset
    hclk_align();
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    #(DRIVE);
    hresetn = 1'b1;
    reg_check(ADDR_STATUS, 32'h0100, 32'h0100, "s_tone_ TLAST mismatch after a fabric reset");

    // Gram stream with TLAST on the first beat
    assert_core_reset();
    release_core_reset();
    check_registers("after the core reset");
    tlast_fault(passes[0], STREAM_GRAM, 0, "s_gram_ TLAST mismatch");

    // LLR stream without TLAST on the last beat
    assert_core_reset();
    release_core_reset();
    check_registers("after the core reset");
    tlast_fault(passes[0], STREAM_LLR, 4 * tones_of(passes[0]) - 1, "s_llr_ TLAST mismatch");

    // Recover and run the case exactly
    assert_core_reset();
    release_core_reset();
    checker_start(passes);
    start_streams(passes, 1'b0);
    push_passes(passes);
    while (passes_out < passes.size()) @(posedge clk);
    repeat (64) @(posedge clk);
    done_expected = passes.size();
    check_idle();
  endtask

  // Main sequence

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", clk_period_ns));

    // Reset both domains and run the named test
    $display("run %s, clk %0.3f ns, hclk %0.3f ns", test_name, clk_period_ns, HCLK_PERIOD_NS);

    run_clocks();
    reset_both();

    case (test_name)
      "workload", "sizes", "mods", "limits", "mixed", "small", "twopass", "stalls": run_case(test_name);
      "rst_core": run_rst_core();
      "rst_fabric": run_rst_fabric();
      "regs": run_regs();
      "tlast": run_tlast();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    // Report the verdict last
    print_errors();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule
