// Scan shift through every chain of a stitched gate netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 40.0;

  // Chain 7 shifts on fab_clk, the others on core_clk.
  localparam int FAB_CHAIN = 7;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire [2:0] pos_tvalid;
  wire [191:0] pos_tdata;
  wire [5:0] pos_tuser;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;

  // Shift mode
  atrium_pm dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .adc_data(48'd0),
    .strobe(1'b0),
    .pos_tvalid(pos_tvalid),
    .pos_tdata(pos_tdata),
    .pos_tuser(pos_tuser),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'd0),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks
  // fab_clk runs a quarter period behind core_clk, so the two domains never share an edge.
  real fab_offset = PERIOD / 4.0;
  always #(PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(fab_offset);
    forever #(PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  int length [CHAINS];
  bit pattern_first [CHAINS][MAX_LENGTH];
  bit pattern_second [CHAINS][MAX_LENGTH];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_mismatch [CHAINS];
  int measured [CHAINS];
  bit done [CHAINS];

  task automatic wait_shift_edge(int chain);
    if (chain == FAB_CHAIN)
      @(negedge fab_clk);
    else
      @(negedge core_clk);
  endtask

  task automatic check_bit(int chain, int index, bit expected);
    logic seen;
    seen = scan_out[chain];
    compared[chain]++;
    if (seen !== expected) begin
      if (seen === 1'bx || seen === 1'bz)
        unknown[chain]++;
      if (mismatches[chain] == 0)
        first_mismatch[chain] = index;
      mismatches[chain]++;
    end
  endtask

  // One chain: load the first pattern, unload it while loading the second, unload the second while loading zeros,
  // then time a single one through the chain to measure its length.
  // Inputs change and outputs are sampled at the falling edge, half a period away from the shifting edge.
  task automatic run_chain(int chain);
    int count;
    for (int i = 0; i < length[chain]; i++) begin
      wait_shift_edge(chain);
      scan_in[chain] = pattern_first[chain][i];
    end

    for (int i = 0; i < length[chain]; i++) begin
      wait_shift_edge(chain);
      check_bit(chain, i, pattern_first[chain][i]);
      scan_in[chain] = pattern_second[chain][i];
    end

    for (int i = 0; i < length[chain]; i++) begin
      wait_shift_edge(chain);
      check_bit(chain, length[chain] + i, pattern_second[chain][i]);
      scan_in[chain] = 1'b0;
    end

    wait_shift_edge(chain);
    scan_in[chain] = 1'b1;
    measured[chain] = -1;
    for (count = 1; count <= 2 * length[chain] + 2; count++) begin
      wait_shift_edge(chain);
      scan_in[chain] = 1'b0;
      if (scan_out[chain] === 1'b1) begin
        measured[chain] = count;
        break;
      end
      if (scan_out[chain] !== 1'b0)
        unknown[chain]++;
    end
    done[chain] = 1'b1;
  endtask

  initial begin
    int seed;
    bit failed;
    string name;

    failed = 1'b0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $error("no length given for chain %0d", chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d: length %0d out of range", chain, length[chain]);
        $finish;
      end
    end

    // Patterns
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int i = 0; i < MAX_LENGTH; i++) begin
        pattern_first[chain][i] = $urandom_range(1, 0);
        pattern_second[chain][i] = $urandom_range(1, 0);
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
      done[chain] = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        run_chain(index);
      join_none
    end
    wait (done.and() == 1'b1);

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_failed;
      chain_failed = mismatches[chain] != 0 || unknown[chain] != 0 || measured[chain] != length[chain]
        || compared[chain] != 2 * length[chain];
      $display("chain %0d %s length %0d measured %0d compared %0d mismatches %0d unknown %0d first %0d: %s",
        chain, chain == FAB_CHAIN ? "fab_clk" : "core_clk", length[chain], measured[chain], compared[chain],
        mismatches[chain], unknown[chain], first_mismatch[chain], chain_failed ? "FAIL" : "PASS");
      if (chain_failed) begin
        $error("chain %0d does not shift as listed", chain);
        failed = 1'b1;
      end
    end
    $display("scan shift %s at %0t", failed ? "FAIL" : "PASS", $time);
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * (4 * MAX_LENGTH + 100));
    $error("scan shift did not finish");
    $finish;
  end

endmodule
