// PI loop filter and phase accumulator of the channel oscillator.
// The proportional term and the integrator saturate at their limits, so that a loss of
// signal never wraps them. The integrator (L6) and the phase (L7) are one-cycle
// recurrences that keep a timing reserve for a lower limit, so we compare against the
// limits beside the adders, from the registered operands, and only the load select waits.

module pm_nco (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [19:0] e,
  input  logic [31:0]        freq,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  output logic [31:0]        phase,
  output logic signed [31:0] integ
);

  localparam logic signed [31:0] PROP_LIMIT  = 32'sd2147483647;
  localparam logic signed [31:0] INTEG_LIMIT = 32'sd2147483647;

  localparam int SUM_WIDTH = 37;

  // Adding this to integ + (e << ki) gives a negative result unless the sum exceeds the limit.
  localparam logic signed [SUM_WIDTH-1:0] OVER_BIAS  = -SUM_WIDTH'(INTEG_LIMIT) - SUM_WIDTH'(1);
  localparam logic signed [SUM_WIDTH-1:0] UNDER_BIAS = SUM_WIDTH'(INTEG_LIMIT);

  // The limit selects and the unlimited values stay as nets of their own, so that the loop
  // clamp can retarget the limits by a patch of the routed layout that finds them by name.
  logic signed [31:0]          prop;
  (* keep *) logic signed [31:0] prop_shifted;
  logic signed [31:0]          prop_threshold;
  (* keep *) logic             prop_over;
  (* keep *) logic             prop_under;

  logic signed [SUM_WIDTH-1:0] integ_wide;
  logic signed [SUM_WIDTH-1:0] integ_term;
  (* keep *) logic signed [31:0] integ_sum;
  logic [SUM_WIDTH-1:0]        over_save;
  logic [SUM_WIDTH-1:0]        over_carry;
  logic [SUM_WIDTH-1:0]        under_save;
  logic [SUM_WIDTH-1:0]        under_carry;
  logic [SUM_WIDTH-1:0]        over_total;
  logic [SUM_WIDTH-1:0]        under_total;
  (* keep *) logic             integ_over;
  (* keep *) logic             integ_under;

  logic [31:0]                 drive_save;
  logic [31:0]                 drive_carry;
  logic [31:0]                 phase_save;
  logic [31:0]                 phase_carry;

  // Proportional term
  // e << kp exceeds the limit exactly when e exceeds the limit shifted down by kp.
  assign prop_shifted   = 32'(e) <<< kp_shift;
  assign prop_threshold = PROP_LIMIT >>> kp_shift;
  assign prop_over      = 32'(e) > prop_threshold;
  assign prop_under     = 32'(e) < -prop_threshold;

  // Integrator sum and its two limit compares
  assign integ_wide = SUM_WIDTH'(integ);
  assign integ_term = SUM_WIDTH'(e) <<< ki_shift;
  assign integ_sum  = integ + integ_term[31:0];

  always_comb begin
    over_save   = integ_wide ^ integ_term ^ OVER_BIAS;
    over_carry  = ((integ_wide & integ_term) | (integ_wide & OVER_BIAS) | (integ_term & OVER_BIAS)) << 1;
    under_save  = integ_wide ^ integ_term ^ UNDER_BIAS;
    under_carry = ((integ_wide & integ_term) | (integ_wide & UNDER_BIAS) | (integ_term & UNDER_BIAS)) << 1;
    over_total  = over_save + over_carry;
    under_total = under_save + under_carry;
  end

  assign integ_over  = !over_total[SUM_WIDTH-1];
  assign integ_under = under_total[SUM_WIDTH-1];

  // L6 proportional term and integrator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prop  <= '0;
      integ <= '0;
    end else begin
      if (prop_over) begin
        prop <= PROP_LIMIT;
      end else if (prop_under) begin
        prop <= -PROP_LIMIT;
      end else begin
        prop <= prop_shifted;
      end

      if (integ_over) begin
        integ <= INTEG_LIMIT;
      end else if (integ_under) begin
        integ <= -INTEG_LIMIT;
      end else begin
        integ <= integ_sum;
      end
    end
  end

  // Carry-save stage of the phase add
  // The three L6 terms are compressed first, so phase itself passes one full-adder level.
  always_comb begin
    drive_save  = freq ^ integ ^ prop;
    drive_carry = ((freq & integ) | (freq & prop) | (integ & prop)) << 1;
    phase_save  = phase ^ drive_save ^ drive_carry;
    phase_carry = ((phase & drive_save) | (phase & drive_carry) | (drive_save & drive_carry)) << 1;
  end

  // L7 phase accumulator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase_save + phase_carry;
    end
  end

endmodule
