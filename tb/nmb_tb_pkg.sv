// Types, link-word functions and the memory scoreboard of the nmb testbench.

// Larger tasks and functions are kept out of line (no_inline_task), which
// cuts the Verilator build from tens of minutes to seconds. Verilator does not
// schedule signal writes made inside them and takes them as pure, so they only
// touch bench state, every pin is driven from initial and always blocks (or
// tasks inlined there), and a call with side effects stands alone.
/* verilator lint_off IMPURE */
package nmb_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PORTS = 8;
  localparam int BEATS = 2048;
  localparam int HALVES = 2 * BEATS;
  localparam real NEVER = 1.0e15;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_LINK = 1;
  localparam int STATUS_WINDOW = 2;
  localparam int STATUS_OPCODE = 3;

  // Source numbers for the ordering rules: one per VC and one for the fabric
  localparam int SOURCE_VC0 = 0;
  localparam int SOURCE_VC1 = 1;
  localparam int SOURCE_FABRIC = 2;

  // Clock periods and reset state, kept by the top
  real core_period = 1.0;
  real fab_period = 2.0;
  bit powered = 0;
  bit core_in_reset = 1;
  bit fab_in_reset = 1;
  real core_reset_time = 0.0;
  real fab_reset_time = 0.0;
  real fab_release_time = 0.0;
  int core_reset_epoch = 0;
  int fab_reset_epoch = 0;

  // Pin rules of the reset_edges run. edge_check: the fabric outputs move
  // only at a fab_clk rising edge. reset_ready_check: ahb_hreadyout is high
  // at every fab_clk rising edge in fabric reset.
  bit edge_check = 0;
  bit reset_ready_check = 0;
  real fab_rise_time = 0.0;
  int edge_events = 0;
  int reset_ready_samples = 0;

  // test_mode is 1 and test_clk is held low, so every clock of the block stands
  bit clocks_held = 0;

  // Errors and tracing
  int error_count = 0;
  bit trace = 0;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 25)
      $display("ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns: %s", $realtime, text);
  endfunction

  function automatic int fifo_depth(int vc);
    return (vc == 0) ? 12 : 15;
  endfunction

  function automatic int source_of(int port, int kind);
    return 3 * port + kind;
  endfunction

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Link word
  function automatic logic [3:0] parity_of(logic [143:0] word);
    logic [3:0] parity;
    for (int i = 0; i < 4; i++)
      parity[i] = ^(word[139:0] & ({35{4'b0001}} << i));
    return parity;
  endfunction

  // A flit's parity also takes in the sender's sequence count on its VC.
  // bad_check sends the check bit inverted, with parity computed over it.
  function automatic logic [143:0] link_word(logic [127:0] flit, bit valid, bit kind, bit vc,
                                             logic [3:0] credit0, logic [3:0] credit1, logic [3:0] count,
                                             bit bad_check = 0);
    /*verilator no_inline_task*/
    logic [143:0] word;
    word = {4'b0000, credit1, credit0, vc, valid ^ vc ^ bad_check, kind, valid, flit};
    word[143:140] = parity_of(word) ^ (valid ? count : 4'd0);
    return word;
  endfunction

  // The receiver's verdict on a word, given its counts of flits accounted
  function automatic bit word_sound(logic [143:0] word, logic [3:0] count0, logic [3:0] count1);
    logic [3:0] count = !word[128] ? 4'd0 : word[131] ? count1 : count0;
    return word[143:140] == (parity_of(word) ^ count) && word[130] == (word[128] ^ word[131]);
  endfunction

  function automatic logic [127:0] request_header(logic [1:0] opcode, int beats_minus_one, logic [7:0] tag,
                                                  logic [10:0] address, logic [7:0] enables, bit junk);
    /*verilator no_inline_task*/
    logic [127:0] header;
    header = junk ? random_128() : '0;
    header[1:0] = opcode;
    header[3:2] = 2'(beats_minus_one);
    header[15:8] = tag;
    header[26:16] = address;
    header[35:28] = enables;
    return header;
  endfunction

  function automatic logic [127:0] response_header(bit vc, int beats_minus_one, int status, logic [7:0] tag,
                                                   logic [10:0] address);
    /*verilator no_inline_task*/
    logic [127:0] header;
    header = '0;
    header[1:0] = vc ? 2'd3 : 2'd2;
    header[3:2] = 2'(beats_minus_one);
    header[5:4] = 2'(status);
    header[15:8] = tag;
    header[26:16] = address;
    return header;
  endfunction

  // Node transmit queues, one per port and VC (index 2 * port + vc)
  typedef struct {
    logic [127:0] flit;
    bit kind;
    bit vc;
    bit bad_check;
    logic [143:0] flip;
    int gap;
  } tx_flit_t;

  tx_flit_t tx_queue [2 * PORTS][$];
  logic [143:0] idle_flip [PORTS][$];

  // Node controls
  bit credit_hold [PORTS];
  int free_delay_min [PORTS];
  int free_delay_max [PORTS];
  bit latency_probe [PORTS];

  // Node and fabric statistics
  int noc_outstanding [PORTS];
  int node_occupancy [PORTS][2];
  int node_flits_sent [PORTS];
  int node_flits_received [PORTS];
  int node_credit_stalls [PORTS];
  int node_idle_received [PORTS];
  int node_credits [PORTS][2];
  int node_unreturned [PORTS][2];
  int latency_worst = 0;
  int latency_count = 0;
  int rx_errors_expected [PORTS];
  int req_errors_expected [PORTS];

  // Beat rate measurement: from the first completion after measure_from
  real measure_from = NEVER;
  real measure_to = NEVER;
  real rate_first [PORTS];
  real rate_last [PORTS];
  int rate_beats [PORTS];
  int source_beats [PORTS][2];

  // kind is 0 for NoC beats and 1 for fabric beats
  function automatic void count_beats(int port, int beats, bit kind);
    /*verilator no_inline_task*/
    real now = $realtime;
    if (now < measure_from || now > measure_to)
      return;
    source_beats[port][kind] += beats;
    if (rate_first[port] == NEVER) begin
      rate_first[port] = now;
      rate_beats[port] = 0;
    end else begin
      rate_beats[port] += beats;
    end
    rate_last[port] = now;
  endfunction

  function automatic void measure_start(real from_time, real to_time);
    /*verilator no_inline_task*/
    measure_from = from_time;
    measure_to = to_time;
    for (int port = 0; port < PORTS; port++) begin
      rate_first[port] = NEVER;
      rate_last[port] = NEVER;
      rate_beats[port] = 0;
      source_beats[port][0] = 0;
      source_beats[port][1] = 0;
    end
  endfunction

  // Beats per 1,000 core cycles of one port over the measured span
  function automatic int port_rate(int port);
    real span;
    if (rate_first[port] == NEVER || rate_last[port] <= rate_first[port])
      return 0;
    span = (rate_last[port] - rate_first[port]) / core_period;
    return $rtoi(1000.0 * rate_beats[port] / span + 0.5);
  endfunction

  // Fabric queues and controls
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [1:0] enables;
    logic [127:0] data;
    int gap;
  } fabric_request_t;

  // rsp_ready modes: 0 always, 1 random, 2 never, 3 long stalls, 4 for the
  // next fabric_take responses only
  fabric_request_t fabric_queue [PORTS][$];
  int fabric_ready_mode [PORTS];
  int fabric_take [PORTS];
  bit fabric_wide [PORTS];
  int fabric_outstanding [PORTS];
  int fabric_responses [PORTS];

  // Window history of each port. A setting may be in force from the
  // register write (start) until the next setting has settled.
  typedef struct {
    real start;
    real settle;
    int low;
    int high;
  } window_t;

  window_t windows [PORTS][$];

  function automatic void window_reset_history();
    /*verilator no_inline_task*/
    for (int port = 0; port < PORTS; port++) begin
      windows[port].delete();
      windows[port].push_back('{0.0, 0.0, 0, 2047});
    end
  endfunction

  function automatic void window_change(int port, int low, int high, real start);
    /*verilator no_inline_task*/
    windows[port].push_back('{start, NEVER, low, high});
  endfunction

  // Every change made so far has been loaded
  function automatic void window_settle(int port, real settle);
    /*verilator no_inline_task*/
    foreach (windows[port][k])
      if (windows[port][k].settle == NEVER)
        windows[port][k].settle = settle;
  endfunction

  // Bit 0: the request may pass the window check, bit 1: it may fail it
  function automatic bit [1:0] window_outcomes(int port, int address, int beats_minus_one,
                                               real from_time, real to_time);
    /*verilator no_inline_task*/
    bit [1:0] outcomes = 2'b00;
    for (int k = 0; k < windows[port].size(); k++) begin
      real replaced = (k + 1 < windows[port].size()) ? windows[port][k + 1].settle : NEVER;
      if (windows[port][k].start <= to_time && replaced > from_time) begin
        int top = address + beats_minus_one;
        if (address >= windows[port][k].low && top <= windows[port][k].high && top <= 2047)
          outcomes[0] = 1;
        else
          outcomes[1] = 1;
      end
    end
    return outcomes;
  endfunction

  // Memory scoreboard. Every write to a half is kept with its timing until
  // no open or future read can see it. A read may return any write that no
  // other write has surely replaced before the read started.
  typedef struct {
    int source;
    real send;
    real done;      // surely executed by then
    real finish;    // can no longer execute after this
    bit maybe;      // may never execute
  } access_t;

  typedef struct {
    int group;
    logic [63:0] value;
  } half_write_t;

  access_t groups [int];
  access_t reads [int];
  int group_halves [int][$];
  half_write_t history [HALVES][$];
  bit init_open [HALVES];
  int sequence_number = 0;

  function automatic void memory_reset();
    /*verilator no_inline_task*/
    for (int half = 0; half < HALVES; half++) begin
      history[half].delete();
      init_open[half] = 1;
    end
    groups.delete();
    reads.delete();
    group_halves.delete();
  endfunction

  function automatic int write_open(int source, real send);
    /*verilator no_inline_task*/
    sequence_number++;
    groups[sequence_number] = '{source, send, NEVER, NEVER, 0};
    return sequence_number;
  endfunction

  function automatic void write_half(int group, int half, logic [63:0] value);
    /*verilator no_inline_task*/
    history[half].push_back('{group, value});
    group_halves[group].push_back(half);
  endfunction

  function automatic real oldest_read();
    /*verilator no_inline_task*/
    real oldest = $realtime;
    foreach (reads[id])
      if (reads[id].send < oldest)
        oldest = reads[id].send;
    return oldest;
  endfunction

  function automatic bit replaces(int later, int earlier);
    if (groups[earlier].finish < groups[later].send)
      return 1;
    return groups[later].source == groups[earlier].source && later > earlier;
  endfunction

  function automatic void prune(int half, real limit);
    /*verilator no_inline_task*/
    int keep [$];
    for (int i = 0; i < history[half].size(); i++) begin
      bit gone = 0;
      for (int j = 0; j < history[half].size(); j++)
        if (j != i && groups[history[half][j].group].done < limit
            && replaces(history[half][j].group, history[half][i].group))
          gone = 1;
      if (!gone)
        keep.push_back(i);
      if (groups[history[half][i].group].done < limit)
        init_open[half] = 0;
    end
    if (keep.size() != history[half].size()) begin
      half_write_t kept [$];
      foreach (keep[k])
        kept.push_back(history[half][keep[k]]);
      history[half] = kept;
    end
  endfunction

  function automatic void write_done(int group, real at);
    /*verilator no_inline_task*/
    real limit;
    int halves [$];
    groups[group].done = at;
    groups[group].finish = at;
    halves = group_halves[group];
    limit = oldest_read();
    foreach (halves[k])
      prune(halves[k], limit);
  endfunction

  // The write may or may not execute, but not after finish
  function automatic void write_drop(int group, real finish);
    /*verilator no_inline_task*/
    groups[group].maybe = 1;
    groups[group].done = NEVER;
    groups[group].finish = finish;
  endfunction

  function automatic void write_finish(int group, real finish);
    /*verilator no_inline_task*/
    if (groups[group].finish == NEVER)
      groups[group].finish = finish;
  endfunction

  function automatic void write_cancel(int group);
    /*verilator no_inline_task*/
    int halves [$] = group_halves[group];
    foreach (halves[k]) begin
      int half = halves[k];
      for (int i = history[half].size() - 1; i >= 0; i--)
        if (history[half][i].group == group)
          history[half].delete(i);
    end
    group_halves.delete(group);
  endfunction

  function automatic int read_open(int source, real send);
    /*verilator no_inline_task*/
    sequence_number++;
    reads[sequence_number] = '{source, send, NEVER, NEVER, 0};
    return sequence_number;
  endfunction

  function automatic void read_close(int read);
    /*verilator no_inline_task*/
    if (reads.exists(read))
      reads.delete(read);
  endfunction

  function automatic bit before_read(int group, int read);
    if (groups[group].done < reads[read].send)
      return 1;
    return groups[group].source == reads[read].source && group < read && !groups[group].maybe;
  endfunction

  // Checks one half of read data against every outcome the ordering rules allow
  function automatic bit read_check(int read, int half, logic [63:0] value, output string allowed);
    /*verilator no_inline_task*/
    bit any_init;
    bit found = 0;
    real now = $realtime;
    allowed = "";
    if (!reads.exists(read)) begin
      allowed = "no open read";
      return 0;
    end
    any_init = init_open[half];
    foreach (history[half][i]) begin
      int group = history[half][i].group;
      bit visible = 1;
      if (before_read(group, read))
        any_init = 0;
      if (groups[group].send > now)
        visible = 0;
      if (groups[group].source == reads[read].source && group > read)
        visible = 0;
      if (visible)
        foreach (history[half][j]) begin
          int other = history[half][j].group;
          if (j != i && before_read(other, read) && replaces(other, group))
            visible = 0;
        end
      if (visible) begin
        allowed = {allowed, $sformatf(" %016h", history[half][i].value)};
        if (history[half][i].value == value)
          found = 1;
      end
    end
    if (any_init) begin
      allowed = {allowed, " (unwritten)"};
      found = 1;
    end
    return found;
  endfunction

  // Expected NoC responses
  typedef struct {
    bit vc;
    logic [127:0] header;
    bit [3:0] statuses;
    bit window_check;
    int beats_minus_one;
    int address;
    int read;
    int group;
    real send;
  } expect_t;

  // AHB-Lite address phase. A transfer to another slave (other) takes its
  // data phase with hready low for other_waits cycles.
  localparam logic [1:0] AHB_IDLE = 2'd0;
  localparam logic [1:0] AHB_BUSY = 2'd1;
  localparam logic [1:0] AHB_NONSEQ = 2'd2;
  localparam logic [1:0] AHB_SEQ = 2'd3;

  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    bit other;
    int other_waits;
  } ahb_op_t;

  function automatic ahb_op_t ahb_transfer(bit write, logic [11:0] address, logic [31:0] data);
    /*verilator no_inline_task*/
    ahb_op_t op;
    op.select = 1;
    op.trans = AHB_NONSEQ;
    op.write = write;
    op.address = address;
    op.size = 3'd2;
    op.data = data;
    op.other = 0;
    op.other_waits = 0;
    return op;
  endfunction

  function automatic void reset_statistics();
    /*verilator no_inline_task*/
    for (int port = 0; port < PORTS; port++) begin
      node_flits_sent[port] = 0;
      node_flits_received[port] = 0;
      node_credit_stalls[port] = 0;
      node_idle_received[port] = 0;
    end
  endfunction

  function automatic void bench_init();
    /*verilator no_inline_task*/
    memory_reset();
    window_reset_history();
    measure_start(NEVER, NEVER);
    reset_statistics();
    for (int port = 0; port < PORTS; port++) begin
      credit_hold[port] = 0;
      free_delay_min[port] = 1;
      free_delay_max[port] = 4;
      latency_probe[port] = 0;
      noc_outstanding[port] = 0;
      node_occupancy[port][0] = 0;
      node_occupancy[port][1] = 0;
      rx_errors_expected[port] = 0;
      req_errors_expected[port] = 0;
      fabric_ready_mode[port] = 0;
      fabric_take[port] = 0;
      fabric_wide[port] = 1;
      fabric_outstanding[port] = 0;
      fabric_responses[port] = 0;
    end
  endfunction

endpackage
