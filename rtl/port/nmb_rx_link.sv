// The receive link captures each link word on rx_fclk straight from the pins
// and checks its parity and flit type in the following cycle. A good flit is
// written into its VC's receive FIFO, and a sound idle word that shows more
// flits sent than we stored leaves one loss marker in that FIFO instead. The
// peer's credit fields are followed one step per cycle by Gray counters,
// which are the only receive-side state that crosses into core_clk.
module nmb_rx_link (
  input  logic              rx_clk,
  input  logic              rx_rst_n,
  input  logic [143:0]      rx_link,
  output logic [1:0]        fifo_write,
  output logic [1:0][129:0] fifo_data,
  output logic [1:0][3:0]   credit_gray,
  output logic [7:0]        stat_rx_errors
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // Capture flops, no logic in front
  logic [143:0] captured;

  always_ff @(posedge rx_clk) begin
    captured <= rx_link;
  end

  // Word checks
  logic [3:0] parity_error;

  always_comb begin
    parity_error = '0;
    for (int position = 0; position < 144; position++) begin
      parity_error[position % 4] = parity_error[position % 4] ^ captured[position];
    end
  end

  logic            flit_valid;
  logic [1:0]      flit_type;
  logic            flit_vc;
  logic [1:0][3:0] peer_freed;
  logic [1:0][3:0] peer_sent;
  logic            sound;
  logic            discard;

  assign flit_valid = captured[128];
  assign flit_type  = captured[130:129];
  assign flit_vc    = captured[131];
  assign peer_freed = captured[139:132];
  assign peer_sent  = captured[7:0];

  assign sound   = ~|parity_error & ~(flit_valid & flit_type[1]);
  assign discard = rx_rst_n & ~sound;

  // Stored flits, loss markers and credit followers per VC
  // Each follower moves at most one step per cycle, so the Gray value seen
  // in core_clk is always a count that the peer really reported.
  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    logic [3:0] stored_count;
    logic [3:0] lost_count;
    logic       store;
    logic       mark;
    logic [3:0] follower_binary;
    logic [3:0] follower_next;

    assign lost_count = peer_sent[vc] - stored_count;
    assign store = sound & flit_valid & (flit_vc == vc);
    assign mark = sound & ~flit_valid & (lost_count != 4'd0);

    assign fifo_write[vc] = rx_rst_n & (store | mark);
    assign fifo_data[vc] = {mark, flit_type[0], captured[127:4], mark ? lost_count : captured[3:0]};

    always_ff @(posedge rx_clk) begin
      if (!rx_rst_n) begin
        stored_count <= '0;
      end else if (store) begin
        stored_count <= stored_count + 4'd1;
      end else if (mark) begin
        stored_count <= peer_sent[vc];
      end
    end

    assign follower_binary = gray_to_binary(credit_gray[vc]);
    assign follower_next = follower_binary + 4'd1;

    always_ff @(posedge rx_clk) begin
      if (!rx_rst_n) begin
        credit_gray[vc] <= '0;
      end else if (sound && follower_binary != peer_freed[vc]) begin
        credit_gray[vc] <= follower_next ^ (follower_next >> 1);
      end
    end
  end

  // Discarded words
  nmb_gray_counter #(
    .WIDTH (8)
  ) u_error_count (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .step       (discard),
    .count_gray (stat_rx_errors)
  );

endmodule
