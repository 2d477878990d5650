// One lane of the mixer output filters: the in-loop sum of four and the arctangent's image filter

module pm_lowpass (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [23:0] product,
  output logic signed [25:0] sum,
  output logic signed [19:0] filtered
);

  logic signed [23:0] product1;
  logic signed [23:0] product2;
  logic signed [23:0] product3;
  logic signed [23:0] y1;
  logic signed [23:0] y2;
  logic signed [23:0] y3;
  logic signed [23:0] y4;
  logic signed [23:0] y1_next;
  logic signed [23:0] y2_next;
  logic signed [23:0] y3_next;
  logic signed [23:0] y4_next;

  // L4 moving sum of four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product1 <= '0;
      product2 <= '0;
      product3 <= '0;
      sum      <= '0;
    end else begin
      product1 <= product;
      product2 <= product1;
      product3 <= product2;
      sum      <= 26'(product) + 26'(product1) + 26'(product2) + 26'(product3);
    end
  end

  // Image filter, four one-pole stages
  always_comb begin
    y1_next = 24'(27'(y1) + ((27'(sum >>> 1) - 27'(y1)) >>> 3));
    y2_next = 24'(27'(y2) + ((27'(y1) - 27'(y2)) >>> 3));
    y3_next = 24'(27'(y3) + ((27'(y2) - 27'(y3)) >>> 3));
    y4_next = 24'(27'(y4) + ((27'(y3) - 27'(y4)) >>> 3));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y1 <= '0;
      y2 <= '0;
      y3 <= '0;
      y4 <= '0;
    end else begin
      y1 <= y1_next;
      y2 <= y2_next;
      y3 <= y3_next;
      y4 <= y4_next;
    end
  end

  // Arctangent input, y4 >>> 4
  assign filtered = y4[23:4];

endmodule
