// Control outputs known after reset, from an unknown start
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real FAB_PERIOD = 20.0;

  // Reset pulses last eight fabric cycles, long enough for the status synchronizers to pass the core's reset values.
  localparam real RESET_TIME = 8 * FAB_PERIOD;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n;
  logic fab_rst_n;
  logic [47:0] adc_data = '0;
  logic strobe = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  wire [2:0] pos_tvalid;
  wire [191:0] pos_tdata;
  wire [5:0] pos_tuser;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [7:0] scan_out;

  // The only slave on the bus, so its ready output is the bus ready.
  atrium_pm dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .adc_data(adc_data),
    .strobe(strobe),
    .pos_tvalid(pos_tvalid),
    .pos_tdata(pos_tdata),
    .pos_tuser(pos_tuser),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // The fabric clock starts at an offset that no multiple of the core period meets, as for unrelated clocks.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #3.1;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  // ADC samples
  always @(negedge core_clk) adc_data <= {$urandom, $urandom};

  // Checks
  // Each output is sampled at the falling edge of its clock once the resets that define it have released.
  bit core_known;
  bit fab_known;
  string scenario;
  string phase = "start";

  typedef enum int {TVALID, TUSER, HREADYOUT, HRESP, IRQ, OUTPUTS} output_t;
  string output_name [OUTPUTS] = '{"pos_tvalid", "pos_tuser", "ahb_hreadyout", "ahb_hresp", "irq"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  string first_phase [OUTPUTS];
  int errors;

  task automatic sample(output_t which, logic [5:0] value);
    samples[which]++;
    if ($isunknown(value)) begin
      if (unknown[which] == 0) begin
        first_unknown[which] = $realtime;
        first_phase[which] = phase;
        $display("%0t: %s unknown (%b) in phase %s", $time, output_name[which], value, phase);
      end
      unknown[which]++;
    end
  endtask

  always @(negedge core_clk) begin
    if (core_known) begin
      sample(TVALID, 6'(pos_tvalid));
      sample(TUSER, pos_tuser);
    end
  end

  // irq follows the core's mismatch flags, so it is defined only once both domains have been reset.
  always @(negedge fab_clk) begin
    if (fab_known) begin
      sample(HREADYOUT, 6'(ahb_hreadyout));
      sample(HRESP, 6'(ahb_hresp));
    end
    if (fab_known && core_known)
      sample(IRQ, 6'(irq));
  end

  // Resets
  // A domain counts as out of reset from the second rising edge of its clock after its reset pin rises.
  task automatic core_release;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    core_known = 1'b1;
  endtask

  task automatic fab_release;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (2) @(posedge fab_clk);
    fab_known = 1'b1;
  endtask

  task automatic core_reset;
    phase = "core reset";
    #1.3 core_rst_n = 1'b0;
    #(RESET_TIME);
    core_release();
    phase = "after core reset";
  endtask

  task automatic fab_reset;
    phase = "fabric reset";
    #2.9 fab_rst_n = 1'b0;
    #(RESET_TIME);
    fab_release();
    phase = "after fabric reset";
  endtask

  // Bus master
  // Signals change at the falling edge of fab_clk, and the slave's registered outputs are read there as well.
  task automatic transfer(input logic [15:0] address, input bit write, input logic [31:0] data,
                          output logic [31:0] read_data, output logic response);
    int waits;
    @(negedge fab_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
      if (++waits > 64) begin
        $error("%0t: address phase at 0x%h never taken", $time, address);
        errors++;
        break;
      end
    end
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwdata = write ? data : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge fab_clk);
      if (++waits > 64) begin
        $error("%0t: data phase at 0x%h never ended", $time, address);
        errors++;
        break;
      end
    end
    read_data = ahb_hrdata;
    response = ahb_hresp;
    $display("%0t: %s 0x%h data 0x%h %s after %0d waits, phase %s", $time, write ? "write" : "read ", address,
      write ? data : read_data, response === 1'b0 ? "OKAY" : response === 1'b1 ? "ERROR" : "unknown", waits, phase);
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic response;
    transfer(address, 1'b1, data, ignored, response);
  endtask

  task automatic read_word(logic [15:0] address);
    logic [31:0] ignored;
    logic response;
    transfer(address, 1'b0, '0, ignored, response);
  endtask

  // Traffic
  // The identification register shows that the bus really reaches the register file.
  task automatic traffic;
    logic [31:0] data;
    logic response;
    transfer(16'h0000, 1'b0, '0, data, response);
    if (data !== 32'h4150_4D31 || response !== 1'b0) begin
      $error("%0t: ID read gave 0x%h, response %b", $time, data, response);
      errors++;
    end
    read_word(16'h000C);
    write_word(16'h0014, 32'h7);
    read_word(16'h010C);
    read_word(16'h0210);
    write_word(16'h0008, 32'h1);
    write_word(16'h0008, 32'h100);
    fork
      begin
        @(negedge core_clk) strobe = 1'b1;
        repeat (3) @(negedge core_clk);
        strobe = 1'b0;
      end
    join_none
    read_word(16'h0214);
    read_word(16'h0010);
    write_word(16'h0008, 32'h1000);
    read_word(16'h0FFC);
    read_word(16'h0010);
  endtask

  task automatic report;
    bit failed;
    failed = errors != 0;
    for (int which = 0; which < OUTPUTS; which++) begin
      $display("output %s samples %0d unknown %0d%s", output_name[which], samples[which], unknown[which],
        unknown[which] != 0 ? $sformatf(" first at %0t in phase %s", first_unknown[which], first_phase[which]) : "");
      if (samples[which] == 0 || unknown[which] != 0)
        failed = 1'b1;
    end
    if (failed)
      $error("reset check failed (%0d bench errors)", errors);
    $display("reset xcheck %s %s at %0t", scenario, failed ? "FAIL" : "PASS", $time);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 10);
    errors = 0;
    core_known = 1'b0;
    fab_known = 1'b0;
    for (int which = 0; which < OUTPUTS; which++) begin
      samples[which] = 0;
      unknown[which] = 0;
    end
    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "together";

    // Power-on: both resets asserted together from the unknown start, released together or one after the other.
    // The pins start unknown, so that the first assertion is an edge, as at power-up.
    phase = "both resets";
    #1.3 core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(RESET_TIME);
    case (scenario)
      "core_first": begin
        core_release();
        phase = "fabric reset";
        repeat (40) @(negedge core_clk);
        fab_release();
      end
      "fabric_first": begin
        fab_release();
        phase = "core reset";
        repeat (40) @(negedge core_clk);
        core_release();
      end
      "together": begin
        fork
          core_release();
          fab_release();
        join
      end
      default: begin
        $error("unknown scenario %s", scenario);
        $finish;
      end
    endcase
    phase = "after both resets";

    // Traffic, then each reset alone in mid-traffic, each followed at once by an access
    repeat (20) @(negedge core_clk);
    phase = "traffic";
    traffic();
    fork
      read_word(16'h010C);
      core_reset();
    join
    read_word(16'h0108);
    phase = "traffic";
    traffic();
    fork
      write_word(16'h0014, 32'h1);
      fab_reset();
    join
    read_word(16'h0000);
    phase = "traffic";
    traffic();
    repeat (40) @(negedge core_clk);

    report();
    $finish;
  end

  // Before the first reset and the first clock edge every control output must still be unknown, or the check
  // would not start from an unknown state.
  initial begin
    #0.4;
    if (!$isunknown(pos_tvalid) || !$isunknown(pos_tuser) || !$isunknown(ahb_hreadyout) || !$isunknown(ahb_hresp)
        || !$isunknown(irq)) begin
      $error("control outputs known before any reset (%b %b %b %b %b)", pos_tvalid, pos_tuser, ahb_hreadyout,
        ahb_hresp, irq);
      errors++;
    end
  end

  // Watchdog
  initial begin
    #100us;
    $error("reset xcheck did not finish");
    $finish;
  end

endmodule
