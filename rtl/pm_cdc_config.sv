// Configuration and command crossing, fabric to core.
// The fabric keeps its held registers still and toggles the request. The core
// sees the synchronized toggle, takes the held data in the one landing cycle
// and returns the toggle as the acknowledge. Each half is reset by its own
// domain's reset combined with the other domain's reset, so that either reset
// leaves both toggles at 0.
module pm_cdc_config (
  input  logic fab_clk,
  input  logic fab_rst_n,
  input  logic fab_start,
  output logic fab_busy,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic core_land
);

  logic fab_req;
  logic fab_ack;
  logic core_req;
  logic core_ack;

  // Fabric half
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_req <= 1'b0;
    end else if (fab_start) begin
      fab_req <= ~fab_req;
    end
  end

  pm_cdc_sync u_ack_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_n),
    .d(core_ack),
    .q(fab_ack)
  );

  assign fab_busy = fab_req ^ fab_ack;

  // Core half
  pm_cdc_sync u_req_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(fab_req),
    .q(core_req)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_req;
    end
  end

  assign core_land = core_req ^ core_ack;

endmodule
