// One measurement axis: its own channel, the band entry registers that align
// it with the reference, and the back end from unwrap to stream and capture.
// The band's two SRAMs are placed at this level, where the floorplan finds
// them by instance name.
module pm_axis (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  cnt,
  input  logic [11:0] adc,
  input  logic [31:0] cfg_freq,
  input  logic [3:0]  cfg_kp_shift,
  input  logic [3:0]  cfg_ki_shift,
  input  logic        cfg_corr_en,
  input  logic [31:0] ref_phase,
  input  logic [31:0] ref_integ,
  input  logic [15:0] ref_res,
  input  logic        strobe_event,
  input  logic        cmd_preset,
  input  logic [39:0] cmd_preset_value,
  input  logic        cmd_inject,
  input  logic [5:0]  cmd_inject_bit,
  input  logic        cmd_clear,
  input  logic        cmd_freeze,
  input  logic        cmd_run,
  output logic [31:0] meas_phase,
  output logic [31:0] meas_integ,
  output logic [63:0] out_word,
  output logic        st_mismatch,
  output logic        st_invalid,
  output logic        st_frozen,
  output logic        st_corr_stopped,
  input  logic        cap_rd_req,
  input  logic [7:0]  cap_rd_index,
  output logic        cap_rd_done,
  output logic        cap_rd_error,
  output logic [63:0] cap_rd_data,
  output logic        pos_tvalid,
  output logic [63:0] pos_tdata,
  output logic [1:0]  pos_tuser,
  input  logic        fab_clk,
  input  logic        tab_men,
  input  logic        tab_wen,
  input  logic [7:0]  tab_addr,
  input  logic [15:0] tab_wdata,
  output logic [15:0] tab_rdata
);

  logic [15:0]        meas_res;
  logic [31:0]        pr;
  logic [31:0]        pm;
  logic [31:0]        ir;
  logic [31:0]        im;
  logic [15:0]        rr;
  logic [15:0]        rm;
  logic signed [42:0] z4;
  logic               mismatch;
  logic               invalid;
  logic [7:0]         fringe_phase;
  logic               table_men;
  logic [15:0]        table_dout;
  logic signed [15:0] corr;
  logic signed [39:0] pos_out;
  logic signed [23:0] vel_out;
  logic signed [39:0] ext_pos;
  logic signed [23:0] ext_vel;
  logic               pend;
  logic               capture_men;
  logic               capture_wen;
  logic               capture_ren;
  logic [7:0]         capture_addr;
  logic [63:0]        capture_din;
  logic [63:0]        capture_dout;

  // Measurement channel
  pm_channel u_channel (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cnt(cnt),
    .adc(adc),
    .freq(cfg_freq),
    .kp_shift(cfg_kp_shift),
    .ki_shift(cfg_ki_shift),
    .phase(meas_phase),
    .integ(meas_integ),
    .res(meas_res)
  );

  // Band entry, one stage on each side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pr <= '0;
      pm <= '0;
      ir <= '0;
      im <= '0;
      rr <= '0;
      rm <= '0;
    end else begin
      pr <= ref_phase;
      pm <= meas_phase;
      ir <= ref_integ;
      im <= meas_integ;
      rr <= ref_res;
      rm <= meas_res;
    end
  end

  pm_unwrap u_unwrap (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pm(pm),
    .pr(pr),
    .cmd_preset(cmd_preset),
    .cmd_preset_value(cmd_preset_value),
    .cmd_inject(cmd_inject),
    .cmd_inject_bit(cmd_inject_bit),
    .cmd_clear(cmd_clear),
    .fringe_phase(fringe_phase),
    .corr(corr),
    .z4(z4),
    .mismatch(mismatch),
    .invalid(invalid)
  );

  pm_nonlin_corr u_nonlin_corr (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cnt(cnt),
    .z4(z4),
    .rm(rm),
    .rr(rr),
    .im(im),
    .ir(ir),
    .corr_en(cfg_corr_en),
    .table_men(table_men),
    .table_dout(table_dout),
    .corr(corr),
    .pos_out(pos_out),
    .vel_out(vel_out),
    .corr_stopped(st_corr_stopped)
  );

  // Correction table, port A on the fabric clock and port B read-only here
  pm_sram_2p_256x16 u_corr_ram (
    .a_clk(fab_clk),
    .a_men(tab_men),
    .a_wen(tab_wen),
    .a_ren(~tab_wen),
    .a_addr(tab_addr),
    .a_din(tab_wdata),
    .a_dout(tab_rdata),
    .b_clk(clk),
    .b_men(table_men),
    .b_wen(1'b0),
    .b_ren(1'b1),
    .b_addr(fringe_phase),
    .b_din(16'd0),
    .b_dout(table_dout)
  );

  pm_data_age u_data_age (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cnt(cnt),
    .strobe_event(strobe_event),
    .pos_out(pos_out),
    .vel_out(vel_out),
    .ext_pos(ext_pos),
    .ext_vel(ext_vel),
    .pend(pend)
  );

  pm_stream u_stream (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cnt(cnt),
    .pos_out(pos_out),
    .vel_out(vel_out),
    .ext_pos(ext_pos),
    .ext_vel(ext_vel),
    .pend(pend),
    .mismatch(mismatch),
    .invalid(invalid),
    .tvalid(pos_tvalid),
    .tdata(pos_tdata),
    .tuser(pos_tuser)
  );

  pm_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tvalid(pos_tvalid),
    .tdata(pos_tdata),
    .cmd_freeze(cmd_freeze),
    .cmd_run(cmd_run),
    .cap_rd_req(cap_rd_req),
    .cap_rd_index(cap_rd_index),
    .cap_rd_done(cap_rd_done),
    .cap_rd_error(cap_rd_error),
    .cap_rd_data(cap_rd_data),
    .frozen(st_frozen),
    .ram_men(capture_men),
    .ram_wen(capture_wen),
    .ram_ren(capture_ren),
    .ram_addr(capture_addr),
    .ram_din(capture_din),
    .ram_dout(capture_dout)
  );

  pm_sram_1p_256x64 u_capture_ram (
    .clk(clk),
    .men(capture_men),
    .wen(capture_wen),
    .ren(capture_ren),
    .addr(capture_addr),
    .din(capture_din),
    .dout(capture_dout)
  );

  // Status and read-back
  assign st_mismatch = mismatch;
  assign st_invalid = invalid;
  assign out_word = {vel_out, pos_out};

endmodule
