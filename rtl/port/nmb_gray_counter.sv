// Event counter kept in Gray code so that another clock domain can sample it
module nmb_gray_counter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  output logic [WIDTH-1:0] count_gray
);

  logic [WIDTH-1:0] count_binary;
  logic [WIDTH-1:0] next_binary;

  always_comb begin
    count_binary[WIDTH-1] = count_gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      count_binary[i] = count_binary[i+1] ^ count_gray[i];
    end
  end

  assign next_binary = count_binary + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_gray <= '0;
    end else if (step) begin
      count_gray <= next_binary ^ (next_binary >> 1);
    end
  end

endmodule
