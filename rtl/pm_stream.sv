// Position stream of one axis, one registered beat every four cycles
module pm_stream (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         cnt,
  input  logic signed [39:0] pos_out,
  input  logic signed [23:0] vel_out,
  input  logic signed [39:0] ext_pos,
  input  logic signed [23:0] ext_vel,
  input  logic               pend,
  input  logic               mismatch,
  input  logic               invalid,
  output logic               tvalid,
  output logic [63:0]        tdata,
  output logic [1:0]         tuser
);

  logic beat_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid <= 1'b0;
    end else begin
      tvalid <= cnt == 2'd1;
    end
  end

  pm_clock_gate u_beat_gate (
    .clk(clk),
    .enable(cnt == 2'd1),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      tdata <= '0;
      tuser <= '0;
    end else begin
      tdata <= pend ? {ext_vel, ext_pos} : {vel_out, pos_out};
      tuser <= {mismatch | invalid, pend};
    end
  end

endmodule
