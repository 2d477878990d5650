// Single-event upset of one step-path flop of axis 0, in mid-traffic
`timescale 1ns/1ps

module upset_tb;

  localparam int AXES = 3;
  localparam int CHANNELS = AXES + 1;
  localparam int MAX_CYCLES = 8192;
  localparam int MAX_BEATS = MAX_CYCLES / 4;
  localparam real CORE_PERIOD = 7.5;
  localparam real FAB_PERIOD = 20.0;
  localparam real DRIVE_NS = 1.0;
  localparam int BUS_LIMIT = 200;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Registers of axis 0
  localparam logic [15:0] ADDR_COMMAND = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDR_PRESET_LO = 16'h0204;
  localparam logic [15:0] ADDR_PRESET_HI = 16'h0208;
  localparam logic [31:0] COMMAND_PRESET = 32'h0000_0010;
  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h0000_0007;
  localparam logic [39:0] PRESET_VALUE = 40'h10_0000_0000;
  localparam logic [39:0] SECOND_PRESET_VALUE = 40'h20_0000_0000;
  localparam int LATE_CYCLES = 600;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic [CHANNELS*12-1:0] adc_data = '0;
  logic strobe = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;

  wire [AXES-1:0] pos_tvalid;
  wire [AXES*64-1:0] pos_tdata;
  wire [AXES*2-1:0] pos_tuser;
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

  // Run options
  string case_dir;
  string case_name;
  string register_name;
  string record_path;
  int    upset_bit;
  int    upset_cycle;
  int    record_cycle;
  int    end_cycle;
  int    preset_write_cycle;
  int    preset_expected;
  int    errors = 0;
  int    core_cycle = -1;
  int    edges_since_release = -1;

  task automatic fail(input string message);
    errors++;
    $display("UPSET FAIL: %s (core cycle %0d)", message, core_cycle);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("UPSET RUN DONE");
    else
      $display("UPSET RUN FAIL: %0d errors", errors);
    $finish;
  endtask

  // Clocks
  // The fabric clock starts at an offset that no multiple of the core period meets, as for unrelated clocks.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #3.1;
    forever #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    #(200_000.0);
    fail("watchdog: the run is still going after 200 us");
    finish_run();
  end

  // Case vectors
  logic [51:0]  stim_mem  [MAX_CYCLES];
  logic [203:0] beats_mem [MAX_BEATS];
  logic [63:0]  info_mem  [18];
  int           case_cycles;
  int           case_beats;

  task automatic load_case();
    for (int n = 0; n < MAX_CYCLES; n++) stim_mem[n] = 'x;
    for (int j = 0; j < MAX_BEATS; j++) beats_mem[j] = 'x;
    for (int i = 0; i < 18; i++) info_mem[i] = 'x;
    $readmemh({case_dir, "/", case_name, ".info.hex"}, info_mem);
    $readmemh({case_dir, "/", case_name, ".stim.hex"}, stim_mem);
    $readmemh({case_dir, "/", case_name, ".beats.hex"}, beats_mem);
    case_cycles = int'(info_mem[0][63:32]);
    case_beats = int'(info_mem[0][31:0]);
    if ($isunknown(info_mem[0]) || case_cycles < 16 || case_cycles > MAX_CYCLES || case_beats > MAX_BEATS) begin
      fail($sformatf("case %s: info file missing or out of range", case_name));
      finish_run();
    end
    for (int n = 0; n < case_cycles; n++)
      if ($isunknown(stim_mem[n])) begin
        fail($sformatf("case %s: stimulus line %0d missing", case_name, n));
        finish_run();
      end
    for (int j = 0; j < case_beats; j++)
      if ($isunknown(beats_mem[j])) begin
        fail($sformatf("case %s: beat line %0d missing", case_name, j));
        finish_run();
      end
  endtask

  // Core cycles
  // The core leaves reset at the second rising edge after core_rst_n rises, and that edge starts cycle 0.
  always @(posedge core_clk) begin
    if (core_cycle >= 0)
      core_cycle++;
    else if (core_rst_n === 1'b1 && edges_since_release >= 0) begin
      edges_since_release++;
      if (edges_since_release == 2) core_cycle = 0;
    end
  end

  always @(posedge core_rst_n) edges_since_release = 0;

  task automatic wait_core_cycle(input int target);
    while (core_cycle < target) @(posedge core_clk);
  endtask

  // Inputs change at the falling edge, half a cycle from the sampling edge.
  always @(negedge core_clk) begin
    if (core_cycle >= 0 && core_cycle < case_cycles) begin
      adc_data = stim_mem[core_cycle][47:0];
      strobe = stim_mem[core_cycle][48];
    end else begin
      adc_data = '0;
      strobe = 1'b0;
    end
  end

  // AHB-Lite master, one transfer at a time
  // Signals change 1 ns after a fabric edge, and ready and response are taken at the falling edge before the next.
  task automatic bus_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    logic ready;
    logic response;
    int   waits;

    @(posedge fab_clk);
    #(DRIVE_NS);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    @(posedge fab_clk);
    #(DRIVE_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;

    waits = 0;
    forever begin
      @(negedge fab_clk);
      ready = ahb_hreadyout;
      response = ahb_hresp;
      rdata = ahb_hrdata;
      @(posedge fab_clk);
      #(DRIVE_NS);
      if (ready === 1'b1) break;
      if (ready !== 1'b0) fail($sformatf("hreadyout unknown during a transfer to %h", addr));
      waits++;
      if (waits > BUS_LIMIT) begin
        fail($sformatf("transfer to %h does not complete in %0d fabric cycles", addr, BUS_LIMIT));
        finish_run();
      end
    end
    if (response !== 1'b0) fail($sformatf("transfer to %h ended with response %b", addr, response));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bus_transfer(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bus_transfer(1'b0, addr, '0, data);
  endtask

  // Upset
  // A force and its release leave a variable at the forced value until its next procedural assignment, which
  // is an upset of the flop: it holds the inverted bit for the rest of the cycle and loads normally at the
  // next edge. The new value is taken into a variable of its own first, so the force does not follow the
  // register it overwrites.
  logic [39:0] upset_value;
  logic        upset_done = 1'b0;

  `define UPSET(target, width) \
    begin \
      if (upset_bit >= (width)) begin \
        fail($sformatf("%s has no bit %0d", register_name, upset_bit)); \
        finish_run(); \
      end \
      upset_value = 40'(target); \
      upset_value[upset_bit] = ~upset_value[upset_bit]; \
      force target = upset_value[(width)-1:0]; \
      #0.1; \
      release target; \
      if (40'(target) !== 40'(upset_value[(width)-1:0])) \
        fail($sformatf("%s does not hold the upset after the release", register_name)); \
    end

  task automatic upset();
    case (register_name)
      "pm":       `UPSET(dut.g_axis[0].u_axis.pm, 32)
      "pr":       `UPSET(dut.g_axis[0].u_axis.pr, 32)
      "rel":      `UPSET(dut.g_axis[0].u_axis.u_unwrap.rel, 16)
      "rel_prev": `UPSET(dut.g_axis[0].u_axis.u_unwrap.rel_prev, 16)
      "step":     `UPSET(dut.g_axis[0].u_axis.u_unwrap.step, 16)
      "acc_a":    `UPSET(dut.g_axis[0].u_axis.u_unwrap.acc_a, 40)
      "acc_b":    `UPSET(dut.g_axis[0].u_axis.u_unwrap.acc_b, 40)
`ifdef STEP_CHECKS
      "rel_prev_parity": `UPSET(dut.g_axis[0].u_axis.u_unwrap.rel_prev_parity, 1)
      "step_parity":     `UPSET(dut.g_axis[0].u_axis.u_unwrap.step_parity, 1)
      "rel_top_twin":    `UPSET(dut.g_axis[0].u_axis.u_unwrap.rel_top_twin, 1)
      "pm_top_twin":     `UPSET(dut.g_axis[0].u_axis.pm_top_twin, 1)
      "pr_top_twin":     `UPSET(dut.g_axis[0].u_axis.pr_top_twin, 1)
      "check_history":   `UPSET(dut.g_axis[0].u_axis.u_unwrap.check_history, 2)
