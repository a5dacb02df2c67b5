// Top-level testbench of nmb. Each run is selected with +test=NAME.
/* verilator lint_off IMPURE */
module nmb_tb;
  import nmb_tb_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // Clocks
  logic core_clk = 0;
  logic fab_clk = 0;
  logic noc_clk = 0;
  logic test_clk = 0;
  logic rx_fclk [PORTS];
  real rx_phase [PORTS];
  real noc_period = 1.0;
  real fab_offset = 0.37;
  real noc_offset = 0.21;

  // Resets
  logic core_rst_n = 0;
  logic fab_rst_n = 0;
  logic noc_rst_n = 0;
  logic [PORTS-1:0] node_rst_n = '0;

  // NoC links
  logic [143:0] rx_link [PORTS];
  logic [PORTS-1:0] tx_fclk;
  logic [143:0] tx_link [PORTS];

  // Fabric ports
  logic fabric_req_valid [PORTS];
  logic fabric_req_ready [PORTS];
  logic fabric_req_write [PORTS];
  logic [11:0] fabric_req_addr [PORTS];
  logic [1:0] fabric_req_hen [PORTS];
  logic [127:0] fabric_req_wdata [PORTS];
  logic fabric_rsp_valid [PORTS];
  logic fabric_rsp_ready [PORTS];
  logic fabric_rsp_write [PORTS];
  logic fabric_rsp_err [PORTS];
  logic [127:0] fabric_rsp_rdata [PORTS];

  // AHB-Lite
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Pass-through and scan
  logic [287:0] pt_east_in;
  logic [287:0] pt_east_out;
  logic [287:0] pt_west_in;
  logic [287:0] pt_west_out;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [58:0] scan_in = '0;
  logic [58:0] scan_out;

  nmb dut (
    .core_clk(core_clk),
    .fab_clk(fab_clk),
    .noc_clk(noc_clk),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .noc_rst_n(noc_rst_n),
    .test_clk(test_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rx_fclk0(rx_fclk[0]),
    .rx_link0(rx_link[0]),
    .tx_fclk0(tx_fclk[0]),
    .tx_link0(tx_link[0]),
    .fabric0_req_valid(fabric_req_valid[0]),
    .fabric0_req_ready(fabric_req_ready[0]),
    .fabric0_req_write(fabric_req_write[0]),
    .fabric0_req_addr(fabric_req_addr[0]),
    .fabric0_req_hen(fabric_req_hen[0]),
    .fabric0_req_wdata(fabric_req_wdata[0]),
    .fabric0_rsp_valid(fabric_rsp_valid[0]),
    .fabric0_rsp_ready(fabric_rsp_ready[0]),
    .fabric0_rsp_write(fabric_rsp_write[0]),
    .fabric0_rsp_err(fabric_rsp_err[0]),
    .fabric0_rsp_rdata(fabric_rsp_rdata[0]),
    .rx_fclk1(rx_fclk[1]),
    .rx_link1(rx_link[1]),
    .tx_fclk1(tx_fclk[1]),
    .tx_link1(tx_link[1]),
    .fabric1_req_valid(fabric_req_valid[1]),
    .fabric1_req_ready(fabric_req_ready[1]),
    .fabric1_req_write(fabric_req_write[1]),
    .fabric1_req_addr(fabric_req_addr[1]),
    .fabric1_req_hen(fabric_req_hen[1]),
    .fabric1_req_wdata(fabric_req_wdata[1]),
    .fabric1_rsp_valid(fabric_rsp_valid[1]),
    .fabric1_rsp_ready(fabric_rsp_ready[1]),
    .fabric1_rsp_write(fabric_rsp_write[1]),
    .fabric1_rsp_err(fabric_rsp_err[1]),
    .fabric1_rsp_rdata(fabric_rsp_rdata[1]),
    .rx_fclk2(rx_fclk[2]),
    .rx_link2(rx_link[2]),
    .tx_fclk2(tx_fclk[2]),
    .tx_link2(tx_link[2]),
    .fabric2_req_valid(fabric_req_valid[2]),
    .fabric2_req_ready(fabric_req_ready[2]),
    .fabric2_req_write(fabric_req_write[2]),
    .fabric2_req_addr(fabric_req_addr[2]),
    .fabric2_req_hen(fabric_req_hen[2]),
    .fabric2_req_wdata(fabric_req_wdata[2]),
    .fabric2_rsp_valid(fabric_rsp_valid[2]),
    .fabric2_rsp_ready(fabric_rsp_ready[2]),
    .fabric2_rsp_write(fabric_rsp_write[2]),
    .fabric2_rsp_err(fabric_rsp_err[2]),
    .fabric2_rsp_rdata(fabric_rsp_rdata[2]),
    .rx_fclk3(rx_fclk[3]),
    .rx_link3(rx_link[3]),
    .tx_fclk3(tx_fclk[3]),
    .tx_link3(tx_link[3]),
    .fabric3_req_valid(fabric_req_valid[3]),
    .fabric3_req_ready(fabric_req_ready[3]),
    .fabric3_req_write(fabric_req_write[3]),
    .fabric3_req_addr(fabric_req_addr[3]),
    .fabric3_req_hen(fabric_req_hen[3]),
    .fabric3_req_wdata(fabric_req_wdata[3]),
    .fabric3_rsp_valid(fabric_rsp_valid[3]),
    .fabric3_rsp_ready(fabric_rsp_ready[3]),
    .fabric3_rsp_write(fabric_rsp_write[3]),
    .fabric3_rsp_err(fabric_rsp_err[3]),
    .fabric3_rsp_rdata(fabric_rsp_rdata[3]),
    .rx_fclk4(rx_fclk[4]),
    .rx_link4(rx_link[4]),
    .tx_fclk4(tx_fclk[4]),
    .tx_link4(tx_link[4]),
    .fabric4_req_valid(fabric_req_valid[4]),
    .fabric4_req_ready(fabric_req_ready[4]),
    .fabric4_req_write(fabric_req_write[4]),
    .fabric4_req_addr(fabric_req_addr[4]),
    .fabric4_req_hen(fabric_req_hen[4]),
    .fabric4_req_wdata(fabric_req_wdata[4]),
    .fabric4_rsp_valid(fabric_rsp_valid[4]),
    .fabric4_rsp_ready(fabric_rsp_ready[4]),
    .fabric4_rsp_write(fabric_rsp_write[4]),
    .fabric4_rsp_err(fabric_rsp_err[4]),
    .fabric4_rsp_rdata(fabric_rsp_rdata[4]),
    .rx_fclk5(rx_fclk[5]),
    .rx_link5(rx_link[5]),
    .tx_fclk5(tx_fclk[5]),
    .tx_link5(tx_link[5]),
    .fabric5_req_valid(fabric_req_valid[5]),
    .fabric5_req_ready(fabric_req_ready[5]),
    .fabric5_req_write(fabric_req_write[5]),
    .fabric5_req_addr(fabric_req_addr[5]),
    .fabric5_req_hen(fabric_req_hen[5]),
    .fabric5_req_wdata(fabric_req_wdata[5]),
    .fabric5_rsp_valid(fabric_rsp_valid[5]),
    .fabric5_rsp_ready(fabric_rsp_ready[5]),
    .fabric5_rsp_write(fabric_rsp_write[5]),
    .fabric5_rsp_err(fabric_rsp_err[5]),
    .fabric5_rsp_rdata(fabric_rsp_rdata[5]),
    .rx_fclk6(rx_fclk[6]),
    .rx_link6(rx_link[6]),
    .tx_fclk6(tx_fclk[6]),
    .tx_link6(tx_link[6]),
    .fabric6_req_valid(fabric_req_valid[6]),
    .fabric6_req_ready(fabric_req_ready[6]),
    .fabric6_req_write(fabric_req_write[6]),
    .fabric6_req_addr(fabric_req_addr[6]),
    .fabric6_req_hen(fabric_req_hen[6]),
    .fabric6_req_wdata(fabric_req_wdata[6]),
    .fabric6_rsp_valid(fabric_rsp_valid[6]),
    .fabric6_rsp_ready(fabric_rsp_ready[6]),
    .fabric6_rsp_write(fabric_rsp_write[6]),
    .fabric6_rsp_err(fabric_rsp_err[6]),
    .fabric6_rsp_rdata(fabric_rsp_rdata[6]),
    .rx_fclk7(rx_fclk[7]),
    .rx_link7(rx_link[7]),
    .tx_fclk7(tx_fclk[7]),
    .tx_link7(tx_link[7]),
    .fabric7_req_valid(fabric_req_valid[7]),
    .fabric7_req_ready(fabric_req_ready[7]),
    .fabric7_req_write(fabric_req_write[7]),
    .fabric7_req_addr(fabric_req_addr[7]),
    .fabric7_req_hen(fabric_req_hen[7]),
    .fabric7_req_wdata(fabric_req_wdata[7]),
    .fabric7_rsp_valid(fabric_rsp_valid[7]),
    .fabric7_rsp_ready(fabric_rsp_ready[7]),
    .fabric7_rsp_write(fabric_rsp_write[7]),
    .fabric7_rsp_err(fabric_rsp_err[7]),
    .fabric7_rsp_rdata(fabric_rsp_rdata[7]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .pt_east_in(pt_east_in),
    .pt_east_out(pt_east_out),
    .pt_west_in(pt_west_in),
    .pt_west_out(pt_west_out)
  );

  for (genvar n = 0; n < PORTS; n++) begin : port
    nmb_tb_node #(.PORT(n)) node (
      .fclk(rx_fclk[n]),
      .node_rst_n(node_rst_n[n]),
      .rx_link(rx_link[n]),
      .tx_fclk(tx_fclk[n]),
      .tx_link(tx_link[n])
    );

    nmb_tb_fabric #(.PORT(n)) fabric (
      .fab_clk(fab_clk),
      .req_valid(fabric_req_valid[n]),
      .req_ready(fabric_req_ready[n]),
      .req_write(fabric_req_write[n]),
      .req_addr(fabric_req_addr[n]),
      .req_hen(fabric_req_hen[n]),
      .req_wdata(fabric_req_wdata[n]),
      .rsp_valid(fabric_rsp_valid[n]),
      .rsp_ready(fabric_rsp_ready[n]),
      .rsp_write(fabric_rsp_write[n]),
      .rsp_err(fabric_rsp_err[n]),
      .rsp_rdata(fabric_rsp_rdata[n])
    );
  end

  nmb_tb_ahb ahb (
    .fab_clk(fab_clk),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hrdata(ahb_hrdata),
    .hresp(ahb_hresp)
  );

  nmb_tb_pass pass (
    .noc_clk(noc_clk),
    .noc_rst_n(noc_rst_n),
    .east_in(pt_east_in),
    .east_out(pt_east_out),
    .west_in(pt_west_in),
    .west_out(pt_west_out)
  );

  // Clocks start once the main block has set their periods
  localparam real CLOCK_START = 1.0;

  initial begin
    #(CLOCK_START);
    forever #(0.5 * core_period) core_clk = ~core_clk;
  end

  initial begin
    #(CLOCK_START + fab_offset);
    forever begin
      #(0.5 * fab_period);
      fab_clk = ~fab_clk;
      if (fab_clk)
        fab_rise_time = $realtime;
    end
  end

  initial begin
    #(CLOCK_START + noc_offset);
    forever #(0.5 * noc_period) noc_clk = ~noc_clk;
  end

  // Receive clocks keep their phase to core_clk. A phase change takes
  // effect at the next rising edge, so it is made in reset.
  for (genvar n = 0; n < PORTS; n++) begin : receive_clock
    initial begin
      real now;
      real origin;
      real next;
      #(CLOCK_START);
      forever begin
        now = $realtime;
        origin = CLOCK_START + 0.5 * core_period + rx_phase[n];
        next = origin + core_period * $ceil((now - origin) / core_period + 0.001);
        if (next - now < 0.25 * core_period)
          next += core_period;
        #(next - now);
        rx_fclk[n] = 1;
        #(0.5 * core_period);
        rx_fclk[n] = 0;
      end
    end
  end

  // tx_fclk is core_clk inverted, or test_clk inverted in test mode
  always @(core_clk) begin
    #(0.1 * core_period);
    if (powered && tx_fclk != {PORTS{~(test_mode ? test_clk : core_clk)}})
      fail($sformatf("tx_fclk %b does not follow %s", tx_fclk, test_mode ? "test_clk" : "core_clk"));
  end

  // End of run
  bit finished = 0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  bit stopping = 0;

  always @(posedge core_clk) begin
    if (error_count != 0 && !stopping) begin
      stopping = 1;
      fork
        begin
          #(100.0 * core_period);
          finish_run();
        end
      join_none
    end
  end

  real watchdog_ns = 25000.0;

  initial begin
    #(1.0);
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  // Resets
  task automatic release_core(int offsets [PORTS]);
    @(negedge core_clk);
    for (int step = -4; step <= 4; step++) begin
      if (step == 0) begin
        note("core_rst_n released");
        core_rst_n = 1;
        core_in_reset = 0;
      end
      for (int port = 0; port < PORTS; port++)
        if (offsets[port] == step)
          node_rst_n[port] = 1;
      if (step < 4)
        @(negedge core_clk);
    end
  endtask

  task automatic assert_core_reset();
    #0.013;
    note("core_rst_n asserted");
    core_rst_n = 0;
    node_rst_n = '0;
    core_in_reset = 1;
    core_reset_time = $realtime;
    core_reset_epoch++;
    for (int port = 0; port < PORTS; port++) begin
      rx_errors_expected[port] = 0;
      req_errors_expected[port] = 0;
    end
  endtask

  task automatic core_reset(int cycles, int offsets [PORTS]);
    assert_core_reset();
    repeat (cycles) @(negedge core_clk);
    release_core(offsets);
  endtask

  // A pulse shorter than a cycle, with the node released at once
  task automatic core_reset_pulse(real width);
    assert_core_reset();
    #(width);
    note("core_rst_n released");
    core_rst_n = 1;
    node_rst_n = '1;
    core_in_reset = 0;
  endtask

  task automatic fab_reset(real width);
    real now;
    // Step off the clock edge we were woken on: Verilator does not see an
    // asynchronous reset edge made in the same time step as a clock edge.
    #0.013;
    now = $realtime;
    note("fab_rst_n asserted");
    fab_rst_n = 0;
    fab_in_reset = 1;
    fab_reset_time = now;
    fab_reset_epoch++;
    for (int port = 0; port < PORTS; port++) begin
      window_change(port, 0, 2047, now);
      register_control[port] = 32'h1;
      register_window[port] = 32'h07FF0000;
    end
    #(width);
    note("fab_rst_n released");
    fab_rst_n = 1;
    fab_in_reset = 0;
    fab_release_time = $realtime;
  endtask

  task automatic power_up();
    int offsets [PORTS];
    core_reset_epoch = 1;
    fab_reset_epoch = 1;
    repeat (10) @(negedge core_clk);
    powered = 1;
    repeat (6) @(negedge core_clk);
    noc_rst_n = 1;
    fab_rst_n = 1;
    fab_in_reset = 0;
    fab_release_time = $realtime;
    foreach (offsets[port])
      offsets[port] = int'($urandom % 9) - 4;
    release_core(offsets);
    wait_loaded();
    repeat (4) @(negedge core_clk);
  endtask

  // Registers
  logic [31:0] register_control [PORTS];
  logic [31:0] register_window [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      register_control[port] = 32'h1;
      register_window[port] = 32'h07FF0000;
    end
  end

  task automatic wait_loaded();
    /*verilator no_inline_task*/
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      ahb.read(12'h100, status);
      if (status[31:2] != '0)
        fail($sformatf("STATUS reads %08h", status));
      if (status == 32'h1)
        return;
    end
    fail("STATUS never shows the shadows loaded");
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    /*verilator no_inline_task*/
    logic [31:0] status;
    bit busy = 0;
    ahb.write(address, data);
    for (int poll = 0; poll < 2; poll++) begin
      ahb.read(12'h100, status);
      busy |= status[1];
    end
    if (!busy)
      fail($sformatf("STATUS.BUSY not seen after writing %03h", address));
    wait_loaded();
  endtask

  task automatic set_window(int port, int low, int high);
    /*verilator no_inline_task*/
    window_change(port, low, high, $realtime);
    register_window[port] = {5'd0, 11'(high), 5'd0, 11'(low)};
    write_register(12'(32 * port + 4), register_window[port]);
    window_settle(port, $realtime);
  endtask

  // Change the fabric mode only while the port's fabric side is idle
  task automatic set_control(int port, bit wide, int weight);
    /*verilator no_inline_task*/
    register_control[port] = {26'd0, 2'(weight), 3'd0, wide};
    write_register(12'(32 * port), register_control[port]);
    fabric_wide[port] = wide;
  endtask

  task automatic check_registers();
    /*verilator no_inline_task*/
    if (trace)
      for (int port = 0; port < PORTS; port++)
        note($sformatf("port %0d expects RX_ERRORS %0d and REQ_ERRORS %0d", port, rx_errors_expected[port],
                       req_errors_expected[port]));
    for (int port = 0; port < PORTS; port++) begin
      logic [11:0] base = 12'(32 * port);
      ahb.expect_read(base, register_control[port]);
      ahb.expect_read(base + 12'h4, register_window[port]);
      ahb.expect_read(base + 12'h8, 32'(rx_errors_expected[port] & 255));
      ahb.expect_read(base + 12'hC, 32'(req_errors_expected[port] & 255));
    end
    ahb.expect_read(12'h100, 32'h1);
  endtask

  // Requests
  function automatic void push_flit(int port, bit vc, logic [127:0] flit, bit kind, logic [143:0] flip, int gap,
                                    bit bad_check = 0);
    /*verilator no_inline_task*/
    tx_flit_t entry;
    entry.flit = flit;
    entry.kind = kind;
    entry.vc = vc;
    entry.bad_check = bad_check;
    entry.flip = flip;
    entry.gap = gap;
    tx_queue[2 * port + vc].push_back(entry);
  endfunction

  function automatic logic [143:0] bit_flip(int position);
    logic [143:0] flip = '0;
    if (position >= 0)
      flip[position] = 1;
    return flip;
  endfunction

  function automatic void noc_read(int port, int address, int beats_minus_one, int gap, int flip_bit = -1);
    /*verilator no_inline_task*/
    push_flit(port, 0, request_header(2'd0, beats_minus_one, 8'($urandom), 11'(address), 8'($urandom), 1), 0,
              bit_flip(flip_bit), gap);
  endfunction

  // flipped selects the flit (0 for the header, k + 1 for data flit k) that
  // carries the bit error
  function automatic void noc_write(int port, int address, int beats_minus_one, logic [7:0] enables, int gap,
                                    int flipped = -1, int flip_bit = 0);
    /*verilator no_inline_task*/
    push_flit(port, 1, request_header(2'd1, beats_minus_one, 8'($urandom), 11'(address), enables, 1), 0,
              (flipped == 0) ? bit_flip(flip_bit) : '0, gap);
    for (int beat = 0; beat <= beats_minus_one; beat++)
      push_flit(port, 1, random_128(), 1, (flipped == beat + 1) ? bit_flip(flip_bit) : '0, 0);
  endfunction

  // Any header, with its data flits when data is set. Data flit k fails
  // parity when bit k of lost is set, and idle words go before it when bit k
  // of paused is set.
  function automatic void noc_packet(int port, bit vc, logic [1:0] opcode, int address, int beats_minus_one,
                                     bit data, int gap, logic [3:0] lost = '0, logic [3:0] paused = '0);
    /*verilator no_inline_task*/
    push_flit(port, vc, request_header(opcode, beats_minus_one, 8'($urandom), 11'(address), 8'($urandom), 1), 0,
              '0, gap);
    if (data)
      for (int beat = 0; beat <= beats_minus_one; beat++)
        push_flit(port, vc, random_128(), 1, lost[beat] ? bit_flip(70) : '0, paused[beat] ? 2 : 0);
  endfunction

  function automatic void fabric_access(int port, bit write, int beat, int half, logic [1:0] enables, int gap);
    /*verilator no_inline_task*/
    fabric_request_t request;
    request.write = write;
    request.address = {11'(beat), 1'(half)};
    request.enables = enables;
    request.data = random_128();
    request.gap = gap;
    fabric_queue[port].push_back(request);
  endfunction

  // Waiting
  function automatic bit port_idle(int port);
    return tx_queue[2 * port].size() == 0 && tx_queue[2 * port + 1].size() == 0 && noc_outstanding[port] == 0
           && fabric_queue[port].size() == 0 && fabric_outstanding[port] == 0 && !fabric_req_valid[port];
  endfunction

  function automatic bit all_idle();
    /*verilator no_inline_task*/
    for (int port = 0; port < PORTS; port++)
      if (!port_idle(port))
        return 0;
    return 1;
  endfunction

  function automatic bit credits_home(int port);
    for (int vc = 0; vc < 2; vc++)
      if (node_credits[port][vc] != fifo_depth(vc) || node_unreturned[port][vc] != 0)
        return 0;
    return 1;
  endfunction

  // Every request answered, then every credit back at the node
  task automatic wait_idle(int limit, int tail = 12);
    /*verilator no_inline_task*/
    int waited = 0;
    while (!all_idle()) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int port = 0; port < PORTS; port++)
          if (!port_idle(port))
            fail($sformatf("port %0d still busy: %0d and %0d flits queued, %0d NoC and %0d fabric responses due",
                           port, tx_queue[2 * port].size(), tx_queue[2 * port + 1].size(), noc_outstanding[port],
                           fabric_outstanding[port]));
        return;
      end
    end
    waited = 0;
    for (int port = 0; port < PORTS; port++)
      while (!credits_home(port) && waited < 40) begin
        @(negedge core_clk);
        waited++;
      end
    for (int port = 0; port < PORTS; port++)
      if (!credits_home(port))
        fail($sformatf("port %0d: credits %0d and %0d with %0d and %0d entries never freed", port,
                       node_credits[port][0], node_credits[port][1], node_unreturned[port][0],
                       node_unreturned[port][1]));
    repeat (tail) @(negedge core_clk);
  endtask

  task automatic wait_port_idle(int port, int limit);
    /*verilator no_inline_task*/
    int waited = 0;
    while (!port_idle(port)) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("port %0d still busy after %0d cycles", port, limit));
        return;
      end
    end
  endtask

  task automatic cycles(int count);
    /*verilator no_inline_task*/
    repeat (count) @(negedge core_clk);
  endtask

  // Traffic
  task automatic preload(int first_port, int last_port);
    /*verilator no_inline_task*/
    for (int port = first_port; port <= last_port; port++)
      for (int k = 0; k < 64; k++)
        noc_write(port, 256 * port + 4 * k, 3, 8'hFF, 0);
    wait_idle(4000, 2);
  endtask

  logic [PORTS-1:0] fabric_port_mask = '1;

  // Random requests of every kind into each port's own 256-beat region
  task automatic background_traffic(int count, int percent, bit fabric);
    /*verilator no_inline_task*/
    repeat (count) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        int base = 256 * port;
        if (tx_queue[2 * port].size() < 3 && $urandom % 100 < percent)
          noc_read(port, base + $urandom % 253, $urandom % 4, $urandom % 3);
        if (tx_queue[2 * port + 1].size() < 8 && $urandom % 100 < percent)
          noc_write(port, base + $urandom % 253, $urandom % 4, 8'($urandom), $urandom % 3);
        if (fabric && fabric_port_mask[port] && fabric_queue[port].size() < 2 && $urandom % 100 < percent)
          fabric_access(port, 1'($urandom), base + $urandom % 256, $urandom % 2, 2'($urandom), $urandom % 3);
      end
    end
  endtask

  // Reads back every beat of each port's region
  task automatic read_back();
    /*verilator no_inline_task*/
    for (int port = 0; port < PORTS; port++)
      for (int k = 0; k < 64; k++)
        noc_read(port, 256 * port + 4 * k, 3, 0);
    wait_idle(3000, 2);
  endtask

  // Runs

  task automatic test_workload();
    /*verilator no_inline_task*/
    int next [PORTS];
    int lowest = 1 << 30;
    real start;

    // Fill what the reading ports will read
    for (int port = 0; port < PORTS; port += 2)
      for (int k = 0; k < 64; k++)
        noc_write(port, 256 * port + 4 * k, 3, 8'hFF, 0);
    wait_idle(3000, 2);

    // Even ports stream reads, odd ports stream writes, each through its own region
    start = $realtime;
    measure_start(start + 300.0 * core_period, start + 2300.0 * core_period);
    $display("FIGURE workload_window_start_ns %0d", $rtoi(start + 300.0 * core_period));
    foreach (next[port])
      next[port] = 0;
    repeat (2300) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        bit vc = port % 2;
        if (tx_queue[2 * port + vc].size() < 10) begin
          int address = 256 * port + 4 * next[port];
          next[port] = (next[port] + 1) % 64;
          if (vc == 0)
            noc_read(port, address, 3, 0);
          else
            noc_write(port, address, 3, 8'hFF, 0);
        end
      end
    end
    $display("FIGURE workload_window_end_ns %0d", $rtoi($realtime));
    wait_idle(3000, 2);

    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d beats per 1,000 cycles", port, port_rate(port));
      if (port_rate(port) < lowest)
        lowest = port_rate(port);
    end
    $display("FIGURE port_beats_per_kcycle %0d", lowest);
    if (lowest < 450)
      fail($sformatf("lowest port moves %0d beats per 1,000 cycles with spread addresses", lowest));
  endtask

  task automatic test_latency();
    int offsets [PORTS];
    foreach (offsets[port])
      offsets[port] = 0;
    for (int round = 0; round < 3; round++) begin
      // 24 phases, one per port and round, spread over the cycle
      assert_core_reset();
      for (int port = 0; port < PORTS; port++)
        rx_phase[port] = core_period * ((3 * port + round) % 24) / 24.0;
      cycles(6);
      release_core(offsets);
      cycles(30);
      for (int port = 0; port < PORTS; port++) begin
        int address = $urandom % BEATS;
        noc_write(port, address, 0, 8'h03, 0);
        wait_idle(300, 1);
        latency_probe[port] = 1;
        noc_read(port, address, 0, 0);
        wait_idle(300, 1);
        noc_read(port, $urandom % BEATS, 0, 0);
        wait_idle(300, 1);
        latency_probe[port] = 0;
      end
    end
    $display("FIGURE read_latency_cycles %0d", latency_worst);
    if (latency_count != 48)
      fail($sformatf("%0d latency samples instead of 48", latency_count));
    if (latency_worst > 13)
      fail($sformatf("uncontended read takes %0d cycles", latency_worst));
  endtask

  task automatic test_random();
    /*verilator no_inline_task*/
    int lowest = 1 << 30;
    int hold [PORTS];
    real start;

    preload(0, PORTS - 1);

    // One source per port at random 4-beat addresses
    start = $realtime;
    measure_start(start + 200.0 * core_period, start + 1500.0 * core_period);
    repeat (1500) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        bit vc = port % 2;
        if (tx_queue[2 * port + vc].size() < 10) begin
          if (vc == 0)
            noc_read(port, $urandom % (BEATS - 3), 3, 0);
          else
            noc_write(port, $urandom % (BEATS - 3), 3, 8'hFF, 0);
        end
      end
    end
    wait_idle(3000, 2);
    for (int port = 0; port < PORTS; port++)
      if (port_rate(port) < lowest)
        lowest = port_rate(port);
    $display("FIGURE random_beats_per_kcycle %0d", lowest);

    // Everything at once at random addresses
    for (int port = 0; port < PORTS; port++) begin
      set_control(port, 1'($urandom), $urandom % 4);
      fabric_ready_mode[port] = 3;
      free_delay_min[port] = 1 + $urandom % 2;
      free_delay_max[port] = 4;
      hold[port] = 0;
    end
    repeat (1500) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        int beats = $urandom % 4;
        if (tx_queue[2 * port].size() < 4 && $urandom % 3 == 0)
          noc_read(port, $urandom % BEATS, beats, $urandom % 3);
        if (tx_queue[2 * port + 1].size() < 8 && $urandom % 3 == 0)
          noc_write(port, $urandom % BEATS, beats, 8'($urandom), $urandom % 3);
        if (fabric_queue[port].size() < 2 && $urandom % 3 == 0)
          fabric_access(port, 1'($urandom), $urandom % BEATS, $urandom % 2, 2'($urandom), $urandom % 3);
        if (hold[port] > 0) begin
          hold[port]--;
          credit_hold[port] = hold[port] != 0;
        end else if ($urandom % 300 == 0) begin
          hold[port] = 20 + $urandom % 40;
          credit_hold[port] = 1;
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      credit_hold[port] = 0;
      fabric_ready_mode[port] = 0;
    end
    wait_idle(5000);
    check_registers();
  endtask

  // One port at one flit per cycle. Kind 0 streams four-beat reads, 1
  // four-beat writes, 2 reserved opcodes on VC0 and 3 reads on VC1.
  task automatic stream(int port, int kind, int fill, int window);
    /*verilator no_inline_task*/
    int address = 256 * port;
    bit vc = kind % 2;
    int stalls = 0;
    int idles = 0;
    int sent = 0;
    int received = 0;
    for (int cycle = 0; cycle <= fill + window; cycle++) begin
      @(posedge core_clk);
      if (cycle == fill) begin
        stalls = node_credit_stalls[port];
        idles = node_idle_received[port];
        sent = node_flits_sent[port];
        received = node_flits_received[port];
      end
      if (cycle == fill + window) begin
        stalls = node_credit_stalls[port] - stalls;
        idles = node_idle_received[port] - idles;
        sent = node_flits_sent[port] - sent;
        received = node_flits_received[port] - received;
      end
      while (cycle < fill + window && tx_queue[2 * port + vc].size() < 12) begin
        case (kind)
          0: noc_read(port, address, 3, 0);
          1: noc_write(port, address, 3, 8'($urandom), 0);
          2: noc_packet(port, 0, 2'd2 + 2'($urandom % 2), address, $urandom % 4, 0, 0);
          default: noc_packet(port, 1, 2'd0, address, $urandom % 4, 0, 0);
        endcase
        address = 256 * port + (address + 4 - 256 * port) % 252;
      end
    end
    $display("stream port %0d kind %0d: %0d flits in and %0d out in %0d cycles", port, kind, sent, received, window);
    if (kind != 0 && stalls != 0)
      fail($sformatf("port %0d: node waited for credits %0d times in a %0d-cycle stream", port, stalls, window));
    if (kind != 1 && idles != 0)
      fail($sformatf("port %0d: %0d idle words among responses in a %0d-cycle stream", port, idles, window));
    wait_port_idle(port, 2000);
  endtask

  // A fabric side that takes no response must not slow the port's NoC reads
  task automatic stalled_fabric(int port);
    /*verilator no_inline_task*/
    int refused = 0;
    int waited = 0;
    fabric_ready_mode[port] = 2;
    while (refused < 20) begin
      @(negedge core_clk);
      if (fabric_queue[port].size() == 0)
        fabric_access(port, 0, 256 * port + 128 + $urandom % 128, $urandom % 2, 2'b11, 0);
      refused = (fabric_req_valid[port] && !fabric_req_ready[port]) ? refused + 1 : 0;
      if (++waited > 400) begin
        fail($sformatf("fabric %0d still takes reads with rsp_ready low", port));
        break;
      end
    end
    $display("fabric %0d: %0d reads taken with rsp_ready low", port, fabric_outstanding[port]);
    fork
      stream(port, 0, 150, 400);
      begin
        cycles(600);
        fabric_ready_mode[port] = 0;
      end
    join
  endtask

  task automatic test_stream();
    /*verilator no_inline_task*/
    // The node frees its entries as late as allowed
    for (int port = 0; port < PORTS; port++)
      free_delay_min[port] = 4;
    all_ports(3);

    // Writes, then reads of what they wrote, on every port in turn. Each
    // read stream starts behind a write opcode on VC0, which gets status 3
    // and must not hold up the VC0 packets behind it.
    for (int port = 0; port < PORTS; port++) begin
      stream(port, 1, 150, 400);
      noc_packet(port, 0, 2'd1, 256 * port, 3, 1, 0);
      stream(port, 0, 150, 400);
    end
    stream(7, 2, 100, 300);
    stream(4, 3, 100, 300);
    stalled_fabric(0);
    all_ports(3);
    wait_idle(2000);
    check_registers();
  endtask

  // Fills the node's receive FIFO while it returns no credit
  task automatic hold_check(int port, bit vc, int length);
    /*verilator no_inline_task*/
    credit_hold[port] = 1;
    if (vc == 0)
      repeat (4) noc_read(port, 256 * port + $urandom % 253, 3, 0);
    else
      repeat (18) noc_write(port, 256 * port + $urandom % 256, 0, 8'h03, 0);
    cycles(length);
    if (node_occupancy[port][vc] != fifo_depth(vc))
      fail($sformatf("port %0d: block stopped at %0d flits on VC%0d with %0d credits", port,
                     node_occupancy[port][vc], vc, fifo_depth(vc)));
    credit_hold[port] = 0;
  endtask

  task automatic fabric_traffic(int count);
    /*verilator no_inline_task*/
    repeat (count) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        if (fabric_queue[port].size() < 3) begin
          int beat = ($urandom % 8 == 0) ? $urandom % 64 : 256 * port + $urandom % 256;
          fabric_access(port, 1'($urandom), beat, $urandom % 2, 2'($urandom), $urandom % 2);
        end
      end
    end
  endtask

  task automatic fabric_phase(int length);
    /*verilator no_inline_task*/
    for (int port = 0; port < PORTS; port++)
      fabric_ready_mode[port] = 3;
    fabric_ready_mode[3] = 2;
    // Responses stop exactly when the node's FIFO is full. Reads are kept
    // off the VC1 check, since a held read response would stop the
    // acknowledgements behind it.
    fork
      fabric_traffic(350);
      begin
        hold_check(1, 0, 150);
        hold_check(2, 1, 150);
      end
    join
    fork
      fabric_traffic(length);
      background_traffic(length, 15, 0);
      begin
        // Long stretches without credit on two ports and without rsp_ready on one
        cycles(50);
        credit_hold[5] = 1;
        credit_hold[6] = 1;
        cycles(length / 2);
        fabric_ready_mode[3] = 3;
        credit_hold[5] = 0;
        cycles(length / 4);
        credit_hold[6] = 0;
      end
    join
    for (int port = 0; port < PORTS; port++)
      fabric_ready_mode[port] = 0;
    wait_idle(8000);
  endtask

  // NoC and fabric streams on every port at once, so that each port's
  // crossbar slot is the bottleneck. After 200 cycles to fill up, each side
  // must get at least 40% of the port's beats.
  task automatic shared_slot(int length);
    /*verilator no_inline_task*/
    real start = $realtime;
    measure_start(start + 200.0 * core_period, start + length * core_period);
    repeat (length) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        int base = 256 * port;
        if (tx_queue[2 * port].size() < 4)
          noc_read(port, base + $urandom % 125, 3, 0);
        if (tx_queue[2 * port + 1].size() < 6)
          noc_write(port, base + $urandom % 125, 3, 8'hFF, 0);
        while (fabric_queue[port].size() < 3)
          fabric_access(port, 1'($urandom), base + 128 + $urandom % 128, $urandom % 2, 2'b11, 0);
      end
    end
    wait_idle(3000);

    for (int port = 0; port < PORTS; port++) begin
      int noc = source_beats[port][0];
      int fabric = source_beats[port][1];
      $display("port %0d: %0d NoC and %0d fabric beats in %0d cycles", port, noc, fabric, length - 200);
      if (noc + fabric == 0 || 10 * noc < 4 * (noc + fabric) || 10 * fabric < 4 * (noc + fabric))
        fail($sformatf("port %0d: NoC and fabric get %0d and %0d beats of a shared slot", port, noc, fabric));
    end
  endtask

  // One port alone, with NoC reads and fabric reads both waiting. The slot
  // takes a beat every cycle and the fabric offers one every fab_clk cycle,
  // so turn-taking gives the fabric all it offers, close to half the beats.
  task automatic lone_slot(int port, int length);
    /*verilator no_inline_task*/
    int base = 256 * port;
    int noc;
    int fabric;
    real start = $realtime;
    measure_start(start + 100.0 * core_period, start + length * core_period);
    repeat (length) begin
      @(negedge core_clk);
      if (tx_queue[2 * port].size() < 4)
        noc_read(port, base + 4 * ($urandom % 30), 3, 0);
      while (fabric_queue[port].size() < 3)
        fabric_access(port, 0, base + 128 + $urandom % 128, $urandom % 2, 2'b11, 0);
    end
    wait_idle(3000);
    noc = source_beats[port][0];
    fabric = source_beats[port][1];
    $display("port %0d alone: %0d NoC and %0d fabric beats in %0d cycles", port, noc, fabric, length - 100);
    if (noc + fabric == 0 || 100 * noc < 45 * (noc + fabric) || 100 * fabric < 45 * (noc + fabric))
      fail($sformatf("port %0d alone: NoC and fabric get %0d and %0d beats of its slot", port, noc, fabric));
  endtask

  task automatic test_fabric();
    /*verilator no_inline_task*/
    int lowest = 1 << 30;
    int next [PORTS];
    real start;

    preload(0, PORTS - 1);
    for (int port = 0; port < PORTS; port++)
      set_control(port, port < 4, 0);
    fabric_phase(1200);
    for (int port = 0; port < PORTS; port++)
      set_control(port, port >= 4, 0);
    fabric_phase(800);

    // Read stream on every fabric port
    start = $realtime;
    measure_start(start + 100.0 * core_period, start + 800.0 * core_period);
    foreach (next[port])
      next[port] = 0;
    repeat (800) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++)
        while (fabric_queue[port].size() < 3) begin
          fabric_access(port, 0, 256 * port + next[port], $urandom % 2, 2'b11, 0);
          next[port] = (next[port] + 1) % 256;
        end
    end
    wait_idle(3000);
    for (int port = 0; port < PORTS; port++) begin
      $display("fabric %0d: %0d beats per 1,000 cycles", port, port_rate(port));
      if (port_rate(port) < lowest)
        lowest = port_rate(port);
    end
    $display("FIGURE fabric_beats_per_kcycle %0d", lowest);

    // The response register in front of the pins passes one response per
    // fab_clk cycle, so a read stream must come within 5% of that rate.
    if (lowest < $rtoi(950.0 * core_period / fab_period))
      fail($sformatf("fabric read stream moves %0d beats per 1,000 cycles, below 95%% of one per fab_clk cycle",
                     lowest));

    for (int port = 0; port < PORTS; port++)
      lone_slot(port, 400);
    shared_slot(1000);
    check_registers();
  endtask

  task automatic first_access_after_core();
    wait (core_rst_n == 1'b0);
    wait (core_rst_n == 1'b1);
    ahb.expect_read(12'h4, register_window[0]);
  endtask

  // Three fabric reads answered inside the port, one response taken, then
  // a 2 ns core reset. The other two may come out in order or not at all.
  task automatic stale_response(int port, real phase);
    /*verilator no_inline_task*/
    int waited = 0;
    fabric_ready_mode[port] = 4;
    fabric_take[port] = 0;
    for (int k = 0; k < 3; k++)
      fabric_access(port, 0, 256 * port + 60 + 4 * k, k % 2, 2'b11, 0);
    cycles(60);
    if (fabric_outstanding[port] != 3 || !fabric_rsp_valid[port])
      fail($sformatf("fabric %0d: %0d reads outstanding and rsp_valid %0b", port, fabric_outstanding[port],
                     fabric_rsp_valid[port]));
    fabric_take[port] = 1;
    while (fabric_take[port] != 0 && waited < 20) begin
      cycles(1);
      waited++;
    end
    cycles(4);
    #(phase);
    fabric_ready_mode[port] = 0;
    core_reset_pulse(2.0);
    wait_loaded();
    fabric_access(port, 0, 256 * port + 61, 1, 2'b11, 0);
    fabric_access(port, 0, 256 * port + 65, 0, 2'b11, 0);
    wait_idle(1000);
  endtask

  // The fabric port closes within a few fab_clk cycles of a core reset and
  // opens again after the shadows are loaded
  task automatic wait_reopen(int port);
    /*verilator no_inline_task*/
    int waited = 0;
    repeat (3) @(posedge fab_clk);
    while (fabric_req_ready[port] && waited < 4) begin
      @(posedge fab_clk);
      waited++;
    end
    waited = 0;
    while (!fabric_req_ready[port]) begin
      @(posedge fab_clk);
      if (++waited > 300) begin
        fail($sformatf("fabric %0d does not open again after a core reset", port));
        return;
      end
    end
  endtask

  // Two 2 ns core resets, the second one spacing cycles after the fabric
  // port has opened again, with a fabric request offered in every cycle
  task automatic double_reset(int spacing);
    /*verilator no_inline_task*/
    bit offering = 1;
    fork
      while (offering) begin
        @(negedge core_clk);
        for (int port = 0; port < PORTS; port++)
          if (fabric_queue[port].size() < 2)
            fabric_access(port, 1'($urandom), 256 * port + $urandom % 256, $urandom % 2, 2'($urandom), 0);
      end
      begin
        cycles(20);
        core_reset_pulse(2.0);
        wait_reopen(0);
        cycles(spacing);
        core_reset_pulse(2.0);
        wait_reopen(0);
        cycles(40);
        offering = 0;
      end
    join
    wait_idle(2000);
  endtask

  // Each node leaves reset four cycles ahead of the block and sends bad
  // idle words across the block's release. RX_ERRORS counts only those
  // that the receive side captures once out of reset. The receive clocks
  // are kept clear of the core_clk edge at which core_rst_n rises.
  task automatic errors_across_release();
    /*verilator no_inline_task*/
    int offsets [PORTS];
    wait_idle(2000);
    assert_core_reset();
    for (int port = 0; port < PORTS; port++) begin
      rx_phase[port] = core_period * (port + 0.5) / 8.0;
      offsets[port] = -4;
    end
    cycles(6);
    fork
      release_core(offsets);
      begin
        wait (node_rst_n == '1);
        for (int port = 0; port < PORTS; port++)
          repeat (10)
            idle_flip[port].push_back(bit_flip(140 + port % 4));
      end
    join
    wait_loaded();
    wait_idle(2000);
    check_registers();
  endtask

  // Every port queues reads that start at one bank while core_rst_n is low,
  // so their first beats after the load meet at that bank in one cycle. The
  // traffic before the reset leaves first place and the run counts anywhere,
  // under weights that are not zero. An arbiter copy that missed the reset
  // then grants another port than the other copies, and two columns drive
  // the bank's bus at once.
  task automatic contended_release(int bank);
    /*verilator no_inline_task*/
    int offsets [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      set_control(port, 1, (port + bank) % 4);
      offsets[port] = -4;
    end
    background_traffic(100 + $urandom % 20, 70, 0);
    assert_core_reset();

    // Queue only once the nodes have emptied their queues in reset
    cycles(2);
    for (int port = 0; port < PORTS; port++)
      for (int k = 0; k < 3; k++)
        noc_read(port, 256 * port + 4 * (40 + 2 * k) + bank, 3, 0);
    cycles(10);
    release_core(offsets);
    wait_loaded();
    wait_idle(3000);
    check_registers();
    for (int port = 0; port < PORTS; port++)
      set_control(port, 1, 0);
  endtask

  // A core reset drops the beats that wait for a bank. Every port streams
  // one-beat reads into bank 0, so each port waits for its turn with more
  // beats behind the waiting one. Port 7's reads count through its twelve
  // reorder entries from the last release, and the reset falls at one of
  // sixteen delays after its ninth response in the stream, so that in some
  // rounds the read that holds entry 0 again is among the dropped ones.
  // While core_rst_n is low every port queues one read, and after the load
  // port 7's read takes entry 0 first. If the dropped beats still reached
  // bank 0 after the release, port 7's would be among the last that the
  // bank takes, and its data would come back after port 7's new read had
  // taken entry 0, into that entry, and port 7 would return it. Whether it
  // comes back late enough depends on how soon the load after the release
  // lets port 7's read through, which moves with the fab_clk phase at the
  // release, so each delay is run with the release at both phases.
  task automatic dropped_beats_round(int delay, int parity);
    /*verilator no_inline_task*/
    int offsets [PORTS];
    int next [PORTS];
    int base;
    bit streaming = 1;
    foreach (offsets[port]) begin
      offsets[port] = -4;
      next[port] = 0;
    end
    base = node_flits_received[7];
    fork
      while (streaming) begin
        @(negedge core_clk);
        for (int port = 0; port < PORTS; port++)
          if (streaming && tx_queue[2 * port].size() < 4) begin
            noc_read(port, 256 * port + 4 * next[port], 0, 0);
            next[port] = (next[port] + 1) % 60;
          end
      end
      begin
        wait (node_flits_received[7] - base >= 18);
        cycles(delay);
        streaming = 0;
        assert_core_reset();
      end
    join
    cycles(2);
    for (int port = 0; port < PORTS; port++)
      noc_read(port, 256 * port + 4 * (60 + delay % 4), 0, 0);
    cycles(10);
    @(posedge fab_clk);
    cycles(parity);
    release_core(offsets);
    wait_loaded();
    wait_idle(3000);
  endtask

  // The first reset leaves one read on port 7 since its release, as every
  // round does.
  task automatic dropped_beats();
    /*verilator no_inline_task*/
    int offsets [PORTS];
    foreach (offsets[port])
      offsets[port] = -4;
    wait_idle(3000);
    assert_core_reset();
    cycles(2);
    for (int port = 0; port < PORTS; port++)
      noc_read(port, 256 * port + 4 * 63, 0, 0);
    cycles(10);
    release_core(offsets);
    wait_loaded();
    wait_idle(3000);
    for (int delay = 0; delay < 16; delay++)
      for (int parity = 0; parity < 2; parity++)
        dropped_beats_round(delay, parity);
  endtask

  task automatic test_reset_core();
    int offsets [PORTS];
    preload(0, PORTS - 1);
    for (int bank = 0; bank < 4; bank++)
      contended_release(bank);
    dropped_beats();
    for (int round = 0; round < 4; round++) begin
      foreach (offsets[port])
        offsets[port] = (round == 0) ? -4 : (round == 1) ? 4 : int'($urandom % 9) - 4;
      fork
        background_traffic(260, 60, 1);
        begin
          cycles(100 + $urandom % 20);
          if (round == 3) begin
            core_reset_pulse(0.4 * core_period);
          end else begin
            fork
              core_reset(12, offsets);
              first_access_after_core();
            join
          end
        end
      join
      wait_idle(5000);
      check_registers();
    end

    for (int phase = 0; phase < 4; phase++)
      stale_response(phase, 0.25 * phase * fab_period);
    for (int spacing = 2; spacing <= 10; spacing++)
      double_reset(spacing);
    read_back();
    check_registers();
    errors_across_release();
  endtask

  task automatic first_access_after_fab();
    wait (fab_rst_n == 1'b0);
    wait (fab_rst_n == 1'b1);
    ahb.expect_read(12'h60, 32'h1);
  endtask

  // Every register of the narrowed ports leaves its reset value. Fabric
  // requests outside a window would leave REQ_ERRORS open to either count
  // across the reset, so only the other ports carry fabric traffic.
  task automatic fab_reset_round(real width, logic [PORTS-1:0] narrowed);
    for (int port = 0; port < PORTS; port++) begin
      set_control(port, port % 2, port % 4);
      if (narrowed[port])
        set_window(port, 256 * port + 1, 256 * port + 254);
    end
    fabric_port_mask = ~narrowed;

    // NoC responses held by credit, with a fabric read behind them
    credit_hold[6] = 1;
    repeat (5) noc_read(6, 256 * 6 + $urandom % 253, 3, 0);
    cycles(60);
    fabric_access(6, 0, 256 * 6 + 5, 0, 2'b11, 0);
    cycles(20);

    fork
      background_traffic(300, 50, 1);
      begin
        cycles(80);
        fork
          fab_reset(width);
          first_access_after_fab();
        join
        wait_loaded();
        for (int port = 0; port < PORTS; port++)
          window_settle(port, $realtime);
        check_registers();
        credit_hold[6] = 0;
      end
    join
    wait_idle(6000);
    fabric_port_mask = '1;
    check_registers();
  endtask

  // Fabric writes, NoC writes over them, then a fabric reset at a point of
  // the fab_clk period. The fabric writes must not be replayed.
  task automatic replay_round(real phase);
    /*verilator no_inline_task*/
    for (int port = 0; port < PORTS; port++)
      for (int k = 0; k < 5; k++)
        fabric_access(port, 1, 256 * port + 200 + 9 * k, 0, 2'b11, 0);
    wait_idle(1000, 0);
    for (int port = 0; port < PORTS; port++)
      for (int k = 0; k < 5; k++)
        noc_write(port, 256 * port + 200 + 9 * k, 0, 8'h03, 0);
    wait_idle(1000, 0);

    @(posedge fab_clk);
    #(phase);
    fab_reset(3.0 * fab_period);
    wait_loaded();
    for (int port = 0; port < PORTS; port++)
      window_settle(port, $realtime);

    for (int port = 0; port < PORTS; port++)
      for (int k = 0; k < 5; k++)
        noc_read(port, 256 * port + 200 + 9 * k, 0, 0);
    wait_idle(1000, 2);
  endtask

  // With every port idle and fab_clk at exactly twice the core_clk period,
  // each fabric request port opens again on the 14th fab_clk edge after
  // fab_rst_n rises: two edges to release the synchronizer, eight of hold,
  // and four for the busy flags to cross to core_clk and back.
  task automatic reopen_edges(real phase);
    /*verilator no_inline_task*/
    int opened [PORTS];
    wait_idle(2000);
    @(posedge fab_clk);
    #(phase);
    fab_reset(3.0 * fab_period);
    foreach (opened[port])
      opened[port] = 0;
    for (int edges = 1; edges <= 30; edges++) begin
      @(posedge fab_clk);
      #0.05;
      for (int port = 0; port < PORTS; port++)
        if (fabric_req_ready[port] && opened[port] == 0)
          opened[port] = edges;
    end
    for (int port = 0; port < PORTS; port++)
      if (opened[port] != 14)
        fail($sformatf("fabric %0d opens %0d fab_clk edges after fab_rst_n rises, expected 14", port,
                       opened[port]));
    wait_loaded();
    for (int port = 0; port < PORTS; port++)
      window_settle(port, $realtime);
  endtask

  task automatic test_reset_fab();
    preload(0, PORTS - 1);
    fab_reset_round(10.0 * fab_period, 8'b0000_1111);
    fab_reset_round(0.3 * fab_period, 8'b1111_0000);
    for (int step = 0; step < 8; step++)
      replay_round(step * fab_period / 8.0);
    for (int step = 0; step < 4; step++)
      reopen_edges((step + 0.5) * fab_period / 4.0);
    read_back();
    check_registers();
  endtask

  // Responses held at the pins: a read on port 1, a write on port 2 and a
  // window error on port 3
  task automatic hold_responses();
    /*verilator no_inline_task*/
    int waited = 0;
    set_window(3, 256 * 3, 256 * 3 + 127);
    for (int port = 1; port <= 3; port++)
      fabric_ready_mode[port] = 2;
    fabric_access(1, 0, 256 * 1 + 40, 0, 2'b11, 0);
    fabric_access(2, 1, 256 * 2 + 40, 0, 2'b11, 0);
    fabric_access(3, 0, 256 * 3 + 200, 0, 2'b11, 0);
    while (!(fabric_rsp_valid[1] && fabric_rsp_valid[2] && fabric_rsp_valid[3]) && waited < 100) begin
      cycles(1);
      waited++;
    end
    if (!fabric_rsp_valid[1] || fabric_rsp_write[1] || fabric_rsp_err[1])
      fail("fabric 1: no read response held at the pins");
    if (!fabric_rsp_valid[2] || !fabric_rsp_write[2] || fabric_rsp_err[2])
      fail("fabric 2: no write acknowledgement held at the pins");
    if (!fabric_rsp_valid[3] || fabric_rsp_write[3] || !fabric_rsp_err[3])
      fail("fabric 3: no error response held at the pins");
  endtask

  // Every port must open again, though traffic may fill its request FIFO
  task automatic wait_all_open();
    /*verilator no_inline_task*/
    bit opened [PORTS];
    bit all = 0;
    int waited = 0;
    foreach (opened[port])
      opened[port] = 0;
    while (!all && waited < 300) begin
      @(posedge fab_clk);
      #0.05;
      waited++;
      all = 1;
      for (int port = 0; port < PORTS; port++) begin
        opened[port] |= fabric_req_ready[port];
        all &= opened[port];
      end
    end
    for (int port = 0; port < PORTS; port++)
      if (!opened[port])
        fail($sformatf("fabric %0d does not open again after the core reset", port));
  endtask

  // A core reset alone, phase ns after a fab_clk rising edge. Every fabric
  // port must be closed once the third rising edge after it has passed.
  task automatic core_reset_after_edge(real phase, bit idle_port0);
    int offsets [PORTS];
    int events;
    foreach (offsets[port])
      offsets[port] = 0;
    @(posedge fab_clk);
    if (idle_port0 && (!fabric_req_ready[0] || fabric_rsp_valid[0]))
      fail("fabric 0 is not idle and open before the core reset");
    events = edge_events;

    // assert_core_reset waits 13 ps of its own
    #(phase - 0.013);
    assert_core_reset();
    repeat (3) @(posedge fab_clk);
    #0.05;
    for (int port = 0; port < PORTS; port++)
      if (fabric_req_ready[port] || fabric_rsp_valid[port])
        fail($sformatf("fabric %0d: still open after the third fab_clk rising edge in core reset", port));
    if (edge_events == events)
      fail("no fabric output moved after core_rst_n fell");
    for (int port = 0; port < PORTS; port++)
      fabric_ready_mode[port] = 0;

    cycles(12);
    release_core(offsets);
    wait_loaded();
    wait_all_open();
  endtask

  // A fabric write and a read of the same beat on every port, each with
  // exactly one response
  task automatic write_read_all(int offset);
    /*verilator no_inline_task*/
    int earlier [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      earlier[port] = fabric_responses[port];
      fabric_access(port, 1, 256 * port + offset, 0, 2'b11, 0);
      fabric_access(port, 0, 256 * port + offset, 0, 2'b11, 0);
    end
    wait_idle(2000);
    for (int port = 0; port < PORTS; port++)
      if (fabric_responses[port] - earlier[port] != 2)
        fail($sformatf("fabric %0d: %0d responses to a write and a read", port,
                       fabric_responses[port] - earlier[port]));
  endtask

  task automatic test_reset_edges();
    int samples;
    if (reset_ready_samples < 3)
      fail($sformatf("ahb_hreadyout sampled at %0d fab_clk edges of the power-up reset", reset_ready_samples));
    edge_check = 1;

    // Port 0 idle and open, ports 1 to 3 holding a response
    hold_responses();
    core_reset_after_edge(0.332, 1);
    write_read_all(20);
    set_window(3, 0, 2047);

    // Fabric and NoC traffic across the reset
    for (int port = 0; port < PORTS; port++)
      fabric_ready_mode[port] = 1;
    fork
      background_traffic(240, 40, 1);
      begin
        cycles(80);
        core_reset_after_edge(1.332, 0);
      end
    join
    wait_idle(4000);
    write_read_all(24);
    edge_check = 0;

    // Fabric reset alone, with the AHB master idle throughout. The block
    // leaves reset on the second fab_clk edge after the release, so the
    // first transfer waits for the third.
    samples = reset_ready_samples;
    @(posedge fab_clk);
    #0.9;
    fab_reset(7.0 * fab_period);
    if (reset_ready_samples - samples != 7)
      fail($sformatf("ahb_hreadyout sampled at %0d fab_clk edges of a 7-cycle fabric reset",
                     reset_ready_samples - samples));
    repeat (3) @(posedge fab_clk);
    wait_loaded();
    for (int port = 0; port < PORTS; port++)
      window_settle(port, $realtime);
    write_read_all(28);
    check_registers();
  endtask

  // With test_mode at 1 every clock of the block is test_clk, which we hold
  // low, so no output may move while the other clocks run on. Test mode is
  // entered after a falling edge of core_clk to avoid a rising edge on any
  // root clock.
  task automatic hold_clocks();
    /*verilator no_inline_task*/
    logic [143:0] link [PORTS];
    logic [PORTS-1:0] request_ready;
    logic [PORTS-1:0] response_valid;
    logic ready;

    wait_idle(2000);
    @(negedge core_clk);
    test_mode = 1;
    clocks_held = 1;
    note("test_mode raised with test_clk held low");
    cycles(2);
    for (int port = 0; port < PORTS; port++) begin
      link[port] = tx_link[port];
      request_ready[port] = fabric_req_ready[port];
      response_valid[port] = fabric_rsp_valid[port];
    end
    ready = ahb_hreadyout;

    // Requests that would be answered within 40 cycles in functional mode
    for (int port = 0; port < PORTS; port++) begin
      noc_read(port, 256 * port, 0, 0);
      fabric_access(port, 0, 256 * port, 0, 2'b11, 0);
    end
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++)
        if (tx_link[port] != link[port] || fabric_req_ready[port] != request_ready[port]
            || fabric_rsp_valid[port] != response_valid[port])
          fail($sformatf("port %0d: outputs move in test mode with test_clk held", port));
      if (ahb_hreadyout != ready)
        fail("ahb_hreadyout moves in test mode with test_clk held");
    end

    // Test mode bypasses the reset synchronizers, so each reset pin closes
    // the fabric request ports at once and opens them again as it rises.
    // No register has had a clock edge in between.
    for (int pin = 0; pin < 2; pin++) begin
      #(0.3 * core_period);
      if (pin == 0) begin
        note("core_rst_n pulsed with test_clk held");
        core_rst_n = 0;
      end else begin
        note("fab_rst_n pulsed with test_clk held");
        fab_rst_n = 0;
        fab_in_reset = 1;
        fab_reset_time = $realtime;
      end
      #(2.0 * core_period);
      for (int port = 0; port < PORTS; port++)
        if (fabric_req_ready[port] || fabric_rsp_valid[port])
          fail($sformatf("fabric %0d: open in test mode with its reset pin low", port));
      if (pin == 0) begin
        core_rst_n = 1;
      end else begin
        fab_rst_n = 1;
        fab_in_reset = 0;
        fab_release_time = $realtime;
      end
      #(2.0 * core_period);
      for (int port = 0; port < PORTS; port++)
        if (fabric_req_ready[port] != request_ready[port] || fabric_rsp_valid[port] != response_valid[port])
          fail($sformatf("fabric %0d: not back as it was after a reset pin pulse in test mode", port));
    end
  endtask

  task automatic test_reset_noc();
    fork
      background_traffic(700, 30, 1);
      begin
        cycles(50);
        noc_rst_n = 0;
        #(0.3 * noc_period);
        noc_rst_n = 1;
        cycles(60);
        noc_rst_n = 0;
        #(1.0 * noc_period);
        noc_rst_n = 1;
        cycles(60);
        noc_rst_n = 0;
        #(3.3 * noc_period);
        noc_rst_n = 1;
        cycles(80);
        noc_rst_n = 0;
        #(12.0 * noc_period);
        noc_rst_n = 1;
        @(posedge noc_clk);
        cycles(40);
        noc_rst_n = 0;
        @(posedge noc_clk);
        @(posedge noc_clk);
        noc_rst_n = 1;
      end
    join
    wait_idle(4000);
    check_registers();
    hold_clocks();
  endtask

  task automatic parity_cases(int port);
    /*verilator no_inline_task*/
    int base = 256 * port;
    int fields [12] = '{3, 77, 128, 129, 130, 131, 133, 138, 140, 141, 142, 143};

    // Idle words
    foreach (fields[i])
      idle_flip[port].push_back(bit_flip(fields[i]));
    while (idle_flip[port].size() != 0)
      cycles(1);

    // Read headers: lost, so no response
    foreach (fields[i])
      noc_read(port, base + $urandom % 253, $urandom % 4, 2, fields[i]);
    noc_read(port, base + 7, 3, 3);
    wait_port_idle(port, 600);

    // Every field of a write header and of a data flit
    foreach (fields[i]) begin
      noc_write(port, base + 56 + i, 0, 8'h03, 2, 0, fields[i]);
      noc_write(port, base + 56 + i, 1, 8'h0F, 2, 1 + i % 2, fields[i]);
    end
    wait_port_idle(port, 600);

    // Two lost words in H0 D0 H1 D1. H1 and D1 fail the sequence check as
    // well, so one marker of three follows H0.
    noc_write(port, base + 16, 0, 8'h03, 2, 1, 70);
    noc_write(port, base + 17, 0, 8'h03, 0, 0, 20);
    noc_write(port, base + 18, 0, 8'h03, 2);
    wait_port_idle(port, 300);

    // H0 and D0 lost, H1 lost to the sequence check, then an idle word and
    // D1, which arrives sound and is an orphan
    push_flit(port, 1, request_header(2'd1, 0, 8'($urandom), 11'(base + 19), 8'h03, 1), 0, bit_flip(20), 2);
    push_flit(port, 1, random_128(), 1, bit_flip(70), 0);
    push_flit(port, 1, request_header(2'd1, 0, 8'($urandom), 11'(base + 20), 8'h03, 1), 0, '0, 0);
    push_flit(port, 1, random_128(), 1, '0, 1);
    noc_write(port, base + 21, 0, 8'h03, 2);
    wait_port_idle(port, 300);

    // Write headers with the data flits right behind
    noc_write(port, base + 22, 3, 8'hFF, 2, 0, 20);
    noc_write(port, base + 26, 1, 8'hFF, 2, 0, 131);

    // Data flits with an idle word behind
    noc_write(port, base + 24, 3, 8'hFF, 3, 2, 70);
    noc_write(port, base + 28, 3, 8'hFF, 3, 4, 128);

    // Data flits with the next packet right behind
    noc_write(port, base + 32, 3, 8'hFF, 3, 4, 129);
    noc_write(port, base + 36, 1, 8'hFF, 0);
    noc_write(port, base + 40, 3, 8'hFF, 3, 1, 141);
    noc_write(port, base + 44, 0, 8'h03, 0);
    noc_read(port, base + 48, 1, 0, 137);
    noc_read(port, base + 50, 1, 0);

    // Sound parity over a wrong check bit, between packets and inside a write
    push_flit(port, 0, random_128(), 0, '0, 3, 1);
    push_flit(port, 1, random_128(), 1, '0, 3, 1);
    push_flit(port, 1, request_header(2'd1, 2, 8'($urandom), 11'(base + 52), 8'hFF, 1), 0, '0, 2);
    push_flit(port, 1, random_128(), 1, '0, 0);
    push_flit(port, 1, random_128(), 1, '0, 0, 1);
    push_flit(port, 1, random_128(), 1, '0, 0);
    wait_port_idle(port, 800);

    // A lost data flit at every place, with an idle word or the next packet behind
    for (int beats = 0; beats < 4; beats += 3)
      for (int lost = 0; lost <= beats; lost++) begin
        noc_packet(port, 1, 2'd1, base + 64 + 8 * lost + 4 * beats, beats, 1, 2, 4'(1 << lost));
        noc_write(port, base + 100 + lost, 0, 8'h03, 0);
        noc_packet(port, 1, 2'd1, base + 112 + 8 * lost + 4 * beats, beats, 1, 2, 4'(1 << lost));
        noc_write(port, base + 140 + lost, 0, 8'h03, 2);
      end

    // Several flits under one marker, and losses inside a write on VC0
    noc_packet(port, 1, 2'd1, base + 150, 3, 1, 2, 4'b0110);
    noc_packet(port, 1, 2'd1, base + 160, 3, 1, 2, 4'b1011);
    noc_packet(port, 0, 2'd1, base + 170, 3, 1, 2, 4'b0010);
    noc_packet(port, 0, 2'd1, base + 180, 3, 1, 2, 4'b1100);
    noc_read(port, base + 190, 0, 2);

    // Markers in the middle of a write, with more of its data behind them
    noc_packet(port, 1, 2'd1, base + 192, 3, 1, 2, 4'b0001, 4'b0010);
    noc_packet(port, 1, 2'd1, base + 196, 3, 1, 2, 4'b0011, 4'b0100);
    noc_packet(port, 1, 2'd1, base + 200, 3, 1, 2, 4'b0101, 4'b1010);
    noc_packet(port, 1, 2'd1, base + 204, 3, 1, 2, 4'b1101, 4'b0010);
    noc_write(port, base + 208, 1, 8'hFF, 0);
    noc_packet(port, 0, 2'd1, base + 212, 2, 1, 2, 4'b0001, 4'b0010);
    noc_packet(port, 1, 2'd1, base + 216, 2, 1, 2, 4'b0010, 4'b0100);
    push_flit(port, 1, random_128(), 1, '0, 2);
    noc_read(port, base + 220, 0, 2);
    wait_port_idle(port, 800);

    // Writes cut short by the next header, which starts a packet of its
    // own. The second loses a data flit first, so a marker of one stands
    // before the header.
    push_flit(port, 1, request_header(2'd1, 3, 8'($urandom), 11'(base + 224), 8'hFF, 1), 0, '0, 2);
    push_flit(port, 1, random_128(), 1, '0, 0);
    push_flit(port, 1, random_128(), 1, '0, 0);
    noc_write(port, base + 228, 0, 8'h03, 0);
    push_flit(port, 1, request_header(2'd1, 3, 8'($urandom), 11'(base + 232), 8'hFF, 1), 0, '0, 2);
    push_flit(port, 1, random_128(), 1, '0, 0);
    push_flit(port, 1, random_128(), 1, bit_flip(70), 0);
    noc_write(port, base + 236, 1, 8'h0F, 2);
    wait_port_idle(port, 300);
    push_flit(port, 0, request_header(2'd1, 2, 8'($urandom), 11'(base + 240), 8'hFF, 1), 0, '0, 2);
    push_flit(port, 0, random_128(), 1, '0, 0);
    noc_read(port, base + 240, 0, 0);
    wait_port_idle(port, 300);
    cycles(10);
    for (int k = 0; k < 64; k++)
      noc_read(port, base + 4 * k, 3, 0);
    wait_port_idle(port, 1500);

    // Credit burst: the node returns nothing for a while, then all at once.
    // Credit fields that fail parity meanwhile must be ignored.
    credit_hold[port] = 1;
    repeat (4) noc_read(port, base + $urandom % 253, 3, 0);
    repeat (20) noc_write(port, base + $urandom % 256, 0, 8'h03, 0);
    cycles(80);
    for (int position = 132; position < 140; position++)
      idle_flip[port].push_back(bit_flip(position));
    cycles(40);
    credit_hold[port] = 0;
    wait_port_idle(port, 800);

    // Enough discarded words to wrap RX_ERRORS
    repeat (230)
      idle_flip[port].push_back(bit_flip(140 + $urandom % 4));
    while (idle_flip[port].size() != 0)
      cycles(1);
    note($sformatf("parity cases on port %0d done", port));
  endtask

  int ports_done = 0;

  // Runs one step on every port at once. Step 0 is the error cases, 1 and 2
  // are the reserved-opcode streams on VC0 and VC1, 3 fills the node's FIFOs
  // while it holds its credits.
  task automatic all_ports(int step);
    /*verilator no_inline_task*/
    ports_done = 0;
    for (int port = 0; port < PORTS; port++) begin
      fork
        automatic int k = port;
        begin
          case (step)
            0: parity_cases(k);
            1: stream(k, 2, 60, 150);
            2: stream(k, 3, 60, 150);
            default: begin
              hold_check(k, 0, 150);
              wait_port_idle(k, 800);
              hold_check(k, 1, 150);
              wait_port_idle(k, 800);
            end
          endcase
          ports_done++;
        end
      join_none
    end
    while (ports_done != PORTS)
      cycles(1);
  endtask

  task automatic test_parity();
    /*verilator no_inline_task*/
    // Known data everywhere, so a write that should have failed shows in the read-back
    preload(0, PORTS - 1);
    all_ports(0);
    wait_idle(3000);

    // Full rate and every credit afterwards, on both VCs of every port
    all_ports(1);
    all_ports(2);
    all_ports(3);
    wait_idle(2000);
    check_registers();
  endtask

  // Requests at and around the edges of a port's window
  task automatic window_edges(int port);
    /*verilator no_inline_task*/
    int low = int'(register_window[port][10:0]);
    int high = int'(register_window[port][26:16]);
    int starts [6] = '{low, low - 1, high - 3, high - 2, high + 1, low - 40};
    int lengths [6] = '{0, 1, 3, 3, 0, 0};
    int beats [6] = '{low - 1, low, high, high + 1, low - 40, high - 1};
    foreach (starts[i])
      if (starts[i] >= 0 && starts[i] <= 2047) begin
        noc_read(port, starts[i], lengths[i], $urandom % 2);
        noc_write(port, starts[i], lengths[i], 8'hFF, $urandom % 2);
      end
    foreach (beats[i])
      if (beats[i] >= 0 && beats[i] <= 2047)
        fabric_access(port, 1'($urandom), beats[i], $urandom % 2, 2'b11, 0);
  endtask

  task automatic bad_packets(int port);
    /*verilator no_inline_task*/
    int low = int'(register_window[port][10:0]);
    int outside = (low >= 10) ? low - 10 : 2047;
    noc_packet(port, 0, 2'd2, low, 0, 0, 1);
    noc_packet(port, 0, 2'd3, low, 3, 0, 1);
    noc_packet(port, 1, 2'd2, low, 1, 0, 1);
    noc_packet(port, 1, 2'd3, low, 0, 0, 1);
    noc_packet(port, 1, 2'd0, low, 2, 0, 1);
    noc_packet(port, 0, 2'd1, low, port % 4, 1, 1);
    noc_packet(port, 0, 2'd1, low, 3, 1, 0);
    noc_packet(port, 0, 2'd2, outside, 0, 0, 1);
    noc_write(port, outside, 1, 8'hFF, 1, 2, 90);
    // Orphan data flits on both VCs, then a request that must still work
    push_flit(port, 0, random_128(), 1, '0, 2);
    push_flit(port, 1, random_128(), 1, '0, 2);
    push_flit(port, 1, random_128(), 1, '0, 0);
    noc_read(port, low, 0, 1);
    noc_write(port, low, 0, 8'h03, 1);
  endtask

  // A long run of error responses on one port, all outside its window. The
  // link carries an error every cycle and the fabric one every other cycle,
  // more than REQ_ERRORS can take in its one step per cycle, so the block
  // must hold the excess and still count every error modulo 256.
  task automatic error_burst(int port, int reads, int address, int orphans, int accesses, int beat);
    /*verilator no_inline_task*/
    int start = req_errors_expected[port];
    for (int k = 0; k < reads; k++) begin
      noc_read(port, address, 0, 0);
      if (k < orphans)
        push_flit(port, 1, random_128(), 1, '0, 0);
    end
    for (int k = 0; k < accesses; k++)
      fabric_access(port, 0, beat, 0, 2'b11, 0);
    wait_idle(4000);
    if (req_errors_expected[port] != start + reads + orphans + accesses)
      fail($sformatf("port %0d: %0d errors seen in a burst of %0d", port, req_errors_expected[port] - start,
                     reads + orphans + accesses));
    cycles(300);
    check_registers();
  endtask

  // Shares of one bank among all ports, each of which keeps it busy
  task automatic weight_case(int bank, int weights [PORTS]);
    /*verilator no_inline_task*/
    int next [PORTS];
    int total = 0;
    int parts = 0;
    real start;
    for (int port = 0; port < PORTS; port++) begin
      set_control(port, 1, weights[port]);
      parts += weights[port] + 1;
      next[port] = 0;
    end
    start = $realtime;
    measure_start(start + 150.0 * core_period, start + 600.0 * core_period);
    repeat (600) begin
      @(negedge core_clk);
      for (int port = 0; port < PORTS; port++) begin
        if (tx_queue[2 * port].size() < 4) begin
          noc_read(port, 256 * port + 4 * next[port] + bank, 0, 0);
          next[port] = (next[port] + 1) % 64;
        end
        if (tx_queue[2 * port + 1].size() < 6) begin
          noc_write(port, 256 * port + 4 * next[port] + bank, 0, 8'h03, 0);
          next[port] = (next[port] + 1) % 64;
        end
      end
    end
    wait_idle(3000, 2);
    for (int port = 0; port < PORTS; port++)
      total += port_rate(port);
    for (int port = 0; port < PORTS; port++) begin
      real share = (total == 0) ? 0.0 : real'(port_rate(port)) / total;
      real wanted = real'(weights[port] + 1) / parts;
      $display("bank %0d, weight %0d: port %0d has %0.3f of the grants, expected %0.3f", bank, weights[port],
               port, share, wanted);
      if (share < wanted - 0.02 || share > wanted + 0.02)
        fail($sformatf("bank %0d: port %0d with weight %0d gets %0.3f of the grants, expected %0.3f", bank,
                       port, weights[port], share, wanted));
    end
    for (int port = 0; port < PORTS; port++)
      set_control(port, 1, 0);
  endtask

  logic [11:0] read_only [3] = '{12'h068, 12'h06C, 12'h100};
  logic [11:0] unmapped [11] = '{12'h070, 12'h074, 12'h078, 12'h07C, 12'h104, 12'h108, 12'h10C, 12'h1FC, 12'h200,
                                12'h400, 12'hFFC};

  task automatic register_checks();
    /*verilator no_inline_task*/
    ahb_op_t ops [$];
    int id;

    // Bits outside the fields read as zero
    register_control[3] = 32'h31;
    write_register(12'h60, 32'hFFFF_FFFF);
    fabric_wide[3] = 1;
    ahb.expect_read(12'h60, 32'h31);
    window_change(3, int'(register_window[3][10:0]), 2047, $realtime);
    register_window[3] = {16'h07FF, register_window[3][15:0]};
    write_register(12'h64, {16'hFFFF, register_window[3][15:0]});
    window_settle(3, $realtime);
    ahb.expect_read(12'h64, register_window[3]);

    // Read-only and unmapped addresses ignore writes, unmapped ones read as zero
    foreach (read_only[i])
      ahb.write(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i])
      ahb.write(unmapped[i], 32'hFFFF_FFFF);
    wait_loaded();
    foreach (unmapped[i])
      ahb.expect_read(unmapped[i], 32'h0);
    check_registers();

    // Address bits [1:0] and the size are ignored
    ops.delete();
    ops.push_back(ahb_transfer(1, 12'h62, 32'h0000_0020));
    ops[0].size = 3'd0;
    register_control[3] = 32'h20;
    ahb.run(ops, id);
    fabric_wide[3] = 0;
    wait_loaded();
    ops.delete();
    ops.push_back(ahb_transfer(0, 12'h63, 32'h0));
    ops[0].size = 3'd1;
    ahb.run(ops, id);
    if (ahb.read_data[id] != 32'h20)
      fail($sformatf("PORT_CTRL read at 063 returns %08h", ahb.read_data[id]));

    // Back-to-back writes. A load crosses to core_clk and back through
    // synchronizers, so at least one of the last three must find a load in
    // progress and wait. A read never waits (the AHB monitor checks that).
    ops.delete();
    register_control[2] = 32'h11;
    register_window[2] = {5'd0, 11'd1800, 5'd0, 11'd100};
    window_change(2, 2000, 2047, $realtime);
    window_change(2, 100, 1800, $realtime);
    ops.push_back(ahb_transfer(1, 12'h40, 32'h0000_0030));
    ops.push_back(ahb_transfer(1, 12'h44, {5'd0, 11'd2047, 5'd0, 11'd2000}));
    ops.push_back(ahb_transfer(1, 12'h44, register_window[2]));
    ops.push_back(ahb_transfer(1, 12'h40, register_control[2]));
    ops.push_back(ahb_transfer(0, 12'h100, 32'h0));
    ahb.run(ops, id);
    if (ahb.wait_states[id + 1] + ahb.wait_states[id + 2] + ahb.wait_states[id + 3] == 0)
      fail("four back-to-back register writes never waited for a load");
    wait_loaded();
    window_settle(2, $realtime);
    fabric_wide[2] = 1;
    ahb.expect_read(12'h40, register_control[2]);
    ahb.expect_read(12'h44, register_window[2]);

    // IDLE, BUSY and other slaves leave the registers alone. Our transfer
    // waits in its address phase while another slave holds hready low.
    ops.delete();
    ops.push_back(ahb_transfer(1, 12'h20, 32'h0000_0030));
    ops[0].trans = AHB_IDLE;
    ops.push_back(ahb_transfer(1, 12'h24, 32'h0000_0000));
    ops[1].trans = AHB_BUSY;
    ops.push_back(ahb_transfer(1, 12'h20, 32'h0000_0030));
    ops[2].select = 0;
    ops[2].other = 1;
    ops[2].other_waits = 3;
    ops.push_back(ahb_transfer(1, 12'h20, 32'h0000_0011));
    register_control[1] = 32'h11;
    ahb.run(ops, id);
    wait_loaded();
    check_registers();
  endtask

  task automatic test_window();
    /*verilator no_inline_task*/
    preload(0, PORTS - 1);
    for (int port = 0; port < 6; port++)
      set_window(port, 256 * port + 16, 256 * port + 200);
    set_window(6, 2040, 2047);
    set_window(7, 300, 200);
    for (int port = 0; port < PORTS; port++)
      set_control(port, port % 2, 0);

    // Edges of each window, and requests that would wrap past beat 2047
    for (int port = 0; port < PORTS; port++)
      window_edges(port);
    noc_read(6, 2046, 1, 0);
    noc_read(6, 2046, 2, 0);
    noc_write(6, 2047, 0, 8'h03, 0);
    noc_write(6, 2045, 3, 8'hFF, 0);
    wait_idle(3000);

    // Bad opcodes, orphan data flits, and the order of the error checks
    for (int port = 0; port < PORTS; port++)
      bad_packets(port);
    wait_idle(3000);
    check_registers();

    // Windows moved under traffic
    fork
      background_traffic(500, 40, 1);
      begin
        cycles(150);
        set_window(0, 0, 100);
        set_window(1, 256 + 100, 256 + 255);
        cycles(100);
        set_window(4, 1024 + 50, 1024 + 150);
        set_window(6, 0, 2047);
      end
    join
    wait_idle(4000);
    check_registers();

    // Error bursts of 230 and 960. The second runs for about 640 cycles and
    // leaves more than 300 errors waiting to be counted.
    error_burst(0, 150, 1500, 0, 80, 1000);
    error_burst(1, 480, 40, 160, 320, 1900);

    register_checks();

    // Arbitration weights at every bank
    for (int port = 0; port < PORTS; port++)
      if (register_window[port] != 32'h07FF0000)
        set_window(port, 0, 2047);
    weight_case(0, '{0, 0, 0, 0, 0, 0, 0, 0});
    weight_case(0, '{1, 2, 3, 1, 2, 3, 1, 2});
    weight_case(1, '{0, 1, 2, 3, 0, 1, 2, 3});
    weight_case(2, '{3, 2, 1, 1, 1, 2, 1, 2});
    weight_case(3, '{1, 3, 2, 3, 2, 1, 1, 1});

    // No request that failed its window may have touched the banks
    read_back();
    check_registers();
  endtask

  // An acknowledgement leaves only after the bank has granted the write.
  // Ports 0 to 5 keep bank 2 busy at weight 3, so port 7's second write
  // waits a whole round of 24 grants behind its first. Port 6 reads that
  // beat as soon as port 7 has both acknowledgements, and comes before
  // port 7 in the round, so an early acknowledgement shows as old data.
  task automatic acknowledged_write(int rounds);
    /*verilator no_inline_task*/
    bit busy = 1;
    for (int port = 0; port < PORTS; port++)
      set_control(port, 1, (port < 6) ? 3 : 0);
    fork
      begin
        int next = 0;
        while (busy) begin
          @(negedge core_clk);
          for (int port = 0; port < 6; port++)
            if (tx_queue[2 * port].size() < 4)
              noc_read(port, 256 * port + 4 * (next % 64) + 2, 0, 0);
          next++;
        end
      end
      begin
        cycles(60);
        for (int round = 0; round < rounds; round++) begin
          int address = 256 * 7 + 4 * (10 + 2 * round) + 2;
          int waited = 0;
          noc_write(7, address - 4, 0, 8'h03, 0);
          noc_write(7, address, 0, 8'h03, 0);
          while (!port_idle(7) && waited < 400) begin
            @(negedge core_clk);
            waited++;
          end
          noc_read(6, address, 0, 0);
          wait_port_idle(6, 400);
        end
        busy = 0;
      end
    join
    wait_idle(3000);
    for (int port = 0; port < PORTS; port++)
      set_control(port, 1, 0);
  endtask

  task automatic test_ordering();
    /*verilator no_inline_task*/
    preload(0, PORTS - 1);
    for (int round = 0; round < 60; round++) begin
      int address = $urandom % (BEATS - 6);
      int first = $urandom % PORTS;
      int second = (first + 1 + $urandom % (PORTS - 1)) % PORTS;
      case (round % 8)
        0: begin
          noc_write(first, address, $urandom % 2, 8'($urandom), 0);
          noc_read(first, address, $urandom % 2, $urandom % 3);
        end
        1: begin
          noc_read(first, address, $urandom % 2, 0);
          noc_write(first, address, $urandom % 2, 8'($urandom), $urandom % 3);
        end
        2: begin
          noc_write(first, address, 1, 8'hFF, 0);
          wait_port_idle(first, 500);
          noc_read(first, address, 1, 0);
        end
        3: begin
          noc_write(first, address, 0, 8'($urandom), 0);
          fabric_access(first, 0, address, $urandom % 2, 2'b11, $urandom % 2);
          fabric_access(first, 1, address + 1, $urandom % 2, 2'($urandom), 0);
          noc_read(first, address + 1, 0, $urandom % 4);
        end
        4: begin
          noc_write(first, address, 0, 8'h03, 0);
          noc_write(second, address, 0, 8'h03, $urandom % 3);
          noc_read(first, address, 0, $urandom % 6);
          noc_read(second, address, 0, $urandom % 6);
          fabric_access(second, 0, address, $urandom % 2, 2'b11, 0);
        end
        5: begin
          fabric_access(first, 1, address, $urandom % 2, 2'($urandom), 0);
          fabric_access(first, 0, address, $urandom % 2, 2'b11, 0);
          fabric_access(first, 1, address, $urandom % 2, 2'($urandom), 0);
          fabric_access(first, 0, address, $urandom % 2, 2'b11, 0);
        end
        6: begin
          noc_write(first, address, 2, 8'($urandom), 0);
          noc_write(first, address + 1, 2, 8'($urandom), 0);
          wait_port_idle(first, 500);
          noc_read(first, address, 3, 0);
        end
        default: begin
          noc_write(first, address, 3, 8'($urandom), 0);
          noc_write(second, address + 2, 3, 8'($urandom), 0);
          noc_read((second + 1) % PORTS, address, 3, $urandom % 4);
          cycles($urandom % 8);
          noc_read(first, address + 2, 3, 0);
        end
      endcase
      if (round % 16 == 15) begin
        wait_idle(3000, 0);
        for (int port = 0; port < PORTS; port++)
          set_control(port, 1'($urandom), 0);
      end
      cycles($urandom % 6);
    end
    wait_idle(5000);
    acknowledged_write(4);
    check_registers();
  endtask

  // Main
  string test_name = "workload";
  int seed = 1;

  initial begin
    bench_init();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    reset_ready_check = test_name == "reset_edges";
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    fab_period = 2.0 * core_period;
    noc_period = core_period;
    if (test_name == "random" || test_name == "fabric") begin
      fab_period = 2.006 * core_period;
      noc_period = 0.997 * core_period;
    end
    for (int port = 0; port < PORTS; port++)
      rx_phase[port] = core_period * (0.13 + 0.37 * port - $floor(0.13 + 0.37 * port));
    for (int port = 0; port < PORTS; port++)
      rx_fclk[port] = 0;
    power_up();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "stream": test_stream();
      "fabric": test_fabric();
      "reset_core": test_reset_core();
      "reset_fab": test_reset_fab();
      "reset_noc": test_reset_noc();
      "reset_edges": test_reset_edges();
      "parity": test_parity();
      "window": test_window();
      "ordering": test_ordering();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
