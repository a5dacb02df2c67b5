// Bank grant monitor at the partitions' crossbar pins, run around the
// top-level testbench, with a check that no partition presents a beat
// between a core reset and the load of its configuration after it
module nmb_grant_tb;
  import nmb_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BANKS = 4;

  nmb_tb bench ();

  // Crossbar request pins of every partition, and its core reset and
  // cfg_ready pins
  logic [PORTS-1:0] request_valid;
  logic [1:0] request_bank [PORTS];
  logic [PORTS-1:0] request_grant;
  logic [PORTS-1:0] port_core_rst_n;
  logic [PORTS-1:0] port_cfg_ready;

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
  assign port_core_rst_n[0] = bench.dut.u_port0.core_rst_n;
  assign port_cfg_ready[0] = bench.dut.u_port0.cfg_ready;
  assign port_core_rst_n[1] = bench.dut.u_port1.core_rst_n;
  assign port_cfg_ready[1] = bench.dut.u_port1.cfg_ready;
  assign port_core_rst_n[2] = bench.dut.u_port2.core_rst_n;
  assign port_cfg_ready[2] = bench.dut.u_port2.cfg_ready;
  assign port_core_rst_n[3] = bench.dut.u_port3.core_rst_n;
  assign port_cfg_ready[3] = bench.dut.u_port3.cfg_ready;
  assign port_core_rst_n[4] = bench.dut.u_port4.core_rst_n;
  assign port_cfg_ready[4] = bench.dut.u_port4.cfg_ready;
  assign port_core_rst_n[5] = bench.dut.u_port5.core_rst_n;
  assign port_cfg_ready[5] = bench.dut.u_port5.cfg_ready;
  assign port_core_rst_n[6] = bench.dut.u_port6.core_rst_n;
  assign port_cfg_ready[6] = bench.dut.u_port6.cfg_ready;
  assign port_core_rst_n[7] = bench.dut.u_port7.core_rst_n;
  assign port_cfg_ready[7] = bench.dut.u_port7.cfg_ready;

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

  // No beat between a core reset and the next load
  // A core reset drops every request in flight, and the unpacker and the
  // fabric port's core side take no request while cfg_ready is low, which
  // it is from the reset until the first load after it (interface
  // specification, Resets; design plan, Configuration registers). So
  // from the first rising edge of core_clk after a partition's core_rst_n
  // falls until cfg_ready is high, its xbar_req_valid stays low. The window
  // opens at the falling edge of core_clk after the fall is seen (a pulse
  // shorter than a cycle included), so the arbitration register has had its
  // reset edge before the first check, and it closes at the first falling
  // edge with core_rst_n high and cfg_ready high, whose check still applies,
  // since the unpacker sees cfg_ready only at the next rising edge.
  logic [PORTS-1:0] reset_seen = '0;
  logic [PORTS-1:0] quiet = '1;
  int quiet_cycles = 0;
  int quiet_windows = 0;

  for (genvar port = 0; port < PORTS; port++) begin : g_reset_watch
    always @(negedge port_core_rst_n[port])
      reset_seen[port] = 1'b1;
  end

  always @(negedge bench.core_clk) begin
    if (powered) begin
      for (int port = 0; port < PORTS; port++) begin
        if (quiet[port]) begin
          quiet_cycles++;
          if (request_valid[port])
            fail($sformatf("port %0d presents a beat for bank %0d after a core reset, before cfg_ready",
                           port, request_bank[port]));
        end
        if (reset_seen[port] || !port_core_rst_n[port]) begin
          quiet[port] = 1'b1;
          reset_seen[port] = 1'b0;
        end else if (quiet[port] && port_cfg_ready[port]) begin
          quiet[port] = 1'b0;
          quiet_windows++;
        end
      end
    end
  end

  // A run that never saw a grant, or never saw a reset window close on
  // every port, has not observed the pins
  final begin
    $display("grant check: %0d cycles, %0d grants, %0d bank cycles with two or more requests, %0d reset windows closed, %0d port cycles in them",
             cycles_checked, grants, contended, quiet_windows, quiet_cycles);
    if (grants == 0)
      $error("grant check: no grant seen at the partitions' crossbar pins");
    if (quiet_windows < PORTS)
      $error("grant check: fewer reset windows closed than ports");
  end

endmodule
