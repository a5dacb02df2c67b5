// A receive FIFO carries one VC's flits and loss markers from rx_fclk into
// core_clk, and only its Gray write count (modulo 16) crosses. It needs no
// full flag because the sender's credits bound the occupancy. The read side
// shows the head entry and the kind of the next four entries, and it keeps
// the freed count that the transmitter returns as credit.
module nmb_rx_fifo #(
  parameter int DEPTH = 12,
  parameter int WIDTH = 130
) (
  input  logic              write_clk,
  input  logic              write_rst_n,
  input  logic              write_enable,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read_clk,
  input  logic              read_rst_n,
  input  logic              scan_en,
  input  logic              pop,
  output logic [3:0]        count,
  output logic [WIDTH-1:0]  head,
  output logic [3:0][1:0]   peek,
  output logic [3:0]        freed
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // Write side
  logic [DEPTH-1:0] write_select;
  logic [3:0]       write_gray;
  logic [3:0]       write_next;

  assign write_next = gray_to_binary(write_gray) + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_select <= DEPTH'(1);
      write_gray <= '0;
    end else if (write_enable) begin
      write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Storage: marker bit, data-flit bit, low flit bits
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0][1:0]       kinds;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    nmb_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (write_enable & write_select[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
    assign kinds[i] = entry[WIDTH-1:WIDTH-2];
  end

  // Read side
  logic [3:0]       write_gray_sync;
  logic [DEPTH-1:0] read_select;
  logic [3:0]       read_count;
  logic [3:0]       release_count;

  nmb_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  assign count = gray_to_binary(write_gray_sync) - read_count;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({WIDTH{read_select[i]}} & entries[i]);
    end
  end

  for (genvar k = 1; k <= 4; k++) begin : g_peek
    logic [DEPTH-1:0] peek_select;

    assign peek_select = {read_select[DEPTH-1-k:0], read_select[DEPTH-1:DEPTH-k]};

    always_comb begin
      peek[k-1] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        peek[k-1] = peek[k-1] | ({2{peek_select[i]}} & kinds[i]);
      end
    end
  end

  // A loss marker releases as many entries as it stands for
  assign release_count = head[WIDTH-1] ? head[3:0] : 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_select <= DEPTH'(1);
      read_count <= '0;
      freed <= '0;
    end else if (pop) begin
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      read_count <= read_count + 4'd1;
      freed <= freed + release_count;
    end
  end

endmodule
