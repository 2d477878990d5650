// Position and velocity latched on a strobe event, extrapolated by the data age
module pm_data_age (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         cnt,
  input  logic               strobe_event,
  input  logic signed [39:0] pos_out,
  input  logic signed [23:0] vel_out,
  output logic signed [39:0] ext_pos,
  output logic signed [23:0] ext_vel,
  output logic               pend
);

  logic               event_clk;
  logic [1:0]         since_output;
  logic signed [7:0]  age;
  logic signed [31:0] age_product;

  // Age in half cycles, 101 plus 2 per cycle since pos_out changed
  assign since_output = cnt - 2'd1;
  assign age = 8'sd101 + signed'({5'd0, since_output, 1'b0});
  assign age_product = vel_out * age;

  pm_clock_gate u_event_gate (
    .clk(clk),
    .enable(strobe_event),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_pos <= '0;
      ext_vel <= '0;
    end else begin
      ext_pos <= pos_out + 40'(age_product >>> 9);
      ext_vel <= vel_out;
    end
  end

  // Strobe pending until the next beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend <= 1'b0;
    end else if (strobe_event) begin
      pend <= 1'b1;
    end else if (cnt == 2'd1) begin
      pend <= 1'b0;
    end
  end

endmodule
