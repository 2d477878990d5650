// Correction read and output position of one axis. While correction is applied,
// port B of the correction SRAM reads in every cycle at the fringe phase of copy
// A, and the read data is registered beside the macro and goes back to the
// filter input. Once a frame we sample the filtered position, add the residual
// difference and pass position and velocity to the output registers.
module pm_nonlin_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         cnt,
  input  logic signed [42:0] z4,
  input  logic [15:0]        rm,
  input  logic [15:0]        rr,
  input  logic [31:0]        im,
  input  logic [31:0]        ir,
  input  logic               corr_en,
  output logic               table_men,
  input  logic [15:0]        table_dout,
  output logic signed [15:0] corr,
  output logic signed [39:0] pos_out,
  output logic signed [23:0] vel_out,
  output logic               corr_stopped
);

  logic               ce;
  logic               sample_clk;
  logic               raw_clk;
  logic               frame_clk;
  logic signed [39:0] zs0;
  logic signed [39:0] zs1;
  logic [15:0]        residual_difference;
  logic [23:0]        velocity_difference;
  logic signed [39:0] pos_raw;
  logic signed [23:0] vel_raw;

  // Table read
  assign table_men = corr_en;

  // ce masks the macro output, which is undefined until the first read after
  // power-on and keeps the last read while port B is idle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ce <= 1'b0;
      corr <= '0;
      corr_stopped <= 1'b1;
    end else begin
      ce <= corr_en;
      corr <= ce ? signed'(table_dout) : 16'sd0;
      corr_stopped <= ~corr_en;
    end
  end

  // Frame slot 2: filter samples
  pm_clock_gate u_sample_gate (
    .clk(clk),
    .enable(cnt == 2'd2),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  // Frame slot 1: raw position and velocity
  pm_clock_gate u_raw_gate (
    .clk(clk),
    .enable(cnt == 2'd1),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  // Frame slot 0: output
  pm_clock_gate u_frame_gate (
    .clk(clk),
    .enable(cnt == 2'd0),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  // Filter samples, two frames deep to meet the residual
  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      zs0 <= '0;
      zs1 <= '0;
    end else begin
      zs0 <= 40'(z4 >>> 3);
      zs1 <= zs0;
    end
  end

  // Residual add
  assign residual_difference = rm - rr;
  assign velocity_difference = 24'((im - ir) >> 8);

  always_ff @(posedge raw_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_raw <= '0;
      vel_raw <= '0;
    end else begin
      pos_raw <= zs1 + 40'(signed'(residual_difference));
      vel_raw <= velocity_difference;
    end
  end

  // Output registers
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_out <= '0;
      vel_out <= '0;
    end else begin
      pos_out <= pos_raw;
      vel_out <= vel_raw;
    end
  end

endmodule
