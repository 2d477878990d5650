// Atrium-PM, three-axis heterodyne phase meter.
// The reference channel and one channel per axis track their ADC inputs on the
// core clock, and every axis sends one position every four cycles on its own
// stream. The register file runs on the fabric clock and reaches the core only
// through the configuration and read-back crossings and the status synchronizers.
module atrium_pm #(
  parameter int AXES = 3
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic [(AXES + 1)*12-1:0] adc_data,
  input  logic                     strobe,
  output logic [AXES-1:0]          pos_tvalid,
  output logic [AXES*64-1:0]       pos_tdata,
  output logic [AXES*2-1:0]        pos_tuser,
  input  logic                     fab_clk,
  input  logic                     fab_rst_n,
  input  logic                     ahb_hsel,
  input  logic [15:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [2:0]               ahb_hburst,
  input  logic [3:0]               ahb_hprot,
  input  logic                     ahb_hmastlock,
  input  logic                     ahb_hready,
  input  logic [31:0]              ahb_hwdata,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic                     irq,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [7:0]               scan_in,
  output logic [7:0]               scan_out
);

  // Resets
  logic power_on_in_n;
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic power_on_core_n;
  logic power_on_fab_n;
  logic core_rst_fab_n;
  logic core_run_fab;

  // Core timing
  logic [1:0] cnt;
  logic       strobe_r;
  logic       strobe_d;
  logic       strobe_event;

  // Channels and axes
  logic [AXES:0][31:0]   cfg_freq;
  logic [AXES:0][3:0]    cfg_kp_shift;
  logic [AXES:0][3:0]    cfg_ki_shift;
  logic [AXES-1:0]       cfg_corr_en;
  logic [AXES:0][31:0]   channel_phase;
  logic [AXES:0][31:0]   channel_integ;
  logic [15:0]           ref_res;
  logic [AXES-1:0][63:0] out_word;
  logic [AXES-1:0]       st_mismatch;
  logic [AXES-1:0]       st_invalid;
  logic [AXES-1:0]       st_frozen;
  logic [AXES-1:0]       st_corr_stopped;
  logic [AXES-1:0][3:0]  axis_status;
  logic [AXES-1:0]       cmd_preset;
  logic [AXES-1:0]       cmd_inject;
  logic [AXES-1:0]       cmd_clear;
  logic [AXES-1:0]       cmd_freeze;
  logic [AXES-1:0]       cmd_run;
  logic [AXES-1:0]       cap_rd_req;
  logic [7:0]            cap_rd_index;
  logic [AXES-1:0]       cap_rd_done;
  logic [AXES-1:0]       cap_rd_error;
  logic [AXES-1:0][63:0] cap_rd_data;

  // Register file
  logic                  acc_valid;
  logic                  acc_new;
  logic [15:2]           acc_addr;
  logic                  acc_write;
  logic                  acc_ready;
  logic                  acc_error;
  logic [31:0]           acc_rdata;
  logic                  wr_commit;
  logic [15:2]           wr_addr;
  logic [31:0]           wr_data;
  logic [AXES:0][31:0]   held_freq;
  logic [AXES:0][3:0]    held_kp_shift;
  logic [AXES:0][3:0]    held_ki_shift;
  logic [AXES-1:0]       held_corr_en;
  logic [AXES-1:0][39:0] held_preset_value;
  logic [AXES-1:0][5:0]  held_inject_bit;
  logic                  held_apply;
  logic [AXES-1:0]       held_preset;
  logic [AXES-1:0]       held_inject;
  logic [AXES-1:0]       held_clear;
  logic [AXES-1:0]       held_freeze;
  logic [AXES-1:0]       held_run;
  logic [AXES-1:0]       fab_mismatch;
  logic [AXES-1:0]       fab_invalid;
  logic [AXES-1:0]       fab_corr_stopped;
  logic [AXES-1:0]       tab_men;
  logic                  tab_wen;
  logic [7:0]            tab_addr;
  logic [15:0]           tab_wdata;
  logic [AXES-1:0][15:0] tab_rdata;

  // Crossings
  logic                  command_clk;
  logic                  cfg_busy;
  logic                  cfg_land;
  logic                  rb_start;
  logic [12:2]           rb_sel;
  logic                  rb_abandon;
  logic                  rb_idle;
  logic                  rb_pending;
  logic                  rb_done;
  logic                  rb_error;
  logic [63:0]           rb_data;
  logic                  rb_arrive;
  logic                  rb_core_pending;
  logic [12:2]           rb_core_sel;
  logic                  rb_valid;
  logic [63:0]           rb_value;
  logic                  rb_value_error;

  // Reset synchronizers
  pm_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  pm_reset_sync u_fab_reset_sync (
    .clk(fab_clk),
    .rst_in_n(fab_rst_n),
    .test_mode(test_mode),
    .rst_out_n(fab_rst_sync_n)
  );

  // Power-on reset
  // Held registers and the crossings keep their state through a reset of
  // either domain alone. They are cleared only while both reset pins are low.
  assign power_on_in_n = fab_rst_n | core_rst_n;

  pm_reset_sync u_power_on_fab_sync (
    .clk(fab_clk),
    .rst_in_n(power_on_in_n),
    .test_mode(test_mode),
    .rst_out_n(power_on_fab_n)
  );

  pm_reset_sync u_power_on_core_sync (
    .clk(core_clk),
    .rst_in_n(power_on_in_n),
    .test_mode(test_mode),
    .rst_out_n(power_on_core_n)
  );

  // Fabric's view of the core reset
  // The reset synchronizer stretches a short pulse, and the two flops after it
  // make the view synchronous, because it decides bus responses. A fabric
  // reset sets the view to "core in reset" until the level has crossed again.
  pm_reset_sync u_core_reset_fab_sync (
    .clk(fab_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_fab_n)
  );

  pm_cdc_sync u_core_reset_view (
    .clk(fab_clk),
    .rst_n(fab_rst_sync_n),
    .d(core_rst_fab_n),
    .q(core_run_fab)
  );

  // Frame counter and strobe
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      cnt <= 2'd0;
      strobe_r <= 1'b0;
      strobe_d <= 1'b0;
    end else begin
      cnt <= cnt + 2'd1;
      strobe_r <= strobe;
      strobe_d <= strobe_r;
    end
  end

  assign strobe_event = strobe_r & ~strobe_d;

  // Reference channel
  pm_channel u_ref (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cnt(cnt),
    .adc(adc_data[11:0]),
    .freq(cfg_freq[0]),
    .kp_shift(cfg_kp_shift[0]),
    .ki_shift(cfg_ki_shift[0]),
    .phase(channel_phase[0]),
    .integ(channel_integ[0]),
    .res(ref_res)
  );

  // Axes
  for (genvar k = 0; k < AXES; k++) begin : g_axis
    pm_axis u_axis (
      .clk(core_clk),
      .rst_n(core_rst_sync_n),
      .scan_en(scan_en),
      .cnt(cnt),
      .adc(adc_data[12*(k + 1) +: 12]),
      .cfg_freq(cfg_freq[k + 1]),
      .cfg_kp_shift(cfg_kp_shift[k + 1]),
      .cfg_ki_shift(cfg_ki_shift[k + 1]),
      .cfg_corr_en(cfg_corr_en[k]),
      .ref_phase(channel_phase[0]),
      .ref_integ(channel_integ[0]),
      .ref_res(ref_res),
      .strobe_event(strobe_event),
      .cmd_preset(cmd_preset[k]),
      .cmd_preset_value(held_preset_value[k]),
      .cmd_inject(cmd_inject[k]),
      .cmd_inject_bit(held_inject_bit[k]),
      .cmd_clear(cmd_clear[k]),
      .cmd_freeze(cmd_freeze[k]),
      .cmd_run(cmd_run[k]),
      .meas_phase(channel_phase[k + 1]),
      .meas_integ(channel_integ[k + 1]),
      .out_word(out_word[k]),
      .st_mismatch(st_mismatch[k]),
      .st_invalid(st_invalid[k]),
      .st_frozen(st_frozen[k]),
      .st_corr_stopped(st_corr_stopped[k]),
      .cap_rd_req(cap_rd_req[k]),
      .cap_rd_index(cap_rd_index),
      .cap_rd_done(cap_rd_done[k]),
      .cap_rd_error(cap_rd_error[k]),
      .cap_rd_data(cap_rd_data[k]),
      .pos_tvalid(pos_tvalid[k]),
      .pos_tdata(pos_tdata[64*k +: 64]),
      .pos_tuser(pos_tuser[2*k +: 2]),
      .fab_clk(fab_clk),
      .tab_men(tab_men[k]),
      .tab_wen(tab_wen),
      .tab_addr(tab_addr),
      .tab_wdata(tab_wdata),
      .tab_rdata(tab_rdata[k])
    );

    assign axis_status[k] = {st_corr_stopped[k], st_frozen[k], st_invalid[k], st_mismatch[k]};
  end

  // Applied configuration and commands
  pm_cdc_config u_cfg_cdc (
    .fab_clk(fab_clk),
    .fab_power_on_n(power_on_fab_n),
    .fab_start_clk(command_clk),
    .fab_busy(cfg_busy),
    .core_clk(core_clk),
    .core_power_on_n(power_on_core_n),
    .core_land(cfg_land)
  );

  pm_core_config #(
    .AXES(AXES)
  ) u_core_config (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .land(cfg_land),
    .held_freq(held_freq),
    .held_kp_shift(held_kp_shift),
    .held_ki_shift(held_ki_shift),
    .held_corr_en(held_corr_en),
    .held_apply(held_apply),
    .held_preset(held_preset),
    .held_inject(held_inject),
    .held_clear(held_clear),
    .held_freeze(held_freeze),
    .held_run(held_run),
    .cfg_freq(cfg_freq),
    .cfg_kp_shift(cfg_kp_shift),
    .cfg_ki_shift(cfg_ki_shift),
    .cfg_corr_en(cfg_corr_en),
    .cmd_preset(cmd_preset),
    .cmd_inject(cmd_inject),
    .cmd_clear(cmd_clear),
    .cmd_freeze(cmd_freeze),
    .cmd_run(cmd_run)
  );

  // Read-back
  pm_cdc_readback #(
    .SEL_WIDTH(11)
  ) u_readback_cdc (
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_sync_n),
    .fab_power_on_n(power_on_fab_n),
    .fab_start(rb_start),
    .fab_sel(rb_sel),
    .fab_abandon(rb_abandon),
    .fab_idle(rb_idle),
    .fab_pending(rb_pending),
    .fab_done(rb_done),
    .fab_data(rb_data),
    .fab_error(rb_error),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .core_power_on_n(power_on_core_n),
    .scan_en(scan_en),
    .core_arrive(rb_arrive),
    .core_pending(rb_core_pending),
    .core_sel(rb_core_sel),
    .core_valid(rb_valid),
    .core_value(rb_value),
    .core_error(rb_value_error)
  );

  pm_readback_select #(
    .AXES(AXES)
  ) u_readback_select (
    .arrive(rb_arrive),
    .pending(rb_core_pending),
    .sel(rb_core_sel),
    .channel_phase(channel_phase),
    .channel_integ(channel_integ),
    .axis_status(axis_status),
    .axis_out_word(out_word),
    .cap_rd_req(cap_rd_req),
    .cap_rd_index(cap_rd_index),
    .cap_rd_done(cap_rd_done),
    .cap_rd_error(cap_rd_error),
    .cap_rd_data(cap_rd_data),
    .valid(rb_valid),
    .value(rb_value),
    .error(rb_value_error)
  );

  // Status levels
  pm_cdc_sync #(
    .WIDTH(3*AXES)
  ) u_status_sync (
    .clk(fab_clk),
    .rst_n(fab_rst_sync_n),
    .d({st_corr_stopped, st_invalid, st_mismatch}),
    .q({fab_corr_stopped, fab_invalid, fab_mismatch})
  );

  // AHB-Lite slave and register file
  pm_ahb_slave u_ahb (
    .clk(fab_clk),
    .rst_n(fab_rst_sync_n),
    .power_on_n(power_on_fab_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hready(ahb_hready),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .acc_valid(acc_valid),
    .acc_new(acc_new),
    .acc_addr(acc_addr),
    .acc_write(acc_write),
    .acc_ready(acc_ready),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata),
    .wr_commit(wr_commit),
    .wr_addr(wr_addr),
    .wr_data(wr_data)
  );

  pm_regs #(
    .AXES(AXES)
  ) u_regs (
    .clk(fab_clk),
    .rst_n(fab_rst_sync_n),
    .power_on_n(power_on_fab_n),
    .scan_en(scan_en),
    .core_reset(~core_run_fab),
    .acc_valid(acc_valid),
    .acc_new(acc_new),
    .acc_addr(acc_addr),
    .acc_write(acc_write),
    .acc_ready(acc_ready),
    .acc_error(acc_error),
    .acc_rdata(acc_rdata),
    .wr_commit(wr_commit),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .held_freq(held_freq),
    .held_kp_shift(held_kp_shift),
    .held_ki_shift(held_ki_shift),
    .held_corr_en(held_corr_en),
    .held_preset_value(held_preset_value),
    .held_inject_bit(held_inject_bit),
    .held_apply(held_apply),
    .held_preset(held_preset),
    .held_inject(held_inject),
    .held_clear(held_clear),
    .held_freeze(held_freeze),
    .held_run(held_run),
    .command_clk(command_clk),
    .cfg_busy(cfg_busy),
    .rb_start(rb_start),
    .rb_sel(rb_sel),
    .rb_abandon(rb_abandon),
    .rb_idle(rb_idle),
    .rb_pending(rb_pending),
    .rb_done(rb_done),
    .rb_error(rb_error),
    .rb_data(rb_data),
    .mismatch(fab_mismatch),
    .invalid(fab_invalid),
    .corr_stopped(fab_corr_stopped),
    .irq(irq),
    .tab_men(tab_men),
    .tab_wen(tab_wen),
    .tab_addr(tab_addr),
    .tab_wdata(tab_wdata),
    .tab_rdata(tab_rdata)
  );

  // Scan chains are stitched in the layout.
  assign scan_out = '0;

endmodule
