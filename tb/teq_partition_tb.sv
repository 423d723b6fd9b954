// Partition testbench

`timescale 1ns/1ps

module teq_partition_tb;

  localparam int TONES = 8;
  localparam int ALLOCATIONS = 2;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int ERROR_LIMIT = 16;

  // Drive inputs this long after a clock edge, so that no input changes at an edge
  localparam realtime DRIVE = 0.1;

  // Stores are filled with this before reading, so that a short file shows up
  localparam logic [255:0] MARKER = {16{16'hDEAD}};

  string   test_name = "reset";
  string   cases_dir = "tests/cases/partition_reset";
  real     clk_period_ns = 1.176;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         load_valid = 1'b0;
  logic         load_kind = 1'b0;
  logic [5:0]   load_slot = '0;
  logic [1:0]   load_word = '0;
  logic [255:0] load_data = '0;
  logic         mean_valid = 1'b0;
  logic         mean_kind = 1'b0;
  logic         mean_set = 1'b0;
  logic [5:0]   mean_slot = '0;
  logic [223:0] mean_data = '0;
  logic         eq_valid;
  logic [5:0]   eq_slot;
  logic [383:0] eq_data;
  logic [31:0]  scan_out;

  teq_partition dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .load_valid (load_valid),
    .load_kind  (load_kind),
    .load_slot  (load_slot),
    .load_word  (load_word),
    .load_data  (load_data),
    .mean_valid (mean_valid),
    .mean_kind  (mean_kind),
    .mean_set   (mean_set),
    .mean_slot  (mean_slot),
    .mean_data  (mean_data),
    .eq_valid   (eq_valid),
    .eq_slot    (eq_slot),
    .eq_data    (eq_data),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Vectors, allocation A first and then B
  logic [207:0] param_mem [1];
  logic [255:0] gram_mem [4 * TONES * ALLOCATIONS];
  logic [255:0] tone_mem [TONES * ALLOCATIONS];
  logic [191:0] mean_mem [TONES * ALLOCATIONS];
  logic [383:0] result_mem [TONES * ALLOCATIONS];

  // Results expected on eq_, in the order of the tone beats
  typedef struct {
    int           tone;
    logic [5:0]   slot;
    logic [383:0] data;
  } result_t;

  result_t     expected [$];
  int          error_count = 0;
  int          checked = 0;
  logic        checking = 1'b0;
  int unsigned cycle = 0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR: %s", message);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check every result against the next one expected
  always @(posedge clk) begin
    if (checking && eq_valid) begin
      if (expected.size() == 0) begin
        report_error($sformatf("result for slot %0d at cycle %0d with no tone waiting", eq_slot, cycle));
      end else begin
        result_t want;
        want = expected.pop_front();
        if (eq_slot !== want.slot) begin
          report_error($sformatf("tone %0d at cycle %0d: slot %0d, expected %0d", want.tone, cycle, eq_slot,
                                 want.slot));
        end
        if (eq_data !== want.data) begin
          report_error($sformatf("tone %0d at cycle %0d: data %h, expected %h", want.tone, cycle, eq_data,
                                 want.data));
        end
        checked++;
      end
    end
  end

  always @(posedge clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog at cycle %0d with %0d results still expected", cycle, expected.size());
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Read the vectors
  function automatic void load_vectors();
    param_mem[0] = MARKER[207:0];
    gram_mem[$size(gram_mem) - 1] = MARKER;
    tone_mem[$size(tone_mem) - 1] = MARKER;
    mean_mem[$size(mean_mem) - 1] = MARKER[191:0];
    result_mem[$size(result_mem) - 1] = {MARKER, MARKER[127:0]};
    $readmemh({cases_dir, "/param.hex"}, param_mem);
    $readmemh({cases_dir, "/gram.hex"}, gram_mem);
    $readmemh({cases_dir, "/tone.hex"}, tone_mem);
    $readmemh({cases_dir, "/mean.hex"}, mean_mem);
    $readmemh({cases_dir, "/result.hex"}, result_mem);
    if (param_mem[0] === MARKER[207:0] || gram_mem[$size(gram_mem) - 1] === MARKER
        || tone_mem[$size(tone_mem) - 1] === MARKER || mean_mem[$size(mean_mem) - 1] === MARKER[191:0]
        || result_mem[$size(result_mem) - 1] === {MARKER, MARKER[127:0]}) begin
      report_error($sformatf("the vectors in %s are missing or short", cases_dir));
    end
  endfunction

  // Port sequences

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #(DRIVE);
  endtask

  // One load beat, then an idle cycle, as the top paces them
  task automatic send_load(input logic kind, input int slot, input int word, input logic [255:0] data);
    load_valid = 1'b1;
    load_kind = kind;
    load_slot = 6'(slot);
    load_word = 2'(word);
    load_data = data;
    wait_cycles(1);
    load_valid = 1'b0;
    wait_cycles(1);
  endtask

  // Gram words and tone word of allocation's tones into slots 0 to 7
  task automatic load_allocation(input int allocation);
    for (int tone = 0; tone < TONES; tone++) begin
      for (int word = 0; word < 4; word++) begin
        send_load(1'b0, tone, word, gram_mem[4 * (TONES * allocation + tone) + word]);
      end
      send_load(1'b1, tone, 0, tone_mem[TONES * allocation + tone]);
    end
  endtask

  task automatic send_mean(input logic kind, input int slot, input logic [223:0] data);
    mean_valid = 1'b1;
    mean_kind = kind;
    mean_set = 1'b0;
    mean_slot = 6'(slot);
    mean_data = data;
    wait_cycles(1);
    mean_valid = 1'b0;
  endtask

  // Parameter beat of set 0
  task automatic send_parameters();
    send_mean(1'b1, 0, {16'd0, param_mem[0]});
  endtask

  // Wait until the cycle count reaches a value
  task automatic wait_until(input int unsigned target);
    while (cycle < target) begin
      wait_cycles(1);
    end
  endtask

  // Tone beats of slots 0 to 7 with the means of one allocation, then all eight results
  task automatic equalize(input int means, input int results, input string what);
    int first_checked;
    first_checked = checked;
    for (int tone = 0; tone < TONES; tone++) begin
      expected.push_back('{tone: TONES * results + tone, slot: 6'(tone),
                           data: result_mem[TONES * results + tone]});
      send_mean(1'b0, tone, {32'd0, mean_mem[TONES * means + tone]});
    end
    while (expected.size() != 0 && cycle < WATCHDOG_CYCLES) begin
      wait_cycles(1);
    end
    $display("%s: %0d results checked by cycle %0d, %0d errors", what, checked - first_checked, cycle,
             error_count);
  endtask

  // A load beat sampled in a reset cycle is not taken, and the stored words stay through the reset.
  // The tones after the reset therefore still see allocation A, although B was offered in reset.
  task automatic run_reset();
    load_allocation(0);
    send_parameters();
    equalize(0, 0, "allocation A");

    rst_n = 1'b0;
    wait_cycles(2);
    load_allocation(1);
    rst_n = 1'b1;
    wait_cycles(4);
    $display("offered the %0d words of allocation B in reset, released at cycle %0d", 5 * TONES, cycle);

    send_parameters();
    equalize(0, 0, "allocation A after the reset");

    load_allocation(1);
    equalize(1, 1, "allocation B loaded");
  endtask

  // Load words taken on the edge before a core reset

  localparam int FLIGHT_SLOT = 8;
  localparam int RESET_CYCLES = 20;

  typedef struct {
    logic kind;
    int   slot;
    int   word;
    int   phase;
    logic offered;
  } load_case_t;

  // Each case counts edge N from the edge that releases a reset. The first tone starts on lane 1 at edge 128,
  // and the lane reads the Gram store in the cycle after every even edge from there and the tone staging
  // in the cycle after edges 130, 146 and 162. Edge 141 is followed by no read, and edge 138 by a Gram read
  // only, so those words are written at once.
  load_case_t load_cases [$] = '{
    '{kind: 1'b0, slot: 0, word: 0, phase: 140, offered: 1'b0},
    '{kind: 1'b0, slot: 1, word: 1, phase: 141, offered: 1'b0},
    '{kind: 1'b0, slot: 2, word: 2, phase: 142, offered: 1'b0},
    '{kind: 1'b1, slot: 3, word: 0, phase: 130, offered: 1'b0},
    '{kind: 1'b1, slot: 4, word: 0, phase: 138, offered: 1'b0},
    '{kind: 1'b1, slot: 5, word: 0, phase: 146, offered: 1'b0},
    '{kind: 1'b0, slot: 6, word: 3, phase: 144, offered: 1'b1},
    '{kind: 1'b1, slot: 7, word: 0, phase: 162, offered: 1'b1}
  };

  // Pick a Gram word or the tone word of one tone of an allocation
  function automatic logic [255:0] word_of(input int allocation, input int tone, input logic kind,
                                           input int word);
    return kind ? tone_mem[TONES * allocation + tone] : gram_mem[4 * (TONES * allocation + tone) + word];
  endfunction

  // Reset the partition for a number of cycles and return the cycle of the first edge that samples rst_n high
  task automatic pulse_reset(input int cycles, output int unsigned released);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
    released = cycle + 1;
  endtask

  // Slot s holds allocation A's words except one taken from B, and A's word replaces that one at edge N.
  // rst_n falls after edge N with eight tones in flight on other slots, and a tone on slot s after the
  // release must see A's word.
  task automatic load_before_reset(input load_case_t load);
    string       what;
    int unsigned released;

    what = $sformatf("%s word %0d of slot %0d at edge %0d", load.kind ? "tone" : "Gram", load.word, load.slot,
                     load.phase);
    if (load.offered) begin
      what = {what, ", beat offered in reset"};
    end

    // Start from a reset so that the lanes start at the same rows in every case
    pulse_reset(4, released);
    wait_cycles(2);

    // Put B's word where edge N loads and A's words in the other places
    for (int word = 0; word < 4; word++) begin
      send_load(1'b0, load.slot, word, word_of(int'(!load.kind && word == load.word), load.slot, 1'b0, word));
    end
    send_load(1'b1, load.slot, 0, word_of(int'(load.kind), load.slot, 1'b1, 0));

    // Put eight tones in flight on slots 8 to 15
    send_parameters();
    for (int tone = 0; tone < TONES; tone++) begin
      expected.push_back('{tone: tone, slot: 6'(FLIGHT_SLOT + tone), data: result_mem[tone]});
      send_mean(1'b0, FLIGHT_SLOT + tone, {32'd0, mean_mem[tone]});
    end

    // Load A's word on edge N, then reset from edge N + 1
    if (cycle >= released + load.phase - 1) begin
      report_error($sformatf("%s: the tones were still being sent at edge N", what));
    end
    wait_until(released + load.phase - 1);
    load_valid = 1'b1;
    load_kind = load.kind;
    load_slot = 6'(load.slot);
    load_word = 2'(load.word);
    load_data = word_of(0, load.slot, load.kind, load.word);
    wait_cycles(1);
    rst_n = 1'b0;
    load_valid = 1'b0;

    // Offer another word for the same place on the first reset edge
    if (load.offered) begin
      load_valid = 1'b1;
      load_data = word_of(0, (load.slot + 1) % TONES, load.kind, load.word);
    end
    wait_cycles(1);
    load_valid = 1'b0;
    expected.delete();
    wait_cycles(RESET_CYCLES - 1);
    rst_n = 1'b1;
    wait_cycles(4);

    // Equalize A's tone on slot s with no reload
    send_parameters();
    expected.push_back('{tone: load.slot, slot: 6'(load.slot), data: result_mem[load.slot]});
    send_mean(1'b0, load.slot, {32'd0, mean_mem[load.slot]});
    while (expected.size() != 0 && cycle < WATCHDOG_CYCLES) begin
      wait_cycles(1);
    end
    $display("%s: result checked by cycle %0d, %0d errors", what, cycle, error_count);
  endtask

  task automatic run_load_reset();
    // Give slots 8 to 15 the words of allocation A
    for (int tone = 0; tone < TONES; tone++) begin
      for (int word = 0; word < 4; word++) begin
        send_load(1'b0, FLIGHT_SLOT + tone, word, gram_mem[4 * tone + word]);
      end
      send_load(1'b1, FLIGHT_SLOT + tone, 0, tone_mem[tone]);
    end

    foreach (load_cases[index]) begin
      load_before_reset(load_cases[index]);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    $display("run %s, clk %0.3f ns, vectors %s", test_name, clk_period_ns, cases_dir);

    fork
      forever begin
        #(clk_period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    load_vectors();
    wait_cycles(4);
    rst_n = 1'b1;
    wait_cycles(2);
    checking = 1'b1;

    if (error_count == 0) begin
      case (test_name)
        "reset": begin
          run_reset();
          run_load_reset();
        end
        "load_reset": run_load_reset();
        default: report_error($sformatf("unknown test %s", test_name));
      endcase
    end

    // Report the verdict last
    if (expected.size() != 0) begin
      report_error($sformatf("%0d results never came", expected.size()));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", error_count);
    end
    $finish;
  end

endmodule
