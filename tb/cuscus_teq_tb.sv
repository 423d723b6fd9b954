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
  localparam logic [31:0] STATUS_MASK    = 32'h0000_3F1F;
  localparam logic [31:0] STATUS_IDLE    = 32'h0000_0010;
  localparam logic [31:0] DESC_LO_MASK   = 32'hFFFF_01FF;
  localparam logic [31:0] DESC_HI_MASK   = 32'h00FF_FFFF;
  localparam logic [2:0]  ERROR_FULL     = 3'b001;
  localparam logic [2:0]  ERROR_RESET    = 3'b010;
  localparam logic [2:0]  ERROR_SIZE     = 3'b100;

  // Stream numbers
  localparam int STREAM_NONE = 0;
  localparam int STREAM_TONE = 1;
  localparam int STREAM_GRAM = 2;
  localparam int STREAM_LLR  = 3;

  // Drive inputs this long after a clock edge. Verilator lets a process woken by the edge write
  // a design input before the design's flops sample it, so driving at the edge itself races.
  localparam realtime DRIVE = 0.1;

  localparam int ERROR_LIMIT = 16;

  localparam int TONE_CYCLES_TARGET = 32;

  // A pass that waits for the demapper sends its first beat this many cycles after the last beat of the
  // pass before: the done pulse one cycle after that beat, the next start pulse two cycles later, the
  // first read 59 cycles after the start and its first beat 11 cycles after the read
  localparam int DEMAP_TURN = 73;

  // Start the tag count near its wrap, so that most runs cross it
  localparam logic [7:0] TAG_START = 8'hFC;

  // Beats of an interrupted allocation that the sender still offers after a reset
  localparam int STALE_BEATS = 6;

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
  // Start the resets high, so that the first reset_both makes the falling edge that the asynchronous
  // clears of the reset synchronizers act on; a level that is low from time zero has no edge
  logic         rst_n = 1'b1;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;

  logic [255:0] s_tone_tdata = '0;
  logic [7:0]   s_tone_tuser = '0;
  logic         s_tone_tvalid = 1'b0;
  logic         s_tone_tready;
  logic         s_tone_tlast = 1'b0;

  logic [255:0] s_gram_tdata = '0;
  logic [7:0]   s_gram_tuser = '0;
  logic         s_gram_tvalid = 1'b0;
  logic         s_gram_tready;
  logic         s_gram_tlast = 1'b0;

  logic [127:0] s_llr_tdata = '0;
  logic [7:0]   s_llr_tuser = '0;
  logic         s_llr_tvalid = 1'b0;
  logic         s_llr_tready;
  logic         s_llr_tlast = 1'b0;

  logic [127:0] m_llr_tdata;
  logic [7:0]   m_llr_tuser;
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
  logic [171:0] scan_in = '0;
  logic [171:0] scan_out;

  // The design is the only slave on its bus
  assign ahb_hready = ahb_hreadyout;

  cuscus_teq dut (
    .clk,
    .rst_n,
    .hclk,
    .hresetn,
    .s_tone_tdata,
    .s_tone_tuser,
    .s_tone_tvalid,
    .s_tone_tready,
    .s_tone_tlast,
    .s_gram_tdata,
    .s_gram_tuser,
    .s_gram_tvalid,
    .s_gram_tready,
    .s_gram_tlast,
    .s_llr_tdata,
    .s_llr_tuser,
    .s_llr_tvalid,
    .s_llr_tready,
    .s_llr_tlast,
    .m_llr_tdata,
    .m_llr_tuser,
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
  logic [2:0] drops_expected = '0;

  int      stream_epoch = 0;
  int      gap_percent = 0;
  int      backpressure_percent = 0;
  longint  output_hold_end = 0;
  int      pace_first_tone = 0;
  int      pace_last_tone = -1;
  int      pace_gram_idle = 0;
  int      pace_tone_lead = 0;
  int      gram_stop_tone = -1;
  int      gram_stop_cycles = 0;
  int      fault_stream = STREAM_NONE;
  int      fault_beat = 0;

  // One count gives every allocation its tag. Neither reset clears it.
  logic [7:0] next_tag = TAG_START;

  int           expect_list[$];
  logic [7:0]   expect_tags[$];
  int           passes_out = 0;
  int           beat_in_pass = 0;
  int           beats_seen = 0;
  longint       last_beat_cycle = -1;
  bit           first_beat_seen = 1'b1;
  int           turn_min = -1;
  longint       pass_end_cycle  [DESC_DEPTH];
  int           pass_start_beat [DESC_DEPTH];
  logic [127:0] llr_seen_mem    [LLR_DEPTH];

  bit           reset_acted = 1'b0;
  int           low_edges = 0;
  int           high_edges = 0;
  bit           held_valid = 1'b0;
  logic [127:0] held_data = '0;
  logic [7:0]   held_user = '0;
  logic         held_last = 1'b0;

  // Core reset as the bench drives it, and the passes closed on m_llr_ since the last one
  realtime      core_reset_fall = 0.0;
  bit           core_reset_open = 1'b0;
  logic [15:0]  done_old = '0;
  bit           done_old_late = 1'b0;
  int           closed_passes = 0;
  longint       closed_cycle = -1;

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

  // Drive rst_n low and note the time in the same step, so that an hclk edge at that very time never
  // counts as after the fall. The passes closed since the last core reset are DONE's old count, less
  // one where a pass closed in the last 32 cycles and may not have reached DONE yet.
  function automatic void core_reset_low();
    core_reset_fall = $realtime;
    core_reset_open = 1'b1;
    done_old = 16'(closed_passes);
    done_old_late = closed_cycle >= 0 && core_cycle - closed_cycle < 32;
    closed_passes = 0;
    rst_n = 1'b0;
  endfunction

  // Check a completed STATUS or DONE read against the core reset. STATUS reads zero whenever its bit 4
  // is low, and while rst_n is low. DONE reads zero from the first hclk edge after the fall until a
  // STATUS read taken after the release shows bit 4, and a read whose data phase spans the fall returns
  // the old count or zero.
  function automatic void check_reset_read(input logic [11:0] address, input logic [31:0] value,
                                           input realtime taken, input bit taken_in_reset);
    bit after_fall = core_reset_open && taken > core_reset_fall;

    if (address == ADDR_STATUS) begin
      if (!value[4] && value != 32'h0) begin
        report_error($sformatf("STATUS reads 0x%08h with bit 4 low", value));
      end else if (after_fall && taken_in_reset && value != 32'h0) begin
        report_error($sformatf("STATUS reads 0x%08h with the core in reset", value));
      end else if (after_fall && !taken_in_reset && value[4]) begin
        core_reset_open = 1'b0;
      end
    end

    if (address == ADDR_DONE && core_reset_open && value != 32'h0) begin
      if (after_fall) begin
        report_error($sformatf("DONE reads 0x%08h with the core in reset", value));
      end else if (value != {16'h0, done_old} && !(done_old_late && value == {16'h0, done_old - 16'd1})) begin
        report_error($sformatf("DONE reads 0x%08h across a core reset, expected %0d or zero", value, done_old));
      end
    end
  endfunction

  initial begin
    ahb_request_t address_request;
    ahb_request_t data_request;
    bit address_valid;
    bit data_valid;
    bit error_started;
    bit released;
    realtime data_taken;
    bit data_in_reset;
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
          if (!data_request.write) check_reset_read(data_request.address, ahb_hrdata, data_taken, data_in_reset);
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
          data_taken = $realtime;
          data_in_reset = !rst_n;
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

  // Allocation tags

  // Find the earlier pass of the same allocation, which sent the same tone beats
  function automatic int source_of(input int passes[$], input int index);
    for (int i = index - 1; i >= 0; i--) begin
      bit same = tones_of(passes[i]) == tones_of(passes[index]);
      for (int t = 0; same && t < tones_of(passes[index]); t++) begin
        same = tone_mem[tone_base[passes[i]] + t] == tone_mem[tone_base[passes[index]] + t];
      end
      if (same) return i;
    end
    return -1;
  endfunction

  // Give every allocation the next tag. With feedback, a pass that repeats an earlier pass's tones
  // is a later pass of that allocation and keeps its tag.
  function automatic void assign_tags(input int passes[$], input bit feedback, output logic [7:0] tags[$]);
    tags = {};
    foreach (passes[i]) begin
      int source = feedback ? source_of(passes, i) : -1;
      if (source >= 0) begin
        tags.push_back(tags[source]);
      end else begin
        tags.push_back(next_tag);
        next_tag++;
      end
    end
  endfunction

  // Descriptor queue

  task automatic push_passes(input int passes[$], input logic [7:0] tags[$]);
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
      reg_write(ADDR_DESC_HI, desc_hi(d, tags[i]));
      reg_write(ADDR_PUSH, 32'h1);
      $display("pushed %0d tones, prior %0d, mods 0x%04h, tag 0x%02h", tones_of(d), prior_of(d),
               desc_mem[d][47:32], tags[i]);
    end
  endtask

  function automatic logic [31:0] desc_hi(input int d, input logic [7:0] tag);
    return {8'h0, tag, desc_mem[d][47:32]};
  endfunction

  // Stream drivers

  // A segment is one pass on one stream. The source names the output pass whose extrinsic LLRs the
  // decoder model returns as the priors, and a newer generation replaces the older ones at a cut.
  typedef struct packed {
    int         pass;
    logic [7:0] tag;
    int         source;
    int         generation;
  } segment_t;

  segment_t segments [4][$];
  int       sent [4];
  int       hold_at [4];
  int       cut_after [4];
  int       cut_generation [4];
  int       handshakes [4];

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

  function automatic int beats_of(input int stream, input int d);
    return stream == STREAM_TONE ? tones_of(d) : 4 * tones_of(d);
  endfunction

  function automatic logic [255:0] beat_data(input int stream, input segment_t segment, input int beat);
    case (stream)
      STREAM_TONE: return tone_mem[tone_base[segment.pass] + beat];
      STREAM_GRAM: return gram_mem[gram_base[segment.pass] + beat];
      default: begin
        if (segment.source >= 0) return 256'(llr_seen_mem[pass_start_beat[segment.source] + beat]);
        return 256'(llr_in_mem[llr_in_base[segment.pass] + beat]);
      end
    endcase
  endfunction

  task automatic offer(input int stream, input logic [255:0] data, input logic [7:0] tag, input logic last);
    case (stream)
      STREAM_TONE: begin
        s_tone_tdata = data;
        s_tone_tuser = tag;
        s_tone_tlast = last;
        s_tone_tvalid = 1'b1;
      end
      STREAM_GRAM: begin
        s_gram_tdata = data;
        s_gram_tuser = tag;
        s_gram_tlast = last;
        s_gram_tvalid = 1'b1;
      end
      default: begin
        s_llr_tdata = data[127:0];
        s_llr_tuser = tag;
        s_llr_tlast = last;
        s_llr_tvalid = 1'b1;
      end
    endcase
  endtask

  task automatic withdraw(input int stream);
    case (stream)
      STREAM_TONE: s_tone_tvalid = 1'b0;
      STREAM_GRAM: s_gram_tvalid = 1'b0;
      default: s_llr_tvalid = 1'b0;
    endcase
  endtask

  function automatic logic ready_of(input int stream);
    case (stream)
      STREAM_TONE: return s_tone_tready;
      STREAM_GRAM: return s_gram_tready;
      default: return s_llr_tready;
    endcase
  endfunction

  task automatic idle_cycles(input int stream, input int cycles);
    withdraw(stream);
    repeat (cycles) @(posedge clk);
    #(DRIVE);
  endtask

  // Hold back the next beat while the scenario, the pacing or a random gap asks for it
  task automatic wait_turn(input int stream, input int epoch);
    int idle;

    // Stop where the scenario holds the stream
    if (hold_at[stream] >= 0 && sent[stream] >= hold_at[stream]) begin
      withdraw(stream);
      while (hold_at[stream] >= 0 && sent[stream] >= hold_at[stream] && epoch == stream_epoch) @(posedge clk);
      #(DRIVE);
    end

    // Keep at most pace_tone_lead tones ahead of the Gram stream
    if (stream == STREAM_TONE && pacing(sent[STREAM_TONE]) &&
        sent[STREAM_TONE] >= sent[STREAM_GRAM] / 4 + pace_tone_lead) begin
      withdraw(stream);
      while (sent[STREAM_TONE] >= sent[STREAM_GRAM] / 4 + pace_tone_lead && epoch == stream_epoch) @(posedge clk);
      #(DRIVE);
    end

    // Starve the partitions of Gram words, or add a random gap
    idle = stream == STREAM_GRAM && pacing(sent[STREAM_GRAM] / 4) ? pace_gram_idle : gap_length();
    if (idle > 0) idle_cycles(stream, idle);

    // Stop the Gram stream once, ahead of its words for one tone
    if (stream == STREAM_GRAM && sent[STREAM_GRAM] == 4 * gram_stop_tone) begin
      $display("Gram stream stopped before tone %0d at cycle %0d, tone stream at beat %0d", gram_stop_tone,
               core_cycle, sent[STREAM_TONE]);
      idle_cycles(stream, gram_stop_cycles);
    end
  endtask

  // Drop the segments of older generations once the stream has sent up to the cut
  function automatic bit cut_reached(input int stream, input segment_t segment);
    if (segment.generation >= cut_generation[stream] || sent[stream] < cut_after[stream]) return 1'b0;
    while (segments[stream].size() > 0 && segments[stream][0].generation < cut_generation[stream]) begin
      void'(segments[stream].pop_front());
    end
    return 1'b1;
  endfunction

  // Send one segment's beats. The valid is withdrawn after every taken beat, and the next offer
  // raises it again in the same time step, so that no edge sees a beat twice. An abort moves the
  // epoch on, which ends the segment.
  task automatic drive_segment(input int stream, input segment_t segment);
    int beats = beats_of(stream, segment.pass);
    int epoch = stream_epoch;
    bit taken;

    // Wait for the decoder's answer
    if (segment.source >= 0 && passes_out <= segment.source) begin
      withdraw(stream);
      while (passes_out <= segment.source && epoch == stream_epoch) @(posedge clk);
      #(DRIVE);
      if (epoch == stream_epoch) $display("decoder answers with pass %0d at cycle %0d", segment.source + 1, core_cycle);
    end

    for (int beat = 0; beat < beats && epoch == stream_epoch; beat++) begin
      if (cut_reached(stream, segment)) break;
      wait_turn(stream, epoch);
      if (epoch != stream_epoch) break;
      offer(stream, beat_data(stream, segment, beat), segment.tag, fault_last(stream, sent[stream], beat == beats - 1));
      taken = 1'b0;
      while (!taken && epoch == stream_epoch) begin
        @(posedge clk);
        taken = ready_of(stream);
        #(DRIVE);
      end
      if (taken) begin
        withdraw(stream);
        sent[stream]++;
      end
    end
  endtask

  task automatic drive_stream(input int stream);
    segment_t segment;
    clk_align();
    forever begin
      while (segments[stream].size() == 0) begin
        @(posedge clk);
        #(DRIVE);
      end
      segment = segments[stream].pop_front();
      drive_segment(stream, segment);
    end
  endtask

  initial drive_stream(STREAM_TONE);
  initial drive_stream(STREAM_GRAM);
  initial drive_stream(STREAM_LLR);

  // Queue the passes on every stream. Passes without prior have no beats on s_llr_.
  task automatic start_streams(input int passes[$], input logic [7:0] tags[$], input bit feedback,
                               input int generation);
    foreach (passes[i]) begin
      segment_t segment;
      segment.pass = passes[i];
      segment.tag = tags[i];
      segment.source = -1;
      segment.generation = generation;
      segments[STREAM_TONE].push_back(segment);
      segments[STREAM_GRAM].push_back(segment);
      if (prior_of(passes[i])) begin
        segment.source = feedback ? source_of(passes, i) : -1;
        segments[STREAM_LLR].push_back(segment);
      end
    end
  endtask

  task automatic clear_streams();
    for (int stream = STREAM_TONE; stream <= STREAM_LLR; stream++) begin
      segments[stream] = {};
      sent[stream] = 0;
      hold_at[stream] = -1;
      cut_after[stream] = 0;
      cut_generation[stream] = 0;
    end
  endtask

  // Stop every driver and hold each input valid, with random data, the last tag used and no TLAST
  task automatic abort_streams();
    stream_epoch++;
    clear_streams();
    repeat (2) @(posedge clk);
    #(DRIVE);
    for (int stream = STREAM_TONE; stream <= STREAM_LLR; stream++) offer(stream, random_beat(), next_tag - 8'd1, 1'b0);
  endtask

  // Output checker

  task automatic checker_start(input int passes[$], input logic [7:0] tags[$]);
    expect_list = passes;
    expect_tags = tags;
    passes_out = 0;
    beat_in_pass = 0;
    beats_seen = 0;
    last_beat_cycle = -1;
    first_beat_seen = 1'b1;
    turn_min = -1;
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

    // Compare data, tag and TLAST
    expected = llr_out_mem[llr_out_base[d] + beat_in_pass];
    if (m_llr_tdata != expected) begin
      report_error($sformatf("pass %0d symbol %0d beat %0d: m_llr_tdata %h, expected %h", passes_out,
                             beat_in_pass / 4, beat_in_pass % 4, m_llr_tdata, expected));
    end
    if (m_llr_tuser != expect_tags[passes_out]) begin
      report_error($sformatf("pass %0d beat %0d: m_llr_tuser 0x%02h, expected 0x%02h", passes_out, beat_in_pass,
                             m_llr_tuser, expect_tags[passes_out]));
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
    // Time the first beat of each pass from the last beat of the pass before
    if (rst_n && m_llr_tvalid && !first_beat_seen) begin
      if (turn_min < 0 || core_cycle - last_beat_cycle < turn_min) turn_min = int'(core_cycle - last_beat_cycle);
      first_beat_seen = 1'b1;
    end

    // Check each m_llr_ beat
    if (rst_n && m_llr_tvalid && m_llr_tready) begin
      if (m_llr_tlast) begin
        last_beat_cycle = core_cycle;
        first_beat_seen = 1'b0;
        closed_passes++;
        closed_cycle = core_cycle;
      end
      check_llr_beat();
    end

    // Check the stream ports in a core reset and up to the fourth edge after it, where TREADY rises.
    // At power-up the first edge is left out, because no flop has seen the reset before it.
    if (!rst_n) begin
      if (reset_acted && (s_tone_tready || s_gram_tready || s_llr_tready)) begin
        report_error($sformatf("TREADY high in a core reset: tone %0d gram %0d llr %0d", s_tone_tready,
                               s_gram_tready, s_llr_tready));
      end
      if (low_edges >= 1 && m_llr_tvalid) report_error("m_llr_tvalid high in a core reset");
    end else if (reset_acted && high_edges < 4) begin
      if (s_tone_tready || s_gram_tready || s_llr_tready || m_llr_tvalid) begin
        report_error($sformatf("edge %0d after the core reset: TREADY tone %0d gram %0d llr %0d, m_llr_tvalid %0d",
                               high_edges + 1, s_tone_tready, s_gram_tready, s_llr_tready, m_llr_tvalid));
      end
    end else if (reset_acted && high_edges == 4) begin
      if (!(s_tone_tready && s_gram_tready && s_llr_tready)) begin
        report_error($sformatf("TREADY not high after the fourth edge after the core reset: tone %0d gram %0d llr %0d",
                               s_tone_tready, s_gram_tready, s_llr_tready));
      end
    end
    // Count every beat that an input takes
    if (s_tone_tvalid && s_tone_tready) handshakes[STREAM_TONE]++;
    if (s_gram_tvalid && s_gram_tready) handshakes[STREAM_GRAM]++;
    if (s_llr_tvalid && s_llr_tready) handshakes[STREAM_LLR]++;

    if (!rst_n) reset_acted <= 1'b1;
    low_edges <= rst_n ? 0 : low_edges + 1;
    high_edges <= !rst_n ? 0 : high_edges < 5 ? high_edges + 1 : 5;

    // Check that m_llr_ holds a beat until it is taken
    if (rst_n && held_valid) begin
      assert (m_llr_tvalid && m_llr_tdata == held_data && m_llr_tuser == held_user && m_llr_tlast == held_last)
      else report_error("m_llr_ changed while TVALID was high and TREADY low");
    end
    held_valid <= rst_n && m_llr_tvalid && !m_llr_tready;
    held_data <= m_llr_tdata;
    held_user <= m_llr_tuser;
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
               core_cycle, passes_out, expect_list.size(), sent[STREAM_TONE], sent[STREAM_GRAM], sent[STREAM_LLR]);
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
    core_reset_low();
    hresetn = 1'b0;
    clear_streams();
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
    core_reset_low();
    abort_streams();
    repeat (16) @(posedge clk);
    wait_status(32'h1F, 32'h00, 64, "core in reset with an empty queue");
  endtask

  task automatic release_core_reset();
    clk_align();
    rst_n = 1'b1;
    wait_core_ready();
    done_expected = 0;
    drops_expected = '0;
  endtask

  // Check every register with a fixed value, and read zero from unmapped addresses
  task automatic check_registers(input string what);
    logic [11:0] addresses[$] = '{ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_DONE, 12'h00C, 12'h020, 12'h024,
                                  12'h100, 12'h400, 12'h7FC, 12'h800, 12'hFFC};
    logic [31:0] masks[$] = '{32'hFFFF_FFFF, STATUS_MASK, 32'h7, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                              32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                              32'hFFFF_FFFF};
    logic [31:0] values[$] = '{ID_VALUE, STATUS_IDLE | {18'h0, drops_expected, 11'h0}, 32'h0, 32'(done_expected),
                               32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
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

  task automatic wait_passes();
    while (passes_out < expect_list.size()) @(posedge clk);
    repeat (64) @(posedge clk);
  endtask

  // Rate over whole allocations: core cycles between the last beats of passes first and last, over
  // the tones of the passes after first. A rate checked against the target that misses it prints
  // a MISS line and leaves the verdict to the data checks.
  task automatic report_rate(input string figure, input int passes[$], input int first, input int last,
                             input bit check);
    int tones = 0;
    real rate;
    for (int i = first + 1; i <= last; i++) tones += tones_of(passes[i]);
    rate = real'(pass_end_cycle[last] - pass_end_cycle[first]) / real'(tones);
    $display("FIGURE %s %0.2f", figure, rate);
    if (check && rate > real'(TONE_CYCLES_TARGET)) $display("MISS %s %0.2f > %0d", figure, rate, TONE_CYCLES_TARGET);
  endtask

  // Stream one case through and check every output beat
  task automatic run_case(input string name);
    int passes[$];
    int more[$];
    logic [7:0] tags[$];
    bit feedback = name == "twopass";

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

      // Leave the next tones loaded without their Gram words for longer than a lane takes to start one,
      // so that the distributor must wait for the Gram words and not only for the tone words. Tone 200
      // is number 50 of partition 0, which puts bit 5 of every partition's running counts high there.
      gram_stop_tone = 200;
      gram_stop_cycles = 600;
    end

    load_case(name, passes);

    // Follow the single allocation with two allocations queued as A1, B1, A2, B2
    if (name == "twopass") begin
      load_case("interleave", more);
      passes = {passes, more};
    end

    // Add the pass whose spread means saturate
    if (name == "limits") begin
      load_case("extremes", more);
      passes = {passes, more};
    end

    // The first pass follows power-up with no extra beat on any stream
    assign_tags(passes, feedback, tags);
    set_watchdog(tones_in(passes));
    checker_start(passes, tags);
    start_streams(passes, tags, feedback, 0);
    push_passes(passes, tags);
    wait_passes();
    done_expected += passes.size();
    check_idle();

    // Check the demapper's turnaround on the passes that waited for it
    if (name == "stalls") begin
      $display("first beat of a waiting pass %0d cycles after the last beat before it", turn_min);
      if (turn_min != DEMAP_TURN) begin
        report_error($sformatf("first beat of a waiting pass %0d cycles after the last beat before it, expected %0d",
                               turn_min, DEMAP_TURN));
      end
    end

    // Report the rates
    case (name)
      "workload": report_rate("tone_cycles", passes, 0, passes.size() - 1, 1'b1);
      "small": report_rate("tone_cycles", passes, 0, passes.size() - 1, 1'b0);
      "mixed": begin
        report_rate("tone_cycles", passes, 0, passes.size() - 1, 1'b0);
        report_rate("mixed_tone_cycles", passes, 0, 4, 1'b1);
        report_rate("mixed_48_tone_cycles", passes, 4, 6, 1'b1);
      end
      "twopass": report_rate("second_pass_tone_cycles", passes, passes.size() - 4, passes.size() - 1, 1'b1);
      default: ;
    endcase
  endtask

  // Interrupted allocations

  // Stream and push the eight allocations of the reset case. Hold the Gram stream halfway through the
  // fifth and wait until the tone stream has sent all of it, with the last three still queued.
  task automatic start_interrupted(input int passes[$], output logic [7:0] tags[$]);
    int tone_end = 0;
    int gram_half;
    longint give_up;
    logic [31:0] status;

    for (int i = 0; i < 5; i++) tone_end += tones_of(passes[i]);
    gram_half = 4 * (tone_end - tones_of(passes[4])) + 2 * tones_of(passes[4]);
    assign_tags(passes, 1'b0, tags);
    set_watchdog(2 * tones_in(passes));
    checker_start(passes, tags);
    hold_at[STREAM_GRAM] = gram_half;
    start_streams(passes, tags, 1'b0, 0);
    push_passes(passes, tags);

    // Wait for the tone stream to finish the fifth allocation
    give_up = core_cycle + 20000;
    while ((sent[STREAM_GRAM] < gram_half || sent[STREAM_TONE] < tone_end) && core_cycle < give_up) @(posedge clk);
    if (sent[STREAM_TONE] < tone_end) begin
      report_error($sformatf("tone stream stopped at beat %0d of %0d with the Gram stream held at beat %0d",
                             sent[STREAM_TONE], tone_end, sent[STREAM_GRAM]));
    end
    reg_read(ADDR_STATUS, status);
    if (status[2:0] != 3'd3) report_error($sformatf("STATUS reads 0x%08h, expected three queued descriptors", status));
    $display("interrupting: %0d passes out, tone beat %0d, Gram beat %0d, LLR beat %0d, %0d queued", passes_out,
             sent[STREAM_TONE], sent[STREAM_GRAM], sent[STREAM_LLR], status[2:0]);
  endtask

  // Keep offering the old beats for STALE_BEATS beats past the given ones, then the new generation
  task automatic cut_streams(input int tone_beat, input int gram_beat, input int llr_beat);
    cut_after[STREAM_TONE] = tone_beat + STALE_BEATS;
    cut_after[STREAM_GRAM] = gram_beat + STALE_BEATS;
    cut_after[STREAM_LLR] = llr_beat + STALE_BEATS;
    for (int stream = STREAM_TONE; stream <= STREAM_LLR; stream++) cut_generation[stream] = 1;
    hold_at[STREAM_GRAM] = -1;
  endtask

  // Core reset alone

  task automatic run_rst_core();
    int passes[$];
    int resent[$];
    logic [7:0] tags[$];
    logic [7:0] new_tags[$];
    logic [31:0] ignored;
    bit error;

    load_case("reset", passes);
    start_interrupted(passes, tags);

    // Reset the core with every input still offering the old beats
    clk_align();
    core_reset_low();
    cut_streams(sent[STREAM_TONE], sent[STREAM_GRAM], sent[STREAM_LLR]);
    repeat (16) @(posedge clk);
    wait_status(32'h1F, 32'h00, 64, "core in reset with an empty queue");

    // Send the last three allocations again under new tags, behind the stale beats
    for (int i = 5; i < passes.size(); i++) resent.push_back(passes[i]);
    assign_tags(resent, 1'b0, new_tags);
    checker_start(resent, new_tags);
    start_streams(resent, new_tags, 1'b0, 1);

    // Release rst_n and push in the same hclk cycle, before the release can reach STATUS
    reg_write(ADDR_DESC_LO, desc_mem[resent[0]][31:0]);
    reg_write(ADDR_DESC_HI, desc_hi(resent[0], new_tags[0]));
    ahb_request(1'b1, ADDR_PUSH, 32'h1, RELEASE_CORE);
    ahb_response(ignored, error);
    if (!error) report_error("PUSH in the first hclk cycle after the core reset got no ERROR response");
    reg_check(ADDR_ERROR, 32'h7, {29'h0, ERROR_RESET}, "ERROR after the early PUSH");
    reg_write(ADDR_ERROR, 32'h7);
    wait_core_ready();
    done_expected = 0;
    drops_expected = '0;
    check_registers("after the core reset");
    $display("core reset released, %0d stale beats offered on each stream", STALE_BEATS);

    // Run the three again
    push_passes(resent, new_tags);
    wait_passes();
    done_expected = resent.size();
    drops_expected = 3'b111;
    check_idle();
  endtask

  // Fabric reset alone

  task automatic run_rst_fabric();
    int passes[$];
    int resent[$];
    int rest[$];
    logic [7:0] tags[$];
    logic [7:0] new_tags[$];
    int tone_end = 0;
    logic [31:0] value;
    bit error;

    load_case("reset", passes);
    start_interrupted(passes, tags);
    for (int i = 0; i < 5; i++) tone_end += tones_of(passes[i]);

    // Set an ERROR bit for the fabric reset to clear
    reg_write(ADDR_DESC_LO, 32'h0000_000D);
    ahb_request(1'b1, ADDR_PUSH, 32'h1, RELEASE_NONE);
    ahb_response(value, error);
    if (!error) report_error("PUSH with 13 tones got no ERROR response");
    reg_check(ADDR_ERROR, 32'h7, {29'h0, ERROR_SIZE}, "ERROR before the fabric reset");

    // Reset the fabric side. The fifth allocation was taken, so the sender finishes it, and then
    // offers the stale beats of the sixth before the three are sent again.
    cut_streams(tone_end, 4 * tone_end, 4 * tone_end);
    hclk_align();
    hresetn = 1'b0;
    repeat (8) @(posedge hclk);
    for (int i = 5; i < passes.size(); i++) resent.push_back(passes[i]);
    assign_tags(resent, 1'b0, new_tags);
    expect_list = expect_list[0:4];
    expect_tags = expect_tags[0:4];
    foreach (resent[i]) begin
      expect_list.push_back(resent[i]);
      expect_tags.push_back(new_tags[i]);
    end
    start_streams(resent, new_tags, 1'b0, 1);

    // Release hresetn and use the registers from the first hclk cycle on
    ahb_request(1'b1, ADDR_DESC_LO, desc_mem[resent[0]][31:0], RELEASE_FABRIC);
    ahb_request(1'b1, ADDR_DESC_HI, desc_hi(resent[0], new_tags[0]), RELEASE_NONE);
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
    if (error || (value & DESC_LO_MASK) != desc_mem[resent[0]][31:0]) begin
      report_error($sformatf("DESC_LO reads 0x%08h after the fabric reset", value));
    end
    ahb_response(value, error);
    if (error || (value & DESC_HI_MASK) != desc_hi(resent[0], new_tags[0])) begin
      report_error($sformatf("DESC_HI reads 0x%08h after the fabric reset", value));
    end
    ahb_response(value, error);
    if (error || value[2:0] > 3'd1 || value[3] || !value[4]) begin
      report_error($sformatf("STATUS reads 0x%08h after the fabric reset, expected at most the new descriptor",
                             value));
    end
    reg_check(ADDR_ERROR, 32'h7, 32'h0, "ERROR after the fabric reset");
    $display("fabric reset released, first of three pushed again under tag 0x%02h", new_tags[0]);

    // Push the other two and run everything out
    for (int i = 1; i < resent.size(); i++) rest.push_back(resent[i]);
    new_tags.delete(0);
    push_passes(rest, new_tags);
    wait_passes();
    done_expected = expect_list.size();
    drops_expected = 3'b111;
    check_idle();
  endtask

  // Registers

  task automatic run_regs();
    logic [11:0] ignored_writes[$] = '{ADDR_ID, ADDR_STATUS, ADDR_DONE, 12'h00C, 12'h020, 12'h7FC, 12'hFFC,
                                       12'h410, 12'h814, 12'h418};
    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h1234_5678};
    int bad_sizes[$] = '{0, 11, 13, 60, 100, 193, 255};
    int good_sizes[$] = '{12, 24, 36, 48, 72, 96, 108, 144, 192};
    int held_before [4];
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
    held_before = handshakes;
    release_core_reset();
    check_registers("after the core reset");

    // Check that each input buffer took two of the held beats and holds them with no descriptor
    repeat (64) @(posedge clk);
    for (int stream = STREAM_TONE; stream <= STREAM_LLR; stream++) begin
      if (handshakes[stream] - held_before[stream] != 2) begin
        report_error($sformatf("stream %0d took %0d beats with no descriptor, expected 2", stream,
                               handshakes[stream] - held_before[stream]));
      end
    end
    $display("each input took 2 beats ahead of any descriptor");
  endtask

  // Short core reset

  // Stream passes under new tags and check them and the registers once they are out
  task automatic complete_passes(input int passes[$]);
    logic [7:0] tags[$];
    assign_tags(passes, 1'b0, tags);
    checker_start(passes, tags);
    clear_streams();
    start_streams(passes, tags, 1'b0, 0);
    push_passes(passes, tags);
    wait_passes();
    done_expected += passes.size();
    check_idle();
  endtask

  // Run three passes to the end, pulse rst_n briefly with DONE and STATUS read on every hclk cycle, then
  // run one more pass under a new tag, which alone must be taken and return its result
  task automatic short_reset_pass(input int first[$], input int again[$], input real width, input real phase);
    localparam int READS = 24;
    localparam int QUIET_CYCLES = 3000;
    logic [7:0] new_tags[$];
    logic [31:0] value;
    bit error;
    bit zero_seen = 1'b0;
    bit quiet = 1'b1;
    int count_before;
    longint give_up;

    $display("rst_n low for %0.3f ns from %0.2f ns after an hclk edge", width, phase);

    // Complete three passes
    set_watchdog(tones_in(first) + tones_in(again));
    complete_passes(first);
    count_before = done_expected;
    repeat (50) @(posedge clk);

    // Pulse rst_n with the reads under way
    for (int i = 0; i < READS; i++) ahb_request(1'b0, i % 2 == 0 ? ADDR_DONE : ADDR_STATUS, 32'h0, RELEASE_NONE);
    repeat (4) @(posedge hclk);
    #(phase);
    core_reset_low();
    #(width);
    rst_n = 1'b1;

    // DONE reads its count until it reads zero, and zero from then on
    for (int i = 0; i < READS; i++) begin
      ahb_response(value, error);
      if (error) report_error("read across a short core reset got an ERROR response");
      if (i % 2 == 0) begin
        if (value == 32'h0) begin
          zero_seen = 1'b1;
        end else if (zero_seen || value != 32'(count_before)) begin
          report_error($sformatf("DONE reads 0x%08h across a short core reset, expected %0d or zero", value,
                                 count_before));
        end
      end
    end
    if (!zero_seen) report_error("DONE never read zero after a short core reset");

    // Start again with an empty queue
    wait_core_ready();
    done_expected = 0;
    drops_expected = '0;
    check_registers("after a short core reset");

    // Run one pass under a new tag
    assign_tags(again, 1'b0, new_tags);
    checker_start(again, new_tags);
    clear_streams();
    start_streams(again, new_tags, 1'b0, 0);
    push_passes(again, new_tags);
    give_up = core_cycle + 10000;
    while (passes_out < again.size() && core_cycle < give_up) @(posedge clk);
    if (passes_out < again.size()) begin
      report_error($sformatf("pass under tag 0x%02h not out 10000 cycles after its push", new_tags[0]));

      // Recover with a long core reset
      stream_epoch++;
      clear_streams();
      for (int stream = STREAM_TONE; stream <= STREAM_LLR; stream++) withdraw(stream);
      clk_align();
      core_reset_low();
      repeat (16) @(posedge clk);
      release_core_reset();
      return;
    end
    repeat (64) @(posedge clk);
    done_expected = again.size();
    check_idle();

    // Check that DONE stays at one and STATUS idle, with no further m_llr_ beat for the checker to report.
    // A descriptor from before the reset taken again shows here as a queue level, a pass or a count.
    give_up = core_cycle + QUIET_CYCLES;
    while (quiet && core_cycle < give_up) begin
      reg_read(ADDR_DONE, value);
      if (value != 32'(again.size())) begin
        report_error($sformatf("DONE reads 0x%08h after the pass under tag 0x%02h, expected %0d", value,
                               new_tags[0], again.size()));
        quiet = 1'b0;
      end
      reg_read(ADDR_STATUS, value);
      if (value != STATUS_IDLE) begin
        report_error($sformatf("STATUS reads 0x%08h after the pass under tag 0x%02h, expected 0x%08h", value,
                               new_tags[0], STATUS_IDLE));
        quiet = 1'b0;
      end
      repeat (32) @(posedge hclk);
    end
    if (quiet) $display("DONE held at %0d and STATUS idle for %0d cycles", again.size(), QUIET_CYCLES);
  endtask

  task automatic run_rst_short();
    // Hold it for 20 clk cycles first, then for less than two hclk cycles
    real widths[$] = '{23.52, 1.262, 0.3, 0.8, 2.0, 2.5, 4.0};
    real phases[$] = '{0.15, 0.8, 1.45, 2.1};
    int passes[$];
    int first[$];
    int again[$];

    // Three 12-tone passes, and the first of them again
    load_case("small", passes);
    for (int i = 0; i < 3; i++) begin
      if (tones_of(passes[i]) != 12) begin
        report_error($sformatf("pass %0d of the small case has %0d tones", i, tones_of(passes[i])));
      end
      first.push_back(passes[i]);
    end
    again.push_back(passes[0]);

    foreach (widths[i]) begin
      foreach (phases[j]) short_reset_pass(first, again, widths[i], phases[j]);
    end

    // Run the three passes once more. A descriptor left waiting in the core would take their beats.
    $display("three passes after the last short core reset");
    set_watchdog(tones_in(first));
    complete_passes(first);
  endtask

  // TLAST checks

  // Send one pass with a TLAST fault on one stream. The block goes on by count, so the pass
  // must still come out exactly, and the fault shows in its STATUS bit.
  task automatic tlast_fault(input int pass, input int stream, input int beat, input string what);
    int passes[$];
    logic [7:0] tags[$];
    int bit_index = 7 + stream;
    passes.push_back(pass);
    assign_tags(passes, 1'b0, tags);
    fault_stream = stream;
    fault_beat = beat;
    checker_start(passes, tags);
    clear_streams();
    start_streams(passes, tags, 1'b0, 0);
    push_passes(passes, tags);
    while (passes_out < passes.size()) @(posedge clk);
    wait_status(32'h0700, 32'(1) << bit_index, 64, what);
    $display("%s seen", what);
    fault_stream = STREAM_NONE;
  endtask

  task automatic run_tlast();
    int passes[$];
    int first[$];
    logic [7:0] tags[$];
    int last_tone;

    load_case("reset", passes);
    first.push_back(passes[0]);
    set_watchdog(8 * tones_in(first));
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

    // Gram stream with TLAST on the first beat, after the held beats of the reset are dropped
    assert_core_reset();
    release_core_reset();
    check_registers("after the core reset");
    tlast_fault(passes[0], STREAM_GRAM, 0, "s_gram_ TLAST mismatch");

    // LLR stream without TLAST on the last beat
    assert_core_reset();
    release_core_reset();
    check_registers("after the core reset");
    tlast_fault(passes[0], STREAM_LLR, 4 * tones_of(passes[0]) - 1, "s_llr_ TLAST mismatch");

    // Recover and run the pass exactly
    assert_core_reset();
    release_core_reset();
    assign_tags(first, 1'b0, tags);
    checker_start(first, tags);
    clear_streams();
    start_streams(first, tags, 1'b0, 0);
    push_passes(first, tags);
    wait_passes();
    done_expected = first.size();
    drops_expected = 3'b111;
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
      "rst_short": run_rst_short();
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
