// The transmit link launches one link word per core_clk cycle from flops at
// the pins and forwards the inverted clock of the same branch as tx_fclk.
// Every word carries our freed counts for the peer's credits, and the peer
// finds lost flits from our per-VC sent counts, which an idle word carries and
// a flit's parity covers. Credits per VC are the peer's depth plus the freed
// count it reports, less what we sent, and no flit leaves in the first eight
// cycles after reset.
module nmb_tx_link (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0][3:0] peer_credit_gray,
  input  logic [1:0][3:0] own_freed,
  input  logic            send_valid,
  input  logic            send_vc,
  input  logic            send_type,
  input  logic [127:0]    send_flit,
  output logic [1:0]      credit_ok,
  output logic            tx_fclk,
  output logic [143:0]    tx_link
);

  localparam logic [3:0] START_VC0 = 4'd12;
  localparam logic [3:0] START_VC1 = 4'd15;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  nmb_clock_invert u_tx_clock (
    .clk   (clk),
    .clk_n (tx_fclk)
  );

  // Peer's freed counts
  logic [1:0][3:0] peer_gray_sync;

  nmb_sync #(
    .WIDTH (8)
  ) u_credit_sync (
    .clk (clk),
    .d   (peer_credit_gray),
    .q   (peer_gray_sync)
  );

  // Start delay
  logic [3:0] start_count;
  logic [3:0] start_next;

  assign start_next = start_count[3] ? start_count : start_count + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_count <= '0;
    end else begin
      start_count <= start_next;
    end
  end

  // Credits
  // The credit flag is registered, so it sees the peer's count one cycle
  // late but always includes the flit sent in this cycle.
  logic [1:0][3:0] sent_count;
  logic [1:0][3:0] sent_next;
  logic [1:0][3:0] available_next;

  always_comb begin
    for (int vc = 0; vc < 2; vc++) begin
      sent_next[vc] = sent_count[vc] + {3'd0, send_valid & (send_vc == vc[0])};
      available_next[vc] = (vc == 0 ? START_VC0 : START_VC1) + gray_to_binary(peer_gray_sync[vc]) - sent_next[vc];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
      credit_ok <= '0;
    end else begin
      sent_count <= sent_next;
      for (int vc = 0; vc < 2; vc++) begin
        credit_ok[vc] <= start_next[3] & (available_next[vc] != 4'd0);
      end
    end
  end

  // Word assembly
  logic [139:0] word;
  logic [3:0]   parity;

  always_comb begin
    parity = send_valid ? sent_count[send_vc] : 4'd0;
    word[127:8] = send_flit[127:8];
    word[7:0] = send_valid ? send_flit[7:0] : sent_count;
    word[128] = send_valid;
    word[129] = send_valid & send_type;
    word[130] = send_valid & ~send_vc;
    word[131] = send_valid & send_vc;
    word[139:132] = own_freed;
    for (int position = 0; position < 140; position++) begin
      parity[position % 4] = parity[position % 4] ^ word[position];
    end
  end

  // Launch flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_link <= '0;
    end else begin
      tx_link <= {parity, word};
    end
  end

endmodule
