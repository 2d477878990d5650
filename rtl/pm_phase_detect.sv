// Loop error from the filtered I and Q sums

module pm_phase_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [25:0] isum,
  input  logic signed [25:0] qsum,
  output logic signed [19:0] e
);

  localparam logic signed [19:0] ERROR_FULL_SCALE = 20'sd524287;

  // L5 error, held at full scale while I is negative
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e <= '0;
    end else if (isum >= 0) begin
      e <= 20'(qsum >>> 5);
    end else begin
      e <= (qsum >= 0) ? ERROR_FULL_SCALE : -ERROR_FULL_SCALE;
    end
  end

endmodule
