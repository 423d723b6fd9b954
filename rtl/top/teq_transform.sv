// Transform engine

module teq_transform (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic         inverse,
  input  logic [7:0]   size,
  input  logic [7:0]   base,
  output logic         busy,
  output logic         done,
  output logic         in_b,

  output logic         a_ce,
  output logic         a_we,
  output logic [7:0]   a_addr,
  output logic [255:0] a_wdata,
  input  logic         a_gnt,
  input  logic [255:0] a_rdata,

  output logic         b_ce,
  output logic         b_we,
  output logic [7:0]   b_addr,
  output logic [255:0] b_wdata,
  input  logic         b_gnt,
  input  logic [255:0] b_rdata
);

  localparam logic [1:0] RADIX4 = 2'd0;
  localparam logic [1:0] RADIX2 = 2'd1;
  localparam logic [1:0] RADIX3 = 2'd2;

  // List each pass as {radix, span, twiddle step}
  // The last pass of every size is the default entry, radix 3 with a span of 1.
  function automatic logic [17:0] pass_plan(input logic [7:0] points, input logic [1:0] pass);
    case ({points, pass})
      {8'd12, 2'd0}:  return {RADIX4, 6'd3, 10'd144};
      {8'd24, 2'd0}:  return {RADIX4, 6'd6, 10'd72};
      {8'd24, 2'd1}:  return {RADIX2, 6'd3, 10'd288};
      {8'd36, 2'd0}:  return {RADIX4, 6'd9, 10'd48};
      {8'd36, 2'd1}:  return {RADIX3, 6'd3, 10'd192};
      {8'd48, 2'd0}:  return {RADIX4, 6'd12, 10'd36};
      {8'd48, 2'd1}:  return {RADIX4, 6'd3, 10'd144};
      {8'd72, 2'd0}:  return {RADIX4, 6'd18, 10'd24};
      {8'd72, 2'd1}:  return {RADIX2, 6'd9, 10'd96};
      {8'd72, 2'd2}:  return {RADIX3, 6'd3, 10'd192};
      {8'd96, 2'd0}:  return {RADIX4, 6'd24, 10'd18};
      {8'd96, 2'd1}:  return {RADIX4, 6'd6, 10'd72};
      {8'd96, 2'd2}:  return {RADIX2, 6'd3, 10'd288};
      {8'd108, 2'd0}: return {RADIX4, 6'd27, 10'd16};
      {8'd108, 2'd1}: return {RADIX3, 6'd9, 10'd64};
      {8'd108, 2'd2}: return {RADIX3, 6'd3, 10'd192};
      {8'd144, 2'd0}: return {RADIX4, 6'd36, 10'd12};
      {8'd144, 2'd1}: return {RADIX4, 6'd9, 10'd48};
      {8'd144, 2'd2}: return {RADIX3, 6'd3, 10'd192};
      {8'd192, 2'd0}: return {RADIX4, 6'd48, 10'd9};
      {8'd192, 2'd1}: return {RADIX4, 6'd12, 10'd36};
      {8'd192, 2'd2}: return {RADIX4, 6'd3, 10'd144};
      default:        return {RADIX3, 6'd1, 10'd0};
    endcase
  endfunction

  // List each size as {pass count, final constant}
  // An unsupported size gets no passes and finishes at once, leaving both banks untouched.
  function automatic logic [18:0] size_plan(input logic [7:0] points);
    case (points)
      8'd12:   return {3'd2, 16'd18919};
      8'd24:   return {3'd3, 16'd26755};
      8'd36:   return {3'd3, 16'd21845};
      8'd48:   return {3'd3, 16'd18919};
      8'd72:   return {3'd4, 16'd30894};
      8'd96:   return {3'd4, 16'd26755};
      8'd108:  return {3'd4, 16'd25225};
      8'd144:  return {3'd4, 16'd21845};
      8'd192:  return {3'd4, 16'd18919};
      default: return {3'd0, 16'd0};
    endcase
  endfunction

  function automatic logic [2:0] radix_value(input logic [1:0] code);
    case (code)
      RADIX4:  return 3'd4;
      RADIX2:  return 3'd2;
      default: return 3'd3;
    endcase
  endfunction

  // Hold the job and pass state
  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    RUN
  } state_t;

  state_t      state;
  logic        job_inverse;
  logic [7:0]  job_size;
  logic [7:0]  job_base;
  logic [2:0]  pass_count;
  logic [15:0] final_constant;
  logic [1:0]  pass_index;
  logic [2:0]  pass_radix_value;
  logic [5:0]  pass_span;
  logic [9:0]  pass_step;
  logic [7:0]  pass_length;
  logic [6:0]  pass_stride;
  logic        pass_last;
  logic [2:0]  digit_radix2;
  logic [2:0]  digit_radix3;
  logic        pass_done;
  logic [17:0] next_plan;
  logic [18:0] job_plan;
  logic [6:0]  third;

  assign next_plan = pass_plan(job_size, pass_index);
  assign job_plan = size_plan(size);
  assign busy = state != IDLE;

  // Take a third of the size as the last pass's stride
  always_comb begin
    case (job_size)
      8'd12:   third = 7'd4;
      8'd24:   third = 7'd8;
      8'd36:   third = 7'd12;
      8'd48:   third = 7'd16;
      8'd72:   third = 7'd24;
      8'd96:   third = 7'd32;
      8'd108:  third = 7'd36;
      8'd144:  third = 7'd48;
      default: third = 7'd64;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      in_b <= 1'b0;
      pass_index <= 2'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start && job_plan[18:16] == 3'd0) begin
            done <= 1'b1;
            in_b <= 1'b0;
          end else if (start) begin
            state <= SETUP;
            pass_index <= 2'd0;
          end
        end
        SETUP: begin
          state <= RUN;
        end
        default: begin
          if (pass_done) begin
            if (3'(pass_index) + 3'd1 == pass_count) begin
              state <= IDLE;
              done <= 1'b1;
              in_b <= pass_count[0];
            end else begin
              state <= SETUP;
              pass_index <= pass_index + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Latch the job
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      job_inverse <= inverse;
      job_size <= size;
      job_base <= base;
      pass_count <= job_plan[18:16];
      final_constant <= job_plan[15:0];
    end
  end

  // Load the plan of the next pass, keeping the radices of passes 1 and 2 for the last pass's order
  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      pass_radix_value <= radix_value(next_plan[17:16]);
      pass_span <= next_plan[15:10];
      pass_step <= next_plan[9:0];
      pass_length <= 8'(next_plan[15:10]) * 8'(radix_value(next_plan[17:16]));
      pass_last <= 3'(pass_index) + 3'd1 == pass_count;
      pass_stride <= (3'(pass_index) + 3'd1 == pass_count) ? third : 7'(next_plan[15:10]);
      if (pass_index == 2'd1) begin
        digit_radix2 <= radix_value(next_plan[17:16]);
      end
      if (pass_index == 2'd2) begin
        digit_radix3 <= radix_value(next_plan[17:16]);
      end
    end
  end

  // Read A and write B in even passes
  logic         read_on_b;
  logic         capture_on_b;
  logic         read_gnt;
  logic         write_gnt;
  logic [255:0] read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_on_b <= 1'b0;
    end else if (state == SETUP) begin
      read_on_b <= pass_index[0];
    end
  end

  assign read_gnt = read_on_b ? b_gnt : a_gnt;
  assign write_gnt = read_on_b ? a_gnt : b_gnt;
  assign read_data = capture_on_b ? b_rdata : a_rdata;

  // Sequence the reads
  logic        reading;
  logic        fill_buffer;
  logic [1:0]  slot;
  logic [5:0]  offset;
  logic [7:0]  block_start;
  logic [7:0]  block_address;
  logic [7:0]  group_address;
  logic [7:0]  read_address;
  logic [9:0]  twiddle_step;
  logic [1:0]  digit1;
  logic [1:0]  digit2;
  logic [1:0]  digit3;
  logic [1:0]  full;
  logic        read_request;
  logic        read_taken;
  logic        slot_last;
  logic        offset_last;
  logic        group_last;
  logic [7:0]  reversed;
  logic [7:0]  destination_meta [2];
  logic [9:0]  step_meta [2];

  assign read_request = reading && !full[fill_buffer];
  assign read_taken = read_request && read_gnt;
  assign slot_last = 3'(slot) + 3'd1 == pass_radix_value;
  assign offset_last = offset + 6'd1 == pass_span;
  assign group_last = offset_last && block_start + pass_length == job_size;

  // Place the last pass's group in natural order
  always_comb begin
    reversed = 8'(digit1) + {4'd0, digit2, 2'd0};
    if (pass_count == 3'd4) begin
      reversed = reversed + (8'(digit3) * 8'(digit_radix2) << 2);
    end
  end

  // Count the block's mixed-radix digits, least significant first
  logic increment3;
  logic wrap3;
  logic increment2;
  logic wrap2;
  logic increment1;
  logic wrap1;

  assign increment3 = pass_count == 3'd4;
  assign wrap3 = increment3 && 3'(digit3) + 3'd1 == digit_radix3;
  assign increment2 = pass_count == 3'd3 || wrap3;
  assign wrap2 = increment2 && 3'(digit2) + 3'd1 == digit_radix2;
  assign increment1 = pass_count == 3'd2 || wrap2;
  assign wrap1 = increment1 && digit1 == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      fill_buffer <= 1'b0;
    end else if (state == SETUP) begin
      reading <= 1'b1;
    end else if (read_taken && slot_last) begin
      fill_buffer <= !fill_buffer;
      if (group_last) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SETUP) begin
      slot <= 2'd0;
      offset <= 6'd0;
      block_start <= 8'd0;
      block_address <= job_base;
      group_address <= job_base;
      read_address <= job_base;
      twiddle_step <= 10'd0;
      digit1 <= 2'd0;
      digit2 <= 2'd0;
      digit3 <= 2'd0;
    end else if (read_taken) begin
      if (slot == 2'd0) begin
        destination_meta[fill_buffer] <= pass_last ? job_base + reversed : group_address;
        step_meta[fill_buffer] <= twiddle_step;
      end
      if (!slot_last) begin
        slot <= slot + 2'd1;
        read_address <= read_address + 8'(pass_span);
      end else begin
        slot <= 2'd0;
        if (offset_last) begin
          offset <= 6'd0;
          block_start <= block_start + pass_length;
          block_address <= block_address + pass_length;
          group_address <= block_address + pass_length;
          read_address <= block_address + pass_length;
          twiddle_step <= 10'd0;
        end else begin
          offset <= offset + 6'd1;
          group_address <= group_address + 8'd1;
          read_address <= group_address + 8'd1;
          twiddle_step <= twiddle_step + pass_step;
        end
        if (increment3) begin
          digit3 <= wrap3 ? 2'd0 : digit3 + 2'd1;
        end
        if (increment2) begin
          digit2 <= wrap2 ? 2'd0 : digit2 + 2'd1;
        end
        if (increment1) begin
          digit1 <= wrap1 ? 2'd0 : digit1 + 2'd1;
        end
      end
    end
  end

  // Capture read data the cycle after each granted read, one clock gate a slot
  logic         capture_valid;
  logic         capture_buffer;
  logic [1:0]   capture_slot;
  logic         capture_last;
  logic [255:0] input_buffer [2][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      capture_buffer <= fill_buffer;
      capture_slot <= slot;
      capture_last <= slot_last;
      capture_on_b <= read_on_b;
    end
  end

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar i = 0; i < 4; i++) begin : g_slot
      logic         slot_clk;
      logic [255:0] slot_word;

      teq_icg u_gate (
        .clk         (clk),
        .enable      (capture_valid && capture_buffer == 1'(buffer) && capture_slot == 2'(i)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_word <= read_data;
      end

      assign input_buffer[buffer][i] = slot_word;
    end
  end

  // Issue both layer halves of each output
  // Hold the whole pipeline while a write is refused, so that the request stays unchanged until granted.
  logic        write_valid;
  logic        advance;
  logic        compute_buffer;
  logic [1:0]  output_index;
  logic        half;
  logic [7:0]  output_offset;
  logic [10:0] output_exponent;
  logic        issue;
  logic        issue_last;
  logic [7:0]  issue_destination;

  assign advance = !(write_valid && !write_gnt);
  assign issue = full[compute_buffer];
  assign issue_last = half && 3'(output_index) + 3'd1 == pass_radix_value;
  assign issue_destination = destination_meta[compute_buffer] + output_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      compute_buffer <= 1'b0;
      output_index <= 2'd0;
      half <= 1'b0;
    end else begin
      if (capture_valid && capture_last) begin
        full[capture_buffer] <= 1'b1;
      end
      if (issue && advance) begin
        half <= !half;
        if (half) begin
          output_index <= issue_last ? 2'd0 : output_index + 2'd1;
        end
        if (issue_last) begin
          full[compute_buffer] <= 1'b0;
          compute_buffer <= !compute_buffer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_offset <= 8'd0;
      output_exponent <= 11'd0;
    end else if (issue && advance && half) begin
      if (issue_last) begin
        output_offset <= 8'd0;
        output_exponent <= 11'd0;
      end else begin
        output_offset <= output_offset + 8'(pass_stride);
        output_exponent <= output_exponent + 11'(step_meta[compute_buffer]);
      end
    end
  end

  // Carry the control beside the lanes
  localparam int LATENCY = 8;

  logic [LATENCY-1:0] stage_valid;
  logic [LATENCY-1:0] stage_half;
  logic [7:0]         stage_destination [LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[LATENCY-2:0], issue};
    end
  end

  logic control_clk;

  teq_icg u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    stage_half <= {stage_half[LATENCY-2:0], half};
    stage_destination[0] <= issue_destination;
    for (int i = 1; i < LATENCY; i++) begin
      stage_destination[i] <= stage_destination[i-1];
    end
  end

  // Generate the factors and run the lanes
  logic [23:0] digits_real;
  logic [23:0] digits_difference;
  logic [23:0] digits_sum;
  logic [31:0] lane_result [4];

  teq_transform_factor u_factor (
    .clk               (clk),
    .scan_en           (scan_en),
    .advance           (advance),
    .inverse           (job_inverse),
    .last              (pass_last),
    .final_constant    (final_constant),
    .exponent          (output_exponent),
    .digits_real       (digits_real),
    .digits_difference (digits_difference),
    .digits_sum        (digits_sum)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [31:0] operand [4];

    // Select each slot's layer for this lane and half
    for (genvar i = 0; i < 4; i++) begin : g_operand
      assign operand[i] = half ? input_buffer[compute_buffer][i][32*(lane+4) +: 32]
                               : input_buffer[compute_buffer][i][32*lane +: 32];
    end

    // Decode the radix from its value, the one register that holds it. A second register with the plan's
    // radix code was recoded by synthesis as a one-hot state machine.
    teq_transform_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .advance           (advance),
      .inverse           (job_inverse),
      .radix2            (pass_radix_value == 3'd2),
      .radix3            (pass_radix_value == 3'd3),
      .output_index      (output_index),
      .x0                (operand[0]),
      .x1                (operand[1]),
      .x2                (operand[2]),
      .x3                (operand[3]),
      .digits_real       (digits_real),
      .digits_difference (digits_difference),
      .digits_sum        (digits_sum),
      .y                 (lane_result[lane])
    );
  end

  // Assemble and write each word
  logic [255:0] write_data;
  logic [127:0] write_low;
  logic [127:0] write_high;
  logic [7:0]   write_address;
  logic [7:0]   write_count;
  logic         write_taken;

  assign write_taken = write_valid && write_gnt;
  assign pass_done = write_taken && write_count + 8'd1 == job_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else if (advance) begin
      write_valid <= stage_valid[LATENCY-1] && stage_half[LATENCY-1];
    end
  end

  logic low_clk;
  logic high_clk;

  teq_icg u_low_gate (
    .clk         (clk),
    .enable      (advance && stage_valid[LATENCY-1] && !stage_half[LATENCY-1]),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  teq_icg u_high_gate (
    .clk         (clk),
    .enable      (advance && stage_valid[LATENCY-1] && stage_half[LATENCY-1]),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    write_low <= {lane_result[3], lane_result[2], lane_result[1], lane_result[0]};
  end

  always_ff @(posedge high_clk) begin
    write_high <= {lane_result[3], lane_result[2], lane_result[1], lane_result[0]};
    write_address <= stage_destination[LATENCY-1];
  end

  assign write_data = {write_high, write_low};

  always_ff @(posedge clk) begin
    if (!rst_n || state == SETUP) begin
      write_count <= 8'd0;
    end else if (write_taken) begin
      write_count <= write_count + 8'd1;
    end
  end

  // Drive the bank ports
  assign a_ce = read_on_b ? write_valid : read_request;
  assign a_we = read_on_b && write_valid;
  assign a_addr = read_on_b ? write_address : read_address;
  assign a_wdata = write_data;

  assign b_ce = read_on_b ? read_request : write_valid;
  assign b_we = !read_on_b && write_valid;
  assign b_addr = read_on_b ? read_address : write_address;
  assign b_wdata = write_data;

endmodule
