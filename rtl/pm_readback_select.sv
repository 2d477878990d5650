// Core side of register read-back: picks the requested value, or reads a capture entry
module pm_readback_select #(
  parameter int AXES = 3
) (
  input  logic                  arrive,
  input  logic                  pending,
  input  logic [12:2]           sel,
  input  logic [AXES:0][31:0]   channel_phase,
  input  logic [AXES:0][31:0]   channel_integ,
  input  logic [AXES-1:0][3:0]  axis_status,
  input  logic [AXES-1:0][63:0] axis_out_word,
  output logic [AXES-1:0]       cap_rd_req,
  output logic [7:0]            cap_rd_index,
  input  logic [AXES-1:0]       cap_rd_done,
  input  logic [AXES-1:0]       cap_rd_error,
  input  logic [AXES-1:0][63:0] cap_rd_data,
  output logic                  valid,
  output logic [63:0]           value,
  output logic                  error
);

  logic        capture;
  logic [1:0]  capture_axis;
  logic        channel_reg;
  logic [2:0]  channel;
  logic [1:0]  axis;
  logic        odd_offset;
  logic [31:0] phase;
  logic [31:0] integ;
  logic [3:0]  status;
  logic [63:0] out_word;
  logic        entry_done;
  logic        entry_error;
  logic [63:0] entry_data;

  // Word address fields
  assign capture = sel[12];
  assign capture_axis = sel[11:10];
  assign cap_rd_index = sel[9:2];
  assign channel_reg = (sel[9:8] == 2'b01);
  assign channel = sel[6:4];
  assign axis = sel[7:6];
  assign odd_offset = sel[2];

  // Channel and axis selection
  always_comb begin
    phase = '0;
    integ = '0;
    for (int c = 0; c <= AXES; c++) begin
      if (channel == 3'(c)) begin
        phase = channel_phase[c];
        integ = channel_integ[c];
      end
    end
  end

  always_comb begin
    status = '0;
    out_word = '0;
    entry_done = 1'b0;
    entry_error = 1'b0;
    entry_data = '0;
    for (int k = 0; k < AXES; k++) begin
      if (axis == 2'(k)) begin
        status = axis_status[k];
        out_word = axis_out_word[k];
      end
      if (capture_axis == 2'(k)) begin
        entry_done = cap_rd_done[k];
        entry_error = cap_rd_error[k];
        entry_data = cap_rd_data[k];
      end
    end
  end

  // Capture entries, answered by the axis
  for (genvar k = 0; k < AXES; k++) begin : g_request
    assign cap_rd_req[k] = arrive & capture & (capture_axis == 2'(k));
  end

  // Registers, answered in the arrival cycle
  always_comb begin
    if (capture) begin
      valid = pending & entry_done;
      value = entry_data;
      error = entry_error;
    end else if (channel_reg) begin
      valid = arrive;
      value = {32'd0, odd_offset ? phase : integ};
      error = 1'b0;
    end else begin
      valid = arrive;
      value = odd_offset ? out_word : {60'd0, status};
      error = 1'b0;
    end
  end

endmodule
