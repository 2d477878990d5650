// Mixer of the aligned ADC sample with the oscillator sine and cosine

module pm_mixer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [11:0] sample,
  input  logic signed [11:0] sin2,
  input  logic signed [11:0] cos2,
  output logic signed [23:0] ip,
  output logic signed [23:0] qp
);

  logic signed [11:0] x2;

  // L2 sample alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x2 <= '0;
    end else begin
      x2 <= sample;
    end
  end

  // L3 products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip <= '0;
      qp <= '0;
    end else begin
      ip <= x2 * cos2;
      qp <= -(x2 * sin2);
    end
  end

endmodule
