// The fabric port carries one-beat requests from fab_clk into core_clk and
// their responses back, each through a 4-entry asynchronous FIFO with Gray
// pointers. The core side converts 64-bit requests to beats, checks the
// window and allocates a fabric ring entry for every request it takes.
// A reset of either domain closes both sides, clears the pointers of both
// halves and reopens the port once each side sees the other's pointers at
// zero. The fabric side takes a core reset only at fab_clk edges, so on a
// core reset alone the core side keeps its pointers until it sees the
// fabric side closed.
module nmb_fabric_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         fab_core_rst_n,
  input  logic         scan_en,
  input  logic         cfg_ready,
  input  logic         cfg_wide,
  input  logic [10:0]  cfg_win_lo,
  input  logic [10:0]  cfg_win_hi,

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

  output logic         beat_valid,
  output logic         beat_write,
  output logic [10:0]  beat_addr,
  output logic [1:0]   beat_hen,
  output logic [127:0] beat_wdata,
  output logic [4:0]   beat_tag,
  input  logic         beat_taken,

  output logic         ring_alloc,
  output logic         alloc_write,
  output logic         alloc_error,
  output logic         alloc_narrow,
  output logic         alloc_half,
  input  logic         ring_full,
  input  logic         ring_empty,
  input  logic [1:0]   ring_tail,

  output logic         flush,
  output logic         push_ok,
  input  logic         push,
  input  logic         push_write,
  input  logic         push_error,
  input  logic [127:0] push_rdata
);

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary[2] = gray[2];
    gray_to_binary[1] = gray[2] ^ gray[1];
    gray_to_binary[0] = gray[2] ^ gray[1] ^ gray[0];
  endfunction

  function automatic logic [2:0] gray_increment(input logic [2:0] gray);
    logic [2:0] binary;
    binary = gray_to_binary(gray) + 3'd1;
    gray_increment = binary ^ (binary >> 1);
  endfunction

  // Reset crossing
  // A side clears its pointers only while the other side is known to be
  // closed, and reopens only when it reads the other side's pointers as zero.
  // That way no pointer jump is ever seen by an open side.
  localparam logic [3:0] FAB_HOLD = 4'd8;
  localparam logic [3:0] FAB_CLEAR_FROM = 4'd5;

  logic       c_own;
  logic       c_fab_wait;
  logic       c_fab_busy;
  logic       c_clear;
  logic       c_open_wait;
  logic       c_flush;
  logic       c_close;
  logic       c_busy;
  logic       f_own;
  logic       f_reset;
  logic [3:0] f_hold;
  logic       f_busy;
  logic       f_clear;
  logic       f_core_busy;
  logic       f_open_wait;
  logic       f_close;

  logic [2:0] req_write_gray;
  logic [2:0] req_read_gray;
  logic [2:0] rsp_write_gray;
  logic [2:0] rsp_read_gray;
  logic [1:0] req_write_index;
  logic [1:0] req_read_index;
  logic [1:0] rsp_write_index;
  logic [1:0] rsp_read_index;
  logic [2:0] req_write_gray_seen;
  logic [2:0] rsp_read_gray_seen;
  logic [2:0] req_read_gray_seen;
  logic [2:0] rsp_write_gray_seen;

  assign c_own = ~core_rst_n;
  assign f_own = ~fab_rst_n;
  assign f_reset = f_own | ~fab_core_rst_n;

  nmb_sync #(
    .WIDTH (7)
  ) u_to_core_sync (
    .clk (core_clk),
    .d   ({f_busy, req_write_gray, rsp_read_gray}),
    .q   ({c_fab_busy, req_write_gray_seen, rsp_read_gray_seen})
  );

  nmb_sync #(
    .WIDTH (7)
  ) u_to_fab_sync (
    .clk (fab_clk),
    .d   ({c_busy, req_read_gray, rsp_write_gray}),
    .q   ({f_core_busy, req_read_gray_seen, rsp_write_gray_seen})
  );

  // Core side
  // The pointers are cleared only while we see f_busy, when the fabric side
  // is closed and waits for c_busy to drop. The fabric side learns of a core
  // reset a few fab_clk edges late and may still move its pointers, so after
  // a core reset we stay closed, pointers kept, until f_busy arrives.
  always_ff @(posedge core_clk) begin
    if (c_own) begin
      c_fab_wait <= 1'b1;
    end else if (c_fab_busy) begin
      c_fab_wait <= 1'b0;
    end
  end

  assign c_clear = c_fab_busy;
  assign c_close = c_own | c_fab_wait | c_clear | c_open_wait | c_flush;

  always_ff @(posedge core_clk) begin
    if (c_clear) begin
      c_open_wait <= 1'b1;
    end else if (req_write_gray_seen == 3'd0 && rsp_read_gray_seen == 3'd0) begin
      c_open_wait <= 1'b0;
    end
  end

  // Ring entries issued before a fabric reset complete at the banks, and
  // their responses are dropped
  always_ff @(posedge core_clk) begin
    if (c_own || ring_empty) begin
      c_flush <= 1'b0;
    end else if (c_fab_busy) begin
      c_flush <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    c_busy <= c_close;
  end

  assign flush = c_flush;

  // Fabric side
  // Either reset is stretched into a hold of FAB_HOLD cycles, so the core
  // side sees even a short pulse. The pointers are cleared only from the
  // fourth hold cycle on, after the core side has seen f_busy and stopped,
  // which holds as long as fab_clk is not faster than core_clk.
  always_ff @(posedge fab_clk) begin
    if (f_reset) begin
      f_hold <= FAB_HOLD;
    end else if (f_hold != 4'd0) begin
      f_hold <= f_hold - 4'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    f_busy <= f_reset | (f_hold != 4'd0);
  end

  assign f_clear = ~f_reset & (f_hold != 4'd0) & (f_hold <= FAB_CLEAR_FROM);
  assign f_close = f_reset | (f_hold != 4'd0) | f_core_busy | f_open_wait;

  always_ff @(posedge fab_clk) begin
    if (f_reset || f_hold != 4'd0) begin
      f_open_wait <= 1'b1;
    end else if (req_read_gray_seen == 3'd0 && rsp_write_gray_seen == 3'd0) begin
      f_open_wait <= 1'b0;
    end
  end

  // Request FIFO, fabric side
  logic [2:0] req_write_binary;
  logic [2:0] req_read_binary_seen;
  logic       req_full;
  logic       req_accept;

  assign req_write_binary = gray_to_binary(req_write_gray);
  assign req_read_binary_seen = gray_to_binary(req_read_gray_seen);
  assign req_full = (req_write_binary[2] != req_read_binary_seen[2]) & (req_write_binary[1:0] == req_read_binary_seen[1:0]);
  assign fabric_req_ready = ~f_close & ~req_full;
  assign req_accept = fabric_req_valid & fabric_req_ready;

  // Entry index kept in binary beside each Gray pointer, for a short select
  always_ff @(posedge fab_clk) begin
    if (f_clear) begin
      req_write_gray <= '0;
      req_write_index <= '0;
    end else if (req_accept) begin
      req_write_gray <= gray_increment(req_write_gray);
      req_write_index <= req_write_index + 2'd1;
    end
  end

  logic [3:0][142:0] req_entries;

  for (genvar i = 0; i < 4; i++) begin : g_req_entry
    logic         entry_clk;
    logic [142:0] entry;

    nmb_clock_gate u_gate (
      .clk     (fab_clk),
      .enable  (req_accept & (req_write_index == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {fabric_req_write, fabric_req_hen, fabric_req_addr, fabric_req_wdata};
    end

    assign req_entries[i] = entry;
  end

  // Request FIFO, core side
  logic [142:0] req_head;
  logic         req_head_write;
  logic [1:0]   req_head_hen;
  logic [11:0]  req_head_addr;
  logic [127:0] req_head_wdata;
  logic         req_available;
  logic         in_window;
  logic         beat_free;
  logic         req_take;

  assign req_head = req_entries[req_read_index];
  assign {req_head_write, req_head_hen, req_head_addr, req_head_wdata} = req_head;

  assign req_available = req_read_gray != req_write_gray_seen;
  assign in_window = (req_head_addr[11:1] >= cfg_win_lo) & (req_head_addr[11:1] <= cfg_win_hi);
  assign beat_free = ~beat_valid | beat_taken;
  assign req_take = ~c_close & cfg_ready & req_available & ~ring_full & beat_free;

  always_ff @(posedge core_clk) begin
    if (c_clear) begin
      req_read_gray <= '0;
      req_read_index <= '0;
    end else if (req_take) begin
      req_read_gray <= gray_increment(req_read_gray);
      req_read_index <= req_read_index + 2'd1;
    end
  end

  assign ring_alloc = req_take;
  assign alloc_write = req_head_write;
  assign alloc_error = ~in_window;
  assign alloc_narrow = ~cfg_wide;
  assign alloc_half = req_head_addr[0];

  // Fabric beat request register
  // The payload is loaded whenever the register is free, so that only the
  // valid bit waits for the window check.
  always_ff @(posedge core_clk) begin
    if (c_own) begin
      beat_valid <= 1'b0;
    end else if (req_take && in_window) begin
      beat_valid <= 1'b1;
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_free) begin
      beat_write <= req_head_write;
      beat_addr <= req_head_addr[11:1];
      beat_tag <= {3'b100, ring_tail};
      if (!req_head_write) begin
        beat_hen <= 2'b00;
      end else if (cfg_wide) begin
        beat_hen <= req_head_hen;
      end else begin
        beat_hen <= req_head_addr[0] ? 2'b10 : 2'b01;
      end
      if (cfg_wide) begin
        beat_wdata <= req_head_wdata;
      end else begin
        beat_wdata <= {req_head_wdata[63:0], req_head_wdata[63:0]};
      end
    end
  end

  // Response FIFO, core side
  logic [2:0] rsp_write_binary;
  logic [2:0] rsp_read_binary_seen;
  logic       rsp_full;

  assign rsp_write_binary = gray_to_binary(rsp_write_gray);
  assign rsp_read_binary_seen = gray_to_binary(rsp_read_gray_seen);
  assign rsp_full = (rsp_write_binary[2] != rsp_read_binary_seen[2]) & (rsp_write_binary[1:0] == rsp_read_binary_seen[1:0]);
  assign push_ok = ~c_close & ~rsp_full;

  always_ff @(posedge core_clk) begin
    if (c_clear) begin
      rsp_write_gray <= '0;
      rsp_write_index <= '0;
    end else if (push) begin
      rsp_write_gray <= gray_increment(rsp_write_gray);
      rsp_write_index <= rsp_write_index + 2'd1;
    end
  end

  logic [3:0][129:0] rsp_entries;

  for (genvar i = 0; i < 4; i++) begin : g_rsp_entry
    logic         entry_clk;
    logic [129:0] entry;

    nmb_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (push & (rsp_write_index == 2'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_write, push_error, push_rdata};
    end

    assign rsp_entries[i] = entry;
  end

  // Response FIFO, fabric side
  // The head goes through a fab_clk register before the pins, because the
  // crossing bound on the storage leaves too little of the output budget.
  // The register loads whenever it is empty or being taken, so a stream
  // still gets one response per cycle. Its valid bit belongs to the fabric
  // half and is cleared with the read pointer.
  logic         rsp_available;
  logic         rsp_take;
  logic         rsp_load;
  logic         rsp_out_valid;
  logic         rsp_out_clk;
  logic         rsp_out_write;
  logic         rsp_out_err;
  logic [127:0] rsp_out_rdata;

  assign rsp_available = ~f_close & (rsp_read_gray != rsp_write_gray_seen);
  assign rsp_take = fabric_rsp_valid & fabric_rsp_ready;
  assign rsp_load = rsp_available & (~rsp_out_valid | rsp_take);

  always_ff @(posedge fab_clk) begin
    if (f_clear) begin
      rsp_read_gray <= '0;
      rsp_read_index <= '0;
    end else if (rsp_load) begin
      rsp_read_gray <= gray_increment(rsp_read_gray);
      rsp_read_index <= rsp_read_index + 2'd1;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (f_clear) begin
      rsp_out_valid <= 1'b0;
    end else if (rsp_load) begin
      rsp_out_valid <= 1'b1;
    end else if (rsp_take) begin
      rsp_out_valid <= 1'b0;
    end
  end

  nmb_clock_gate u_rsp_out_gate (
    .clk     (fab_clk),
    .enable  (rsp_load),
    .scan_en (scan_en),
    .gclk    (rsp_out_clk)
  );

  always_ff @(posedge rsp_out_clk) begin
    {rsp_out_write, rsp_out_err, rsp_out_rdata} <= rsp_entries[rsp_read_index];
  end

  // Valid drops at once on a fabric reset, and after a fab_clk edge on a
  // core reset
  assign fabric_rsp_valid = rsp_out_valid & ~f_close;
  // The response register has no reset, so its control bits are masked by
  // valid to keep them known from power-up.
  assign fabric_rsp_write = rsp_out_write & fabric_rsp_valid;
  assign fabric_rsp_err = rsp_out_err & fabric_rsp_valid;
  assign fabric_rsp_rdata = rsp_out_rdata;

endmodule
