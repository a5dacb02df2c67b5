// The local arbiter shares the port's crossbar slot between NoC and fabric
// beats, alternating per beat when both wait. A beat waits in the arbitration
// register until its bank grants it and then moves into the transfer
// register. The grant arrives late, so it only steers the arbitration and
// skid registers, and the ready signals towards the beat request registers
// come from flops. The wide beat registers load through clock gates, so the
// grant reaches two gate enables instead of about 300 mux selects.
module nmb_local_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         noc_valid,
  input  logic         noc_write,
  input  logic [10:0]  noc_addr,
  input  logic [1:0]   noc_hen,
  input  logic [127:0] noc_wdata,
  input  logic [4:0]   noc_tag,
  input  logic         noc_last,
  output logic         noc_taken,

  input  logic         fab_valid,
  input  logic         fab_write,
  input  logic [10:0]  fab_addr,
  input  logic [1:0]   fab_hen,
  input  logic [127:0] fab_wdata,
  input  logic [4:0]   fab_tag,
  input  logic         fab_last,
  output logic         fab_taken,

  output logic         xbar_req_valid,
  output logic [1:0]   xbar_req_bank,
  input  logic         xbar_req_grant,
  output logic         xbar_req_write,
  output logic [8:0]   xbar_req_row,
  output logic [1:0]   xbar_req_hen,
  output logic [127:0] xbar_req_wdata,
  output logic [4:0]   xbar_req_tag,

  output logic         write_done,
  output logic [4:0]   write_done_tag
);

  // Beat without its bank: last, tag, wdata, hen, row, write
  localparam int BEAT_BITS = 146;

  function automatic logic [BEAT_BITS-1:0] pack_beat(
    input logic         write,
    input logic [8:0]   row,
    input logic [1:0]   hen,
    input logic [127:0] wdata,
    input logic [4:0]   tag,
    input logic         last
  );
    pack_beat = {last, tag, wdata, hen, row, write};
  endfunction

  // Round robin per beat
  logic                 prefer_fab;
  logic                 skid_valid;
  logic [1:0]           skid_bank;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 incoming_valid;
  logic [1:0]           incoming_bank;
  logic [BEAT_BITS-1:0] incoming_beat;

  assign noc_taken = ~skid_valid & noc_valid & (~fab_valid | ~prefer_fab);
  assign fab_taken = ~skid_valid & fab_valid & (~noc_valid | prefer_fab);
  assign incoming_valid = noc_taken | fab_taken;

  always_comb begin
    if (fab_taken) begin
      incoming_bank = fab_addr[1:0];
      incoming_beat = pack_beat(fab_write, fab_addr[10:2], fab_hen, fab_wdata, fab_tag, fab_last);
    end else begin
      incoming_bank = noc_addr[1:0];
      incoming_beat = pack_beat(noc_write, noc_addr[10:2], noc_hen, noc_wdata, noc_tag, noc_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_fab <= 1'b0;
    end else if (incoming_valid) begin
      prefer_fab <= noc_taken;
    end
  end

  // Arbitration register and skid stage
  logic                 arb_valid;
  logic [1:0]           arb_bank;
  logic [BEAT_BITS-1:0] arb_beat;
  logic                 advance;

  assign advance = ~arb_valid | xbar_req_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arb_valid <= 1'b0;
      arb_bank <= '0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      arb_valid <= skid_valid | incoming_valid;
      arb_bank <= skid_valid ? skid_bank : incoming_bank;
      skid_valid <= 1'b0;
    end else if (incoming_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // Beat registers
  logic arb_clk;
  logic skid_clk;

  nmb_clock_gate u_arb_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (arb_clk)
  );

  nmb_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (~advance & incoming_valid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge arb_clk) begin
    arb_beat <= skid_valid ? skid_beat : incoming_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_bank <= incoming_bank;
    skid_beat <= incoming_beat;
  end

  assign xbar_req_valid = arb_valid;
  assign xbar_req_bank = arb_bank;

  // Transfer register
  // It follows the arbitration register every cycle. The bank reads it only
  // in the cycle after a grant, when it holds the granted beat.
  logic         transfer_write;
  logic [8:0]   transfer_row;
  logic [1:0]   transfer_hen;
  logic [127:0] transfer_wdata;
  logic [4:0]   transfer_tag;
  logic         transfer_last;
  logic         transfer_granted;

  always_ff @(posedge clk) begin
    {transfer_last, transfer_tag, transfer_wdata, transfer_hen, transfer_row, transfer_write} <= arb_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_granted <= 1'b0;
    end else begin
      transfer_granted <= arb_valid & xbar_req_grant;
    end
  end

  assign xbar_req_write = transfer_write;
  assign xbar_req_row = transfer_row;
  assign xbar_req_hen = transfer_hen;
  assign xbar_req_wdata = transfer_wdata;
  assign xbar_req_tag = transfer_tag;

  // Last beat of a granted write
  assign write_done = transfer_granted & transfer_write & transfer_last;
  assign write_done_tag = transfer_tag;

endmodule
