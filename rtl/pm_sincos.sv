// Oscillator sine and cosine from the top ten phase bits

module pm_sincos (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [9:0]         phase_top,
  output logic signed [11:0] sin2,
  output logic signed [11:0] cos2
);

  logic [7:0]  fraction;
  logic [1:0]  quadrant;
  logic [7:0]  sidx;
  logic [7:0]  cidx;
  logic        sneg;
  logic        cneg;
  logic [10:0] sine_lookup;
  logic [10:0] cosine_lookup;
  logic [10:0] smag;
  logic [10:0] cmag;
  logic        sneg1;
  logic        cneg1;

  assign quadrant = phase_top[9:8];
  assign fraction = phase_top[7:0];

  // L0 quadrant fold
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sidx <= '0;
      cidx <= '0;
      sneg <= 1'b0;
      cneg <= 1'b0;
    end else begin
      sidx <= quadrant[0] ? ~fraction : fraction;
      cidx <= quadrant[0] ? fraction : ~fraction;
      sneg <= quadrant[1];
      cneg <= quadrant[1] ^ quadrant[0];
    end
  end

  // L1 quarter-wave table
  pm_sine_rom u_sine_rom (
    .index     (sidx),
    .magnitude (sine_lookup)
  );

  pm_sine_rom u_cosine_rom (
    .index     (cidx),
    .magnitude (cosine_lookup)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smag  <= '0;
      cmag  <= '0;
      sneg1 <= 1'b0;
      cneg1 <= 1'b0;
    end else begin
      smag  <= sine_lookup;
      cmag  <= cosine_lookup;
      sneg1 <= sneg;
      cneg1 <= cneg;
    end
  end

  // L2 sign restore
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sin2 <= '0;
      cos2 <= '0;
    end else begin
      sin2 <= sneg1 ? -$signed({1'b0, smag}) : $signed({1'b0, smag});
      cos2 <= cneg1 ? -$signed({1'b0, cmag}) : $signed({1'b0, cmag});
    end
  end

endmodule
