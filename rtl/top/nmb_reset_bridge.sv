// Carries one domain's reset into another domain as a held level.
// The source raises its flag while in reset and drops it only after the target has seen it,
// so a short reset is never missed. The source side stays held until the target has also
// seen the flag drop, which flushes both synchronizers before either side runs again.
module nmb_reset_bridge (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic target_clk,
  output logic source_held,
  output logic target_clear
);

  logic flag_q;
  logic returned;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n)
      flag_q <= 1'b1;
    else if (returned)
      flag_q <= 1'b0;
  end

  nmb_sync u_forward_sync (
    .clk (target_clk),
    .d   (flag_q),
    .q   (target_clear)
  );

  nmb_sync u_return_sync (
    .clk (source_clk),
    .d   (target_clear),
    .q   (returned)
  );

  assign source_held = ~source_rst_n | flag_q | returned;

endmodule
