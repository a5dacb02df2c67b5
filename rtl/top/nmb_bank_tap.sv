// One column's tap on one bank's request bus.
// Each bank's request bus is an AND-OR of the eight ports' transfer registers, built
// as a chain of taps, one in each partition column, from the far columns towards the
// bank's own column. A tap registers the bank's grant for its column's two ports
// (port COLUMN and port COLUMN + 4) from the column's copy of the bank arbiter, and ORs
// their granted words into the bus that reaches it from the west and from the east.
// Only the bus then crosses between columns, and each port's word stays in its column.
// The bus packs, from its top bit: valid, write, row, half enables, write data, tag and
// the granted port's number.
module nmb_bank_tap #(
  parameter int COLUMN = 0
) (
  input  logic         clk,
  input  logic [7:0]   grant,
  input  logic [1:0]   req_write,
  input  logic [8:0]   req_row [2],
  input  logic [1:0]   req_hen [2],
  input  logic [127:0] req_wdata [2],
  input  logic [4:0]   req_tag [2],
  input  logic [148:0] bus_west,
  input  logic [148:0] bus_east,
  output logic [148:0] bus_out
);

  logic [1:0]   grant_q;
  logic [148:0] own;

  // Grants of the column's two ports. The request decode holds the grant low in
  // reset, which clears the tap too.
  always_ff @(posedge clk) begin
    grant_q[0] <= grant[COLUMN];
    grant_q[1] <= grant[COLUMN + 4];
  end

  // The granted port's fields
  always_comb begin
    own = '0;
    for (int k = 0; k < 2; k++) begin
      own[148] = own[148] | grant_q[k];
      own[147] = own[147] | (grant_q[k] & req_write[k]);
      own[146:138] = own[146:138] | ({9{grant_q[k]}} & req_row[k]);
      own[137:136] = own[137:136] | ({2{grant_q[k]}} & req_hen[k]);
      own[135:8] = own[135:8] | ({128{grant_q[k]}} & req_wdata[k]);
      own[7:3] = own[7:3] | ({5{grant_q[k]}} & req_tag[k]);
      own[2:0] = own[2:0] | ({3{grant_q[k]}} & 3'(COLUMN + 4 * k));
    end
  end

  assign bus_out = own | bus_west | bus_east;

endmodule
