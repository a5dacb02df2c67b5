// Bank grant monitor at the partitions' crossbar pins, run around the top-level testbench
module nmb_grant_tb;
  import nmb_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 4;

  nmb_tb bench ();

  // Crossbar request pins of every partition
  logic [PORTS-1:0] request_valid;
  logic [1:0] request_bank [PORTS];
  logic [PORTS-1:0] request_grant;

  assign request_valid[0] = bench.dut.u_port0.xbar_req_valid;
  assign request_bank[0] = bench.dut.u_port0.xbar_req_bank;
  assign request_grant[0] = bench.dut.u_port0.xbar_req_grant;
  assign request_valid[1] = bench.dut.u_port1.xbar_req_valid;
  assign request_bank[1] = bench.dut.u_port1.xbar_req_bank;
  assign request_grant[1] = bench.dut.u_port1.xbar_req_grant;
  assign request_valid[2] = bench.dut.u_port2.xbar_req_valid;
  assign request_bank[2] = bench.dut.u_port2.xbar_req_bank;
  assign request_grant[2] = bench.dut.u_port2.xbar_req_grant;
  assign request_valid[3] = bench.dut.u_port3.xbar_req_valid;
  assign request_bank[3] = bench.dut.u_port3.xbar_req_bank;
  assign request_grant[3] = bench.dut.u_port3.xbar_req_grant;
  assign request_valid[4] = bench.dut.u_port4.xbar_req_valid;
  assign request_bank[4] = bench.dut.u_port4.xbar_req_bank;
  assign request_grant[4] = bench.dut.u_port4.xbar_req_grant;
  assign request_valid[5] = bench.dut.u_port5.xbar_req_valid;
  assign request_bank[5] = bench.dut.u_port5.xbar_req_bank;
  assign request_grant[5] = bench.dut.u_port5.xbar_req_grant;
  assign request_valid[6] = bench.dut.u_port6.xbar_req_valid;
  assign request_bank[6] = bench.dut.u_port6.xbar_req_bank;
  assign request_grant[6] = bench.dut.u_port6.xbar_req_grant;
  assign request_valid[7] = bench.dut.u_port7.xbar_req_valid;
  assign request_bank[7] = bench.dut.u_port7.xbar_req_bank;
  assign request_grant[7] = bench.dut.u_port7.xbar_req_grant;

  // Grants in each cycle
  // The grant answers the arbitration register late in the cycle, so the
  // pins are read at the falling edge of core_clk. A bank with requests must
  // grant exactly one of them, except while the block is in reset or its
  // clocks are held.
  int cycles_checked = 0;
  int grants = 0;
  int contended = 0;

  always @(negedge bench.core_clk) begin
    if (powered) begin
      cycles_checked++;
      for (int bank = 0; bank < BANKS; bank++) begin
        logic [PORTS-1:0] asking;
        logic [PORTS-1:0] granted;
        for (int port = 0; port < PORTS; port++) begin
          asking[port] = request_valid[port] && request_bank[port] == 2'(bank);
          granted[port] = asking[port] && request_grant[port];
        end
        grants += $countones(granted);
        if ($countones(asking) > 1)
          contended++;
        if ($countones(granted) > 1)
          fail($sformatf("bank %0d granted to ports %b in one cycle", bank, granted));
        else if (asking != '0 && granted == '0 && !core_in_reset && !clocks_held)
          fail($sformatf("bank %0d requested by ports %b and granted to none", bank, asking));
      end
      for (int port = 0; port < PORTS; port++)
        if (request_grant[port] && !request_valid[port])
          fail($sformatf("port %0d granted with no beat in its arbitration register", port));
    end
  end

  // A run that never saw a grant has not observed the pins
  final begin
    $display("grant check: %0d cycles, %0d grants, %0d bank cycles with two or more requests", cycles_checked,
             grants, contended);
    if (grants == 0)
      $error("grant check: no grant seen at the partitions' crossbar pins");
  end

endmodule
