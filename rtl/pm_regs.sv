// Register file on the fabric clock.
// It decodes each access offered by the AHB-Lite front end and answers it at
// once, makes it wait on one of the crossings or the correction table, or ends
// it with ERROR. Reads in an address phase see the value that a write landing
// in the same cycle leaves behind, so back-to-back transfers act in bus order.
// Held registers are cleared only by the power-on reset, and a fabric reset
// alone returns only the fabric-local registers to their defaults.
module pm_regs #(
  parameter int AXES = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  power_on_n,
  input  logic                  scan_en,
  input  logic                  core_reset,
  input  logic                  acc_valid,
  input  logic                  acc_new,
  input  logic [15:2]           acc_addr,
  input  logic                  acc_write,
  output logic                  acc_ready,
  output logic                  acc_error,
  output logic [31:0]           acc_rdata,
  input  logic                  wr_commit,
  input  logic [15:2]           wr_addr,
  input  logic [31:0]           wr_data,
  output logic [AXES:0][31:0]   held_freq,
  output logic [AXES:0][3:0]    held_kp_shift,
  output logic [AXES:0][3:0]    held_ki_shift,
  output logic [AXES-1:0]       held_corr_en,
  output logic [AXES-1:0][39:0] held_preset_value,
  output logic [AXES-1:0][5:0]  held_inject_bit,
  output logic                  held_apply,
  output logic [AXES-1:0]       held_preset,
  output logic [AXES-1:0]       held_inject,
  output logic [AXES-1:0]       held_clear,
  output logic [AXES-1:0]       held_freeze,
  output logic [AXES-1:0]       held_run,
  output logic                  command_clk,
  input  logic                  cfg_busy,
  output logic                  rb_start,
  output logic [12:2]           rb_sel,
  output logic                  rb_abandon,
  input  logic                  rb_idle,
  input  logic                  rb_pending,
  input  logic                  rb_done,
  input  logic                  rb_error,
  input  logic [63:0]           rb_data,
  input  logic [AXES-1:0]       mismatch,
  input  logic [AXES-1:0]       invalid,
  input  logic [AXES-1:0]       corr_stopped,
  output logic                  irq,
  output logic [AXES-1:0]       tab_men,
  output logic                  tab_wen,
  output logic [7:0]            tab_addr,
  output logic [15:0]           tab_wdata,
  input  logic [AXES-1:0][15:0] tab_rdata
);

  typedef enum logic [4:0] {
    R_NONE,
    R_ID,
    R_BUILD,
    R_COMMAND,
    R_XSTATUS,
    R_IRQ_STATUS,
    R_IRQ_ENABLE,
    R_READ_HI,
    R_FREQ,
    R_LOOP,
    R_INTEGRATOR,
    R_PHASE,
    R_AXIS_CTRL,
    R_PRESET_LO,
    R_PRESET_HI,
    R_INJECT,
    R_AXIS_STATUS,
    R_POSITION_LO,
    R_CAPTURE,
    R_TABLE
  } reg_kind_t;

  localparam logic [31:0] ID_VALUE = 32'h4150_4D31;
  localparam logic [31:0] BUILD_VALUE = {16'd0, 8'd101, 4'd0, 4'(AXES)};
  localparam logic [AXES-1:0] AXIS_BITS = '1;

  // Address map
  function automatic reg_kind_t kind_of(input logic [15:2] addr);
    kind_of = R_NONE;
    if (addr[15:8] == 8'h00) begin
      case (addr[7:2])
        6'd0: kind_of = R_ID;
        6'd1: kind_of = R_BUILD;
        6'd2: kind_of = R_COMMAND;
        6'd3: kind_of = R_XSTATUS;
        6'd4: kind_of = R_IRQ_STATUS;
        6'd5: kind_of = R_IRQ_ENABLE;
        6'd6: kind_of = R_READ_HI;
        default: kind_of = R_NONE;
      endcase
    end else if (addr[15:8] == 8'h01) begin
      if ({28'd0, addr[7:4]} <= AXES) begin
        case (addr[3:2])
          2'd0: kind_of = R_FREQ;
          2'd1: kind_of = R_LOOP;
          2'd2: kind_of = R_INTEGRATOR;
          default: kind_of = R_PHASE;
        endcase
      end
    end else if (addr[15:8] == 8'h02) begin
      if ({30'd0, addr[7:6]} < AXES) begin
        case (addr[5:2])
          4'd0: kind_of = R_AXIS_CTRL;
          4'd1: kind_of = R_PRESET_LO;
          4'd2: kind_of = R_PRESET_HI;
          4'd3: kind_of = R_INJECT;
          4'd4: kind_of = R_AXIS_STATUS;
          4'd5: kind_of = R_POSITION_LO;
          default: kind_of = R_NONE;
        endcase
      end
    end else if (addr[15:12] == 4'h1) begin
      if ({30'd0, addr[11:10]} < AXES) begin
        kind_of = R_CAPTURE;
      end
    end else if (addr[15:12] == 4'h2) begin
      if ({30'd0, addr[11:10]} < AXES) begin
        kind_of = R_TABLE;
      end
    end
  endfunction

  // Channel or axis number of a channel, axis or window address
  function automatic logic [2:0] unit_of(input logic [15:2] addr);
    if (addr[15:12] != 4'h0) begin
      unit_of = {1'b0, addr[11:10]};
    end else if (addr[9]) begin
      unit_of = {1'b0, addr[7:6]};
    end else begin
      unit_of = addr[6:4];
    end
  endfunction

  // Writable bits of each register, for reads of a value that is landing now
  function automatic logic [31:0] write_mask(input reg_kind_t kind);
    case (kind)
      R_IRQ_ENABLE: write_mask = {{(32 - AXES){1'b0}}, AXIS_BITS};
      R_FREQ: write_mask = 32'hFFFF_FFFF;
      R_LOOP: write_mask = 32'h0000_0F0F;
      R_AXIS_CTRL: write_mask = 32'h0000_0001;
      R_PRESET_LO: write_mask = 32'hFFFF_FFFF;
      R_PRESET_HI: write_mask = 32'h0000_00FF;
      R_INJECT: write_mask = 32'h0000_003F;
      default: write_mask = 32'd0;
    endcase
  endfunction

  reg_kind_t       acc_kind;
  logic [2:0]      acc_unit;
  logic [1:0]      acc_axis;
  reg_kind_t       wr_kind;
  logic [2:0]      wr_unit;
  logic            forward;
  logic            cfg_start;
  logic            cfg_busy_now;
  logic            table_open;
  logic            read_hi_load;
  logic            read_hi_clk;
  logic [31:0]     read_hi;
  logic [AXES-1:0] irq_enable;
  logic [AXES-1:0] corr_en_now;
  logic [31:0]     stored_rdata;
  logic [31:0]     unit_freq;
  logic [3:0]      unit_kp_shift;
  logic [3:0]      unit_ki_shift;
  logic            unit_corr_en;
  logic            unit_corr_en_now;
  logic            unit_corr_stopped;
  logic [39:0]     unit_preset_value;
  logic [5:0]      unit_inject_bit;
  logic [15:0]     unit_tab_rdata;

  assign acc_kind = kind_of(acc_addr);
  assign acc_unit = unit_of(acc_addr);
  assign acc_axis = acc_unit[1:0];
  assign wr_kind = kind_of(wr_addr);
  assign wr_unit = unit_of(wr_addr);

  // Held channel registers
  for (genvar c = 0; c <= AXES; c++) begin : g_channel
    logic        freq_clk;
    logic        loop_clk;
    logic [31:0] freq;
    logic [3:0]  kp_shift;
    logic [3:0]  ki_shift;

    pm_clock_gate u_freq_gate (
      .clk(clk),
      .enable(wr_commit && wr_kind == R_FREQ && wr_unit == 3'(c)),
      .test_enable(scan_en),
      .gated_clk(freq_clk)
    );

    always_ff @(posedge freq_clk or negedge power_on_n) begin
      if (!power_on_n) begin
        freq <= 32'h2666_6666;
      end else begin
        freq <= wr_data;
      end
    end

    pm_clock_gate u_loop_gate (
      .clk(clk),
      .enable(wr_commit && wr_kind == R_LOOP && wr_unit == 3'(c)),
      .test_enable(scan_en),
      .gated_clk(loop_clk)
    );

    always_ff @(posedge loop_clk or negedge power_on_n) begin
      if (!power_on_n) begin
        kp_shift <= 4'd7;
        ki_shift <= 4'd1;
      end else begin
        kp_shift <= wr_data[3:0];
        ki_shift <= wr_data[11:8];
      end
    end

    assign held_freq[c] = freq;
    assign held_kp_shift[c] = kp_shift;
    assign held_ki_shift[c] = ki_shift;
  end

  // Held axis registers
  for (genvar k = 0; k < AXES; k++) begin : g_axis
    logic        preset_lo_clk;
    logic        preset_hi_clk;
    logic        inject_clk;
    logic [31:0] preset_lo;
    logic [7:0]  preset_hi;
    logic [5:0]  inject_bit;

    always_ff @(posedge clk or negedge power_on_n) begin
      if (!power_on_n) begin
        held_corr_en[k] <= 1'b0;
      end else if (wr_commit && wr_kind == R_AXIS_CTRL && wr_unit == 3'(k)) begin
        held_corr_en[k] <= wr_data[0];
      end
    end

    pm_clock_gate u_preset_lo_gate (
      .clk(clk),
      .enable(wr_commit && wr_kind == R_PRESET_LO && wr_unit == 3'(k)),
      .test_enable(scan_en),
      .gated_clk(preset_lo_clk)
    );

    always_ff @(posedge preset_lo_clk or negedge power_on_n) begin
      if (!power_on_n) begin
        preset_lo <= '0;
      end else begin
        preset_lo <= wr_data;
      end
    end

    pm_clock_gate u_preset_hi_gate (
      .clk(clk),
      .enable(wr_commit && wr_kind == R_PRESET_HI && wr_unit == 3'(k)),
      .test_enable(scan_en),
      .gated_clk(preset_hi_clk)
    );

    always_ff @(posedge preset_hi_clk or negedge power_on_n) begin
      if (!power_on_n) begin
        preset_hi <= '0;
      end else begin
        preset_hi <= wr_data[7:0];
      end
    end

    assign held_preset_value[k] = {preset_hi, preset_lo};

    // One gate for the whole field, so that a fabric reset at the commit
    // edge leaves either the old or the new bit number, never a mix.
    pm_clock_gate u_inject_gate (
      .clk(clk),
      .enable(wr_commit && wr_kind == R_INJECT && wr_unit == 3'(k)),
      .test_enable(scan_en),
      .gated_clk(inject_clk)
    );

    always_ff @(posedge inject_clk or negedge power_on_n) begin
      if (!power_on_n) begin
        inject_bit <= '0;
      end else begin
        inject_bit <= wr_data[5:0];
      end
    end

    assign held_inject_bit[k] = inject_bit;

    // AXIS_CTRL as it stands after a write landing in this cycle
    assign corr_en_now[k] = (wr_commit && wr_kind == R_AXIS_CTRL && wr_unit == 3'(k)) ? wr_data[0] : held_corr_en[k];
  end

  // COMMAND starts a transfer when any bit is set
  // The gated clock also toggles the request of the configuration crossing,
  // so a fabric reset at the commit edge starts the transfer with its new
  // bits or does neither.
  assign cfg_start = wr_commit && wr_kind == R_COMMAND && wr_data != 32'd0;
  assign cfg_busy_now = cfg_busy | cfg_start;

  pm_clock_gate u_command_gate (
    .clk(clk),
    .enable(cfg_start),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk or negedge power_on_n) begin
    if (!power_on_n) begin
      held_apply <= 1'b0;
      held_preset <= '0;
      held_inject <= '0;
      held_clear <= '0;
      held_freeze <= '0;
      held_run <= '0;
    end else begin
      held_apply <= wr_data[0];
      held_preset <= wr_data[4 +: AXES];
      held_inject <= wr_data[8 +: AXES];
      held_clear <= wr_data[12 +: AXES];
      held_freeze <= wr_data[16 +: AXES];
      held_run <= wr_data[20 +: AXES];
    end
  end

  // Interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= AXIS_BITS;
    end else if (wr_commit && wr_kind == R_IRQ_ENABLE) begin
      irq_enable <= wr_data[AXES-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(mismatch & irq_enable);
    end
  end

  // Upper word of 64-bit reads
  pm_clock_gate u_read_hi_gate (
    .clk(clk),
    .enable(read_hi_load),
    .test_enable(scan_en),
    .gated_clk(read_hi_clk)
  );

  always_ff @(posedge read_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_hi <= '0;
    end else begin
      read_hi <= rb_data[63:32];
    end
  end

  // Registers of the addressed channel or axis
  always_comb begin
    unit_freq = '0;
    unit_kp_shift = '0;
    unit_ki_shift = '0;
    for (int c = 0; c <= AXES; c++) begin
      if (acc_unit == 3'(c)) begin
        unit_freq = held_freq[c];
        unit_kp_shift = held_kp_shift[c];
        unit_ki_shift = held_ki_shift[c];
      end
    end
  end

  always_comb begin
    unit_corr_en = 1'b0;
    unit_corr_en_now = 1'b0;
    unit_corr_stopped = 1'b0;
    unit_preset_value = '0;
    unit_inject_bit = '0;
    unit_tab_rdata = '0;
    for (int k = 0; k < AXES; k++) begin
      if (acc_axis == 2'(k)) begin
        unit_corr_en = held_corr_en[k];
        unit_corr_en_now = corr_en_now[k];
        unit_corr_stopped = corr_stopped[k];
        unit_preset_value = held_preset_value[k];
        unit_inject_bit = held_inject_bit[k];
        unit_tab_rdata = tab_rdata[k];
      end
    end
  end

  // Read data
  always_comb begin
    case (acc_kind)
      R_ID: stored_rdata = ID_VALUE;
      R_BUILD: stored_rdata = BUILD_VALUE;
      R_XSTATUS: stored_rdata = {29'd0, ~rb_idle, core_reset, cfg_busy_now};
      R_IRQ_STATUS: stored_rdata = {{(24 - AXES){1'b0}}, invalid, {(8 - AXES){1'b0}}, mismatch};
      R_IRQ_ENABLE: stored_rdata = {{(32 - AXES){1'b0}}, irq_enable};
      R_READ_HI: stored_rdata = read_hi;
      R_FREQ: stored_rdata = unit_freq;
      R_LOOP: stored_rdata = {20'd0, unit_ki_shift, 4'd0, unit_kp_shift};
      R_AXIS_CTRL: stored_rdata = {31'd0, unit_corr_en};
      R_PRESET_LO: stored_rdata = unit_preset_value[31:0];
      R_PRESET_HI: stored_rdata = {24'd0, unit_preset_value[39:32]};
      R_INJECT: stored_rdata = {26'd0, unit_inject_bit};
      R_INTEGRATOR, R_PHASE, R_AXIS_STATUS, R_POSITION_LO, R_CAPTURE: stored_rdata = rb_data[31:0];
      R_TABLE: stored_rdata = {{16{unit_tab_rdata[15]}}, unit_tab_rdata};
      default: stored_rdata = 32'd0;
    endcase
  end

  assign forward = wr_commit && wr_addr == acc_addr;
  assign acc_rdata = forward ? (wr_data & write_mask(acc_kind)) : stored_rdata;

  // Access decision
  assign table_open = ~unit_corr_en_now & unit_corr_stopped;

  always_comb begin
    acc_ready = 1'b1;
    acc_error = 1'b0;
    rb_start = 1'b0;
    rb_abandon = 1'b0;
    read_hi_load = 1'b0;
    tab_men = '0;
    tab_wen = 1'b0;
    case (acc_kind)
      R_ID, R_BUILD, R_XSTATUS, R_IRQ_STATUS, R_READ_HI: begin
        acc_error = acc_write;
      end
      R_IRQ_ENABLE: begin
        acc_ready = 1'b1;
      end
      R_COMMAND: begin
        acc_error = core_reset;
        acc_ready = ~acc_write | ~cfg_busy_now;
      end
      R_FREQ, R_LOOP, R_AXIS_CTRL, R_PRESET_LO, R_PRESET_HI, R_INJECT: begin
        acc_ready = ~acc_write | ~cfg_busy_now;
      end
      R_INTEGRATOR, R_PHASE, R_AXIS_STATUS, R_POSITION_LO, R_CAPTURE: begin
        // The fabric's view of the core reset decides, never the handshake.
        // A read starts once the crossing is idle, and one that ends with
        // ERROR gives up its request.
        acc_error = acc_write | core_reset | (rb_done & rb_error);
        acc_ready = rb_done;
        rb_start = acc_valid & ~acc_write & ~core_reset & ~rb_pending & rb_idle;
        rb_abandon = acc_valid & core_reset;
        read_hi_load = acc_valid & rb_done & ~rb_error & ~core_reset
                       & (acc_kind == R_POSITION_LO || acc_kind == R_CAPTURE);
      end
      R_TABLE: begin
        // The access is judged in the address phase. A read is made at
        // once, a write in the wait cycle with the write data.
        acc_error = acc_new & ~table_open;
        acc_ready = ~acc_new;
        for (int k = 0; k < AXES; k++) begin
          tab_men[k] = acc_valid & (acc_axis == 2'(k)) & (acc_new ? (table_open & ~acc_write) : acc_write);
        end
        tab_wen = ~acc_new & acc_write;
      end
      default: begin
        acc_error = 1'b1;
      end
    endcase
  end

  assign rb_sel = acc_addr[12:2];
  assign tab_addr = acc_addr[9:2];
  assign tab_wdata = wr_data[15:0];

endmodule
