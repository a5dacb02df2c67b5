// The reorder buffer holds a place for every response in two rings, one for
// NoC requests and one for fabric requests, allocated at issue and retired in
// order. Read data from the crossbar is registered at the partition edge and
// written into its entry by tag in the next cycle. The NoC ring sends a
// read's response header as soon as its first beat is present and its data
// flits after that, and the fabric ring moves finished responses into the
// response FIFO or drops them while the fabric port is flushing.
module nmb_reorder_buffer #(
  parameter int ROB_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         noc_alloc,
  input  logic         noc_alloc_first,
  input  logic         noc_alloc_data,
  input  logic         noc_alloc_vc,
  input  logic [1:0]   noc_alloc_status,
  input  logic [1:0]   noc_alloc_beats,
  input  logic [7:0]   noc_alloc_tag,
  input  logic [10:0]  noc_alloc_addr,
  output logic         noc_full,
  output logic [3:0]   noc_tail,

  input  logic         fab_alloc,
  input  logic         fab_alloc_write,
  input  logic         fab_alloc_error,
  input  logic         fab_alloc_narrow,
  input  logic         fab_alloc_half,
  output logic         fab_full,
  output logic         fab_empty,
  output logic [1:0]   fab_tail,

  input  logic         write_done,
  input  logic [4:0]   write_done_tag,

  input  logic         xbar_rsp_valid,
  input  logic [4:0]   xbar_rsp_tag,
  input  logic [127:0] xbar_rsp_rdata,

  input  logic [1:0]   credit_ok,
  output logic         send_valid,
  output logic         send_vc,
  output logic         send_type,
  output logic [127:0] send_flit,

  input  logic         fab_flush,
  input  logic         fab_push_ok,
  output logic         fab_push,
  output logic         fab_push_write,
  output logic         fab_push_error,
  output logic [127:0] fab_push_rdata
);

  localparam int META_BITS = 26;

  // Response register at the partition edge
  logic         rsp_valid;
  logic [4:0]   rsp_tag;
  logic [127:0] rsp_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= xbar_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag <= xbar_rsp_tag;
    rsp_rdata <= xbar_rsp_rdata;
  end

  // NoC ring pointers
  logic [3:0] noc_head;
  logic [3:0] noc_count;
  logic       noc_retire;
  logic       header_sent;

  assign noc_full = noc_count == 4'(ROB_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      noc_head <= '0;
      noc_tail <= '0;
      noc_count <= '0;
    end else begin
      if (noc_alloc) begin
        noc_tail <= (noc_tail == 4'(ROB_DEPTH - 1)) ? 4'd0 : noc_tail + 4'd1;
      end
      if (noc_retire) begin
        noc_head <= (noc_head == 4'(ROB_DEPTH - 1)) ? 4'd0 : noc_head + 4'd1;
      end
      noc_count <= noc_count + {3'd0, noc_alloc} - {3'd0, noc_retire};
    end
  end

  // NoC ring entries
  logic [ROB_DEPTH-1:0]                noc_ready;
  logic [ROB_DEPTH-1:0][META_BITS-1:0] noc_meta;
  logic [ROB_DEPTH-1:0][127:0]         noc_data;
  logic [META_BITS-1:0]                alloc_meta;

  assign alloc_meta = {noc_alloc_first, noc_alloc_data, noc_alloc_vc, noc_alloc_status, noc_alloc_beats, noc_alloc_tag, noc_alloc_addr};

  for (genvar i = 0; i < ROB_DEPTH; i++) begin : g_noc_entry
    logic                 meta_clk;
    logic                 data_clk;
    logic                 meta_load;
    logic                 data_load;
    logic                 done_load;
    logic [META_BITS-1:0] meta;
    logic [127:0]         data;

    assign meta_load = noc_alloc & (noc_tail == 4'(i));
    assign data_load = rsp_valid & (rsp_tag == 5'(i));
    assign done_load = write_done & (write_done_tag == 5'(i));

    nmb_clock_gate u_meta_gate (
      .clk     (clk),
      .enable  (meta_load),
      .scan_en (scan_en),
      .gclk    (meta_clk)
    );

    nmb_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (data_load),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta <= alloc_meta;
    end

    always_ff @(posedge data_clk) begin
      data <= rsp_rdata;
    end

    // Error responses are ready at allocation
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        noc_ready[i] <= 1'b0;
      end else if (meta_load) begin
        noc_ready[i] <= noc_alloc_status != 2'd0;
      end else if (data_load || done_load) begin
        noc_ready[i] <= 1'b1;
      end
    end

    assign noc_meta[i] = meta;
    assign noc_data[i] = data;
  end

  // NoC retirement
  logic [META_BITS-1:0] head_meta;
  logic [127:0]         head_data;
  logic                 head_ready;
  logic                 head_first;
  logic                 head_is_read;
  logic                 head_vc;
  logic [127:0]         header_flit;
  logic                 send_header;
  logic                 send_data;

  always_comb begin
    head_meta = '0;
    head_data = '0;
    head_ready = 1'b0;
    for (int i = 0; i < ROB_DEPTH; i++) begin
      head_meta = head_meta | ({META_BITS{noc_head == 4'(i)}} & noc_meta[i]);
      head_data = head_data | ({128{noc_head == 4'(i)}} & noc_data[i]);
      head_ready = head_ready | ((noc_head == 4'(i)) & noc_ready[i]);
    end
  end

  assign head_first = head_meta[25];
  assign head_is_read = head_meta[24];
  assign head_vc = head_meta[23];

  // Response opcode is 2 on VC0 and 3 on VC1
  assign header_flit = {101'd0, head_meta[10:0], head_meta[18:11], 2'b00, head_meta[22:21], head_meta[20:19], 1'b1, head_vc};

  assign send_header = (noc_count != 4'd0) & head_ready & head_first & ~header_sent & credit_ok[head_vc];
  assign send_data = (noc_count != 4'd0) & head_ready & head_is_read & (~head_first | header_sent) & credit_ok[0];
  assign noc_retire = send_data | (send_header & ~head_is_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_sent <= 1'b0;
    end else if (noc_retire) begin
      header_sent <= 1'b0;
    end else if (send_header) begin
      header_sent <= 1'b1;
    end
  end

  assign send_valid = send_header | send_data;
  assign send_vc = send_header & head_vc;
  assign send_type = send_data;
  assign send_flit = ({128{send_header}} & header_flit) | ({128{send_data}} & head_data);

  // Fabric ring pointers
  logic [1:0] fab_head;
  logic [2:0] fab_count;
  logic       fab_retire;

  assign fab_full = fab_count == 3'd4;
  assign fab_empty = fab_count == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_head <= '0;
      fab_tail <= '0;
      fab_count <= '0;
    end else begin
      if (fab_alloc) begin
        fab_tail <= fab_tail + 2'd1;
      end
      if (fab_retire) begin
        fab_head <= fab_head + 2'd1;
      end
      fab_count <= fab_count + {2'd0, fab_alloc} - {2'd0, fab_retire};
    end
  end

  // Fabric ring entries
  logic [3:0]            fab_ready;
  logic [3:0][3:0]       fab_meta;
  logic [3:0][127:0]     fab_data;

  for (genvar i = 0; i < 4; i++) begin : g_fab_entry
    logic         data_clk;
    logic         meta_load;
    logic         data_load;
    logic         done_load;
    logic [127:0] data;

    assign meta_load = fab_alloc & (fab_tail == 2'(i));
    assign data_load = rsp_valid & (rsp_tag == 5'(16 + i));
    assign done_load = write_done & (write_done_tag == 5'(16 + i));

    nmb_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (data_load),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= rsp_rdata;
    end

    always_ff @(posedge clk) begin
      if (meta_load) begin
        fab_meta[i] <= {fab_alloc_write, fab_alloc_error, fab_alloc_narrow, fab_alloc_half};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fab_ready[i] <= 1'b0;
      end else if (meta_load) begin
        fab_ready[i] <= fab_alloc_error;
      end else if (data_load || done_load) begin
        fab_ready[i] <= 1'b1;
      end
    end

    assign fab_data[i] = data;
  end

  // Fabric retirement
  logic [3:0]   fab_head_meta;
  logic [127:0] fab_head_data;
  logic         fab_head_live;

  assign fab_head_meta = fab_meta[fab_head];
  assign fab_head_data = fab_data[fab_head];
  assign fab_head_live = ~fab_empty & fab_ready[fab_head];

  assign fab_push = fab_head_live & ~fab_flush & fab_push_ok;
  assign fab_retire = fab_push | (fab_head_live & fab_flush);

  assign fab_push_write = fab_head_meta[3];
  assign fab_push_error = fab_head_meta[2];

  always_comb begin
    if (fab_head_meta[3] || fab_head_meta[2]) begin
      fab_push_rdata = '0;
    end else if (!fab_head_meta[1]) begin
      fab_push_rdata = fab_head_data;
    end else if (fab_head_meta[0]) begin
      fab_push_rdata = {64'd0, fab_head_data[127:64]};
    end else begin
      fab_push_rdata = {64'd0, fab_head_data[63:0]};
    end
  end

endmodule
