// Position unwrap of one axis. We take the measurement phase against the
// reference, truncate it to 16 fractional bits and add its change in every
// cycle to two 40-bit accumulators, copy A and copy B, each with its own adder,
// and a comparator flags any difference between them. Copy A's fringe phase
// addresses the correction table, and the correction read for it comes back two
// cycles later and is added at the input of a low-pass of the same response as
// the channels' I and Q path.
module pm_unwrap (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [31:0]        pm,
  input  logic [31:0]        pr,
  input  logic               cmd_preset,
  input  logic [39:0]        cmd_preset_value,
  input  logic               cmd_inject,
  input  logic [5:0]         cmd_inject_bit,
  input  logic               cmd_clear,
  output logic [7:0]         fringe_phase,
  input  logic signed [15:0] corr,
  output logic signed [42:0] z4,
  output logic               mismatch,
  output logic               invalid
);

  logic [15:0]        rel_next;
  logic [15:0]        rel;
  logic [15:0]        rel_prev;
  logic [15:0]        step;
  logic signed [39:0] step_wide;
  logic               preset_clk;
  logic [39:0]        preset;
  logic               preset_load;
  logic [8:0]         settle;
  logic               inject_clk;
  logic               inject_pending;
  logic [5:0]         inject_bit;
  logic [39:0]        mask;
  logic               mismatch_now;
  (* keep *) logic    sticky_clear;
  logic signed [39:0] acc_a;
  logic signed [39:0] acc_b;
  logic signed [39:0] a1;
  logic signed [39:0] a2;
  logic signed [39:0] u;
  logic signed [39:0] u1;
  logic signed [39:0] u2;
  logic signed [39:0] u3;
  logic signed [41:0] s4;
  logic signed [42:0] z1;
  logic signed [42:0] z2;
  logic signed [42:0] z3;
  logic signed [43:0] z1_error;
  logic signed [43:0] z2_error;
  logic signed [43:0] z3_error;
  logic signed [43:0] z4_error;

  // Relative phase and step
  assign rel_next = 16'((pm - pr) >> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel <= '0;
      rel_prev <= '0;
      step <= '0;
    end else begin
      rel <= rel_next;
      rel_prev <= rel;
      step <= rel - rel_prev;
    end
  end

  assign step_wide = 40'(signed'(step));

  // Preset value, loaded on the command
  pm_clock_gate u_preset_gate (
    .clk(clk),
    .enable(cmd_preset),
    .test_enable(scan_en),
    .gated_clk(preset_clk)
  );

  always_ff @(posedge preset_clk or negedge rst_n) begin
    if (!rst_n) begin
      preset <= '0;
    end else begin
      preset <= cmd_preset_value;
    end
  end

  // Injected bit number, loaded on the command
  pm_clock_gate u_inject_gate (
    .clk(clk),
    .enable(cmd_inject),
    .test_enable(scan_en),
    .gated_clk(inject_clk)
  );

  always_ff @(posedge inject_clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_bit <= '0;
    end else begin
      inject_bit <= cmd_inject_bit;
    end
  end

  // Command pulses, one cycle after landing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_load <= 1'b0;
      inject_pending <= 1'b0;
    end else begin
      preset_load <= cmd_preset;
      inject_pending <= cmd_inject;
    end
  end

  // Copy A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_a <= '0;
    end else if (preset_load) begin
      acc_a <= preset;
    end else begin
      acc_a <= acc_a + step_wide;
    end
  end

  // Copy B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_b <= '0;
    end else if (preset_load) begin
      acc_b <= preset;
    end else begin
      acc_b <= acc_b + step_wide;
    end
  end

  // Compare, with the injected bit flipped on copy B's side only
  assign mask = inject_pending ? (40'd1 << inject_bit) : 40'd0;
  assign mismatch_now = acc_a != (acc_b ^ mask);

  // The clear stays a net of its own, for the sticky flags that a later change adds beside this one.
  assign sticky_clear = cmd_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= (mismatch & ~sticky_clear) | mismatch_now;
    end
  end

  // The flag is set by reset, which clears both copies alike where the
  // comparator cannot see it, and by every preset. It clears 512 cycles after
  // the last preset, once the output filter has settled on the new position
  // (at most 277 cycles after a full-scale jump).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (preset_load) begin
      settle <= 9'd511;
    end else if (settle != 9'd0) begin
      settle <= settle - 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid <= 1'b1;
    end else if (preset_load) begin
      invalid <= 1'b1;
    end else if (settle == 9'd1) begin
      invalid <= 1'b0;
    end
  end

  // Table address, straight from copy A
  assign fringe_phase = acc_a[15:8];

  // Correction at the filter input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1 <= '0;
      a2 <= '0;
    end else begin
      a1 <= acc_a;
      a2 <= a1;
    end
  end

  assign u = a2 + 40'(corr);

  // Sum of four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u1 <= '0;
      u2 <= '0;
      u3 <= '0;
      s4 <= '0;
    end else begin
      u1 <= u;
      u2 <= u1;
      u3 <= u2;
      s4 <= 42'(u) + 42'(u1) + 42'(u2) + 42'(u3);
    end
  end

  // Four one-pole stages
  assign z1_error = (44'(s4) <<< 1) - 44'(z1);
  assign z2_error = 44'(z1) - 44'(z2);
  assign z3_error = 44'(z2) - 44'(z3);
  assign z4_error = 44'(z3) - 44'(z4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z1 <= '0;
      z2 <= '0;
      z3 <= '0;
      z4 <= '0;
    end else begin
      z1 <= z1 + 43'(z1_error >>> 3);
      z2 <= z2 + 43'(z2_error >>> 3);
      z3 <= z3 + 43'(z3_error >>> 3);
      z4 <= z4 + 43'(z4_error >>> 3);
    end
  end

endmodule
