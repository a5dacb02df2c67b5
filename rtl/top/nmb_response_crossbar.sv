// Read data from the four banks back to the eight ports.
module nmb_response_crossbar (
  input  logic [3:0]   bank_valid,
  input  logic [2:0]   bank_port [4],
  input  logic [4:0]   bank_tag [4],
  input  logic [127:0] bank_rdata [4],
  output logic [7:0]   rsp_valid,
  output logic [4:0]   rsp_tag [8],
  output logic [127:0] rsp_rdata [8]
);

  logic [3:0] select [8];

  // Banks answering each port
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int b = 0; b < 4; b++) begin
        select[p][b] = bank_valid[b] & (bank_port[b] == 3'(p));
      end
    end
  end

  // A port has at most one beat in flight per cycle, so we can OR the banks together.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rsp_valid[p] = |select[p];
      rsp_tag[p] = '0;
      rsp_rdata[p] = '0;
      for (int b = 0; b < 4; b++) begin
        rsp_tag[p] = rsp_tag[p] | ({5{select[p][b]}} & bank_tag[b]);
        rsp_rdata[p] = rsp_rdata[p] | ({128{select[p][b]}} & bank_rdata[b]);
      end
    end
  end

endmodule
