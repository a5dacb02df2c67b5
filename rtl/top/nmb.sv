// Top of the eight-port NoC-attached memory block.
module nmb (
  input  logic           core_clk,
  input  logic           fab_clk,
  input  logic           noc_clk,
  input  logic           core_rst_n,
  input  logic           fab_rst_n,
  input  logic           noc_rst_n,
  input  logic           test_clk,
  input  logic           test_mode,
  input  logic           scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [58:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [58:0]    scan_out,

  input  logic           rx_fclk0,
  input  logic [143:0]   rx_link0,
  output logic           tx_fclk0,
  output logic [143:0]   tx_link0,
  input  logic           fabric0_req_valid,
  output logic           fabric0_req_ready,
  input  logic           fabric0_req_write,
  input  logic [11:0]    fabric0_req_addr,
  input  logic [1:0]     fabric0_req_hen,
  input  logic [127:0]   fabric0_req_wdata,
  output logic           fabric0_rsp_valid,
  input  logic           fabric0_rsp_ready,
  output logic           fabric0_rsp_write,
  output logic           fabric0_rsp_err,
  output logic [127:0]   fabric0_rsp_rdata,

  input  logic           rx_fclk1,
  input  logic [143:0]   rx_link1,
  output logic           tx_fclk1,
  output logic [143:0]   tx_link1,
  input  logic           fabric1_req_valid,
  output logic           fabric1_req_ready,
  input  logic           fabric1_req_write,
  input  logic [11:0]    fabric1_req_addr,
  input  logic [1:0]     fabric1_req_hen,
  input  logic [127:0]   fabric1_req_wdata,
  output logic           fabric1_rsp_valid,
  input  logic           fabric1_rsp_ready,
  output logic           fabric1_rsp_write,
  output logic           fabric1_rsp_err,
  output logic [127:0]   fabric1_rsp_rdata,

  input  logic           rx_fclk2,
  input  logic [143:0]   rx_link2,
  output logic           tx_fclk2,
  output logic [143:0]   tx_link2,
  input  logic           fabric2_req_valid,
  output logic           fabric2_req_ready,
  input  logic           fabric2_req_write,
  input  logic [11:0]    fabric2_req_addr,
  input  logic [1:0]     fabric2_req_hen,
  input  logic [127:0]   fabric2_req_wdata,
  output logic           fabric2_rsp_valid,
  input  logic           fabric2_rsp_ready,
  output logic           fabric2_rsp_write,
  output logic           fabric2_rsp_err,
  output logic [127:0]   fabric2_rsp_rdata,

  input  logic           rx_fclk3,
  input  logic [143:0]   rx_link3,
  output logic           tx_fclk3,
  output logic [143:0]   tx_link3,
  input  logic           fabric3_req_valid,
  output logic           fabric3_req_ready,
  input  logic           fabric3_req_write,
  input  logic [11:0]    fabric3_req_addr,
  input  logic [1:0]     fabric3_req_hen,
  input  logic [127:0]   fabric3_req_wdata,
  output logic           fabric3_rsp_valid,
  input  logic           fabric3_rsp_ready,
  output logic           fabric3_rsp_write,
  output logic           fabric3_rsp_err,
  output logic [127:0]   fabric3_rsp_rdata,

  input  logic           rx_fclk4,
  input  logic [143:0]   rx_link4,
  output logic           tx_fclk4,
  output logic [143:0]   tx_link4,
  input  logic           fabric4_req_valid,
  output logic           fabric4_req_ready,
  input  logic           fabric4_req_write,
  input  logic [11:0]    fabric4_req_addr,
  input  logic [1:0]     fabric4_req_hen,
  input  logic [127:0]   fabric4_req_wdata,
  output logic           fabric4_rsp_valid,
  input  logic           fabric4_rsp_ready,
  output logic           fabric4_rsp_write,
  output logic           fabric4_rsp_err,
  output logic [127:0]   fabric4_rsp_rdata,

  input  logic           rx_fclk5,
  input  logic [143:0]   rx_link5,
  output logic           tx_fclk5,
  output logic [143:0]   tx_link5,
  input  logic           fabric5_req_valid,
  output logic           fabric5_req_ready,
  input  logic           fabric5_req_write,
  input  logic [11:0]    fabric5_req_addr,
  input  logic [1:0]     fabric5_req_hen,
  input  logic [127:0]   fabric5_req_wdata,
  output logic           fabric5_rsp_valid,
  input  logic           fabric5_rsp_ready,
  output logic           fabric5_rsp_write,
  output logic           fabric5_rsp_err,
  output logic [127:0]   fabric5_rsp_rdata,

  input  logic           rx_fclk6,
  input  logic [143:0]   rx_link6,
  output logic           tx_fclk6,
  output logic [143:0]   tx_link6,
  input  logic           fabric6_req_valid,
  output logic           fabric6_req_ready,
  input  logic           fabric6_req_write,
  input  logic [11:0]    fabric6_req_addr,
  input  logic [1:0]     fabric6_req_hen,
  input  logic [127:0]   fabric6_req_wdata,
  output logic           fabric6_rsp_valid,
  input  logic           fabric6_rsp_ready,
  output logic           fabric6_rsp_write,
  output logic           fabric6_rsp_err,
  output logic [127:0]   fabric6_rsp_rdata,

  input  logic           rx_fclk7,
  input  logic [143:0]   rx_link7,
  output logic           tx_fclk7,
  output logic [143:0]   tx_link7,
  input  logic           fabric7_req_valid,
  output logic           fabric7_req_ready,
  input  logic           fabric7_req_write,
  input  logic [11:0]    fabric7_req_addr,
  input  logic [1:0]     fabric7_req_hen,
  input  logic [127:0]   fabric7_req_wdata,
  output logic           fabric7_rsp_valid,
  input  logic           fabric7_rsp_ready,
  output logic           fabric7_rsp_write,
  output logic           fabric7_rsp_err,
  output logic [127:0]   fabric7_rsp_rdata,

  input  logic           ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]    ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]     ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic           ahb_hreadyout,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hresp,

  input  logic [287:0]   pt_east_in,
  output logic [287:0]   pt_east_out,
  input  logic [287:0]   pt_west_in,
  output logic [287:0]   pt_west_out
);

  logic         core_clk_root;
  logic         fab_clk_root;
  logic         noc_clk_root;
  logic         core_rst_sync_n;
  logic         fab_rst_sync_n;
  logic         noc_rst_sync_n;

  logic [7:0]   xbar_req_valid;
  logic [1:0]   xbar_req_bank [8];
  logic [7:0]   xbar_req_grant;
  logic [7:0]   xbar_req_write;
  logic [8:0]   xbar_req_row [8];
  logic [1:0]   xbar_req_hen [8];
  logic [127:0] xbar_req_wdata [8];
  logic [4:0]   xbar_req_tag [8];
  logic [7:0]   xbar_rsp_valid;
  logic [4:0]   xbar_rsp_tag [8];
  logic [127:0] xbar_rsp_rdata [8];

  logic         cfg_ready;
  logic [7:0]   cfg_wide;
  logic [10:0]  cfg_win_lo [8];
  logic [10:0]  cfg_win_hi [8];
  logic [1:0]   cfg_weight [8];
  logic [7:0]   stat_rx_errors [8];
  logic [7:0]   stat_req_errors [8];

  logic [7:0]   column_grant [4][4];
  logic [148:0] tap_bus [4][4];
  logic [3:0]   bank_rsp_valid;
  logic [2:0]   bank_rsp_port [4];
  logic [4:0]   bank_rsp_tag [4];
  logic [127:0] bank_rsp_rdata [4];

  // Clock roots
  nmb_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk_root)
  );

  nmb_clock_mux u_fab_clock_mux (
    .clk_func  (fab_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clk_root)
  );

  nmb_clock_mux u_noc_clock_mux (
    .clk_func  (noc_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (noc_clk_root)
  );

  // Reset synchronizers
  nmb_reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  nmb_reset_sync u_fab_reset_sync (
    .clk       (fab_clk_root),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  nmb_reset_sync u_noc_reset_sync (
    .clk       (noc_clk_root),
    .rst_n_in  (noc_rst_n),
    .test_mode (test_mode),
    .rst_n_out (noc_rst_sync_n)
  );

  // Port partitions
  nmb_port u_port0 (
    .rx_fclk          (rx_fclk0),
    .rx_link          (rx_link0),
    .tx_fclk          (tx_fclk0),
    .tx_link          (tx_link0),
    .fabric_req_valid (fabric0_req_valid),
    .fabric_req_ready (fabric0_req_ready),
    .fabric_req_write (fabric0_req_write),
    .fabric_req_addr  (fabric0_req_addr),
    .fabric_req_hen   (fabric0_req_hen),
    .fabric_req_wdata (fabric0_req_wdata),
    .fabric_rsp_valid (fabric0_rsp_valid),
    .fabric_rsp_ready (fabric0_rsp_ready),
    .fabric_rsp_write (fabric0_rsp_write),
    .fabric_rsp_err   (fabric0_rsp_err),
    .fabric_rsp_rdata (fabric0_rsp_rdata),
    .core_clk         (core_clk_root),
    .fab_clk          (fab_clk_root),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[6:0]),
    .scan_out         (scan_out[6:0]),
    .xbar_req_valid   (xbar_req_valid[0]),
    .xbar_req_bank    (xbar_req_bank[0]),
    .xbar_req_grant   (xbar_req_grant[0]),
    .xbar_req_write   (xbar_req_write[0]),
    .xbar_req_row     (xbar_req_row[0]),
    .xbar_req_hen     (xbar_req_hen[0]),
    .xbar_req_wdata   (xbar_req_wdata[0]),
    .xbar_req_tag     (xbar_req_tag[0]),
    .xbar_rsp_valid   (xbar_rsp_valid[0]),
    .xbar_rsp_tag     (xbar_rsp_tag[0]),
    .xbar_rsp_rdata   (xbar_rsp_rdata[0]),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide[0]),
    .cfg_win_lo       (cfg_win_lo[0]),
    .cfg_win_hi       (cfg_win_hi[0]),
    .stat_rx_errors   (stat_rx_errors[0]),
    .stat_req_errors  (stat_req_errors[0])
  );

  nmb_port u_port1 (
    .rx_fclk          (rx_fclk1),
    .rx_link          (rx_link1),
    .tx_fclk          (tx_fclk1),
    .tx_link          (tx_link1),
    .fabric_req_valid (fabric1_req_valid),
    .fabric_req_ready (fabric1_req_ready),
    .fabric_req_write (fabric1_req_write),
    .fabric_req_addr  (fabric1_req_addr),
    .fabric_req_hen   (fabric1_req_hen),
    .fabric_req_wdata (fabric1_req_wdata),
    .fabric_rsp_valid (fabric1_rsp_valid),
    .fabric_rsp_ready (fabric1_rsp_ready),
    .fabric_rsp_write (fabric1_rsp_write),
    .fabric_rsp_err   (fabric1_rsp_err),
    .fabric_rsp_rdata (fabric1_rsp_rdata),
    .core_clk         (core_clk_root),
    .fab_clk          (fab_clk_root),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:7]),
    .scan_out         (scan_out[13:7]),
    .xbar_req_valid   (xbar_req_valid[1]),
    .xbar_req_bank    (xbar_req_bank[1]),
    .xbar_req_grant   (xbar_req_grant[1]),
    .xbar_req_write   (xbar_req_write[1]),
    .xbar_req_row     (xbar_req_row[1]),
    .xbar_req_hen     (xbar_req_hen[1]),
    .xbar_req_wdata   (xbar_req_wdata[1]),
    .xbar_req_tag     (xbar_req_tag[1]),
    .xbar_rsp_valid   (xbar_rsp_valid[1]),
    .xbar_rsp_tag     (xbar_rsp_tag[1]),
    .xbar_rsp_rdata   (xbar_rsp_rdata[1]),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide[1]),
    .cfg_win_lo       (cfg_win_lo[1]),
    .cfg_win_hi       (cfg_win_hi[1]),
    .stat_rx_errors   (stat_rx_errors[1]),
    .stat_req_errors  (stat_req_errors[1])
  );

  nmb_port u_port2 (
    .rx_fclk          (rx_fclk2),
    .rx_link          (rx_link2),
    .tx_fclk          (tx_fclk2),
    .tx_link          (tx_link2),
    .fabric_req_valid (fabric2_req_valid),
    .fabric_req_ready (fabric2_req_ready),
    .fabric_req_write (fabric2_req_write),
    .fabric_req_addr  (fabric2_req_addr),
    .fabric_req_hen   (fabric2_req_hen),
    .fabric_req_wdata (fabric2_req_wdata),
    .fabric_rsp_valid (fabric2_rsp_valid),
    .fabric_rsp_ready (fabric2_rsp_ready),
    .fabric_rsp_write (fabric2_rsp_write),
    .fabric_rsp_err   (fabric2_rsp_err),
    .fabric_rsp_rdata (fabric2_rsp_rdata),
    .core_clk         (core_clk_root),
    .fab_clk          (fab_clk_root),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[20:14]),
    .scan_out         (scan_out[20:14]),
    .xbar_req_valid   (xbar_req_valid[2]),
    .xbar_req_bank    (xbar_req_bank[2]),
    .xbar_req_grant   (xbar_req_grant[2]),
    .xbar_req_write   (xbar_req_write[2]),
    .xbar_req_row     (xbar_req_row[2]),
    .xbar_req_hen     (xbar_req_hen[2]),
    .xbar_req_wdata   (xbar_req_wdata[2]),
    .xbar_req_tag     (xbar_req_tag[2]),
    .xbar_rsp_valid   (xbar_rsp_valid[2]),
    .xbar_rsp_tag     (xbar_rsp_tag[2]),
    .xbar_rsp_rdata   (xbar_rsp_rdata[2]),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide[2]),
    .cfg_win_lo       (cfg_win_lo[2]),
    .cfg_win_hi       (cfg_win_hi[2]),
    .stat_rx_errors   (stat_rx_errors[2]),
    .stat_req_errors  (stat_req_errors[2])
  );

  nmb_port u_port3 (
    .rx_fclk          (rx_fclk3),
    .rx_link          (rx_link3),
    .tx_fclk          (tx_fclk3),
    .tx_link          (tx_link3),
    .fabric_req_valid (fabric3_req_valid),
    .fabric_req_ready (fabric3_req_ready),
    .fabric_req_write (fabric3_req_write),
    .fabric_req_addr  (fabric3_req_addr),
    .fabric_req_hen   (fabric3_req_hen),
    .fabric_req_wdata (fabric3_req_wdata),
    .fabric_rsp_valid (fabric3_rsp_valid),
    .fabric_rsp_ready (fabric3_rsp_ready),
    .fabric_rsp_write (fabric3_rsp_write),
    .fabric_rsp_err   (fabric3_rsp_err),
    .fabric_rsp_rdata (fabric3_rsp_rdata),
    .core_clk         (core_clk_root),
    .fab_clk          (fab_clk_root),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:21]),
    .scan_out         (scan_out[27:21]),
    .xbar_req_valid   (xbar_req_valid[3]),
    .xbar_req_bank    (xbar_req_bank[3]),
    .xbar_req_grant   (xbar_req_grant[3]),
    .xbar_req_write   (xbar_req_write[3]),
    .xbar_req_row     (xbar_req_row[3]),
    .xbar_req_hen     (xbar_req_hen[3]),
    .xbar_req_wdata   (xbar_req_wdata[3]),
    .xbar_req_tag     (xbar_req_tag[3]),
    .xbar_rsp_valid   (xbar_rsp_valid[3]),
    .xbar_rsp_tag     (xbar_rsp_tag[3]),
    .xbar_rsp_rdata   (xbar_rsp_rdata[3]),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide[3]),
    .cfg_win_lo       (cfg_win_lo[3]),
    .cfg_win_hi       (cfg_win_hi[3]),
    .stat_rx_errors   (stat_rx_errors[3]),
    .stat_req_errors  (stat_req_errors[3])
  );

  nmb_port u_port4 (
    .rx_fclk          (rx_fclk4),
    .rx_link          (rx_link4),
    .tx_fclk          (tx_fclk4),
    .tx_link          (tx_link4),
    .fabric_req_valid (fabric4_req_valid),
    .fabric_req_ready (fabric4_req_ready),
    .fabric_req_write (fabric4_req_write),
    .fabric_req_addr  (fabric4_req_addr),
    .fabric_req_hen   (fabric4_req_hen),
    .fabric_req_wdata (fabric4_req_wdata),
    .fabric_rsp_valid (fabric4_rsp_valid),
    .fabric_rsp_ready (fabric4_rsp_ready),
    .fabric_rsp_write (fabric4_rsp_write),
    .fabric_rsp_err   (fabric4_rsp_err),
    .fabric_rsp_rdata (fabric4_rsp_rdata),
    .core_clk         (core_clk_root),
    .fab_clk          (fab_clk_root),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[34:28]),
    .scan_out         (scan_out[34:28]),
    .xbar_req_valid   (xbar_req_valid[4]),
    .xbar_req_bank    (xbar_req_bank[4]),
    .xbar_req_grant   (xbar_req_grant[4]),
    .xbar_req_write   (xbar_req_write[4]),
    .xbar_req_row     (xbar_req_row[4]),
    .xbar_req_hen     (xbar_req_hen[4]),
    .xbar_req_wdata   (xbar_req_wdata[4]),
    .xbar_req_tag     (xbar_req_tag[4]),
    .xbar_rsp_valid   (xbar_rsp_valid[4]),
    .xbar_rsp_tag     (xbar_rsp_tag[4]),
    .xbar_rsp_rdata   (xbar_rsp_rdata[4]),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide[4]),
    .cfg_win_lo       (cfg_win_lo[4]),
    .cfg_win_hi       (cfg_win_hi[4]),
    .stat_rx_errors   (stat_rx_errors[4]),
    .stat_req_errors  (stat_req_errors[4])
  );

  nmb_port u_port5 (
    .rx_fclk          (rx_fclk5),
    .rx_link          (rx_link5),
    .tx_fclk          (tx_fclk5),
    .tx_link          (tx_link5),
    .fabric_req_valid (fabric5_req_valid),
    .fabric_req_ready (fabric5_req_ready),
    .fabric_req_write (fabric5_req_write),
    .fabric_req_addr  (fabric5_req_addr),
    .fabric_req_hen   (fabric5_req_hen),
    .fabric_req_wdata (fabric5_req_wdata),
    .fabric_rsp_valid (fabric5_rsp_valid),
    .fabric_rsp_ready (fabric5_rsp_ready),
    .fabric_rsp_write (fabric5_rsp_write),
    .fabric_rsp_err   (fabric5_rsp_err),
    .fabric_rsp_rdata (fabric5_rsp_rdata),
    .core_clk         (core_clk_root),
    .fab_clk          (fab_clk_root),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[41:35]),
    .scan_out         (scan_out[41:35]),
    .xbar_req_valid   (xbar_req_valid[5]),
    .xbar_req_bank    (xbar_req_bank[5]),
    .xbar_req_grant   (xbar_req_grant[5]),
    .xbar_req_write   (xbar_req_write[5]),
    .xbar_req_row     (xbar_req_row[5]),
    .xbar_req_hen     (xbar_req_hen[5]),
    .xbar_req_wdata   (xbar_req_wdata[5]),
    .xbar_req_tag     (xbar_req_tag[5]),
    .xbar_rsp_valid   (xbar_rsp_valid[5]),
    .xbar_rsp_tag     (xbar_rsp_tag[5]),
    .xbar_rsp_rdata   (xbar_rsp_rdata[5]),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide[5]),
    .cfg_win_lo       (cfg_win_lo[5]),
    .cfg_win_hi       (cfg_win_hi[5]),
    .stat_rx_errors   (stat_rx_errors[5]),
    .stat_req_errors  (stat_req_errors[5])
  );

  nmb_port u_port6 (
    .rx_fclk          (rx_fclk6),
    .rx_link          (rx_link6),
    .tx_fclk          (tx_fclk6),
    .tx_link          (tx_link6),
    .fabric_req_valid (fabric6_req_valid),
    .fabric_req_ready (fabric6_req_ready),
    .fabric_req_write (fabric6_req_write),
    .fabric_req_addr  (fabric6_req_addr),
    .fabric_req_hen   (fabric6_req_hen),
    .fabric_req_wdata (fabric6_req_wdata),
    .fabric_rsp_valid (fabric6_rsp_valid),
    .fabric_rsp_ready (fabric6_rsp_ready),
    .fabric_rsp_write (fabric6_rsp_write),
    .fabric_rsp_err   (fabric6_rsp_err),
    .fabric_rsp_rdata (fabric6_rsp_rdata),
    .core_clk         (core_clk_root),
    .fab_clk          (fab_clk_root),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[48:42]),
    .scan_out         (scan_out[48:42]),
    .xbar_req_valid   (xbar_req_valid[6]),
    .xbar_req_bank    (xbar_req_bank[6]),
    .xbar_req_grant   (xbar_req_grant[6]),
    .xbar_req_write   (xbar_req_write[6]),
    .xbar_req_row     (xbar_req_row[6]),
    .xbar_req_hen     (xbar_req_hen[6]),
    .xbar_req_wdata   (xbar_req_wdata[6]),
    .xbar_req_tag     (xbar_req_tag[6]),
    .xbar_rsp_valid   (xbar_rsp_valid[6]),
    .xbar_rsp_tag     (xbar_rsp_tag[6]),
    .xbar_rsp_rdata   (xbar_rsp_rdata[6]),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide[6]),
    .cfg_win_lo       (cfg_win_lo[6]),
    .cfg_win_hi       (cfg_win_hi[6]),
    .stat_rx_errors   (stat_rx_errors[6]),
    .stat_req_errors  (stat_req_errors[6])
  );

  nmb_port u_port7 (
    .rx_fclk          (rx_fclk7),
    .rx_link          (rx_link7),
    .tx_fclk          (tx_fclk7),
    .tx_link          (tx_link7),
    .fabric_req_valid (fabric7_req_valid),
    .fabric_req_ready (fabric7_req_ready),
    .fabric_req_write (fabric7_req_write),
    .fabric_req_addr  (fabric7_req_addr),
    .fabric_req_hen   (fabric7_req_hen),
    .fabric_req_wdata (fabric7_req_wdata),
    .fabric_rsp_valid (fabric7_rsp_valid),
    .fabric_rsp_ready (fabric7_rsp_ready),
    .fabric_rsp_write (fabric7_rsp_write),
    .fabric_rsp_err   (fabric7_rsp_err),
    .fabric_rsp_rdata (fabric7_rsp_rdata),
    .core_clk         (core_clk_root),
    .fab_clk          (fab_clk_root),
    .test_clk         (test_clk),
    .core_rst_n       (core_rst_n),
    .fab_rst_n        (fab_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[55:49]),
    .scan_out         (scan_out[55:49]),
    .xbar_req_valid   (xbar_req_valid[7]),
    .xbar_req_bank    (xbar_req_bank[7]),
    .xbar_req_grant   (xbar_req_grant[7]),
    .xbar_req_write   (xbar_req_write[7]),
    .xbar_req_row     (xbar_req_row[7]),
    .xbar_req_hen     (xbar_req_hen[7]),
    .xbar_req_wdata   (xbar_req_wdata[7]),
    .xbar_req_tag     (xbar_req_tag[7]),
    .xbar_rsp_valid   (xbar_rsp_valid[7]),
    .xbar_rsp_tag     (xbar_rsp_tag[7]),
    .xbar_rsp_rdata   (xbar_rsp_rdata[7]),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide[7]),
    .cfg_win_lo       (cfg_win_lo[7]),
    .cfg_win_hi       (cfg_win_hi[7]),
    .stat_rx_errors   (stat_rx_errors[7]),
    .stat_req_errors  (stat_req_errors[7])
  );

  // Bank arbiters
  // Every column holds a copy of all four bank arbiters, and a port takes its
  // grant from the copies in its own column, so only the request bits cross
  // the die. The copies stay in step only while their requests, weights and
  // reset reach every copy in the same cycle.
  // The top is synthesized with its hierarchy kept to avoid merging them.

  // Column 0, ports 0 and 4
  nmb_bank_arbiter #(.BANK(0)) u_column0_arbiter0 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[0][0])
  );

  nmb_bank_arbiter #(.BANK(1)) u_column0_arbiter1 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[0][1])
  );

  nmb_bank_arbiter #(.BANK(2)) u_column0_arbiter2 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[0][2])
  );

  nmb_bank_arbiter #(.BANK(3)) u_column0_arbiter3 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[0][3])
  );

  // Column 1, ports 1 and 5
  nmb_bank_arbiter #(.BANK(0)) u_column1_arbiter0 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[1][0])
  );

  nmb_bank_arbiter #(.BANK(1)) u_column1_arbiter1 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[1][1])
  );

  nmb_bank_arbiter #(.BANK(2)) u_column1_arbiter2 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[1][2])
  );

  nmb_bank_arbiter #(.BANK(3)) u_column1_arbiter3 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[1][3])
  );

  // Column 2, ports 2 and 6
  nmb_bank_arbiter #(.BANK(0)) u_column2_arbiter0 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[2][0])
  );

  nmb_bank_arbiter #(.BANK(1)) u_column2_arbiter1 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[2][1])
  );

  nmb_bank_arbiter #(.BANK(2)) u_column2_arbiter2 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[2][2])
  );

  nmb_bank_arbiter #(.BANK(3)) u_column2_arbiter3 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[2][3])
  );

  // Column 3, ports 3 and 7
  nmb_bank_arbiter #(.BANK(0)) u_column3_arbiter0 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[3][0])
  );

  nmb_bank_arbiter #(.BANK(1)) u_column3_arbiter1 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[3][1])
  );

  nmb_bank_arbiter #(.BANK(2)) u_column3_arbiter2 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[3][2])
  );

  nmb_bank_arbiter #(.BANK(3)) u_column3_arbiter3 (
    .clk       (core_clk_root),
    .rst_n     (core_rst_sync_n),
    .req_valid (xbar_req_valid),
    .req_bank  (xbar_req_bank),
    .weight    (cfg_weight),
    .grant     (column_grant[3][3])
  );

  // Port grants from the same column
  // A port requests one bank at a time, so at most one term is set.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      xbar_req_grant[p] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        xbar_req_grant[p] = xbar_req_grant[p] | column_grant[p % 4][b][p];
      end
    end
  end

  // Request bus taps
  // Each bank's request bus is a chain of taps, one in each column: from column 0 east
  // to the bank's column and from column 3 west to it. tap_bus[c][b] is the bus that
  // leaves column c's tap on bank b's chain; the tap in the bank's own column ends both
  // chains. Each tap registers the bank's grant from its own column's arbiter copy, and
  // the copies agree in every cycle.
  // Column 0, ports 0 and 4
  nmb_bank_tap #(.COLUMN(0)) u_column0_tap0 (
    .clk       (core_clk_root),
    .grant     (column_grant[0][0]),
    .req_write ({xbar_req_write[4], xbar_req_write[0]}),
    .req_row   ('{xbar_req_row[0], xbar_req_row[4]}),
    .req_hen   ('{xbar_req_hen[0], xbar_req_hen[4]}),
    .req_wdata ('{xbar_req_wdata[0], xbar_req_wdata[4]}),
    .req_tag   ('{xbar_req_tag[0], xbar_req_tag[4]}),
    .bus_west  (149'd0),
    .bus_east  (tap_bus[1][0]),
    .bus_out   (tap_bus[0][0])
  );

  nmb_bank_tap #(.COLUMN(0)) u_column0_tap1 (
    .clk       (core_clk_root),
    .grant     (column_grant[0][1]),
    .req_write ({xbar_req_write[4], xbar_req_write[0]}),
    .req_row   ('{xbar_req_row[0], xbar_req_row[4]}),
    .req_hen   ('{xbar_req_hen[0], xbar_req_hen[4]}),
    .req_wdata ('{xbar_req_wdata[0], xbar_req_wdata[4]}),
    .req_tag   ('{xbar_req_tag[0], xbar_req_tag[4]}),
    .bus_west  (149'd0),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[0][1])
  );

  nmb_bank_tap #(.COLUMN(0)) u_column0_tap2 (
    .clk       (core_clk_root),
    .grant     (column_grant[0][2]),
    .req_write ({xbar_req_write[4], xbar_req_write[0]}),
    .req_row   ('{xbar_req_row[0], xbar_req_row[4]}),
    .req_hen   ('{xbar_req_hen[0], xbar_req_hen[4]}),
    .req_wdata ('{xbar_req_wdata[0], xbar_req_wdata[4]}),
    .req_tag   ('{xbar_req_tag[0], xbar_req_tag[4]}),
    .bus_west  (149'd0),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[0][2])
  );

  nmb_bank_tap #(.COLUMN(0)) u_column0_tap3 (
    .clk       (core_clk_root),
    .grant     (column_grant[0][3]),
    .req_write ({xbar_req_write[4], xbar_req_write[0]}),
    .req_row   ('{xbar_req_row[0], xbar_req_row[4]}),
    .req_hen   ('{xbar_req_hen[0], xbar_req_hen[4]}),
    .req_wdata ('{xbar_req_wdata[0], xbar_req_wdata[4]}),
    .req_tag   ('{xbar_req_tag[0], xbar_req_tag[4]}),
    .bus_west  (149'd0),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[0][3])
  );

  // Column 1, ports 1 and 5
  nmb_bank_tap #(.COLUMN(1)) u_column1_tap0 (
    .clk       (core_clk_root),
    .grant     (column_grant[1][0]),
    .req_write ({xbar_req_write[5], xbar_req_write[1]}),
    .req_row   ('{xbar_req_row[1], xbar_req_row[5]}),
    .req_hen   ('{xbar_req_hen[1], xbar_req_hen[5]}),
    .req_wdata ('{xbar_req_wdata[1], xbar_req_wdata[5]}),
    .req_tag   ('{xbar_req_tag[1], xbar_req_tag[5]}),
    .bus_west  (149'd0),
    .bus_east  (tap_bus[2][0]),
    .bus_out   (tap_bus[1][0])
  );

  nmb_bank_tap #(.COLUMN(1)) u_column1_tap1 (
    .clk       (core_clk_root),
    .grant     (column_grant[1][1]),
    .req_write ({xbar_req_write[5], xbar_req_write[1]}),
    .req_row   ('{xbar_req_row[1], xbar_req_row[5]}),
    .req_hen   ('{xbar_req_hen[1], xbar_req_hen[5]}),
    .req_wdata ('{xbar_req_wdata[1], xbar_req_wdata[5]}),
    .req_tag   ('{xbar_req_tag[1], xbar_req_tag[5]}),
    .bus_west  (tap_bus[0][1]),
    .bus_east  (tap_bus[2][1]),
    .bus_out   (tap_bus[1][1])
  );

  nmb_bank_tap #(.COLUMN(1)) u_column1_tap2 (
    .clk       (core_clk_root),
    .grant     (column_grant[1][2]),
    .req_write ({xbar_req_write[5], xbar_req_write[1]}),
    .req_row   ('{xbar_req_row[1], xbar_req_row[5]}),
    .req_hen   ('{xbar_req_hen[1], xbar_req_hen[5]}),
    .req_wdata ('{xbar_req_wdata[1], xbar_req_wdata[5]}),
    .req_tag   ('{xbar_req_tag[1], xbar_req_tag[5]}),
    .bus_west  (tap_bus[0][2]),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[1][2])
  );

  nmb_bank_tap #(.COLUMN(1)) u_column1_tap3 (
    .clk       (core_clk_root),
    .grant     (column_grant[1][3]),
    .req_write ({xbar_req_write[5], xbar_req_write[1]}),
    .req_row   ('{xbar_req_row[1], xbar_req_row[5]}),
    .req_hen   ('{xbar_req_hen[1], xbar_req_hen[5]}),
    .req_wdata ('{xbar_req_wdata[1], xbar_req_wdata[5]}),
    .req_tag   ('{xbar_req_tag[1], xbar_req_tag[5]}),
    .bus_west  (tap_bus[0][3]),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[1][3])
  );

  // Column 2, ports 2 and 6
  nmb_bank_tap #(.COLUMN(2)) u_column2_tap0 (
    .clk       (core_clk_root),
    .grant     (column_grant[2][0]),
    .req_write ({xbar_req_write[6], xbar_req_write[2]}),
    .req_row   ('{xbar_req_row[2], xbar_req_row[6]}),
    .req_hen   ('{xbar_req_hen[2], xbar_req_hen[6]}),
    .req_wdata ('{xbar_req_wdata[2], xbar_req_wdata[6]}),
    .req_tag   ('{xbar_req_tag[2], xbar_req_tag[6]}),
    .bus_west  (149'd0),
    .bus_east  (tap_bus[3][0]),
    .bus_out   (tap_bus[2][0])
  );

  nmb_bank_tap #(.COLUMN(2)) u_column2_tap1 (
    .clk       (core_clk_root),
    .grant     (column_grant[2][1]),
    .req_write ({xbar_req_write[6], xbar_req_write[2]}),
    .req_row   ('{xbar_req_row[2], xbar_req_row[6]}),
    .req_hen   ('{xbar_req_hen[2], xbar_req_hen[6]}),
    .req_wdata ('{xbar_req_wdata[2], xbar_req_wdata[6]}),
    .req_tag   ('{xbar_req_tag[2], xbar_req_tag[6]}),
    .bus_west  (149'd0),
    .bus_east  (tap_bus[3][1]),
    .bus_out   (tap_bus[2][1])
  );

  nmb_bank_tap #(.COLUMN(2)) u_column2_tap2 (
    .clk       (core_clk_root),
    .grant     (column_grant[2][2]),
    .req_write ({xbar_req_write[6], xbar_req_write[2]}),
    .req_row   ('{xbar_req_row[2], xbar_req_row[6]}),
    .req_hen   ('{xbar_req_hen[2], xbar_req_hen[6]}),
    .req_wdata ('{xbar_req_wdata[2], xbar_req_wdata[6]}),
    .req_tag   ('{xbar_req_tag[2], xbar_req_tag[6]}),
    .bus_west  (tap_bus[1][2]),
    .bus_east  (tap_bus[3][2]),
    .bus_out   (tap_bus[2][2])
  );

  nmb_bank_tap #(.COLUMN(2)) u_column2_tap3 (
    .clk       (core_clk_root),
    .grant     (column_grant[2][3]),
    .req_write ({xbar_req_write[6], xbar_req_write[2]}),
    .req_row   ('{xbar_req_row[2], xbar_req_row[6]}),
    .req_hen   ('{xbar_req_hen[2], xbar_req_hen[6]}),
    .req_wdata ('{xbar_req_wdata[2], xbar_req_wdata[6]}),
    .req_tag   ('{xbar_req_tag[2], xbar_req_tag[6]}),
    .bus_west  (tap_bus[1][3]),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[2][3])
  );

  // Column 3, ports 3 and 7
  nmb_bank_tap #(.COLUMN(3)) u_column3_tap0 (
    .clk       (core_clk_root),
    .grant     (column_grant[3][0]),
    .req_write ({xbar_req_write[7], xbar_req_write[3]}),
    .req_row   ('{xbar_req_row[3], xbar_req_row[7]}),
    .req_hen   ('{xbar_req_hen[3], xbar_req_hen[7]}),
    .req_wdata ('{xbar_req_wdata[3], xbar_req_wdata[7]}),
    .req_tag   ('{xbar_req_tag[3], xbar_req_tag[7]}),
    .bus_west  (149'd0),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[3][0])
  );

  nmb_bank_tap #(.COLUMN(3)) u_column3_tap1 (
    .clk       (core_clk_root),
    .grant     (column_grant[3][1]),
    .req_write ({xbar_req_write[7], xbar_req_write[3]}),
    .req_row   ('{xbar_req_row[3], xbar_req_row[7]}),
    .req_hen   ('{xbar_req_hen[3], xbar_req_hen[7]}),
    .req_wdata ('{xbar_req_wdata[3], xbar_req_wdata[7]}),
    .req_tag   ('{xbar_req_tag[3], xbar_req_tag[7]}),
    .bus_west  (149'd0),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[3][1])
  );

  nmb_bank_tap #(.COLUMN(3)) u_column3_tap2 (
    .clk       (core_clk_root),
    .grant     (column_grant[3][2]),
    .req_write ({xbar_req_write[7], xbar_req_write[3]}),
    .req_row   ('{xbar_req_row[3], xbar_req_row[7]}),
    .req_hen   ('{xbar_req_hen[3], xbar_req_hen[7]}),
    .req_wdata ('{xbar_req_wdata[3], xbar_req_wdata[7]}),
    .req_tag   ('{xbar_req_tag[3], xbar_req_tag[7]}),
    .bus_west  (149'd0),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[3][2])
  );

  nmb_bank_tap #(.COLUMN(3)) u_column3_tap3 (
    .clk       (core_clk_root),
    .grant     (column_grant[3][3]),
    .req_write ({xbar_req_write[7], xbar_req_write[3]}),
    .req_row   ('{xbar_req_row[3], xbar_req_row[7]}),
    .req_hen   ('{xbar_req_hen[3], xbar_req_hen[7]}),
    .req_wdata ('{xbar_req_wdata[3], xbar_req_wdata[7]}),
    .req_tag   ('{xbar_req_tag[3], xbar_req_tag[7]}),
    .bus_west  (tap_bus[2][3]),
    .bus_east  (149'd0),
    .bus_out   (tap_bus[3][3])
  );

  // Banks
  nmb_bank u_bank0 (
    .clk       (core_clk_root),
    .bus       (tap_bus[0][0]),
    .rsp_valid (bank_rsp_valid[0]),
    .rsp_port  (bank_rsp_port[0]),
    .rsp_tag   (bank_rsp_tag[0]),
    .rsp_rdata (bank_rsp_rdata[0])
  );

  nmb_bank u_bank1 (
    .clk       (core_clk_root),
    .bus       (tap_bus[1][1]),
    .rsp_valid (bank_rsp_valid[1]),
    .rsp_port  (bank_rsp_port[1]),
    .rsp_tag   (bank_rsp_tag[1]),
    .rsp_rdata (bank_rsp_rdata[1])
  );

  nmb_bank u_bank2 (
    .clk       (core_clk_root),
    .bus       (tap_bus[2][2]),
    .rsp_valid (bank_rsp_valid[2]),
    .rsp_port  (bank_rsp_port[2]),
    .rsp_tag   (bank_rsp_tag[2]),
    .rsp_rdata (bank_rsp_rdata[2])
  );

  nmb_bank u_bank3 (
    .clk       (core_clk_root),
    .bus       (tap_bus[3][3]),
    .rsp_valid (bank_rsp_valid[3]),
    .rsp_port  (bank_rsp_port[3]),
    .rsp_tag   (bank_rsp_tag[3]),
    .rsp_rdata (bank_rsp_rdata[3])
  );

  // Response crossbar
  nmb_response_crossbar u_response_crossbar (
    .bank_valid (bank_rsp_valid),
    .bank_port  (bank_rsp_port),
    .bank_tag   (bank_rsp_tag),
    .bank_rdata (bank_rsp_rdata),
    .rsp_valid  (xbar_rsp_valid),
    .rsp_tag    (xbar_rsp_tag),
    .rsp_rdata  (xbar_rsp_rdata)
  );

  // Configuration registers
  nmb_ahb_regs u_ahb_regs (
    .fab_clk         (fab_clk_root),
    .fab_rst_n       (fab_rst_sync_n),
    .core_clk        (core_clk_root),
    .core_rst_n      (core_rst_sync_n),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr[11:2]),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .stat_rx_errors  (stat_rx_errors),
    .stat_req_errors (stat_req_errors),
    .cfg_ready       (cfg_ready),
    .cfg_wide        (cfg_wide),
    .cfg_win_lo      (cfg_win_lo),
    .cfg_win_hi      (cfg_win_hi),
    .cfg_weight      (cfg_weight)
  );

  assign ahb_hresp = 1'b0;

  // Pass-through
  nmb_pass_through u_pass_through (
    .clk      (noc_clk_root),
    .rst_n    (noc_rst_sync_n),
    .east_in  (pt_east_in),
    .west_in  (pt_west_in),
    .east_out (pt_east_out),
    .west_out (pt_west_out)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[58:56] = 3'b000;

endmodule
