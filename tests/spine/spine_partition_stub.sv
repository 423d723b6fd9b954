// Partition stand-in

module spine_partition_stub (
  input  logic         clk,
  input  logic         mean_valid,
  input  logic         mean_kind,
  input  logic         mean_set,
  input  logic [5:0]   mean_slot,
  input  logic [223:0] mean_data,
  input  logic [6:0]   loaded_count,
  output logic         eq_valid,
  output logic [383:0] eq_data,
  output int           errors
);

  typedef struct {
    int           count;
    logic [223:0] means;
    logic [207:0] params;
    int           set_index;
    longint       finish;
  } tone_t;

  tone_t        queue [$];
  logic [207:0] params [2];
  logic [1:0]   params_written;
  int           set_users [2];
  int           received;
  longint       cycle;
  longint       last_start;
  int           interval;
  int           latency;

  initial begin
    eq_valid = 1'b0;
    eq_data = '0;
    errors = 0;
    params_written = 2'b00;
    set_users[0] = 0;
    set_users[1] = 0;
    received = 0;
    cycle = 0;
    if (!$value$plusargs("partition_interval=%d", interval)) begin
      interval = 128;
    end
    if (!$value$plusargs("partition_latency=%d", latency)) begin
      latency = 512;
    end
    last_start = -interval;
  end

  // Build a result from the mean and the named parameter set
  function automatic logic [383:0] result(input tone_t tone);
    logic [383:0] data;
    logic [15:0]  real_part;
    logic [15:0]  imag_part;
    logic [11:0]  weight;
    logic [11:0]  variance;
    for (int k = 0; k < 8; k++) begin
      real_part = {{4{tone.means[24*k+11]}}, tone.means[24*k +: 12]};
      imag_part = {{4{tone.means[24*k+23]}}, tone.means[24*k+12 +: 12]};
      data[32*k +: 16] = real_part + 16'(tone.count);
      data[32*k+16 +: 16] = imag_part + {8'd0, tone.params[199:192]};
      weight = tone.params[12*k +: 12];
      variance = tone.params[96+12*k +: 12];
      data[256+16*k +: 16] = 16'((tone.count * 37 + k * 1000) % 32000) + {12'd0, weight[3:0]} + {12'd0, variance[3:0]};
    end
    return data;
  endfunction

  // Accept mean beats and check the rules of the top
  always @(negedge clk) begin
    tone_t tone;
    cycle++;
    eq_valid <= 1'b0;

    if (queue.size() > 0 && queue[0].finish <= cycle) begin
      tone = queue.pop_front();
      eq_valid <= 1'b1;
      eq_data <= result(tone);
      set_users[tone.set_index]--;
    end

    if (mean_valid && mean_kind) begin
      if (set_users[mean_set] != 0) begin
        $display("partition: parameter beat for set %0d while %0d tones use it", mean_set, set_users[mean_set]);
        errors++;
      end
      params[mean_set] = mean_data[207:0];
      params_written[mean_set] = 1'b1;
    end

    if (mean_valid && !mean_kind) begin
      if (queue.size() >= 8) begin
        $display("partition: ninth outstanding tone");
        errors++;
      end
      if (mean_slot != 6'(received)) begin
        $display("partition: tone %0d names slot %0d", received, mean_slot);
        errors++;
      end
      if (7'(loaded_count - 7'(received)) == 7'd0 || 7'(loaded_count - 7'(received)) > 7'd64) begin
        $display("partition: tone %0d sent before it was loaded", received);
        errors++;
      end
      if (!params_written[mean_set]) begin
        $display("partition: tone %0d names an unwritten set", received);
        errors++;
      end
      tone.count = received;
      tone.means = mean_data;
      tone.params = params[mean_set];
      tone.set_index = int'(mean_set);
      set_users[mean_set]++;
      last_start = (cycle + 1 > last_start + interval) ? cycle + 1 : last_start + interval;
      tone.finish = last_start + latency;
      queue.push_back(tone);
      received++;
    end
  end

endmodule
