// AHB-Lite slave front end of the register file.
// Every accepted address phase is offered to the register file at once, and
// the answer (ready, wait or error) is registered into the data phase, so all
// bus outputs come straight from flops. A transfer that waits is offered again
// in each following cycle from the held address until it is answered. Writes
// land at the end of the last data-phase cycle, when the write data is valid.
module pm_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        power_on_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        acc_valid,
  output logic        acc_new,
  output logic [15:2] acc_addr,
  output logic        acc_write,
  input  logic        acc_ready,
  input  logic        acc_error,
  input  logic [31:0] acc_rdata,
  output logic        wr_commit,
  output logic [15:2] wr_addr,
  output logic [31:0] wr_data
);

  logic        take;
  logic        size_error;
  logic        error_first;
  logic        wait_valid;
  logic [15:2] wait_addr;
  logic        wait_write;
  logic        respond_error;
  logic        respond_ready;

  // Address phase
  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_error = take & (ahb_hsize != 3'd2);

  // Offer to the register file
  assign acc_new = take & ~size_error;
  assign acc_valid = acc_new | wait_valid;
  assign acc_addr = wait_valid ? wait_addr : ahb_haddr[15:2];
  assign acc_write = wait_valid ? wait_write : ahb_hwrite;

  assign respond_error = size_error | (acc_valid & acc_error);
  assign respond_ready = acc_valid & acc_ready & ~acc_error;

  // Response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      error_first <= 1'b0;
    end else if (error_first) begin
      ahb_hreadyout <= 1'b1;
      error_first <= 1'b0;
    end else if (respond_error) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
      error_first <= 1'b1;
    end else begin
      ahb_hreadyout <= ~acc_valid | acc_ready;
      ahb_hresp <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (respond_ready & ~acc_write) begin
      ahb_hrdata <= acc_rdata;
    end
  end

  // Waiting transfer and write commit
  // A fabric reset clears only the valid flags and leaves the address alone.
  // Address flops that cleared one by one while the commit flag was still set
  // could decode for a moment to another register and open its clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      wr_commit <= 1'b0;
    end else begin
      wait_valid <= acc_valid & ~acc_ready & ~acc_error;
      wr_commit <= respond_ready & acc_write;
    end
  end

  always_ff @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      wait_addr <= '0;
      wait_write <= 1'b0;
      wr_addr <= '0;
    end else begin
      wait_addr <= acc_addr;
      wait_write <= acc_write;
      wr_addr <= acc_addr;
    end
  end

  assign wr_data = ahb_hwdata;

endmodule
