// AHB-Lite registers in fab_clk, copied into core_clk shadows by a toggle handshake.
// Each register write, and each reset of either domain, toggles a load request, and the core
// side answers with an acknowledge toggle while it clocks every shadow through one clock gate.
// Writes wait while a load is in flight, so the registers are stable when the shadows sample them.
// Both halves are cleared while either domain is in reset, and cfg_ready is set by the next load.
module nmb_ahb_regs (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         ahb_hsel,
  input  logic [11:2]  ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   ahb_htrans,
  input  logic [31:0]  ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  input  logic [7:0]   stat_rx_errors [8],
  input  logic [7:0]   stat_req_errors [8],
  output logic         cfg_ready,
  output logic [7:0]   cfg_wide,
  output logic [10:0]  cfg_win_lo [8],
  output logic [10:0]  cfg_win_hi [8],
  output logic [1:0]   cfg_weight [8]
);

  logic        fab_held;
  logic        core_held;
  logic        fab_reset_in_core;
  logic        core_reset_in_fab;
  logic        fab_clear;
  logic        core_clear;

  logic        data_valid_q;
  logic        data_write_q;
  logic [11:2] data_addr_q;
  logic        port_space;
  logic        status_hit;
  logic [2:0]  port_sel;
  logic [2:0]  offset;
  logic        write_phase;
  logic        write_done;
  logic [7:0]  ctrl_write;
  logic [7:0]  window_write;
  logic        register_written;

  logic [7:0]  reg_wide_q;
  logic [1:0]  reg_weight_q [8];
  logic [10:0] reg_win_lo_q [8];
  logic [10:0] reg_win_hi_q [8];

  logic [7:0]  rx_errors_gray [8];
  logic [7:0]  req_errors_gray [8];
  logic [7:0]  counter_gray;
  logic [7:0]  counter_binary;

  logic        request_q;
  logic        acknowledge_sync;
  logic        in_flight;
  logic        load_pending_q;
  logic        load_start;
  logic        loaded_q;
  logic        busy;

  logic        request_sync;
  logic        acknowledge_q;
  logic        load;
  logic        shadow_clk;

  // Reset crossings
  nmb_reset_bridge u_fab_reset_bridge (
    .source_clk   (fab_clk),
    .source_rst_n (fab_rst_n),
    .target_clk   (core_clk),
    .source_held  (fab_held),
    .target_clear (fab_reset_in_core)
  );

  nmb_reset_bridge u_core_reset_bridge (
    .source_clk   (core_clk),
    .source_rst_n (core_rst_n),
    .target_clk   (fab_clk),
    .source_held  (core_held),
    .target_clear (core_reset_in_fab)
  );

  assign fab_clear = fab_held | core_reset_in_fab;
  assign core_clear = core_held | fab_reset_in_core;

  // Address phase
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n)
      data_valid_q <= 1'b0;
    else if (ahb_hready)
      data_valid_q <= ahb_hsel & ahb_htrans[1];
  end

  always_ff @(posedge fab_clk) begin
    if (ahb_hready) begin
      data_write_q <= ahb_hwrite;
      data_addr_q <= ahb_haddr;
    end
  end

  // Decode
  assign port_space = (data_addr_q[11:8] == 4'h0);
  assign status_hit = (data_addr_q == 10'h040);
  assign port_sel = data_addr_q[7:5];
  assign offset = data_addr_q[4:2];

  assign write_phase = data_valid_q & data_write_q;
  assign write_done = write_phase & ~in_flight;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      ctrl_write[n] = write_done & port_space & (port_sel == 3'(n)) & (offset == 3'd0);
      window_write[n] = write_done & port_space & (port_sel == 3'(n)) & (offset == 3'd1);
    end
  end

  assign register_written = |{ctrl_write, window_write};

  // Data phase
  // HREADYOUT is high throughout reset, as AHB requires of every slave
  assign ahb_hreadyout = ~fab_rst_n | ~(write_phase & in_flight);

  // PORT_CTRL and WINDOW
  always_ff @(posedge fab_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (!fab_rst_n) begin
        reg_wide_q[n] <= 1'b1;
        reg_weight_q[n] <= 2'd0;
      end
      else if (ctrl_write[n]) begin
        reg_wide_q[n] <= ahb_hwdata[0];
        reg_weight_q[n] <= ahb_hwdata[5:4];
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    for (int n = 0; n < 8; n++) begin
      if (!fab_rst_n) begin
        reg_win_lo_q[n] <= 11'h000;
        reg_win_hi_q[n] <= 11'h7ff;
      end
      else if (window_write[n]) begin
        reg_win_lo_q[n] <= ahb_hwdata[10:0];
        reg_win_hi_q[n] <= ahb_hwdata[26:16];
      end
    end
  end

  // Error counts into fab_clk
  for (genvar n = 0; n < 8; n++) begin : gen_counter
    nmb_sync #(.WIDTH(8)) u_rx_errors_sync (
      .clk (fab_clk),
      .d   (stat_rx_errors[n]),
      .q   (rx_errors_gray[n])
    );

    nmb_sync #(.WIDTH(8)) u_req_errors_sync (
      .clk (fab_clk),
      .d   (stat_req_errors[n]),
      .q   (req_errors_gray[n])
    );
  end

  // We select the Gray count first and decode only the one being read.
  assign counter_gray = offset[0] ? req_errors_gray[port_sel] : rx_errors_gray[port_sel];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counter_binary[i] = ^(counter_gray >> i);
    end
  end

  // Read data
  always_comb begin
    ahb_hrdata = 32'h0;
    if (status_hit) begin
      ahb_hrdata[0] = loaded_q;
      ahb_hrdata[1] = busy;
    end
    else if (port_space) begin
      case (offset)
        3'd0: begin
          ahb_hrdata[0] = reg_wide_q[port_sel];
          ahb_hrdata[5:4] = reg_weight_q[port_sel];
        end
        3'd1: begin
          ahb_hrdata[10:0] = reg_win_lo_q[port_sel];
          ahb_hrdata[26:16] = reg_win_hi_q[port_sel];
        end
        3'd2, 3'd3: begin
          ahb_hrdata[7:0] = counter_binary;
        end
        default: begin
          ahb_hrdata = 32'h0;
        end
      endcase
    end
  end

  // Load request, fab_clk side
  nmb_sync u_acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge_q),
    .q   (acknowledge_sync)
  );

  assign in_flight = request_q ^ acknowledge_sync;
  assign load_start = load_pending_q & ~in_flight & ~fab_clear;
  assign busy = load_pending_q | in_flight;

  // A write can land in the same cycle as load_start. We keep the load pending for it
  // rather than count on the crossing delay to carry it in the load just started.
  always_ff @(posedge fab_clk) begin
    if (fab_clear) begin
      request_q <= 1'b0;
      load_pending_q <= 1'b1;
      loaded_q <= 1'b0;
    end
    else begin
      if (load_start)
        request_q <= ~request_q;
      if (register_written)
        load_pending_q <= 1'b1;
      else if (load_start)
        load_pending_q <= 1'b0;
      if (!busy)
        loaded_q <= 1'b1;
    end
  end

  // Load, core_clk side
  nmb_sync u_request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_sync)
  );

  assign load = ~core_clear & (request_sync ^ acknowledge_q);

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      acknowledge_q <= 1'b0;
      cfg_ready <= 1'b0;
    end
    else begin
      acknowledge_q <= request_sync;
      if (load)
        cfg_ready <= 1'b1;
    end
  end

  // Shadows
  nmb_clock_gate u_shadow_clock_gate (
    .clk     (core_clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    cfg_wide <= reg_wide_q;
    for (int n = 0; n < 8; n++) begin
      cfg_weight[n] <= reg_weight_q[n];
      cfg_win_lo[n] <= reg_win_lo_q[n];
      cfg_win_hi[n] <= reg_win_hi_q[n];
    end
  end

endmodule
