// Residual arctangent of the filtered I and Q by CORDIC vectoring, one sample every four cycles.
// Two stages form a ring and each does two micro-rotations a cycle, so a sample takes eight
// steps, four passes of the ring. Two samples are in flight, and since both enter when cnt is 0
// they would meet in one stage, so we let the samples of even frames enter stage A and those of
// odd frames enter stage B. Each stage then serves one sample in even cycles and the other in
// odd cycles, and its step (the shift pair and angles) comes from cnt and the frame parity.

module pm_atan (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         cnt,
  input  logic signed [19:0] sample_x,
  input  logic signed [19:0] sample_y,
  output logic [15:0]        res
);

  typedef struct packed {
    logic signed [21:0] x;
    logic signed [21:0] y;
    logic [15:0]        z;
  } vector_t;

  localparam logic [15:0] ANGLE [16] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163, 16'd81,
    16'd41,   16'd20,   16'd10,   16'd5,    16'd3,   16'd1,   16'd1,   16'd0
  };

  localparam logic [15:0] HALF_TURN = 16'h8000;

  // Two micro-rotations, 2 * step and 2 * step + 1; step 0 starts from the new sample
  function automatic vector_t rotate_pair(
    input vector_t            current,
    input logic [2:0]         step,
    input logic signed [19:0] new_x,
    input logic signed [19:0] new_y
  );
    logic               x_negative;
    logic               y_negative;
    logic               y_positive;
    logic [3:0]         first_shift;
    logic [3:0]         second_shift;
    logic               first_below;
    logic               second_below;
    logic signed [21:0] x_first;
    logic signed [21:0] x_second;
    logic signed [21:0] y_first;
    logic signed [21:0] y_second;
    logic               x_first_invert;
    logic               x_second_invert;
    logic               y_first_invert;
    logic               y_second_invert;
    logic [15:0]        z_start;
    vector_t            middle;
    vector_t            result;

    x_negative   = new_x[19];
    y_negative   = new_y[19];
    y_positive   = !new_y[19] && (new_y != '0);
    first_shift  = {step, 1'b0};
    second_shift = {step, 1'b1};

    // First rotation operands
    // Folding negates both inputs when x < 0, so the first rotation gives
    // x = |xi| + |yi| and y = +-yi +- xi, with the signs taken from the inputs.
    if (step == 3'd0) begin
      first_below     = x_negative ? y_positive : y_negative;
      x_first         = 22'(new_x);
      x_first_invert  = x_negative;
      x_second        = 22'(new_y);
      x_second_invert = y_negative;
      y_first         = 22'(new_y);
      y_first_invert  = x_negative;
      y_second        = 22'(new_x);
      y_second_invert = x_negative ? y_positive : !y_negative;
      z_start         = x_negative ? HALF_TURN : 16'd0;
    end else begin
      first_below     = current.y[21];
      x_first         = current.x;
      x_first_invert  = 1'b0;
      x_second        = current.y >>> first_shift;
      x_second_invert = first_below;
      y_first         = current.y;
      y_first_invert  = 1'b0;
      y_second        = current.x >>> first_shift;
      y_second_invert = !first_below;
      z_start         = current.z;
    end

    // First rotation
    middle.x = (x_first ^ {22{x_first_invert}}) + (x_second ^ {22{x_second_invert}})
             + 22'(x_first_invert) + 22'(x_second_invert);
    middle.y = (y_first ^ {22{y_first_invert}}) + (y_second ^ {22{y_second_invert}})
             + 22'(y_first_invert) + 22'(y_second_invert);
    middle.z = first_below ? z_start - ANGLE[first_shift] : z_start + ANGLE[first_shift];

    // Second rotation
    second_below = middle.y[21];
    result.x     = second_below ? middle.x - (middle.y >>> second_shift) : middle.x + (middle.y >>> second_shift);
    result.y     = second_below ? middle.y + (middle.x >>> second_shift) : middle.y - (middle.x >>> second_shift);
    result.z     = second_below ? middle.z - ANGLE[second_shift] : middle.z + ANGLE[second_shift];

    return result;
  endfunction

  logic               started;
  logic [2:0]         step_a;
  logic [2:0]         step_b;
  vector_t            ring_a;
  vector_t            ring_b;
  vector_t            next_a;
  vector_t            next_b;
  logic               res_load;
  logic               res_clk;

  // Step of each stage
  // step_a is {frame parity ^ cnt[0], cnt}, registered a cycle ahead from cnt so that
  // the shift selects start at a local flop and not at the shared frame counter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_a <= 3'd0;
    end else begin
      step_a <= {step_a[2] ^ (cnt != 2'd3), cnt + 2'd1};
    end
  end

  assign step_b = step_a ^ 3'b100;

  // The first frame after reset has no sample from the frame before it, so res
  // keeps its reset value until the first result is complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (cnt == 2'd3) begin
      started <= 1'b1;
    end
  end

  // Ring stages
  assign next_a = rotate_pair(ring_b, step_a, sample_x, sample_y);
  assign next_b = rotate_pair(ring_a, step_b, sample_x, sample_y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_a <= '0;
      ring_b <= '0;
    end else begin
      ring_a <= next_a;
      ring_b <= next_b;
    end
  end

  // Residual, from the stage that holds step 7
  assign res_load = (cnt == 2'd3) && started;

  pm_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (res_load),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk or negedge rst_n) begin
    if (!rst_n) begin
      res <= '0;
    end else begin
      res <= step_a[2] ? next_a.z : next_b.z;
    end
  end

endmodule
