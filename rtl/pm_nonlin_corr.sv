// Output position of one axis. Once a frame we add the residual difference to
// the filtered accumulator, look up the periodic error of the optics at the
// fringe phase of that sum and add it back. The table is read on port B of the
// correction SRAM, one frame slot after the sum is formed.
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
  output logic [7:0]         table_addr,
  input  logic [15:0]        table_dout,
  output logic signed [39:0] pos_out,
  output logic signed [23:0] vel_out,
  output logic               corr_stopped
);

  logic               frame_clk;
  logic               raw_clk;
  logic               corr_clk;
  logic signed [39:0] zs0;
  logic signed [39:0] zs1;
  logic signed [39:0] zs2;
  logic [15:0]        residual_difference;
  logic [23:0]        velocity_difference;
  logic signed [39:0] pos_raw;
  logic signed [23:0] vel_raw;
  logic               table_read;
  logic signed [15:0] corr;
  logic signed [39:0] corr_wide;

  // Frame slot 0: filter samples and the corrected output
  pm_clock_gate u_frame_gate (
    .clk(clk),
    .enable(cnt == 2'd0),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  // Frame slot 1: raw position and velocity
  pm_clock_gate u_raw_gate (
    .clk(clk),
    .enable(cnt == 2'd1),
    .test_enable(scan_en),
    .gated_clk(raw_clk)
  );

  // Frame slot 3: table read data
  pm_clock_gate u_corr_gate (
    .clk(clk),
    .enable(table_read),
    .test_enable(scan_en),
    .gated_clk(corr_clk)
  );

  // Filter samples, three frames deep to meet the residual
  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      zs0 <= '0;
      zs1 <= '0;
      zs2 <= '0;
    end else begin
      zs0 <= 40'(z4 >>> 3);
      zs1 <= zs0;
      zs2 <= zs1;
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
      pos_raw <= zs2 + 40'(signed'(residual_difference));
      vel_raw <= velocity_difference;
    end
  end

  // Table read in slot 2
  assign table_men = (cnt == 2'd2) & corr_en;
  assign table_addr = pos_raw[15:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read <= 1'b0;
      corr_stopped <= 1'b1;
    end else begin
      table_read <= table_men;
      corr_stopped <= ~corr_en;
    end
  end

  // corr loads only in the cycle after a table read. It then holds the same
  // data as the macro output, which keeps the last read, but starts from 0
  // after reset where the macro output is undefined.
  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      corr <= '0;
    end else begin
      corr <= table_dout;
    end
  end

  // Corrected output
  assign corr_wide = corr_en ? 40'(corr) : 40'sd0;

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_out <= '0;
      vel_out <= '0;
    end else begin
      pos_out <= pos_raw + corr_wide;
      vel_out <= vel_raw;
    end
  end

endmodule
