// Read-back crossing, core to fabric.
// The fabric holds a selector and toggles the request, and only while the
// crossing is idle. The core answers with one 64-bit value and an error flag in
// its holding register and returns the toggle one cycle later. The toggles and
// the holding register are cleared only by the power-on reset, so a request
// that meets a reset of either domain still ends with an answer, which nobody
// takes once the access that asked for it has ended.
module pm_cdc_readback #(
  parameter int SEL_WIDTH = 11
) (
  input  logic                 fab_clk,
  input  logic                 fab_rst_n,
  input  logic                 fab_power_on_n,
  input  logic                 fab_start,
  input  logic [SEL_WIDTH-1:0] fab_sel,
  input  logic                 fab_abandon,
  output logic                 fab_idle,
  output logic                 fab_pending,
  output logic                 fab_done,
  output logic [63:0]          fab_data,
  output logic                 fab_error,
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 core_power_on_n,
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
  logic [SEL_WIDTH-1:0] fab_sel_held;
  logic                 core_req;
  logic                 core_run;
  logic                 core_seen;
  logic                 core_take;
  logic                 answering;
  logic                 core_ack;
  logic                 hold_clk;
  logic [63:0]          hold_data;
  logic                 hold_error;

  // Fabric half
  always_ff @(posedge fab_clk or negedge fab_power_on_n) begin
    if (!fab_power_on_n) begin
      fab_req <= 1'b0;
      fab_sel_held <= '0;
    end else if (fab_start) begin
      fab_req <= ~fab_req;
      fab_sel_held <= fab_sel;
    end
  end

  pm_cdc_sync u_ack_sync (
    .clk(fab_clk),
    .rst_n(fab_power_on_n),
    .d(core_ack),
    .q(fab_ack)
  );

  assign fab_idle = (fab_req == fab_ack);

  // The pending flag belongs to the access, not to the crossing. It falls when
  // the access ends, also by ERROR, and a later answer then only makes the
  // crossing idle again.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_pending <= 1'b0;
    end else if (fab_start) begin
      fab_pending <= 1'b1;
    end else if (fab_done | fab_abandon) begin
      fab_pending <= 1'b0;
    end
  end

  assign fab_done = fab_pending & fab_idle;
  assign fab_data = hold_data;
  assign fab_error = hold_error;

  // Core half
  pm_cdc_sync u_req_sync (
    .clk(core_clk),
    .rst_n(core_power_on_n),
    .d(fab_req),
    .q(core_req)
  );

  assign core_pending = core_req ^ core_ack;
  assign core_sel = fab_sel_held;

  // A request that is pending across a core reset arrives again once the core
  // runs, so that it is answered and the crossing returns to idle.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_run <= 1'b0;
      core_seen <= 1'b0;
    end else begin
      core_run <= 1'b1;
      core_seen <= core_pending & core_run;
    end
  end

  assign core_arrive = core_pending & core_run & ~core_seen;
  assign core_take = core_pending & core_valid & core_run & ~answering;

  // Holding register
  pm_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(core_take),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge core_power_on_n) begin
    if (!core_power_on_n) begin
      hold_data <= '0;
      hold_error <= 1'b0;
    end else begin
      hold_data <= core_value;
      hold_error <= core_error;
    end
  end

  // Acknowledge, one cycle after the holding register loads
  // A core reset in that cycle stops the toggle, and the request is answered
  // again after the reset.
  always_ff @(posedge core_clk or negedge core_power_on_n) begin
    if (!core_power_on_n) begin
      answering <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      answering <= core_take;
      if (answering & core_run) begin
        core_ack <= core_req;
      end
    end
  end

endmodule
