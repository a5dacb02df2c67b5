// Weighted round-robin arbiter of one bank over the eight ports.
// First place is kept as a registered thermometer mask (ports at or above first place),
// so the grant back to the ports is only a request decode and two flat priority trees.
// The port granted last keeps first place until it has had WEIGHT + 1 grants in a row,
// and then first place moves to the next port number. Each partition column has its
// own copy, and the top registers the grant of the copy under the bank for its taps.
module nmb_bank_arbiter #(
  parameter int BANK = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] req_valid,
  input  logic [1:0] req_bank [8],
  input  logic [1:0] weight [8],
  output logic [7:0] grant
);

  logic [7:0] request;
  logic [7:0] masked;
  logic [7:0] grant_masked;
  logic [7:0] grant_plain;
  logic [7:0] mask_q;
  logic [1:0] count_q;
  logic [7:0] first_place;
  logic [7:0] ends_run;
  logic       keeps_place;
  logic       moves_on;
  logic [7:0] from_granted;
  logic [7:0] after_granted;
  logic [7:0] mask_next;

  // Requests for this bank
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      request[p] = rst_n & req_valid[p] & (req_bank[p] == 2'(BANK));
    end
  end

  // Grant from first place upward, wrapping to port 0
  assign masked = request & mask_q;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      grant_masked[p] = masked[p] & ~|(masked & (8'hff >> (8 - p)));
      grant_plain[p] = request[p] & ~|(request & (8'hff >> (8 - p)));
    end
  end

  assign grant = (|masked) ? grant_masked : grant_plain;

  // Whether a grant to each port ends its run, worked out ahead of the grant.
  // A run counted under a larger weight can exceed a newly loaded one, so we end it
  // with >= rather than waiting for the 2-bit count to wrap.
  assign first_place = mask_q & ~{mask_q[6:0], 1'b0};

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      ends_run[p] = first_place[p] ? (count_q >= weight[p]) : (weight[p] == 2'd0);
    end
  end

  assign keeps_place = |(grant & first_place);
  assign moves_on = |(grant & ends_run);

  // Next first place
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      from_granted[p] = |(grant & (8'hff >> (7 - p)));
      after_granted[p] = |(grant & (8'hff >> (8 - p)));
    end
  end

  assign mask_next = moves_on ? after_granted | {8{grant[7]}} : from_granted;

  // First place and run length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mask_q <= 8'hff;
      count_q <= 2'd0;
    end
    else if (|grant) begin
      mask_q <= mask_next;
      if (moves_on)
        count_q <= 2'd0;
      else if (keeps_place)
        count_q <= count_q + 2'd1;
      else
        count_q <= 2'd1;
    end
  end

endmodule
