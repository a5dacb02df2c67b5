// Clock inverter for the forwarded transmit clock
module nmb_clock_invert (
  input  logic clk,
  output logic clk_n
);

  assign clk_n = ~clk;

endmodule
