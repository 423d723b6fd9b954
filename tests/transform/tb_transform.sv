// Transform unit testbench

module tb_transform;

  logic         clk;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         inverse = 1'b0;
  logic [7:0]   size = 8'd0;
  logic [7:0]   base = 8'd0;
  logic         busy;
  logic         done;
  logic         in_b;
  logic         a_ce;
  logic         a_we;
  logic [7:0]   a_addr;
  logic [255:0] a_wdata;
  logic         a_gnt;
  logic [255:0] a_rdata;
  logic         b_ce;
  logic         b_we;
  logic [7:0]   b_addr;
  logic [255:0] b_wdata;
  logic         b_gnt;
  logic [255:0] b_rdata;

  int unsigned  stall_percent = 0;
  int unsigned  seed = 1;
  int unsigned  violations;

  initial begin
    clk = 1'b0;
    violations = 0;
  end

  always #5 clk = !clk;

  teq_transform u_dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (start),
    .inverse (inverse),
    .size    (size),
    .base    (base),
    .busy    (busy),
    .done    (done),
    .in_b    (in_b),
    .a_ce    (a_ce),
    .a_we    (a_we),
    .a_addr  (a_addr),
    .a_wdata (a_wdata),
    .a_gnt   (a_gnt),
    .a_rdata (a_rdata),
    .b_ce    (b_ce),
    .b_we    (b_we),
    .b_addr  (b_addr),
    .b_wdata (b_wdata),
    .b_gnt   (b_gnt),
    .b_rdata (b_rdata)
  );

  // Model the bank switch, carrying out a request only while granted
  teq_bank u_bank_a (
    .clk   (clk),
    .ce    (a_ce && a_gnt),
    .we    (a_we),
    .addr  (a_addr),
    .wdata (a_wdata),
    .rdata (a_rdata)
  );

  teq_bank u_bank_b (
    .clk   (clk),
    .ce    (b_ce && b_gnt),
    .we    (b_we),
    .addr  (b_addr),
    .wdata (b_wdata),
    .rdata (b_rdata)
  );

  // Refuse requests at random when asked to
  always @(negedge clk) begin
    a_gnt <= ($urandom % 100) >= stall_percent;
    b_gnt <= ($urandom % 100) >= stall_percent;
  end

  // Check that a refused request is held unchanged, write data only on a write
  logic         a_refused;
  logic         b_refused;
  logic [264:0] a_request;
  logic [264:0] b_request;

  logic a_changed;
  logic b_changed;

  assign a_changed = a_refused && !(a_ce && {a_we, a_addr} == a_request[264:256] && (!a_we || a_wdata == a_request[255:0]));
  assign b_changed = b_refused && !(b_ce && {b_we, b_addr} == b_request[264:256] && (!b_we || b_wdata == b_request[255:0]));

  always @(posedge clk) begin
    violations <= violations + 32'(a_changed) + 32'(b_changed);
    a_refused <= a_ce && !a_gnt;
    b_refused <= b_ce && !b_gnt;
    a_request <= {a_we, a_addr, a_wdata};
    b_request <= {b_we, b_addr, b_wdata};
  end

  initial begin
    string        in_name;
    string        out_name;
    int           in_file;
    int           out_file;
    int           jobs;
    int           job_inverse;
    logic [7:0]   job_size;
    logic [7:0]   job_base;
    int           cycles;
    int           busy_drops;
    logic [255:0] word;

    if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "tb_transform: +in= and +out= are required");
    end
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    in_file = $fopen(in_name, "r");
    out_file = $fopen(out_name, "w");
    if (in_file == 0 || out_file == 0) begin
      $fatal(1, "tb_transform: cannot open the job files");
    end
    if ($fscanf(in_file, "%d", jobs) != 1) begin
      $fatal(1, "tb_transform: bad job count");
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int job = 0; job < jobs; job++) begin
      if ($fscanf(in_file, "%d %d %d", job_inverse, job_size, job_base) != 3) begin
        $fatal(1, "tb_transform: bad job header %0d", job);
      end

      // Load both banks
      for (int i = 0; i < 256; i++) begin
        if ($fscanf(in_file, "%h", word) != 1) begin
          $fatal(1, "tb_transform: bad bank A word %0d of job %0d", i, job);
        end
        u_bank_a.u_macro.memory[i] = word;
      end
      for (int i = 0; i < 256; i++) begin
        if ($fscanf(in_file, "%h", word) != 1) begin
          $fatal(1, "tb_transform: bad bank B word %0d of job %0d", i, job);
        end
        u_bank_b.u_macro.memory[i] = word;
      end

      // Start the job and wait for its done pulse
      @(negedge clk);
      start = 1'b1;
      inverse = job_inverse[0];
      size = job_size;
      base = job_base;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      busy_drops = 0;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (!busy && !done) begin
          busy_drops++;
        end
        if (cycles > 100000) begin
          $fatal(1, "tb_transform: job %0d did not finish", job);
        end
      end

      $fwrite(out_file, "job %0d cycles %0d in_b %0d busy_drops %0d\n", job, cycles, in_b, busy_drops);
      for (int i = 0; i < 256; i++) begin
        $fwrite(out_file, "%064h\n", u_bank_a.u_macro.memory[i]);
      end
      for (int i = 0; i < 256; i++) begin
        $fwrite(out_file, "%064h\n", u_bank_b.u_macro.memory[i]);
      end
      $display("tb_transform: job %0d size %0d inverse %0d done in %0d cycles", job, job_size, job_inverse, cycles);
    end

    $fwrite(out_file, "violations %0d\n", violations);
    $fclose(out_file);
    $fclose(in_file);
    $finish;
  end

endmodule
