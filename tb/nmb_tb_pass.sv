// Pass-through traffic and its two-stage check.
module nmb_tb_pass
  import nmb_tb_pkg::*;
(
  input  logic         noc_clk,
  input  logic         noc_rst_n,
  output logic [287:0] east_in,
  input  logic [287:0] east_out,
  output logic [287:0] west_in,
  input  logic [287:0] west_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // Valid bit and credit bits of each 144-bit half
  localparam logic [287:0] RESET_BITS = {2{4'h0, 8'hFF, 3'b000, 1'b1, 128'd0}};

  // Inputs of the last three cycles, newest first
  logic [287:0] east_history [3];
  logic [287:0] west_history [3];

  // Reset state at the rising edges that captured the current outputs
  typedef enum int {RESET_ON, RESET_OFF, RESET_UNSURE} reset_state_t;
  reset_state_t edge_state [2];
  int edges_since_release = 100;
  int cycles = 0;
  bit active = 1;

  initial begin
    east_in = '0;
    west_in = '0;
    for (int i = 0; i < 3; i++) begin
      east_history[i] = '0;
      west_history[i] = '0;
    end
    edge_state[0] = RESET_UNSURE;
    edge_state[1] = RESET_UNSURE;
  end

  // Reset at each rising edge. Assertion acts at once, even for a pulse
  // between edges. The synchronizer releases on the second edge after
  // noc_rst_n rises, so the stages are still cleared on the first two. A
  // release in the same time step as an edge leaves the count in doubt by
  // one edge.
  real release_time = -1.0;
  real edge_time = -1.0;
  bit release_on_edge = 0;

  always @(negedge noc_rst_n) begin
    edges_since_release = 0;
    release_on_edge = 0;
  end

  always @(posedge noc_rst_n) begin
    release_time = $realtime;
    if (edge_time == release_time)
      release_on_edge = 1;
  end

  always @(posedge noc_clk) begin
    reset_state_t state;
    edge_time = $realtime;
    if (!noc_rst_n) begin
      state = RESET_ON;
      edges_since_release = 0;
    end else begin
      if (release_time == edge_time)
        release_on_edge = 1;
      edges_since_release++;
      if (release_on_edge)
        state = (edges_since_release > 3) ? RESET_OFF : RESET_UNSURE;
      else
        state = (edges_since_release > 2) ? RESET_OFF : RESET_ON;
    end
    edge_state[1] = edge_state[0];
    edge_state[0] = state;
  end

  function automatic void check(string name, logic [287:0] out, logic [287:0] in);
    logic [287:0] difference = out ^ in;
    bit cleared_sure = edge_state[0] == RESET_ON || edge_state[1] == RESET_ON;
    bit running_sure = edge_state[0] == RESET_OFF && edge_state[1] == RESET_OFF && noc_rst_n;
    if ((difference & ~RESET_BITS) != '0)
      fail($sformatf("pass-through %s: data bits %h differ from the input two cycles before", name,
                     difference & ~RESET_BITS));
    if (cleared_sure && (out & RESET_BITS) != '0)
      fail($sformatf("pass-through %s: reset bits %h not cleared", name, out & RESET_BITS));
    if (running_sure && (difference & RESET_BITS) != '0)
      fail($sformatf("pass-through %s: reset bits %h differ from the input", name, difference & RESET_BITS));
    if (!cleared_sure && !running_sure && (out & RESET_BITS) != '0 && (difference & RESET_BITS) != '0)
      fail($sformatf("pass-through %s: reset bits %h are neither cleared nor passed", name, out & RESET_BITS));
  endfunction

  // Outputs at the first falling edge with the block's clocks held
  bit frozen = 0;
  logic [287:0] east_frozen;
  logic [287:0] west_frozen;

  function automatic void check_frozen();
    if (!frozen) begin
      frozen = 1;
      east_frozen = east_out;
      west_frozen = west_out;
    end else if (east_out != east_frozen || west_out != west_frozen) begin
      fail("pass-through outputs move on noc_clk in test mode");
    end
  endfunction

  // Sample and drive on the falling edge
  always @(negedge noc_clk) begin
    cycles++;
    if (clocks_held)
      check_frozen();
    if (cycles > 3 && !clocks_held)
      check("east", east_out, east_history[1]);
    if (cycles > 3 && !clocks_held)
      check("west", west_out, west_history[1]);
    if (active) begin
      east_in = {random_128(), random_128(), 32'($urandom)};
      west_in = {random_128(), random_128(), 32'($urandom)};
    end
    east_history[2] = east_history[1];
    east_history[1] = east_history[0];
    east_history[0] = east_in;
    west_history[2] = west_history[1];
    west_history[1] = west_history[0];
    west_history[0] = west_in;
  end

endmodule
