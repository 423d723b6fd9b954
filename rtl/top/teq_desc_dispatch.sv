// Descriptor dispatch

module teq_desc_dispatch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        queue_valid,
  output logic        queue_ready,
  input  logic [48:0] queue_data,
  output logic        ingest_desc_valid,
  input  logic        ingest_desc_ready,
  output logic        sched_desc_valid,
  input  logic        sched_desc_ready,
  output logic [48:0] desc,
  input  logic        alloc_done,
  output logic [15:0] done_gray
);

  logic        held;
  logic        ingest_taken;
  logic        sched_taken;
  logic        ingest_take;
  logic        sched_take;
  logic        both_taken;
  logic [15:0] done_count;
  logic [15:0] done_next;

  // Pop the head into a register and hold it until both units have it. A
  // fabric reset clears the queue, so it must not take back a descriptor that
  // one unit already holds.
  assign queue_ready       = !held;
  assign ingest_desc_valid = held && !ingest_taken;
  assign sched_desc_valid  = held && !sched_taken;
  assign ingest_take       = ingest_desc_valid && ingest_desc_ready;
  assign sched_take        = sched_desc_valid && sched_desc_ready;
  assign both_taken        = (ingest_taken || ingest_take) && (sched_taken || sched_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= 1'b0;
      ingest_taken <= 1'b0;
      sched_taken  <= 1'b0;
    end else if (!held) begin
      held <= queue_valid;
    end else if (both_taken) begin
      held         <= 1'b0;
      ingest_taken <= 1'b0;
      sched_taken  <= 1'b0;
    end else begin
      ingest_taken <= ingest_taken || ingest_take;
      sched_taken  <= sched_taken || sched_take;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_valid && !held) begin
      desc <= queue_data;
    end
  end

  // Count completed descriptors in Gray code for the fabric side
  assign done_next = done_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_count <= '0;
      done_gray  <= '0;
    end else if (alloc_done) begin
      done_count <= done_next;
      done_gray  <= done_next ^ (done_next >> 1);
    end
  end

endmodule
