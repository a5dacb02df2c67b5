// One bank of 512 x 128 bits, built from two pairs of 256 x 64 macros.
// In the cycle after a grant, the taps of the four partition columns (nmb_bank_tap) put
// the winning port's transfer register on the bank's request bus, which drives the macro
// pins directly. Row bit 8 enables the upper or the lower pair, and each half enable
// writes one macro. A response-info register taken from the same bus steers the pair's
// read data back to the port in the following cycle.
module nmb_bank (
  input  logic         clk,
  input  logic [148:0] bus,
  output logic         rsp_valid,
  output logic [2:0]   rsp_port,
  output logic [4:0]   rsp_tag,
  output logic [127:0] rsp_rdata
);

  logic         bus_valid;
  logic         bus_write;
  logic [8:0]   bus_row;
  logic [1:0]   bus_hen;
  logic [127:0] bus_wdata;
  logic [4:0]   bus_tag;
  logic [2:0]   bus_port;
  logic         lower_enable;
  logic         upper_enable;
  logic         write_half0;
  logic         write_half1;
  logic [127:0] lower_rdata;
  logic [127:0] upper_rdata;
  logic         rsp_upper_q;

  // Request bus, as the taps pack it
  assign bus_valid = bus[148];
  assign bus_write = bus[147];
  assign bus_row = bus[146:138];
  assign bus_hen = bus[137:136];
  assign bus_wdata = bus[135:8];
  assign bus_tag = bus[7:3];
  assign bus_port = bus[2:0];

  // Macro controls
  assign lower_enable = bus_valid & ~bus_row[8];
  assign upper_enable = bus_valid & bus_row[8];
  assign write_half0 = bus_write & bus_hen[0];
  assign write_half1 = bus_write & bus_hen[1];

  // Macros
  nmb_sram u_sram_lower_half0 (
    .clk    (clk),
    .enable (lower_enable),
    .write  (write_half0),
    .addr   (bus_row[7:0]),
    .wdata  (bus_wdata[63:0]),
    .rdata  (lower_rdata[63:0])
  );

  nmb_sram u_sram_lower_half1 (
    .clk    (clk),
    .enable (lower_enable),
    .write  (write_half1),
    .addr   (bus_row[7:0]),
    .wdata  (bus_wdata[127:64]),
    .rdata  (lower_rdata[127:64])
  );

  nmb_sram u_sram_upper_half0 (
    .clk    (clk),
    .enable (upper_enable),
    .write  (write_half0),
    .addr   (bus_row[7:0]),
    .wdata  (bus_wdata[63:0]),
    .rdata  (upper_rdata[63:0])
  );

  nmb_sram u_sram_upper_half1 (
    .clk    (clk),
    .enable (upper_enable),
    .write  (write_half1),
    .addr   (bus_row[7:0]),
    .wdata  (bus_wdata[127:64]),
    .rdata  (upper_rdata[127:64])
  );

  // Response info. The arbiter holds every grant low in reset, so rsp_valid clears
  // itself two cycles into a reset and needs no reset of its own.
  always_ff @(posedge clk) begin
    rsp_valid <= bus_valid & ~bus_write;
    rsp_port <= bus_port;
    rsp_tag <= bus_tag;
    rsp_upper_q <= bus_row[8];
  end

  // Read data of the addressed pair
  assign rsp_rdata = rsp_upper_q ? upper_rdata : lower_rdata;

endmodule
