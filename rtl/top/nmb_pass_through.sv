// Two noc_clk stages each way for the NoC link that crosses the block.
module nmb_pass_through (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [287:0] east_in,
  input  logic [287:0] west_in,
  output logic [287:0] east_out,
  output logic [287:0] west_out
);

  // Valid bit 128 and credit bits 139:132 of each 144-bit link word
  localparam logic [143:0] WORD_CLEARED = {4'h0, 8'hff, 3'b000, 1'b1, 128'h0};
  localparam logic [287:0] CLEARED = {WORD_CLEARED, WORD_CLEARED};

  logic [287:0] clear;
  logic [287:0] east_stage1_q;
  logic [287:0] east_stage2_q;
  logic [287:0] west_stage1_q;
  logic [287:0] west_stage2_q;

  // The flit, type, VC and parity bits are left without reset to save a gate per flop.
  assign clear = rst_n ? '0 : CLEARED;

  always_ff @(posedge clk) begin
    east_stage1_q <= east_in & ~clear;
    east_stage2_q <= east_stage1_q & ~clear;
    west_stage1_q <= west_in & ~clear;
    west_stage2_q <= west_stage1_q & ~clear;
  end

  assign east_out = east_stage2_q;
  assign west_out = west_stage2_q;

endmodule
