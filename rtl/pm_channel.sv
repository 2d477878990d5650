// One ADC channel: Doppler-tracking loop and residual arctangent.
// The oscillator phase is mixed with the sample, filtered to I and Q and turned into a
// loop error that steers the phase accumulator through a PI filter, eight registers
// from phase back to phase. A longer filter of the same products feeds the arctangent,
// which gives the residual phase left by the loop once every four cycles.

module pm_channel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cnt,
  input  logic [11:0] adc,
  input  logic [31:0] freq,
  input  logic [3:0]  kp_shift,
  input  logic [3:0]  ki_shift,
  output logic [31:0] phase,
  output logic [31:0] integ,
  output logic [15:0] res
);

  logic signed [11:0] x0;
  logic signed [11:0] x1;
  logic signed [11:0] sin2;
  logic signed [11:0] cos2;
  logic signed [23:0] ip;
  logic signed [23:0] qp;
  logic signed [25:0] isum;
  logic signed [25:0] qsum;
  logic signed [19:0] xi;
  logic signed [19:0] yi;
  logic signed [19:0] e;

  // ADC input and alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0 <= '0;
      x1 <= '0;
    end else begin
      x0 <= adc;
      x1 <= x0;
    end
  end

  // Tracking loop
  pm_sincos u_sincos (
    .clk       (clk),
    .rst_n     (rst_n),
    .phase_top (phase[31:22]),
    .sin2      (sin2),
    .cos2      (cos2)
  );

  pm_mixer u_mixer (
    .clk    (clk),
    .rst_n  (rst_n),
    .sample (x1),
    .sin2   (sin2),
    .cos2   (cos2),
    .ip     (ip),
    .qp     (qp)
  );

  pm_lowpass u_lowpass_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .product  (ip),
    .sum      (isum),
    .filtered (xi)
  );

  pm_lowpass u_lowpass_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .product  (qp),
    .sum      (qsum),
    .filtered (yi)
  );

  pm_phase_detect u_phase_detect (
    .clk        (clk),
    .rst_n      (rst_n),
    .isum       (isum),
    .qsum       (qsum),
    .e          (e)
  );

  pm_nco u_nco (
    .clk      (clk),
    .rst_n    (rst_n),
    .e        (e),
    .freq     (freq),
    .kp_shift (kp_shift),
    .ki_shift (ki_shift),
    .phase    (phase),
    .integ    (integ)
  );

  // Residual arctangent
  pm_atan u_atan (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .cnt        (cnt),
    .sample_x   (xi),
    .sample_y   (yi),
    .res        (res)
  );

endmodule
