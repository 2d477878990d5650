// Applied configuration and command pulses, in the landing cycle of the configuration crossing
module pm_core_config #(
  parameter int AXES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  land,
  input  logic [AXES:0][31:0]   held_freq,
  input  logic [AXES:0][3:0]    held_kp_shift,
  input  logic [AXES:0][3:0]    held_ki_shift,
  input  logic [AXES-1:0]       held_corr_en,
  input  logic                  held_apply,
  input  logic [AXES-1:0]       held_preset,
  input  logic [AXES-1:0]       held_inject,
  input  logic [AXES-1:0]       held_clear,
  input  logic [AXES-1:0]       held_freeze,
  input  logic [AXES-1:0]       held_run,
  output logic [AXES:0][31:0]   cfg_freq,
  output logic [AXES:0][3:0]    cfg_kp_shift,
  output logic [AXES:0][3:0]    cfg_ki_shift,
  output logic [AXES-1:0]       cfg_corr_en,
  output logic [AXES-1:0]       cmd_preset,
  output logic [AXES-1:0]       cmd_inject,
  output logic [AXES-1:0]       cmd_clear,
  output logic [AXES-1:0]       cmd_freeze,
  output logic [AXES-1:0]       cmd_run
);

  logic apply_clk;

  // Applied configuration
  pm_clock_gate u_apply_gate (
    .clk(clk),
    .enable(land & held_apply),
    .test_enable(scan_en),
    .gated_clk(apply_clk)
  );

  // Only the core reset returns these to the defaults, never the fabric reset.
  always_ff @(posedge apply_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_freq <= {(AXES + 1){32'h2666_6666}};
      cfg_kp_shift <= {(AXES + 1){4'd7}};
      cfg_ki_shift <= {(AXES + 1){4'd1}};
      cfg_corr_en <= '0;
    end else begin
      cfg_freq <= held_freq;
      cfg_kp_shift <= held_kp_shift;
      cfg_ki_shift <= held_ki_shift;
      cfg_corr_en <= held_corr_en;
    end
  end

  // Command pulses
  assign cmd_preset = held_preset & {AXES{land}};
  assign cmd_inject = held_inject & {AXES{land}};
  assign cmd_clear = held_clear & {AXES{land}};
  assign cmd_freeze = held_freeze & {AXES{land}};
  assign cmd_run = held_run & {AXES{land}};

endmodule
