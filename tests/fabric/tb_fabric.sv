// Fabric registers and descriptor queue testbench

module tb_fabric;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [31:0] rdata;
    bit        resp;
    int        low_cycles;
  } op_t;

  localparam bit [11:0] AddrId     = 12'h000;
  localparam bit [11:0] AddrStatus = 12'h004;
  localparam bit [11:0] AddrError  = 12'h008;
  localparam bit [11:0] AddrDescLo = 12'h010;
  localparam bit [11:0] AddrDescHi = 12'h014;
  localparam bit [11:0] AddrPush   = 12'h018;
  localparam bit [11:0] AddrDone   = 12'h01C;

  localparam int ClkPeriodPs  = 1176;
  localparam int HclkPeriodPs = 2500;
  localparam int HclkOffsetPs = 370;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        core_rst_n;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        push;
  logic [48:0] push_data;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        core_ready;
  logic        queue_valid;
  logic        queue_ready;
  logic [48:0] queue_data;
  logic        ingest_valid;
  logic        ingest_ready = 1'b0;
  logic        sched_valid;
  logic        sched_ready = 1'b0;
  logic [48:0] desc;
  logic        alloc_done = 1'b0;
  logic [15:0] done_gray;
  logic [15:0] done_gray_skewed = '0;
  logic [2:0]  tlast_error = '0;
  logic [2:0]  tag_drop = '0;

  int          errors = 0;
  bit [48:0]   ingest_seen [$];
  bit [48:0]   sched_seen [$];
  bit          consume = 1'b0;
  int          done_pulses = 0;
  longint      clk_ps = 0;
  longint      hclk_ps = 0;
  longint      sampled_at [$];

  // Clocks with no common period
  always #(ClkPeriodPs / 2000.0) clk = !clk;

  initial begin
    #(HclkOffsetPs / 1000.0);
    forever #(HclkPeriodPs / 2000.0) hclk = !hclk;
  end

  // Take the time into a real first, since Verilator rounds $realtime to whole units in a product
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // Record the last clk edge
  always @(posedge clk) clk_ps = now_ps();

  // Design under test
  teq_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (1'b0),
    .sync_rst_n  (core_rst_n)
  );

  teq_ahb_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr[11:2]),
    .ahb_transfer  (htrans[1]),
    .ahb_hwrite    (hwrite),
    .ahb_hwdata    (hwdata),
    .ahb_hready    (hreadyout),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .ahb_hrdata    (hrdata),
    .push          (push),
    .push_data     (push_data),
    .queue_count   (queue_count),
    .queue_full    (queue_full),
    .core_ready    (core_ready),
    .tlast_error   (tlast_error),
    .tag_drop      (tag_drop),
    .done_gray     (done_gray_skewed)
  );

  teq_desc_fifo u_fifo (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .push       (push),
    .push_data  (push_data),
    .count      (queue_count),
    .full       (queue_full),
    .core_ready (core_ready),
    .pop_valid  (queue_valid),
    .pop_ready  (queue_ready),
    .pop_data   (queue_data)
  );

  teq_desc_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .queue_valid       (queue_valid),
    .queue_ready       (queue_ready),
    .queue_data        (queue_data),
    .ingest_desc_valid (ingest_valid),
    .ingest_desc_ready (ingest_ready),
    .sched_desc_valid  (sched_valid),
    .sched_desc_ready  (sched_ready),
    .desc              (desc),
    .alloc_done        (alloc_done),
    .done_gray         (done_gray)
  );

  // Delay each bit of the completed count by its own random time up to one clk period, which the clk
  // to hclk bound allows, so that a synchronizer edge in a reset jump can take a mix of old and new bits
  for (genvar i = 0; i < 16; i++) begin : g_done_skew
    always begin
      @(done_gray[i]);
      #($urandom_range(ClkPeriodPs, 1) / 1000.0);
      done_gray_skewed[i] = done_gray[i];
    end
  end

  // Clear the stream flags in a core reset, as their core flops do
  always @(posedge clk) begin
    if (!core_rst_n) begin
      tlast_error = '0;
      tag_drop = '0;
    end
  end

  // Take descriptors at random times as the ingest and the scheduler would
  always @(posedge clk) begin
    if (ingest_valid && ingest_ready) begin
      ingest_seen.push_back(desc);
    end
    if (sched_valid && sched_ready) begin
      sched_seen.push_back(desc);
    end
    #0.1;
    ingest_ready = consume && ($urandom_range(0, 2) != 0);
    sched_ready  = consume && ($urandom_range(0, 3) == 0);
  end

  // Check each STATUS and DONE read against the core reset that its address phase sees. Both read zero
  // from the first hclk edge at which the synchronized reset is low, and the status and the counts read
  // zero whenever STATUS [4] reads low.
  bit        monitor_read = 1'b0;
  bit [11:0] monitor_addr;
  bit        monitor_in_reset;

  always @(posedge hclk) begin
    hclk_ps = now_ps();
    if (monitor_read && monitor_addr == AddrDone && monitor_in_reset && hrdata !== 32'h0) begin
      $display("FAIL DONE reads 0x%0h with its address phase in a core reset at %0t", hrdata, $time);
      errors++;
    end
    if (monitor_read && monitor_addr == AddrStatus && monitor_in_reset && hrdata !== 32'h0) begin
      $display("FAIL STATUS reads 0x%0h with its address phase in a core reset at %0t", hrdata, $time);
      errors++;
    end
    if (monitor_read && monitor_addr == AddrStatus && !hrdata[4] && hrdata !== 32'h0) begin
      $display("FAIL STATUS reads 0x%0h, which shows the core in reset at %0t", hrdata, $time);
      errors++;
    end
    monitor_read     = hreadyout && hsel && htrans[1] && !hwrite;
    monitor_addr     = haddr;
    monitor_in_reset = !core_rst_n;
  end

  // Check that the response changes only on hclk edges
  always @(hreadyout or hresp) begin
    if (now_ps() != hclk_ps) begin
      $display("FAIL HREADYOUT %0d HRESP %0d changed between hclk edges at %0t", hreadyout, hresp, $time);
      errors++;
    end
  end

  // Report a failed comparison
  task automatic check(input string what, input longint got, input longint want);
    if (got !== want) begin
      $display("FAIL %s: got 0x%0h, want 0x%0h at %0t", what, got, want, $time);
      errors++;
    end
  endtask

  // Run transfers back to back with the address of one in the data phase of the last
  task automatic ahb_run(ref op_t ops[$], input bit on_bus = 1'b0);
    int next = 0;
    int data = -1;
    int sampled = -1;
    sampled_at.delete();
    foreach (ops[i]) sampled_at.push_back(-1);
    if (on_bus) begin
      #2.3;
      check("address phase on the bus at release taken", hreadyout, 1);
      data = 0;
      next = 1;
    end
    while (next < ops.size() || data >= 0) begin
      @(posedge hclk);
      if (sampled >= 0) sampled_at[sampled] = now_ps();
      sampled = -1;
      #0.1;
      hwdata = (data >= 0) ? ops[data].data : 32'h0;
      if (next < ops.size()) begin
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = ops[next].addr;
        hwrite = ops[next].write;
      end else begin
        hsel   = 1'b0;
        htrans = 2'b00;
      end
      #2.3;
      if (hreadyout) begin
        if (data >= 0) begin
          ops[data].rdata = hrdata;
          ops[data].resp  = hresp;
        end
        if (next < ops.size()) sampled = next;
        data = (next < ops.size()) ? next : -1;
        next = (next < ops.size()) ? next + 1 : next;
      end else if (data >= 0) begin
        ops[data].low_cycles++;
        check("ERROR response first cycle HRESP", hresp, 1);
      end
    end
    @(posedge hclk);
    #0.1;
    hsel   = 1'b0;
    htrans = 2'b00;
  endtask

  task automatic ahb_write(input bit [11:0] addr, input bit [31:0] data, input bit error);
    op_t ops[$];
    ops.push_back('{1'b1, addr, data, 32'h0, 1'b0, 0});
    ahb_run(ops);
    check($sformatf("write 0x%03h response", addr), ops[0].resp, error);
    check($sformatf("write 0x%03h wait cycles", addr), ops[0].low_cycles, error ? 1 : 0);
  endtask

  task automatic ahb_read(input bit [11:0] addr, output bit [31:0] data);
    op_t ops[$];
    ops.push_back('{1'b0, addr, 32'h0, 32'h0, 1'b0, 0});
    ahb_run(ops);
    check($sformatf("read 0x%03h response", addr), ops[0].resp, 0);
    check($sformatf("read 0x%03h wait cycles", addr), ops[0].low_cycles, 0);
    data = ops[0].rdata;
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] want);
    bit [31:0] data;
    ahb_read(addr, data);
    check($sformatf("read 0x%03h", addr), data, want);
  endtask

  function automatic bit [48:0] make_desc(input bit [7:0] size, input int tag);
    return {8'(tag * 37 + 5), 16'(tag * 16'h1357), 16'(16'h8000 + tag), 1'(tag), size};
  endfunction

  task automatic push_desc(input bit [48:0] d, input bit error);
    op_t ops[$];
    ops.push_back('{1'b1, AddrDescLo, {d[24:9], 7'h0, d[8:0]}, 32'h0, 1'b0, 0});
    ops.push_back('{1'b1, AddrDescHi, {8'h0, d[48:25]}, 32'h0, 1'b0, 0});
    ops.push_back('{1'b1, AddrPush, 32'hFFFF_FFFF, 32'h0, 1'b0, 0});
    ahb_run(ops);
    check("descriptor write", ops[0].resp | ops[1].resp, 0);
    check("push response", ops[2].resp, error);
    check("push wait cycles", ops[2].low_cycles, error ? 1 : 0);
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    do begin
      ahb_read(AddrStatus, status);
    end while (!status[4]);
  endtask

  // Compare what both units took with the expected descriptors
  task automatic expect_taken(input bit [48:0] want [$]);
    repeat (200) @(posedge clk);
    check("ingest descriptor count", ingest_seen.size(), want.size());
    check("scheduler descriptor count", sched_seen.size(), want.size());
    foreach (want[i]) begin
      if (i < ingest_seen.size()) check($sformatf("ingest descriptor %0d", i), ingest_seen[i], want[i]);
      if (i < sched_seen.size()) check($sformatf("scheduler descriptor %0d", i), sched_seen[i], want[i]);
    end
    ingest_seen.delete();
    sched_seen.delete();
  endtask

  // Fill the dispatch register and three queue entries with the core stalled
  task automatic queue_four(output bit [48:0] d [$], input int base);
    consume = 1'b0;
    d.delete();
    for (int i = 0; i < 4; i++) begin
      d.push_back(make_desc(8'd48, base + i));
      push_desc(d[i], 1'b0);
    end
    repeat (20) @(posedge hclk);
    expect_read(AddrStatus, 32'h0000_0013);
  endtask

  task automatic test_reset_values();
    bit [31:0] data;
    $display("test: register reset values and access");
    expect_read(AddrId, 32'h5445_5101);
    expect_read(AddrStatus, 32'h0000_0010);
    expect_read(AddrError, 32'h0);
    expect_read(AddrDescLo, 32'h0);
    expect_read(AddrDescHi, 32'h0);
    expect_read(AddrDone, 32'h0);
    expect_read(12'h00C, 32'h0);
    expect_read(12'h020, 32'h0);
    expect_read(12'hFFC, 32'h0);
    expect_read(12'h818, 32'h0);
    ahb_write(12'h00C, 32'hFFFF_FFFF, 1'b0);
    ahb_write(AddrId, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h00C, 32'h0);
    expect_read(AddrId, 32'h5445_5101);
    ahb_write(AddrDescLo, 32'hFFFF_FFFF, 1'b0);
    ahb_write(AddrDescHi, 32'hFFFF_FFFF, 1'b0);
    expect_read(AddrDescLo, 32'hFFFF_01FF);
    expect_read(AddrDescHi, 32'h00FF_FFFF);
    ahb_write(AddrStatus, 32'hFFFF_FFFF, 1'b0);
    ahb_write(AddrDone, 32'hFFFF_FFFF, 1'b0);
    expect_read(AddrStatus, 32'h0000_0010);
    expect_read(AddrDone, 32'h0);
    check("no push from register writes", queue_count, 0);
  endtask

  task automatic test_back_to_back();
    op_t ops[$];
    $display("test: back-to-back transfers with no wait state");
    ops.push_back('{1'b1, AddrDescLo, 32'h1234_0130, 32'h0, 1'b0, 0});
    ops.push_back('{1'b0, AddrDescLo, 32'h0, 32'h0, 1'b0, 0});
    ops.push_back('{1'b1, AddrDescHi, 32'h00A5_5A5A, 32'h0, 1'b0, 0});
    ops.push_back('{1'b0, AddrDescHi, 32'h0, 32'h0, 1'b0, 0});
    ops.push_back('{1'b0, AddrId, 32'h0, 32'h0, 1'b0, 0});
    ahb_run(ops);
    foreach (ops[i]) begin
      check($sformatf("transfer %0d wait cycles", i), ops[i].low_cycles, 0);
      check($sformatf("transfer %0d response", i), ops[i].resp, 0);
    end
    check("read after write DESC_LO", ops[1].rdata, 32'h1234_0130);
    check("read after write DESC_HI", ops[3].rdata, 32'h00A5_5A5A);
    check("read ID", ops[4].rdata, 32'h5445_5101);
  endtask

  task automatic test_push_rules();
    bit [48:0] d [$];
    bit [48:0] extra;
    $display("test: push accepted and rejected for each reason");
    queue_four(d, 1);
    extra = make_desc(8'd96, 9);
    push_desc(extra, 1'b0);
    expect_read(AddrStatus, 32'h0000_001C);
    push_desc(make_desc(8'd12, 10), 1'b1);
    expect_read(AddrError, 32'h1);
    expect_read(AddrStatus, 32'h0000_001C);
    ahb_write(AddrError, 32'h0, 1'b0);
    expect_read(AddrError, 32'h1);
    ahb_write(AddrError, 32'h1, 1'b0);
    expect_read(AddrError, 32'h0);
    d.push_back(extra);
    consume = 1'b1;
    expect_taken(d);
    expect_read(AddrStatus, 32'h0000_0010);

    foreach (d[i]) begin
      d[i] = '0;
    end
    d.delete();
    for (int size = 0; size < 256; size++) begin
      bit good;
      good = (size inside {12, 24, 36, 48, 72, 96, 108, 144, 192});
      if (good || (size % 17 == 3) || (size inside {0, 11, 13, 191, 193, 255})) begin
        push_desc(make_desc(8'(size), size), !good);
        if (good) begin
          d.push_back(make_desc(8'(size), size));
        end
        expect_read(AddrError, good ? 32'h0 : 32'h4);
        ahb_write(AddrError, 32'h4, 1'b0);
      end
    end
    expect_taken(d);

    rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    expect_read(AddrStatus, 32'h0);
    push_desc(make_desc(8'd24, 3), 1'b1);
    expect_read(AddrError, 32'h2);
    ahb_write(AddrError, 32'h7, 1'b0);
    push_desc(make_desc(8'd25, 3), 1'b1);
    expect_read(AddrError, 32'h6);
    ahb_write(AddrError, 32'h7, 1'b0);
    rst_n = 1'b1;
    wait_core_ready();
    d.delete();
    expect_taken(d);
  endtask

  // Reset one domain alone with three entries queued and push at once after release
  task automatic test_fabric_reset();
    bit [48:0] d [$];
    bit [48:0] fresh;
    op_t ops[$];
    $display("test: hresetn alone with three descriptors queued");
    queue_four(d, 20);
    fresh = make_desc(8'd24, 33);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    hsel   = 1'b1;
    htrans = 2'b10;
    ops.push_back('{1'b1, AddrDescLo, {fresh[24:9], 7'h0, fresh[8:0]}, 32'h0, 1'b0, 0});
    ops.push_back('{1'b0, AddrDescLo, 32'h0, 32'h0, 1'b0, 0});
    ops.push_back('{1'b1, AddrDescHi, {8'h0, fresh[48:25]}, 32'h0, 1'b0, 0});
    ops.push_back('{1'b1, AddrPush, 32'h0, 32'h0, 1'b0, 0});
    ops.push_back('{1'b0, AddrStatus, 32'h0, 32'h0, 1'b0, 0});
    ops.push_back('{1'b0, AddrError, 32'h0, 32'h0, 1'b0, 0});
    haddr  = ops[0].addr;
    hwrite = 1'b1;
    ahb_run(ops, 1'b1);
    foreach (ops[i]) begin
      check($sformatf("transfer %0d after release wait cycles", i), ops[i].low_cycles, 0);
      check($sformatf("transfer %0d after release response", i), ops[i].resp, 0);
    end
    check("DESC_LO read back after release", ops[1].rdata, {fresh[24:9], 7'h0, fresh[8:0]});
    check("STATUS after release", ops[4].rdata, 32'h0000_0011);
    check("ERROR after release", ops[5].rdata, 32'h0);
    consume = 1'b1;
    expect_taken('{d[0], fresh});
  endtask

  task automatic test_core_reset();
    bit [48:0] d [$];
    bit [48:0] fresh;
    bit [31:0] status;
    op_t ops[$];
    $display("test: rst_n alone with three descriptors queued");
    queue_four(d, 40);
    fresh = make_desc(8'd36, 51);
    ops.push_back('{1'b1, AddrDescLo, {fresh[24:9], 7'h0, fresh[8:0]}, 32'h0, 1'b0, 0});
    ops.push_back('{1'b1, AddrDescHi, {8'h0, fresh[48:25]}, 32'h0, 1'b0, 0});
    ahb_run(ops);
    #0.77;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(posedge hclk);
    #0.1;
    rst_n  = 1'b1;
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = AddrPush;
    hwrite = 1'b1;
    ops.delete();
    ops.push_back('{1'b1, AddrPush, 32'h0, 32'h0, 1'b0, 0});
    ops.push_back('{1'b0, AddrStatus, 32'h0, 32'h0, 1'b0, 0});
    ops.push_back('{1'b0, AddrError, 32'h0, 32'h0, 1'b0, 0});
    ahb_run(ops, 1'b1);
    check("push right after core release response", ops[0].resp, 1);
    check("push right after core release wait cycles", ops[0].low_cycles, 1);
    check("queue count right after core release", ops[1].rdata & 32'hF, 32'h0);
    check("ERROR right after core release", ops[2].rdata, 32'h2);
    ahb_write(AddrError, 32'h2, 1'b0);
    wait_core_ready();
    ahb_read(AddrStatus, status);
    check("STATUS once the core is ready", status, 32'h0000_0010);
    push_desc(fresh, 1'b0);
    consume = 1'b1;
    expect_taken('{fresh});
  endtask

  task automatic test_done_and_flags();
    bit [31:0] last;
    bit [31:0] now;
    int        pulses;
    $display("test: DONE count, TLAST flags and tag drop flags");
    fork
      begin
        for (int i = 0; i < 300; i++) begin
          @(posedge clk);
          #0.1;
          alloc_done = 1'b1;
          done_pulses++;
          @(posedge clk);
          #0.1;
          alloc_done = 1'b0;
          repeat ($urandom_range(0, 3)) @(posedge clk);
        end
      end
      begin
        last = 0;
        repeat (150) begin
          ahb_read(AddrDone, now);
          pulses = done_pulses;
          if (now < last || now > pulses) begin
            $display("FAIL DONE read %0d after %0d, with %0d pulses", now, last, pulses);
            errors++;
          end
          last = now;
        end
      end
    join
    repeat (10) @(posedge hclk);
    expect_read(AddrDone, 300);
    tlast_error = 3'b101;
    repeat (4) @(posedge hclk);
    expect_read(AddrStatus, 32'h0000_0510);
    tlast_error = 3'b111;
    repeat (4) @(posedge hclk);
    expect_read(AddrStatus, 32'h0000_0710);
    tag_drop = 3'b110;
    repeat (4) @(posedge hclk);
    expect_read(AddrStatus, 32'h0000_3710);
    tag_drop = 3'b111;
    repeat (4) @(posedge hclk);
    expect_read(AddrStatus, 32'h0000_3F10);
    rst_n = 1'b0;
    tlast_error = 3'b000;
    tag_drop = 3'b000;
    repeat (3) @(posedge hclk);
    rst_n = 1'b1;
    wait_core_ready();
    expect_read(AddrDone, 0);
    expect_read(AddrStatus, 32'h0000_0010);
  endtask

  task automatic pulse_done();
    @(posedge clk);
    #0.1;
    alloc_done = 1'b1;
    @(posedge clk);
    #0.1;
    alloc_done = 1'b0;
  endtask

  // Tell whether rst_n can fall at fall so that the first clk edge after it comes clk_lead ps or more
  // ahead of the hclk edge at edge_time, or after that edge where clk_lead is negative. A clk edge within
  // 30 ps of either would make the order of events a race.
  function automatic bit reset_slot(input longint fall, input longint edge_time, input int clk_lead);
    longint first_clk = clk_ps;
    while (first_clk <= fall) first_clk += ClkPeriodPs;
    if (first_clk - fall < 30 || fall - (first_clk - ClkPeriodPs) < 30) return 1'b0;
    for (longint t = first_clk; t < edge_time + ClkPeriodPs; t += ClkPeriodPs) begin
      if (t > edge_time - 30 && t < edge_time + 30) return 1'b0;
    end
    return (clk_lead < 0) ? first_clk > edge_time : first_clk <= edge_time - clk_lead;
  endfunction

  // Run one kind of transfer on every hclk cycle across a fall of rst_n that comes lead ps before
  // the hclk edge taking the first transfer after the given number ahead of it, with the first clk edge
  // after the fall placed as reset_slot takes it. Queue descriptors first with the core stalled, and
  // hold rst_n low for 20 clk cycles.
  task automatic stream_across_reset(input bit [11:0] addr, input int queued, input int ahead, input int lead,
                                     input int clk_lead);
    localparam int DoneCount = 85;
    bit [48:0] none [$];
    bit [48:0] fresh;
    bit [31:0] status;
    bit [31:0] want;
    op_t       ops[$];
    longint    start;
    longint    first_edge;
    longint    fall;
    longint    release_at;
    bit        ready_again = 1'b0;
    bit        is_push = addr == AddrPush;
    int        after = is_push ? 5 : 20;
    string     what = "DONE read";
    string     between = "no clk edge between";

    if (is_push) what = "PUSH";
    if (addr == AddrStatus) what = "STATUS read";
    if (clk_lead >= 0) between = $sformatf("a clk edge %0d ps or more ahead of it", clk_lead);
    $display("test: %s on every hclk cycle with %0d queued, rst_n falling %0d ps before an hclk edge, %s",
             what, queued, lead, between);

    // Stall the core and queue the descriptors
    consume = 1'b0;
    ahb_write(AddrError, 32'h7, 1'b0);
    for (int i = 0; i < queued; i++) begin
      push_desc(make_desc(8'd12, 60 + i), 1'b0);
    end
    fresh = make_desc(8'd12, 70);
    ahb_write(AddrDescLo, {fresh[24:9], 7'h0, fresh[8:0]}, 1'b0);
    ahb_write(AddrDescHi, {8'h0, fresh[48:25]}, 1'b0);

    // Set the count and the flags that the reset clears
    if (addr == AddrDone) begin
      repeat (DoneCount) pulse_done();
    end
    if (addr == AddrStatus) begin
      tlast_error = 3'b011;
      tag_drop    = 3'b101;
    end
    repeat (8) @(posedge hclk);
    ahb_read(addr == AddrDone ? AddrDone : AddrStatus, status);
    if (addr == AddrDone) begin
      want = DoneCount;
    end else begin
      want = {18'h0, tag_drop, tlast_error, 3'h0, 1'b1, queued >= 5, 3'(queued > 0 ? queued - 1 : 0)};
    end
    check($sformatf("%s before the reset", what), is_push ? status[4] : status, is_push ? 1 : want);

    for (int i = 0; i < ahead + after; i++) begin
      ops.push_back('{is_push, addr, 32'h1, 32'h0, 1'b0, 0});
    end

    // Find an hclk edge with the wanted clk edges ahead of it
    do begin
      @(posedge hclk);
      start      = now_ps();
      first_edge = start + (ahead + 2) * HclkPeriodPs;
      fall       = first_edge - lead;
    end while (!reset_slot(fall, first_edge, clk_lead));

    fork
      ahb_run(ops);
      begin
        #((fall - start) / 1000.0);
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        release_at = now_ps();
      end
    join

    // Check each transfer by the edge that took its address phase
    check("first transfer after the fall on the chosen hclk edge", sampled_at[ahead], first_edge);
    foreach (ops[i]) begin
      longint at = sampled_at[i];
      string  where = $sformatf("%s %0d taken %0d ps after the first hclk edge after the fall", what, i,
                                at - first_edge);
      if (addr == AddrDone && ops[i].rdata != DoneCount && ops[i].rdata != 0) begin
        $display("FAIL %s reads 0x%0h, neither its count 0x%0h nor zero at %0t", where, ops[i].rdata, DoneCount,
                 $time);
        errors++;
      end
      if (at < first_edge) begin
        if (is_push) begin
          check({where, ", response"}, ops[i].resp, 0);
        end else begin
          check(where, ops[i].rdata, want);
        end
      end else if (at <= release_at) begin
        if (is_push) begin
          check({where, ", response"}, ops[i].resp, 1);
          check({where, ", wait cycles"}, ops[i].low_cycles, 1);
        end else begin
          check(where, ops[i].rdata, 0);
        end
      end else if (is_push) begin
        $display("FAIL %s after rst_n rose at %0t", where, $time);
        errors++;
      end else begin
        ready_again = ready_again || (addr == AddrStatus && ops[i].rdata[4]);
        check(where, ops[i].rdata, ready_again ? 32'h10 : 32'h0);
      end
    end
    if (addr == AddrStatus && !ready_again) begin
      $display("FAIL STATUS [4] never read high again within the reads at %0t", $time);
      errors++;
    end
    expect_read(AddrError, is_push ? 32'h2 : 32'h0);
    ahb_write(AddrError, 32'h7, 1'b0);
    wait_core_ready();
    expect_read(AddrStatus, 32'h10);
    expect_read(AddrDone, 32'h0);

    // Check that nothing from before the reset runs, and that a new push does
    consume = 1'b1;
    expect_taken(none);
    push_desc(fresh, 1'b0);
    expect_taken('{fresh});
  endtask

  task automatic test_reset_streams();
    int leads[$] = '{100, 200, 300};
    int clk_leads[$] = '{-1, 30};
    foreach (leads[i]) begin
      foreach (clk_leads[j]) begin
        stream_across_reset(AddrPush, 0, 3, leads[i], clk_leads[j]);
        stream_across_reset(AddrPush, 5, 0, leads[i], clk_leads[j]);
        stream_across_reset(AddrStatus, 5, 3, leads[i], clk_leads[j]);
        stream_across_reset(AddrDone, 0, 3, leads[i], clk_leads[j]);
      end
    end

    // Let the count's reset jump reach the synchronizer within the first hclk edge after the fall
    stream_across_reset(AddrDone, 0, 3, 700, 400);
    stream_across_reset(AddrDone, 0, 3, 1000, 600);
  endtask

  // Complete three descriptors, pulse rst_n briefly and push one more, which alone must run
  task automatic short_core_reset(input int width, input int phase);
    bit [48:0] d [$];
    bit [48:0] fresh;
    longint    since_clk;
    $display("test: rst_n low for %0d ps from %0d ps after an hclk edge, after three completed descriptors",
             width, phase);
    consume = 1'b1;
    for (int i = 0; i < 3; i++) begin
      d.push_back(make_desc(8'd12, 80 + i));
      push_desc(d[i], 1'b0);
    end
    expect_taken(d);
    repeat (3) pulse_done();
    repeat (8) @(posedge hclk);
    expect_read(AddrDone, 3);
    expect_read(AddrStatus, 32'h10);
    repeat (50) @(posedge clk);

    // Pulse rst_n
    @(posedge hclk);
    #(phase / 1000.0);
    since_clk = now_ps() - clk_ps;
    rst_n = 1'b0;
    #(width / 1000.0);
    rst_n = 1'b1;
    $display("note: rst_n fell %0d ps after a clk edge", since_clk);

    wait_core_ready();
    expect_read(AddrStatus, 32'h10);
    expect_read(AddrDone, 32'h0);
    fresh = make_desc(8'd12, 83);
    push_desc(fresh, 1'b0);
    expect_taken('{fresh});
    expect_read(AddrStatus, 32'h10);
  endtask

  task automatic test_short_resets();
    int widths[$] = '{300, 800, 1262, 2000, 2500, 4000};
    int phases[$] = '{150, 800, 1450, 2100};
    foreach (widths[i]) begin
      foreach (phases[j]) begin
        short_core_reset(widths[i], phases[j]);
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge hclk);
    test_reset_values();
    test_back_to_back();
    test_push_rules();
    test_fabric_reset();
    test_core_reset();
    test_done_and_flags();
    test_reset_streams();
    test_short_resets();
    if (errors == 0) begin
      $display("PASS tb_fabric");
    end else begin
      $display("FAIL tb_fabric: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("FAIL tb_fabric: watchdog");
    $finish;
  end

endmodule
