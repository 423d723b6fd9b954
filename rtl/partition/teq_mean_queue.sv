// Mean queue

module teq_mean_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         push,
  input  logic [5:0]   push_slot,
  input  logic         push_set,
  input  logic [191:0] push_x,

  output logic         head_valid,
  output logic [5:0]   head_slot,
  output logic         head_set,
  output logic [2:0]   head_entry,
  input  logic         pop,

  input  logic [2:0]   read_entry,
  input  logic [2:0]   read_layer,
  output logic [23:0]  read_x
);

  logic [191:0] x [8];
  logic [5:0]   slot [8];
  logic         set [8];
  logic [3:0]   write_pointer;
  logic [3:0]   head_pointer;

  // Store a tone beat
  always_ff @(posedge clk) begin
    if (push) begin
      x[write_pointer[2:0]] <= push_x;
      slot[write_pointer[2:0]] <= push_slot;
      set[write_pointer[2:0]] <= push_set;
    end
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      head_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        head_pointer <= head_pointer + 4'd1;
      end
    end
  end

  assign head_valid = write_pointer != head_pointer;
  assign head_entry = head_pointer[2:0];
  assign head_slot = slot[head_pointer[2:0]];
  assign head_set = set[head_pointer[2:0]];

  // Read x while the tone runs, since the numerator needs it again at the end
  assign read_x = x[read_entry][24 * read_layer +: 24];

endmodule