`endif
      default: begin
        fail($sformatf("no register %s in this bench", register_name));
        finish_run();
      end
    endcase
  endtask

  // Flags of axis 0 from the upset on
  logic seen_mismatch = 1'b0;
  logic seen_invalid = 1'b0;
  logic seen_irq = 1'b0;
  logic seen_lost_fringe = 1'b0;
  logic lost_fringe_before = 1'b0;

  always @(negedge core_clk) begin
    if (upset_done) begin
      if ($isunknown({dut.g_axis[0].u_axis.st_mismatch, dut.g_axis[0].u_axis.st_invalid, irq}))
        fail("MISMATCH, INVALID or irq unknown");
      seen_mismatch |= dut.g_axis[0].u_axis.st_mismatch === 1'b1;
      seen_invalid |= dut.g_axis[0].u_axis.st_invalid === 1'b1;
      seen_irq |= irq === 1'b1;
      seen_lost_fringe |= dut.g_axis[0].u_axis.st_lost_fringe === 1'b1;
    end
  end

  // Second preset of axis 0
  // The copies load the preset at the end of the cycle in which preset_load is high. That cycle rests on the
  // bus and the crossing, so a run without an upset finds it and every upset run must see the same one.
  int   preset_cycle = -1;
  logic invalid_late = 1'bx;
  logic invalid_end = 1'bx;

  always @(negedge core_clk) begin
    if (preset_write_cycle > 0 && core_cycle >= preset_write_cycle) begin
      if ($isunknown(dut.g_axis[0].u_axis.u_unwrap.preset_load))
        fail("preset_load of axis 0 unknown");
      else if (dut.g_axis[0].u_axis.u_unwrap.preset_load === 1'b1) begin
        if (preset_cycle >= 0)
          fail($sformatf("second preset loads again, first in cycle %0d", preset_cycle));
        else
          preset_cycle = core_cycle;
        if (preset_expected >= 0 && core_cycle != preset_expected)
          fail($sformatf("second preset loads in cycle %0d, in the run without an upset in cycle %0d", core_cycle,
                         preset_expected));
      end
    end
  end

  // Stream of axis 0
  // Every beat's velocity must be the model's. Once INVALID has cleared, the position must stay the model's
  // plus the constant that the preset set, up to the upset, and in a run without one up to the end. With a
  // second preset the first constant holds up to its command, and a run without an upset tracks a second
  // constant once INVALID has cleared again.
  int          record_file;
  int          beats_recorded = 0;
  int          beats_tracked = 0;
  int          beats_retracked = 0;
  logic        tracking = 1'b0;
  logic        retracking = 1'b0;
  logic [39:0] model_offset;
  logic [39:0] second_offset;
  logic [63:0] beat;
  logic [65:0] model;
  int          beat_index;

  always @(negedge core_clk) begin
    if (core_cycle >= 2 && core_cycle % 4 == 2 && core_cycle < end_cycle) begin
      if (pos_tvalid[0] !== 1'b1) fail("no beat of axis 0 in a beat cycle");
      beat = pos_tdata[63:0];
      beat_index = (core_cycle - 2) / 4;
      model = beats_mem[beat_index][65:0];
      if ($isunknown(beat)) fail("unknown bits in a beat of axis 0");
      if (beat_index < case_beats && beat[63:40] !== model[63:40])
        fail($sformatf("beat %0d: velocity %h, model %h", beat_index, beat[63:40], model[63:40]));
      if (tracking && (!upset_done || register_name == "none") && beat_index < case_beats) begin
        if (beats_tracked == 0)
          model_offset = beat[39:0] - model[39:0];
        else if (beat[39:0] - model[39:0] !== model_offset)
          fail($sformatf("beat %0d: position %h, model %h, offset %h before the upset", beat_index, beat[39:0],
                         model[39:0], model_offset));
        beats_tracked++;
      end
      if (retracking && beat_index < case_beats) begin
        if (beats_retracked == 0)
          second_offset = beat[39:0] - model[39:0];
        else if (beat[39:0] - model[39:0] !== second_offset)
          fail($sformatf("beat %0d: position %h, model %h, offset %h after the second preset", beat_index,
                         beat[39:0], model[39:0], second_offset));
        beats_retracked++;
      end
      if (core_cycle >= record_cycle) begin
        $fdisplay(record_file, "%0d %h %b", core_cycle, beat[39:0], pos_tuser[1:0]);
        beats_recorded++;
      end
    end
  end

  // Upset right after the edge that starts its cycle
  // The cycle count and wait_core_cycle both wake on the rising edge, and in the runs without a second preset the
  // wait sees the count before it steps, so their upsets land one cycle after the one named. Against a preset the
  // upset must land in the named cycle, so we find the cycle before it at a falling edge, where the count is
  // settled, and keep the older timing for the runs without a preset.
  task automatic upset_in_cycle();
    if (preset_write_cycle > 0) begin
      @(negedge core_clk);
      while (core_cycle < upset_cycle - 1) @(negedge core_clk);
      @(posedge core_clk);
      #0.5;
      if (core_cycle != upset_cycle) fail($sformatf("upset meant for cycle %0d", upset_cycle));
    end else begin
      wait_core_cycle(upset_cycle);
      #0.5;
    end
    if (dut.g_axis[0].u_axis.st_invalid !== 1'b0 || dut.g_axis[0].u_axis.st_mismatch !== 1'b0 || irq !== 1'b0)
      fail($sformatf("before the upset INVALID %b, MISMATCH %b, irq %b", dut.g_axis[0].u_axis.st_invalid,
                     dut.g_axis[0].u_axis.st_mismatch, irq));
    if (beats_tracked < 50) fail($sformatf("only %0d beats tracked before the upset", beats_tracked));
    lost_fringe_before = dut.g_axis[0].u_axis.st_lost_fringe;
    if (register_name != "none") upset();
    upset_done = 1'b1;
  endtask

  // The command is written from a fixed cycle, and the bus and the crossing then set the cycle it loads in.
  task automatic second_preset();
    wait_core_cycle(preset_write_cycle);
    tracking = 1'b0;
    reg_write(ADDR_COMMAND, COMMAND_PRESET);
    while (preset_cycle < 0 && core_cycle < preset_write_cycle + 200) @(posedge core_clk);
    if (preset_cycle < 0) begin
      fail($sformatf("second preset not loaded 200 cycles after its command in cycle %0d", preset_write_cycle));
      finish_run();
    end
    if (end_cycle < preset_cycle + LATE_CYCLES + 400) begin
      fail($sformatf("run ends in cycle %0d, too soon after the second preset in cycle %0d", end_cycle,
                     preset_cycle));
      finish_run();
    end

    wait_core_cycle(preset_cycle + LATE_CYCLES);
    #0.5;
    invalid_late = dut.g_axis[0].u_axis.st_invalid;
    if (register_name == "none" && invalid_late === 1'b0) retracking = 1'b1;
  endtask

  // Run
  logic [31:0] read_data;
  int          invalid_clear_cycle;

  initial begin
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name)) case_name = "speed_zero";
    if (!$value$plusargs("register=%s", register_name)) register_name = "none";
    if (!$value$plusargs("bit=%d", upset_bit)) upset_bit = 0;
    if (!$value$plusargs("at=%d", upset_cycle)) upset_cycle = 4800;
    if (!$value$plusargs("end=%d", end_cycle)) end_cycle = 8000;
    if (!$value$plusargs("record_from=%d", record_cycle)) record_cycle = upset_cycle - 160;
    if (!$value$plusargs("record=%s", record_path)) record_path = "beats.txt";
    if (!$value$plusargs("preset_write=%d", preset_write_cycle)) preset_write_cycle = 0;
    if (!$value$plusargs("preset_at=%d", preset_expected)) preset_expected = -1;
    load_case();
    if (preset_write_cycle > 0 && (preset_write_cycle < record_cycle
                                   || (preset_expected >= 0 && upset_cycle > preset_expected))) begin
      fail($sformatf("second preset written in cycle %0d and loaded in cycle %0d do not fit an upset in cycle %0d and a record from cycle %0d",
                     preset_write_cycle, preset_expected, upset_cycle, record_cycle));
      finish_run();
    end
    if (end_cycle > case_cycles || upset_cycle >= end_cycle - 1000 || record_cycle > upset_cycle) begin
      fail($sformatf("record from cycle %0d, upset in cycle %0d and end in cycle %0d do not fit the case of %0d cycles",
                     record_cycle, upset_cycle, end_cycle, case_cycles));
      finish_run();
    end
    record_file = $fopen(record_path, "w");
    if (record_file == 0) begin
      fail($sformatf("cannot write %s", record_path));
      finish_run();
    end

    // Power-on, the fabric first
    repeat (4) @(posedge fab_clk);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    @(posedge fab_clk);
    #4.0;
    fab_rst_n = 1'b1;
    repeat (3) @(posedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_core_cycle(16);

    // Reset state of the interrupt enable, then a preset of axis 0
    reg_read(ADDR_IRQ_ENABLE, read_data);
    if (read_data !== IRQ_ENABLE_RESET) fail($sformatf("IRQ_ENABLE reads %h after reset", read_data));
    reg_write(ADDR_PRESET_LO, PRESET_VALUE[31:0]);
    reg_write(ADDR_PRESET_HI, {24'h0, PRESET_VALUE[39:32]});
    reg_write(ADDR_COMMAND, COMMAND_PRESET);

    // INVALID clears 512 cycles after the preset, and the stream has settled by then.
    while (dut.g_axis[0].u_axis.st_invalid !== 1'b0 && core_cycle < upset_cycle - 300) @(posedge core_clk);
    if (dut.g_axis[0].u_axis.st_invalid !== 1'b0) begin
      fail("INVALID of axis 0 not cleared 300 cycles before the upset");
      finish_run();
    end
    invalid_clear_cycle = core_cycle;
    tracking = 1'b1;

    // Value of the second preset
    if (preset_write_cycle > 0) begin
      reg_write(ADDR_PRESET_LO, SECOND_PRESET_VALUE[31:0]);
      reg_write(ADDR_PRESET_HI, {24'h0, SECOND_PRESET_VALUE[39:32]});
    end

    // Upset, and the second preset beside it
    fork
      upset_in_cycle();
      if (preset_write_cycle > 0) second_preset();
    join

    wait_core_cycle(end_cycle);
    @(posedge core_clk);
    invalid_end = dut.g_axis[0].u_axis.st_invalid;
    $fclose(record_file);
    $display("upset %s bit %0d case %s cycle %0d: mismatch %b irq %b invalid %b lost_fringe %b%s",
             register_name, upset_bit, case_name, upset_cycle, seen_mismatch, seen_irq, seen_invalid,
             seen_lost_fringe, lost_fringe_before ? " (set before the upset)" : "");
    $display("tracking: INVALID cleared in cycle %0d, %0d beats at model offset %h, velocity %0d at the upset",
             invalid_clear_cycle, beats_tracked, model_offset,
             $signed(beats_mem[(upset_cycle - 2) / 4][63:40]));
    $display("recorded %0d beats from cycle %0d", beats_recorded, record_cycle);
    if (preset_write_cycle > 0) begin
      $display("second preset: written from cycle %0d, loaded in cycle %0d, INVALID %b %0d cycles later and %b at the end",
               preset_write_cycle, preset_cycle, invalid_late, LATE_CYCLES, invalid_end);
      if (register_name == "none")
        $display("retracking: %0d beats at model offset %h after the second preset", beats_retracked, second_offset);
    end
    finish_run();
  end

endmodule
