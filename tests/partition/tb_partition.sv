// Partition testbench

module tb_partition;

  parameter int LANES = 4;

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

  teq_partition #(
    .LANES (LANES)
  ) dut (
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

  always #1 clk = ~clk;

  // Bookkeeping of tones sent and results taken
  int unsigned cycle = 0;
  int          sent = 0;
  int          received = 0;
  int          errors = 0;
  int          waiting [2] = '{0, 0};
  int          set_of [$];
  int          expected_file;
  int unsigned last_result = 0;
  int unsigned gap_min = 32'hffff_ffff;
  int unsigned gap_max = 0;

  int          held = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Count load words held back by a read of their memory
  always @(posedge clk) begin
    if (dut.load_pending && ((!dut.load_kind_q && dut.gram_read) || (dut.load_kind_q && dut.stage_read))) begin
      held++;
    end
  end

  // Compare every result with the next expected one
  always @(posedge clk) begin
    int            slot;
    logic [383:0]  data;
    int            count;
    if (eq_valid) begin
      count = $fscanf(expected_file, "%d %h\n", slot, data);
      if (count != 2) begin
        $display("FAIL result %0d at cycle %0d has no expected value", received, cycle);
        errors++;
      end else if (eq_slot != 6'(slot) || eq_data !== data) begin
        $display("FAIL result %0d at cycle %0d: slot %0d data %h, expected slot %0d data %h",
                 received, cycle, eq_slot, eq_data, slot, data);
        errors++;
      end
      if (received > 0) begin
        if (cycle - last_result < gap_min) begin
          gap_min = cycle - last_result;
        end
        if (cycle - last_result > gap_max) begin
          gap_max = cycle - last_result;
        end
      end
      last_result = cycle;
      if (set_of.size() == 0) begin
        $display("FAIL result at cycle %0d with no tone outstanding", cycle);
        errors++;
      end else begin
        waiting[set_of.pop_front()]--;
      end
      received++;
      if (received % 16 == 0) begin
        $display("checked %0d results by cycle %0d, %0d errors", received, cycle, errors);
      end
    end
  end

  // Fail on a hang
  always @(posedge clk) begin
    if (cycle > 400000) begin
      $display("FAIL watchdog at cycle %0d with %0d of %0d results", cycle, received, sent);
      $finish;
    end
  end

  task automatic load(input logic kind, input logic [5:0] slot, input logic [1:0] word,
                      input logic [255:0] data);
    load_valid <= 1'b1;
    load_kind <= kind;
    load_slot <= slot;
    load_word <= word;
    load_data <= data;
    @(posedge clk);
    load_valid <= 1'b0;
    @(posedge clk);
  endtask

  task automatic mean(input logic kind, input logic set, input logic [5:0] slot,
                      input logic [223:0] data);
    mean_valid <= 1'b1;
    mean_kind <= kind;
    mean_set <= set;
    mean_slot <= slot;
    mean_data <= data;
    @(posedge clk);
    mean_valid <= 1'b0;
  endtask

  // Drive the items as fast as the partition rules allow
  initial begin
    string        path;
    int           stimulus;
    string        kind;
    int           set;
    int           slot;
    logic [207:0] parameters;
    logic [255:0] gram [4];
    logic [255:0] tone;
    logic [191:0] x;
    int           count;

    if (!$value$plusargs("cases=%s", path)) begin
      path = ".";
    end
    stimulus = $fopen({path, "/stimulus.txt"}, "r");
    expected_file = $fopen({path, "/expected.txt"}, "r");
    if (stimulus == 0 || expected_file == 0) begin
      $display("FAIL cannot open the cases in %s", path);
      $finish;
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    while (!$feof(stimulus)) begin
      count = $fscanf(stimulus, "%s", kind);
      if (count != 1) begin
        break;
      end
      if (kind == "P") begin
        count = $fscanf(stimulus, "%d %h\n", set, parameters);
        while (waiting[set] != 0) begin
          @(posedge clk);
        end
        $display("parameter beat for set %0d at cycle %0d", set, cycle);
        mean(1'b1, 1'(set), 6'd0, {16'd0, parameters});
      end else begin
        count = $fscanf(stimulus, "%d %d %h %h %h %h %h %h\n", slot, set, gram[0], gram[1], gram[2],
                        gram[3], tone, x);
        for (int word = 0; word < 4; word++) begin
          load(1'b0, 6'(slot), 2'(word), gram[word]);
        end
        load(1'b1, 6'(slot), 2'd0, tone);
        while (sent - received >= 8) begin
          @(posedge clk);
        end
        set_of.push_back(set);
        waiting[set]++;
        sent++;
        mean(1'b0, 1'(set), 6'(slot), {32'd0, x});
      end
    end

    while (received < sent) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    $display("results %0d of %0d, spacing %0d to %0d cycles", received, sent, gap_min, gap_max);
    $display("load words held back by a read: %0d", held);
    if (errors == 0 && received == sent && sent > 0) begin
      $display("PARTITION PASS");
    end else begin
      $display("PARTITION FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
