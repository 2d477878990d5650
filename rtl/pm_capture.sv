// Capture ring of one axis. Every beat that leaves while the axis is not
// frozen is written at the write pointer of the single-port capture SRAM, and
// the pointer then steps. Reads are taken only while frozen, at pointer plus
// index, which makes entry 0 the oldest beat and entry 255 the newest.
module pm_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tvalid,
  input  logic [63:0] tdata,
  input  logic        cmd_freeze,
  input  logic        cmd_run,
  input  logic        cap_rd_req,
  input  logic [7:0]  cap_rd_index,
  output logic        cap_rd_done,
  output logic        cap_rd_error,
  output logic [63:0] cap_rd_data,
  output logic        frozen,
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_din,
  input  logic [63:0] ram_dout
);

  logic       write_beat;
  logic       read_entry;
  logic [7:0] wp;
  logic       read_pending;
  logic       read_refused;
  logic       data_clk;

  // The single port never gets a read and a write together, because writes
  // need the axis running and reads need it frozen.
  assign write_beat = tvalid & ~frozen;
  assign read_entry = cap_rd_req & frozen;

  assign ram_men = write_beat | read_entry;
  assign ram_wen = write_beat;
  assign ram_ren = read_entry;
  assign ram_addr = read_entry ? wp + cap_rd_index : wp;
  assign ram_din = tdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wp <= '0;
    end else if (write_beat) begin
      wp <= wp + 8'd1;
    end
  end

  // Freeze and run, freeze first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frozen <= 1'b0;
    end else if (cmd_freeze) begin
      frozen <= 1'b1;
    end else if (cmd_run) begin
      frozen <= 1'b0;
    end
  end

  // Read answer two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_refused <= 1'b0;
      cap_rd_done <= 1'b0;
      cap_rd_error <= 1'b0;
    end else begin
      read_pending <= cap_rd_req;
      read_refused <= cap_rd_req & ~frozen;
      cap_rd_done <= read_pending;
      cap_rd_error <= read_refused;
    end
  end

  pm_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_pending & ~read_refused),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rd_data <= '0;
    end else begin
      cap_rd_data <= ram_dout;
    end
  end

endmodule
