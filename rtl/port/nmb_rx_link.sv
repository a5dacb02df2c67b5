// The receive link captures each link word on rx_fclk straight from the pins
// and checks it in the following cycle. A flit's parity also covers our count
// of the flits accounted on its VC, so after a loss every later flit of that
// VC fails too, until a sound idle word shows the sent count and we store one
// loss marker for the whole gap. The peer's credit fields are followed one
// step per cycle by Gray counters, which cross into core_clk.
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
  // A flit's sequence term is the first input of the parity tree. It comes
  // from registers, so synthesis can put it on a short branch of the tree.
  logic [1:0][3:0] stored_count;
  logic [3:0]      parity_error;

  always_comb begin
    parity_error = captured[128] ? stored_count[captured[131]] : 4'd0;
    for (int position = 0; position < 144; position++) begin
      parity_error[position % 4] = parity_error[position % 4] ^ captured[position];
    end
  end

  logic            flit_valid;
  logic            flit_type;
  logic            flit_check;
  logic            flit_vc;
  logic [1:0][3:0] peer_freed;
  logic [1:0][3:0] peer_sent;
  logic            sound;
  logic            discard;

  assign flit_valid = captured[128];
  assign flit_type  = captured[129];
  assign flit_check = captured[130];
  assign flit_vc    = captured[131];
  assign peer_freed = captured[139:132];
  assign peer_sent  = captured[7:0];

  // The check bit catches a flipped valid or VC bit, which changes the
  // sequence term and could otherwise cancel its own parity error.
  assign sound   = ~|parity_error & (flit_check == (flit_valid ^ flit_vc));
  assign discard = rx_rst_n & ~sound;

  // Stored flits, loss markers and credit followers per VC
  // The stored count also takes in the flits covered by loss markers. Each
  // follower moves at most one step per cycle, so the Gray value seen in
  // core_clk is always a count that the peer really reported.
  for (genvar vc = 0; vc < 2; vc++) begin : g_vc
    logic [3:0] lost_count;
    logic       store;
    logic       mark;
    logic [3:0] follower_binary;
    logic [3:0] follower_next;

    assign lost_count = peer_sent[vc] - stored_count[vc];
    assign store = sound & flit_valid & (flit_vc == vc);
    assign mark = sound & ~flit_valid & (lost_count != 4'd0);

    assign fifo_write[vc] = rx_rst_n & (store | mark);
    assign fifo_data[vc] = {mark, flit_type, captured[127:4], mark ? lost_count : captured[3:0]};

    always_ff @(posedge rx_clk) begin
      if (!rx_rst_n) begin
        stored_count[vc] <= '0;
      end else if (store) begin
        stored_count[vc] <= stored_count[vc] + 4'd1;
      end else if (mark) begin
        stored_count[vc] <= peer_sent[vc];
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
