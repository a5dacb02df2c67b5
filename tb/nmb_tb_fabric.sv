// Fabric master and response checker of one port.
/* verilator lint_off IMPURE */
module nmb_tb_fabric
  import nmb_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         fab_clk,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [11:0]  req_addr,
  output logic [1:0]   req_hen,
  output logic [127:0] req_wdata,
  input  logic         rsp_valid,
  output logic         rsp_ready,
  input  logic         rsp_write,
  input  logic         rsp_err,
  input  logic [127:0] rsp_rdata
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit write;
    bit wide;
    int address;
    int half;
    int group;
    int read;
    real accepted;
  } pending_t;

  pending_t pending [$];
  int gap_left = 0;
  int stall_left = 0;
  bit taken = 0;

  // Pin values for the next cycle
  bit valid_next = 0;
  bit write_next = 0;
  logic [11:0] address_next = '0;
  logic [1:0] enables_next = '0;
  logic [127:0] data_next = '0;
  bit ready_next = 0;

  // Response hold check
  bit held = 0;
  logic [129:0] held_response;

  // Reset bookkeeping
  int seen_core_epoch = 0;
  int seen_fab_epoch = 0;
  bit core_epoch_moved = 0;
  bit fab_epoch_moved = 0;
  bit closing = 0;
  int closing_cycles = 0;
  bit reopen_wait = 0;
  int dropped_groups [$];

  initial begin
    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_hen = '0;
    req_wdata = '0;
    rsp_ready = 0;
  end

  // Requests in flight when a reset acts get no response. After a fabric
  // reset alone they may still complete until the port opens again.
  function automatic void drop_pending(bit until_reopen);
    /*verilator no_inline_task*/
    if (trace)
      note($sformatf("fabric %0d drops %0d requests", PORT, pending.size()));
    foreach (pending[i]) begin
      if (pending[i].group != 0) begin
        if (until_reopen) begin
          write_drop(pending[i].group, NEVER);
          dropped_groups.push_back(pending[i].group);
        end else begin
          write_drop(pending[i].group, $realtime + 3.0 * core_period);
        end
      end
      if (pending[i].read != 0)
        read_close(pending[i].read);
    end
    pending.delete();
    fabric_outstanding[PORT] = 0;
    held = 0;
  endfunction

  function automatic void accept(real now);
    /*verilator no_inline_task*/
    pending_t item;
    int beat = int'(req_addr[11:1]);
    item.write = req_write;
    item.wide = fabric_wide[PORT];
    item.address = beat;
    item.half = int'(req_addr[0]);
    item.accepted = now;
    item.group = 0;
    item.read = 0;
    if (req_write) begin
      item.group = write_open(source_of(PORT, SOURCE_FABRIC), now);
      if (item.wide) begin
        if (req_hen[0])
          write_half(item.group, 2 * beat, req_wdata[63:0]);
        if (req_hen[1])
          write_half(item.group, 2 * beat + 1, req_wdata[127:64]);
      end else begin
        write_half(item.group, 2 * beat + item.half, req_wdata[63:0]);
      end
    end else begin
      item.read = read_open(source_of(PORT, SOURCE_FABRIC), now);
    end
    pending.push_back(item);
    fabric_outstanding[PORT]++;
    if (trace)
      note($sformatf("fabric %0d takes %s of %03h.%0d (%0d) %h", PORT, req_write ? "write" : "read", beat,
                     req_addr[0], req_hen, req_wdata));
  endfunction

  function automatic void respond(real now);
    /*verilator no_inline_task*/
    pending_t item;
    bit [1:0] outcomes;
    string allowed;
    if (pending.size() == 0) begin
      fail($sformatf("fabric %0d: response without a request", PORT));
      return;
    end
    item = pending.pop_front();
    fabric_outstanding[PORT]--;
    fabric_responses[PORT]++;
    if (trace)
      note($sformatf("fabric %0d responds %0d %0d %h", PORT, rsp_write, rsp_err, rsp_rdata));
    outcomes = window_outcomes(PORT, item.address, 0, item.accepted, now);
    if (rsp_write != item.write)
      fail($sformatf("fabric %0d: rsp_write %0b for a %s", PORT, rsp_write, item.write ? "write" : "read"));
    if (!(rsp_err ? outcomes[1] : outcomes[0]))
      fail($sformatf("fabric %0d: rsp_err %0b for beat %03h", PORT, rsp_err, item.address));
    if (rsp_err || item.write) begin
      if (rsp_rdata != '0)
        fail($sformatf("fabric %0d: rsp_rdata %h is not zero", PORT, rsp_rdata));
    end else if (item.wide) begin
      for (int half = 0; half < 2; half++)
        if (!read_check(item.read, 2 * item.address + half, rsp_rdata[64 * half +: 64], allowed))
          fail($sformatf("fabric %0d: read of beat %03h half %0d returned %016h, allowed%s", PORT,
                         item.address, half, rsp_rdata[64 * half +: 64], allowed));
    end else begin
      if (rsp_rdata[127:64] != '0)
        fail($sformatf("fabric %0d: 64-bit read returned %h in the upper half", PORT, rsp_rdata[127:64]));
      if (!read_check(item.read, 2 * item.address + item.half, rsp_rdata[63:0], allowed))
        fail($sformatf("fabric %0d: read of beat %03h half %0d returned %016h, allowed%s", PORT,
                       item.address, item.half, rsp_rdata[63:0], allowed));
    end
    if (item.group != 0) begin
      if (rsp_err)
        write_cancel(item.group);
      else
        write_done(item.group, now);
    end
    if (item.read != 0)
      read_close(item.read);
    if (rsp_err)
      req_errors_expected[PORT]++;
    count_beats(PORT, 1, 1);
  endfunction

  // Output edges. The clock generator sets fab_rise_time before any
  // process wakes on the edge, so a change made by that edge compares equal.
  logic [3:0] outputs_seen = '0;

  function automatic string moves(logic [3:0] was, logic [3:0] now);
    string names [4] = '{"rsp_err", "rsp_write", "rsp_valid", "req_ready"};
    string text = "";
    for (int i = 3; i >= 0; i--)
      if (was[i] !== now[i])
        text = {text, (text == "") ? "" : ", ", names[i], now[i] ? " rises" : " falls"};
    return (text == "") ? "rsp_rdata moves" : text;
  endfunction

  always @(req_ready or rsp_valid or rsp_write or rsp_err or rsp_rdata) begin
    if (edge_check) begin
      edge_events++;
      if ($realtime != fab_rise_time)
        fail($sformatf("fabric %0d: %s %0.3f ns after a fab_clk rising edge", PORT,
                       moves(outputs_seen, {req_ready, rsp_valid, rsp_write, rsp_err}), $realtime - fab_rise_time));
    end
    outputs_seen = {req_ready, rsp_valid, rsp_write, rsp_err};
  end

  // Drive on the falling edge, sample just before the rising edge
  initial begin
    forever begin
      @(negedge fab_clk);
      drive();
      req_valid = valid_next;
      req_write = write_next;
      req_addr = address_next;
      req_hen = enables_next;
      req_wdata = data_next;
      rsp_ready = ready_next;
      #(0.5 * fab_period - 0.05);
      sample();
    end
  end

  task automatic drive();
    /*verilator no_inline_task*/
    if (taken) begin
      valid_next = 0;
      taken = 0;
    end
    if (!valid_next) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (fabric_queue[PORT].size() != 0) begin
        fabric_request_t request = fabric_queue[PORT].pop_front();
        valid_next = 1;
        write_next = request.write;
        address_next = request.address;
        enables_next = request.enables;
        data_next = request.data;
        gap_left = request.gap;
      end
    end
    case (fabric_ready_mode[PORT])
      0: ready_next = 1;
      1: ready_next = ($urandom % 2) == 0;
      2: ready_next = 0;
      4: ready_next = fabric_take[PORT] > 0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          ready_next = 0;
        end else begin
          ready_next = 1;
          if ($urandom % 16 == 0)
            stall_left = 20 + $urandom % 60;
        end
      end
    endcase
  endtask

  task automatic sample();
    /*verilator no_inline_task*/
    real now = $realtime + 0.05;
    bit req_fire = req_valid && req_ready;
    bit rsp_fire = rsp_valid && rsp_ready;

    if (!powered) begin
      seen_core_epoch = core_reset_epoch;
      seen_fab_epoch = fab_reset_epoch;
      return;
    end

    // Our own reset acts at once: from the first edge after fab_rst_n falls
    // neither port may move.
    if (fab_in_reset && now > fab_reset_time + 0.2) begin
      if (req_fire)
        fail($sformatf("fabric %0d: request accepted %0.2f ns into fab_rst_n", PORT, now - fab_reset_time));
      if (rsp_fire)
        fail($sformatf("fabric %0d: response given %0.2f ns into fab_rst_n", PORT, now - fab_reset_time));
    end

    // A new reset, however short. A core reset reaches the fabric side
    // through a two-flop crossing, so transfers may go on until both ports
    // have closed.
    if (core_reset_epoch != seen_core_epoch || fab_reset_epoch != seen_fab_epoch) begin
      core_epoch_moved = core_reset_epoch != seen_core_epoch;
      fab_epoch_moved = fab_reset_epoch != seen_fab_epoch;
      seen_core_epoch = core_reset_epoch;
      seen_fab_epoch = fab_reset_epoch;
      closing = 1;
      closing_cycles = 0;
    end
    if (closing) begin
      closing_cycles++;
      if (rsp_fire)
        respond(now);
      if (req_fire) begin
        accept(now);
        taken = 1;
      end
      // A core reset closes the port by the third rising edge, and until
      // then the port may show a closed moment (a full request FIFO and no
      // response) and go on. The fourth sample is the first after that edge.
      if (core_epoch_moved ? closing_cycles >= 4 : (!req_ready && !rsp_valid) || closing_cycles >= 6) begin
        if (req_ready || rsp_valid)
          fail($sformatf("fabric %0d: port still open %0d cycles after a reset", PORT, closing_cycles));
        drop_pending(!core_epoch_moved);
        if (fab_epoch_moved)
          fabric_wide[PORT] = 1;
        closing = 0;
        reopen_wait = 1;
      end
      return;
    end

    if (core_in_reset || fab_in_reset) begin
      if (req_ready)
        fail($sformatf("fabric %0d: req_ready high in reset", PORT));
      if (rsp_valid)
        fail($sformatf("fabric %0d: rsp_valid high in reset", PORT));
      return;
    end

    if (reopen_wait && req_ready) begin
      foreach (dropped_groups[i])
        write_finish(dropped_groups[i], now);
      dropped_groups.delete();
      reopen_wait = 0;
    end

    // A response that was not taken must stay as it was
    if (held && (!rsp_valid || {rsp_write, rsp_err, rsp_rdata} != held_response))
      fail($sformatf("fabric %0d: response changed before it was taken", PORT));
    held = rsp_valid && !rsp_ready;
    held_response = {rsp_write, rsp_err, rsp_rdata};

    if (rsp_fire) begin
      respond(now);
      if (fabric_take[PORT] > 0)
        fabric_take[PORT]--;
    end
    if (req_fire) begin
      accept(now);
      taken = 1;
    end
  endtask

endmodule
