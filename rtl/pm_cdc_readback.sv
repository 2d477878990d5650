// Read-back crossing, core to fabric.
// The fabric holds a selector and toggles the request. The core answers with
// one 64-bit value and an error flag in its holding register and then returns
// the toggle. The fabric completes only on a returned toggle while its own
// request is pending, so a reset that clears both toggles never looks like an
// answer.
module pm_cdc_readback #(
  parameter int SEL_WIDTH = 11
) (
  input  logic                 fab_clk,
  input  logic                 fab_rst_n,
  input  logic                 fab_start,
  input  logic [SEL_WIDTH-1:0] fab_sel,
  output logic                 fab_busy,
  output logic                 fab_done,
  output logic [63:0]          fab_data,
  output logic                 fab_error,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 scan_en,
  output logic                 core_arrive,
  output logic                 core_pending,
  output logic [SEL_WIDTH-1:0] core_sel,
  input  logic                 core_valid,
  input  logic [63:0]          core_value,
  input  logic                 core_error
);

  logic                 fab_req;
  logic                 fab_ack;
  logic                 fab_pending;
  logic [SEL_WIDTH-1:0] fab_sel_held;
  logic                 core_req;
  logic                 core_seen;
  logic                 core_ack;
  logic                 core_take;
  logic                 hold_clk;
  logic [63:0]          hold_data;
  logic                 hold_error;

  // Fabric half
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_req <= 1'b0;
      fab_sel_held <= '0;
    end else if (fab_start) begin
      fab_req <= ~fab_req;
      fab_sel_held <= fab_sel;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_pending <= 1'b0;
    end else if (fab_start) begin
      fab_pending <= 1'b1;
    end else if (fab_done) begin
      fab_pending <= 1'b0;
    end
  end

  pm_cdc_sync u_ack_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .d(core_ack),
    .q(fab_ack)
  );

  assign fab_busy = fab_pending;
  assign fab_done = fab_pending & (fab_req == fab_ack);
  assign fab_data = hold_data;
  assign fab_error = hold_error;

  // Core half
  pm_cdc_sync u_req_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(fab_req),
    .q(core_req)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_seen <= 1'b0;
    end else begin
      core_seen <= core_req;
    end
  end

  assign core_arrive = core_req ^ core_seen;
  assign core_pending = core_req ^ core_ack;
  assign core_sel = fab_sel_held;
  assign core_take = core_pending & core_valid;

  // Holding register and acknowledge
  pm_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(core_take),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      hold_data <= '0;
      hold_error <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      hold_data <= core_value;
      hold_error <= core_error;
      core_ack <= core_req;
    end
  end

endmodule
