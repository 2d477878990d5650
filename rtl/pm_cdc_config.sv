// Configuration and command crossing, fabric to core.
// The fabric keeps its held registers still and toggles the request on the same
// gated clock edge that loads the held COMMAND bits. The core sees the
// synchronized toggle, takes the held data in the one landing cycle and returns
// the toggle as the acknowledge. Only the power-on reset clears the toggles, so
// a reset of either domain alone never puts them out of step.
module pm_cdc_config (
  input  logic fab_clk,
  input  logic fab_power_on_n,
  input  logic fab_start_clk,
  output logic fab_busy,
  input  logic core_clk,
  input  logic core_power_on_n,
  output logic core_land
);

  logic fab_req;
  logic fab_ack;
  logic core_req;
  logic core_ack;

  // Fabric half
  always_ff @(posedge fab_start_clk or negedge fab_power_on_n) begin
    if (!fab_power_on_n) begin
      fab_req <= 1'b0;
    end else begin
      fab_req <= ~fab_req;
    end
  end

  pm_cdc_sync u_ack_sync (
    .clk(fab_clk),
    .rst_n(fab_power_on_n),
    .d(core_ack),
    .q(fab_ack)
  );

  assign fab_busy = fab_req ^ fab_ack;

  // Core half
  // The core acknowledges in every cycle, also during a core reset. A command
  // that lands then is dropped, because everything that it would load is held
  // in reset, and the fabric never waits on a core that is in reset.
  pm_cdc_sync u_req_sync (
    .clk(core_clk),
    .rst_n(core_power_on_n),
    .d(fab_req),
    .q(core_req)
  );

  always_ff @(posedge core_clk or negedge core_power_on_n) begin
    if (!core_power_on_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_req;
    end
  end

  assign core_land = core_req ^ core_ack;

endmodule
