// AHB-Lite registers

module teq_ahb_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:2] ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        push,
  output logic [48:0] push_data,
  input  logic [2:0]  queue_count,
  input  logic        queue_full,
  input  logic        core_ready,
  input  logic [2:0]  tlast_error,
  input  logic [2:0]  tag_drop,
  input  logic [15:0] done_gray
);

  localparam logic [9:0] AddrId     = 10'h000;
  localparam logic [9:0] AddrStatus = 10'h001;
  localparam logic [9:0] AddrError  = 10'h002;
  localparam logic [9:0] AddrDescLo = 10'h004;
  localparam logic [9:0] AddrDescHi = 10'h005;
  localparam logic [9:0] AddrPush   = 10'h006;
  localparam logic [9:0] AddrDone   = 10'h007;

  logic        phase_valid;
  logic        phase_write;
  logic [9:0]  phase_addr;
  logic        error_second;
  logic [7:0]  size;
  logic        prior;
  logic [15:0] noise_var;
  logic [15:0] mods;
  logic [7:0]  tag;
  logic [2:0]  error_flags;
  logic        size_ok;
  logic        push_phase;
  logic [2:0]  push_fault;
  logic        reject;
  logic        write_ok;
  logic [5:0]  stream_sync;
  logic [15:0] done_gray_sync;
  logic [15:0] done_count;

  // Capture the address phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= ahb_hready && ahb_hsel && ahb_transfer;
    end
  end

  always_ff @(posedge hclk) begin
    if (ahb_hready) begin
      phase_write <= ahb_hwrite;
      phase_addr  <= ahb_haddr;
    end
  end

  // Check a push against the queue, the core and the size
  always_comb begin
    case (size)
      8'd12, 8'd24, 8'd36, 8'd48, 8'd72, 8'd96, 8'd108, 8'd144, 8'd192: size_ok = 1'b1;
      default: size_ok = 1'b0;
    endcase
  end

  assign push_phase = phase_valid && phase_write && (phase_addr == AddrPush);
  // core_ready comes from one hclk flop of the queue, so HREADYOUT and HRESP change only on hclk edges.
  // While the core is in reset the queue is empty, and a push is refused for the reset alone.
  assign push_fault = {!size_ok, !core_ready, queue_full && core_ready};
  assign reject     = push_phase && (push_fault != 3'b000);
  assign write_ok   = phase_valid && phase_write && !reject;

  // Answer an error in two cycles, the first with HREADYOUT low
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= reject;
    end
  end

  assign ahb_hreadyout = !reject;
  assign ahb_hresp     = reject || error_second;

  // Write the descriptor fields
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      size      <= '0;
      prior     <= 1'b0;
      noise_var <= '0;
      mods      <= '0;
      tag       <= '0;
    end else if (write_ok) begin
      if (phase_addr == AddrDescLo) begin
        size      <= ahb_hwdata[7:0];
        prior     <= ahb_hwdata[8];
        noise_var <= ahb_hwdata[31:16];
      end
      if (phase_addr == AddrDescHi) begin
        mods <= ahb_hwdata[15:0];
        tag  <= ahb_hwdata[23:16];
      end
    end
  end

  // Set error flags on a rejected push, clear them by writing ones
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_flags <= '0;
    end else if (reject) begin
      error_flags <= error_flags | push_fault;
    end else if (write_ok && (phase_addr == AddrError)) begin
      error_flags <= error_flags & ~ahb_hwdata[2:0];
    end
  end

  // Append the descriptor
  assign push      = push_phase && !reject;
  assign push_data = {tag, mods, noise_var, prior, size};

  // Synchronize the core status. The synchronizers are cleared by the hclk flop of the core reset
  // (core_ready), and what they give reads zero while it is low. The count's reset jump comes after the
  // core reset, so a value torn by it can reach the last stage no sooner than the edge after core_ready
  // falls, where it reads as zero: DONE and STATUS [13:8] read their old value or zero across a core
  // reset, never a torn value, and zero whenever STATUS [4] reads low.
  teq_sync #(.WIDTH(6)) u_stream_sync (
    .clk      (hclk),
    .rst_n    (core_ready),
    .async_in ({tag_drop, tlast_error}),
    .sync_out (stream_sync)
  );

  teq_sync #(.WIDTH(16)) u_done_sync (
    .clk      (hclk),
    .rst_n    (core_ready),
    .async_in (done_gray),
    .sync_out (done_gray_sync)
  );

  // Convert the completed count from Gray code
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      done_count[i] = ^(done_gray_sync >> i);
    end
  end

  // Select the read data
  always_comb begin
    ahb_hrdata = '0;
    case (phase_addr)
      AddrId:     ahb_hrdata = 32'h5445_5101;
      AddrStatus: ahb_hrdata = {18'd0, core_ready ? stream_sync : 6'd0, 3'd0, core_ready,
                                core_ready && queue_full, core_ready ? queue_count : 3'd0};
      AddrError:  ahb_hrdata = {29'd0, error_flags};
      AddrDescLo: ahb_hrdata = {noise_var, 7'd0, prior, size};
      AddrDescHi: ahb_hrdata = {8'd0, tag, mods};
      AddrDone:   ahb_hrdata = {16'd0, core_ready ? done_count : 16'd0};
      default:    ahb_hrdata = '0;
    endcase
  end

endmodule
