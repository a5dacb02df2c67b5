// Port partition: NoC link, fabric port, local arbiter and reorder buffer
module nmb_port #(
  parameter int ROB_DEPTH = 12
) (
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         test_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]   scan_out,

  input  logic         rx_fclk,
  input  logic [143:0] rx_link,
  output logic         tx_fclk,
  output logic [143:0] tx_link,

  input  logic         fabric_req_valid,
  output logic         fabric_req_ready,
  input  logic         fabric_req_write,
  input  logic [11:0]  fabric_req_addr,
  input  logic [1:0]   fabric_req_hen,
  input  logic [127:0] fabric_req_wdata,
  output logic         fabric_rsp_valid,
  input  logic         fabric_rsp_ready,
  output logic         fabric_rsp_write,
  output logic         fabric_rsp_err,
  output logic [127:0] fabric_rsp_rdata,

  output logic         xbar_req_valid,
  output logic [1:0]   xbar_req_bank,
  input  logic         xbar_req_grant,
  output logic         xbar_req_write,
  output logic [8:0]   xbar_req_row,
  output logic [1:0]   xbar_req_hen,
  output logic [127:0] xbar_req_wdata,
  output logic [4:0]   xbar_req_tag,
  input  logic         xbar_rsp_valid,
  input  logic [4:0]   xbar_rsp_tag,
  input  logic [127:0] xbar_rsp_rdata,

  input  logic         cfg_ready,
  input  logic         cfg_wide,
  input  logic [10:0]  cfg_win_lo,
  input  logic [10:0]  cfg_win_hi,
  output logic [7:0]   stat_rx_errors,
  output logic [7:0]   stat_req_errors
);

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Clocks and resets
  logic rx_clk;
  logic core_rst_sync_n;
  logic rx_rst_sync_n;
  logic fab_rst_sync_n;
  logic fab_core_rst_sync_n;

  nmb_clock_mux u_rx_clock_mux (
    .clk_func  (rx_fclk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (rx_clk)
  );

  nmb_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  nmb_reset_sync u_rx_reset (
    .clk       (rx_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rx_rst_sync_n)
  );

  nmb_reset_sync u_fab_reset (
    .clk       (fab_clk),
    .rst_n_in  (fab_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_rst_sync_n)
  );

  // Core reset into fab_clk
  // The reset synchronizer catches a pulse of any length, and the two flops
  // behind it let the fabric side see its assertion only at a fab_clk edge,
  // because the fabric domain and its masters keep running.
  logic fab_core_rst_delayed_n;
  logic fab_core_rst_seen_n;

  nmb_reset_sync u_fab_core_reset (
    .clk       (fab_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fab_core_rst_sync_n)
  );

  nmb_sync u_fab_core_reset_sync (
    .clk (fab_clk),
    .d   (fab_core_rst_sync_n),
    .q   (fab_core_rst_delayed_n)
  );

  // Scan takes the reset straight from the pin, as the synchronizers do
  assign fab_core_rst_seen_n = test_mode ? fab_core_rst_sync_n : fab_core_rst_delayed_n;

  // NoC receive
  // VC0 carries reads, whose packets are header flits alone, so its FIFO
  // keeps only the header bits [35:0] of each flit.
  logic [1:0]           fifo_write;
  logic [1:0][129:0]    fifo_data;
  logic [1:0][3:0]      peer_credit_gray;
  logic [1:0][3:0]      fifo_count;
  logic [37:0]          vc0_head;
  logic [129:0]         vc1_head;
  logic [1:0][37:0]     fifo_head;
  logic [1:0][3:0][1:0] fifo_peek;
  logic [1:0]           fifo_pop;
  logic [1:0][3:0]      fifo_freed;

  nmb_rx_link u_rx_link (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_sync_n),
    .rx_link        (rx_link),
    .fifo_write     (fifo_write),
    .fifo_data      (fifo_data),
    .credit_gray    (peer_credit_gray),
    .stat_rx_errors (stat_rx_errors)
  );

  nmb_rx_fifo #(
    .DEPTH (12),
    .WIDTH (38)
  ) u_rx_fifo_vc0 (
    .write_clk    (rx_clk),
    .write_rst_n  (rx_rst_sync_n),
    .write_enable (fifo_write[0]),
    .write_data   ({fifo_data[0][129:128], fifo_data[0][35:0]}),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .pop          (fifo_pop[0]),
    .count        (fifo_count[0]),
    .head         (vc0_head),
    .peek         (fifo_peek[0]),
    .freed        (fifo_freed[0])
  );

  nmb_rx_fifo #(
    .DEPTH (15),
    .WIDTH (130)
  ) u_rx_fifo_vc1 (
    .write_clk    (rx_clk),
    .write_rst_n  (rx_rst_sync_n),
    .write_enable (fifo_write[1]),
    .write_data   (fifo_data[1]),
    .read_clk     (core_clk),
    .read_rst_n   (core_rst_sync_n),
    .scan_en      (scan_en),
    .pop          (fifo_pop[1]),
    .count        (fifo_count[1]),
    .head         (vc1_head),
    .peek         (fifo_peek[1]),
    .freed        (fifo_freed[1])
  );

  assign fifo_head[0] = vc0_head;
  assign fifo_head[1] = {vc1_head[129:128], vc1_head[35:0]};

  // Unpacker
  logic         noc_full;
  logic [3:0]   noc_tail;
  logic         noc_alloc;
  logic         noc_alloc_first;
  logic         noc_alloc_data;
  logic         noc_alloc_vc;
  logic [1:0]   noc_alloc_status;
  logic [1:0]   noc_alloc_beats;
  logic [7:0]   noc_alloc_tag;
  logic [10:0]  noc_alloc_addr;
  logic         noc_beat_valid;
  logic         noc_beat_write;
  logic [10:0]  noc_beat_addr;
  logic [1:0]   noc_beat_hen;
  logic [127:0] noc_beat_wdata;
  logic [4:0]   noc_beat_tag;
  logic         noc_beat_last;
  logic         noc_beat_taken;

  logic         fab_alloc;
  logic         fab_alloc_error;

  nmb_unpacker u_unpacker (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .cfg_ready       (cfg_ready),
    .cfg_win_lo      (cfg_win_lo),
    .cfg_win_hi      (cfg_win_hi),
    .fifo_count      (fifo_count),
    .fifo_head       (fifo_head),
    .write_flit      (vc1_head[127:0]),
    .fifo_peek       (fifo_peek),
    .fifo_pop        (fifo_pop),
    .ring_full       (noc_full),
    .ring_tail       (noc_tail),
    .ring_alloc      (noc_alloc),
    .alloc_first     (noc_alloc_first),
    .alloc_data      (noc_alloc_data),
    .alloc_vc        (noc_alloc_vc),
    .alloc_status    (noc_alloc_status),
    .alloc_beats     (noc_alloc_beats),
    .alloc_tag       (noc_alloc_tag),
    .alloc_addr      (noc_alloc_addr),
    .beat_valid      (noc_beat_valid),
    .beat_write      (noc_beat_write),
    .beat_addr       (noc_beat_addr),
    .beat_hen        (noc_beat_hen),
    .beat_wdata      (noc_beat_wdata),
    .beat_tag        (noc_beat_tag),
    .beat_last       (noc_beat_last),
    .beat_taken      (noc_beat_taken),
    .fabric_error    (fab_alloc & fab_alloc_error),
    .stat_req_errors (stat_req_errors)
  );

  // Fabric port
  logic         fab_beat_valid;
  logic         fab_beat_write;
  logic [10:0]  fab_beat_addr;
  logic [1:0]   fab_beat_hen;
  logic [127:0] fab_beat_wdata;
  logic [4:0]   fab_beat_tag;
  logic         fab_beat_taken;
  logic         fab_alloc_write;
  logic         fab_alloc_narrow;
  logic         fab_alloc_half;
  logic         fab_full;
  logic         fab_empty;
  logic [1:0]   fab_tail;
  logic         fab_flush;
  logic         fab_push_ok;
  logic         fab_push;
  logic         fab_push_write;
  logic         fab_push_error;
  logic [127:0] fab_push_rdata;

  nmb_fabric_port u_fabric_port (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_sync_n),
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_sync_n),
    .fab_core_rst_n   (fab_core_rst_seen_n),
    .scan_en          (scan_en),
    .cfg_ready        (cfg_ready),
    .cfg_wide         (cfg_wide),
    .cfg_win_lo       (cfg_win_lo),
    .cfg_win_hi       (cfg_win_hi),
    .fabric_req_valid (fabric_req_valid),
    .fabric_req_ready (fabric_req_ready),
    .fabric_req_write (fabric_req_write),
    .fabric_req_addr  (fabric_req_addr),
    .fabric_req_hen   (fabric_req_hen),
    .fabric_req_wdata (fabric_req_wdata),
    .fabric_rsp_valid (fabric_rsp_valid),
    .fabric_rsp_ready (fabric_rsp_ready),
    .fabric_rsp_write (fabric_rsp_write),
    .fabric_rsp_err   (fabric_rsp_err),
    .fabric_rsp_rdata (fabric_rsp_rdata),
    .beat_valid       (fab_beat_valid),
    .beat_write       (fab_beat_write),
    .beat_addr        (fab_beat_addr),
    .beat_hen         (fab_beat_hen),
    .beat_wdata       (fab_beat_wdata),
    .beat_tag         (fab_beat_tag),
    .beat_taken       (fab_beat_taken),
    .ring_alloc       (fab_alloc),
    .alloc_write      (fab_alloc_write),
    .alloc_error      (fab_alloc_error),
    .alloc_narrow     (fab_alloc_narrow),
    .alloc_half       (fab_alloc_half),
    .ring_full        (fab_full),
    .ring_empty       (fab_empty),
    .ring_tail        (fab_tail),
    .flush            (fab_flush),
    .push_ok          (fab_push_ok),
    .push             (fab_push),
    .push_write       (fab_push_write),
    .push_error       (fab_push_error),
    .push_rdata       (fab_push_rdata)
  );

  // Crossbar slot
  logic       write_done;
  logic [4:0] write_done_tag;

  nmb_local_arbiter u_local_arbiter (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (scan_en),
    .noc_valid      (noc_beat_valid),
    .noc_write      (noc_beat_write),
    .noc_addr       (noc_beat_addr),
    .noc_hen        (noc_beat_hen),
    .noc_wdata      (noc_beat_wdata),
    .noc_tag        (noc_beat_tag),
    .noc_last       (noc_beat_last),
    .noc_taken      (noc_beat_taken),
    .fab_valid      (fab_beat_valid),
    .fab_write      (fab_beat_write),
    .fab_addr       (fab_beat_addr),
    .fab_hen        (fab_beat_hen),
    .fab_wdata      (fab_beat_wdata),
    .fab_tag        (fab_beat_tag),
    .fab_last       (1'b1),
    .fab_taken      (fab_beat_taken),
    .xbar_req_valid (xbar_req_valid),
    .xbar_req_bank  (xbar_req_bank),
    .xbar_req_grant (xbar_req_grant),
    .xbar_req_write (xbar_req_write),
    .xbar_req_row   (xbar_req_row),
    .xbar_req_hen   (xbar_req_hen),
    .xbar_req_wdata (xbar_req_wdata),
    .xbar_req_tag   (xbar_req_tag),
    .write_done     (write_done),
    .write_done_tag (write_done_tag)
  );

  // Reorder buffer
  logic [1:0]   credit_ok;
  logic         send_valid;
  logic         send_vc;
  logic         send_type;
  logic [127:0] send_flit;

  nmb_reorder_buffer #(
    .ROB_DEPTH (ROB_DEPTH)
  ) u_reorder_buffer (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .scan_en          (scan_en),
    .noc_alloc        (noc_alloc),
    .noc_alloc_first  (noc_alloc_first),
    .noc_alloc_data   (noc_alloc_data),
    .noc_alloc_vc     (noc_alloc_vc),
    .noc_alloc_status (noc_alloc_status),
    .noc_alloc_beats  (noc_alloc_beats),
    .noc_alloc_tag    (noc_alloc_tag),
    .noc_alloc_addr   (noc_alloc_addr),
    .noc_full         (noc_full),
    .noc_tail         (noc_tail),
    .fab_alloc        (fab_alloc),
    .fab_alloc_write  (fab_alloc_write),
    .fab_alloc_error  (fab_alloc_error),
    .fab_alloc_narrow (fab_alloc_narrow),
    .fab_alloc_half   (fab_alloc_half),
    .fab_full         (fab_full),
    .fab_empty        (fab_empty),
    .fab_tail         (fab_tail),
    .write_done       (write_done),
    .write_done_tag   (write_done_tag),
    .xbar_rsp_valid   (xbar_rsp_valid),
    .xbar_rsp_tag     (xbar_rsp_tag),
    .xbar_rsp_rdata   (xbar_rsp_rdata),
    .credit_ok        (credit_ok),
    .send_valid       (send_valid),
    .send_vc          (send_vc),
    .send_type        (send_type),
    .send_flit        (send_flit),
    .fab_flush        (fab_flush),
    .fab_push_ok      (fab_push_ok),
    .fab_push         (fab_push),
    .fab_push_write   (fab_push_write),
    .fab_push_error   (fab_push_error),
    .fab_push_rdata   (fab_push_rdata)
  );

  // NoC transmit
  nmb_tx_link u_tx_link (
    .clk              (core_clk),
    .rst_n            (core_rst_sync_n),
    .peer_credit_gray (peer_credit_gray),
    .own_freed        (fifo_freed),
    .send_valid       (send_valid),
    .send_vc          (send_vc),
    .send_type        (send_type),
    .send_flit        (send_flit),
    .credit_ok        (credit_ok),
    .tx_fclk          (tx_fclk),
    .tx_link          (tx_link)
  );

endmodule
