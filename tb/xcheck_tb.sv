// Four-state reset check of nmb, for Icarus Verilog
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;

  // Timeline, in core cycles after the clocks start
  localparam real CLOCK_START = 1.0;
  localparam real POWER_UP_CYCLES = 10.0;
  localparam real RESET_CYCLES = 20.0;
  localparam real CHECK_CYCLES_IN_RESET = 4.0;
  localparam real RUN_CYCLES = 50.0;

  // Input changes and samples fall 0.45 ns and 0.47 ns into a half period,
  // clear of every clock edge below, so they never race one.
  localparam real STEP_OFFSET = 0.45;
  localparam real SAMPLE_OFFSET = 0.47;

  // Clocks
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic noc_clk = 1'b0;
  logic test_clk = 1'b0;
  logic [PORTS-1:0] rx_fclk = '0;

  initial begin
    #(CLOCK_START);
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #(CLOCK_START + 0.41);
    forever #1.0 fab_clk = ~fab_clk;
  end

  initial begin
    #(CLOCK_START + 0.13);
    forever #0.5 noc_clk = ~noc_clk;
  end

  for (genvar n = 0; n < PORTS; n++) begin : receive_clock
    initial begin
      #(CLOCK_START + 0.05 + 0.04 * n);
      forever #0.5 rx_fclk[n] = ~rx_fclk[n];
    end
  end

  // Pins, all X until driven
  logic core_rst_n;
  logic fab_rst_n;
  logic noc_rst_n;
  logic test_mode;
  logic scan_en;
  logic [58:0] scan_in;
  logic [58:0] scan_out;

  logic [143:0] rx_link [PORTS];
  logic [PORTS-1:0] tx_fclk;
  logic [143:0] tx_link [PORTS];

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

  logic [287:0] pt_east_in;
  logic [287:0] pt_east_out;
  logic [287:0] pt_west_in;
  logic [287:0] pt_west_out;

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

  // Stimulus
  // The resets go low before the clocks start, as at power-up. Halfway
  // through reset the chip's own logic has left its power-up state, so from
  // then on the NoC nodes send all-zero idle words and the fabric, the AHB
  // master and the neighbours' pass-through valid and credit bits are idle.
  // Data inputs, scan_in and the other pass-through bits stay X.
  real release_time;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    noc_rst_n = 1'b0;

    #(CLOCK_START + POWER_UP_CYCLES + STEP_OFFSET - 0.1);
    for (int n = 0; n < PORTS; n++) begin
      rx_link[n] = '0;
      fabric_req_valid[n] = 1'b0;
      fabric_rsp_ready[n] = 1'b1;
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    for (int half = 0; half < 2; half++) begin
      pt_east_in[144 * half + 128] = 1'b0;
      pt_east_in[144 * half + 132 +: 8] = 8'h00;
      pt_west_in[144 * half + 128] = 1'b0;
      pt_west_in[144 * half + 132 +: 8] = 8'h00;
    end

    #(RESET_CYCLES - POWER_UP_CYCLES);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    release_time = $realtime;
  end

  // Output watch
  localparam int ITEMS = 14 * PORTS + 2 + 8 + 9;

  string item_name [ITEMS];
  string item_value [ITEMS];
  real item_first [ITEMS];
  int item_unknown [ITEMS];
  int item;
  int samples;

  task automatic watch(input string name, input logic unknown, input string value);
    item_name[item] = name;
    if (unknown) begin
      if (item_unknown[item] == 0) begin
        item_first[item] = $realtime;
        item_value[item] = value;
      end
      item_unknown[item]++;
    end
    item++;
  endtask

  task automatic sample();
    logic [143:0] word;
    logic [143:0] half;

    item = 0;

    // NoC links, every bit of an idle word is defined
    for (int n = 0; n < PORTS; n++) begin
      word = tx_link[n];
      watch($sformatf("tx_link%0d[127:0] flit", n), ^word[127:0] === 1'bx, $sformatf("%h", word[127:0]));
      watch($sformatf("tx_link%0d[128] valid", n), ^word[128] === 1'bx, $sformatf("%b", word[128]));
      watch($sformatf("tx_link%0d[129] type", n), ^word[129] === 1'bx, $sformatf("%b", word[129]));
      watch($sformatf("tx_link%0d[130] check", n), ^word[130] === 1'bx, $sformatf("%b", word[130]));
      watch($sformatf("tx_link%0d[131] vc", n), ^word[131] === 1'bx, $sformatf("%b", word[131]));
      watch($sformatf("tx_link%0d[135:132] credit0", n), ^word[135:132] === 1'bx, $sformatf("%b", word[135:132]));
      watch($sformatf("tx_link%0d[139:136] credit1", n), ^word[139:136] === 1'bx, $sformatf("%b", word[139:136]));
      watch($sformatf("tx_link%0d[143:140] parity", n), ^word[143:140] === 1'bx, $sformatf("%b", word[143:140]));
      watch($sformatf("tx_fclk%0d", n), ^tx_fclk[n] === 1'bx, $sformatf("%b", tx_fclk[n]));
    end

    // Fabric ports, read data only while a response is valid
    for (int n = 0; n < PORTS; n++) begin
      watch($sformatf("fabric%0d_req_ready", n), ^fabric_req_ready[n] === 1'bx, $sformatf("%b", fabric_req_ready[n]));
      watch($sformatf("fabric%0d_rsp_valid", n), ^fabric_rsp_valid[n] === 1'bx, $sformatf("%b", fabric_rsp_valid[n]));
      watch($sformatf("fabric%0d_rsp_write", n), ^fabric_rsp_write[n] === 1'bx, $sformatf("%b", fabric_rsp_write[n]));
      watch($sformatf("fabric%0d_rsp_err", n), ^fabric_rsp_err[n] === 1'bx, $sformatf("%b", fabric_rsp_err[n]));
    end
    for (int n = 0; n < PORTS; n++)
      watch($sformatf("fabric%0d_rsp_rdata while valid", n),
            fabric_rsp_valid[n] === 1'b1 && ^fabric_rsp_rdata[n] === 1'bx, $sformatf("%h", fabric_rsp_rdata[n]));

    // AHB-Lite
    watch("ahb_hreadyout", ^ahb_hreadyout === 1'bx, $sformatf("%b", ahb_hreadyout));
    watch("ahb_hresp", ^ahb_hresp === 1'bx, $sformatf("%b", ahb_hresp));

    // Pass-through, only the valid and credit bits are reset
    for (int h = 0; h < 2; h++) begin
      half = pt_east_out[144 * h +: 144];
      watch($sformatf("pt_east_out[%0d] valid", 144 * h + 128), ^half[128] === 1'bx, $sformatf("%b", half[128]));
      watch($sformatf("pt_east_out[%0d:%0d] credit", 144 * h + 139, 144 * h + 132), ^half[139:132] === 1'bx,
            $sformatf("%b", half[139:132]));
      half = pt_west_out[144 * h +: 144];
      watch($sformatf("pt_west_out[%0d] valid", 144 * h + 128), ^half[128] === 1'bx, $sformatf("%b", half[128]));
      watch($sformatf("pt_west_out[%0d:%0d] credit", 144 * h + 139, 144 * h + 132), ^half[139:132] === 1'bx,
            $sformatf("%b", half[139:132]));
    end

    // Scan chains in functional mode
    for (int n = 0; n < PORTS; n++)
      watch($sformatf("scan_out[%0d:%0d]", 7 * n + 6, 7 * n), ^scan_out[7 * n +: 7] === 1'bx,
            $sformatf("%b", scan_out[7 * n +: 7]));
    watch("scan_out[58:56]", ^scan_out[58:56] === 1'bx, $sformatf("%b", scan_out[58:56]));

    samples++;
  endtask

  // Run and report
  int failures;
  logic opened;

  initial begin
    #(CLOCK_START + RESET_CYCLES - CHECK_CYCLES_IN_RESET + SAMPLE_OFFSET);
    while ($realtime < CLOCK_START + RESET_CYCLES + RUN_CYCLES + 1.0) begin
      sample();
      #0.5;
    end

    if (item != ITEMS)
      $fatal(1, "xcheck: %0d outputs watched, %0d expected", item, ITEMS);
    failures = 0;
    for (int index = 0; index < ITEMS; index++) begin
      if (item_unknown[index] != 0) begin
        failures++;
        $display("xcheck: %s unknown in %0d of %0d samples, first at %0.2f ns as %s",
                 item_name[index], item_unknown[index], samples, item_first[index], item_value[index]);
      end
    end
    $display("xcheck: %0d outputs, %0d samples from %0.2f ns to %0.2f ns, resets released at %0.2f ns",
             ITEMS, samples, CLOCK_START + RESET_CYCLES - CHECK_CYCLES_IN_RESET + SAMPLE_OFFSET,
             $realtime - 0.5, release_time);

    // A run that never opens the block checks nothing after reset
    opened = ahb_hreadyout === 1'b1;
    for (int n = 0; n < PORTS; n++)
      opened &= fabric_req_ready[n] === 1'b1;

    if (failures != 0)
      $display("xcheck: FAIL (%0d outputs unknown)", failures);
    else if (!opened)
      $display("xcheck: FAIL (the fabric ports or the AHB slave are not ready at the end)");
    else
      $display("xcheck: PASS");
    $finish;
  end

endmodule
