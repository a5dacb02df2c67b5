// NoC node model of one port: sends requests, checks responses and credits.
/* verilator lint_off IMPURE */
module nmb_tb_node
  import nmb_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         fclk,
  input  logic         node_rst_n,
  output logic [143:0] rx_link,
  input  logic         tx_fclk,
  input  logic [143:0] tx_link
);
  timeunit 1ns;
  timeprecision 1ps;

  // Transmit side
  int sent [2];
  int credits [2];
  int head_wait [2];
  int turn = 0;
  real release_time = 0.0;

  // Our copy of the block's receive side. stored counts the flits it has
  // accounted on each VC, kept or lost.
  int stored [2];
  bit collecting [2];
  logic [127:0] packet_header [2];
  real packet_time [2];
  logic [127:0] packet_data [2][4];
  int packet_count [2];
  int swallow [2];

  // Receive side
  int received [2];
  int block_freed [2];
  int freed [2];
  int occupancy [2];
  real free_at [2][$];
  expect_t expected [2][$];
  expect_t current;
  int data_left = 0;

  initial begin
    rx_link = '0;
    for (int vc = 0; vc < 2; vc++) begin
      sent[vc] = 0;
      credits[vc] = fifo_depth(vc);
      head_wait[vc] = 0;
      stored[vc] = 0;
      collecting[vc] = 0;
      packet_count[vc] = 0;
      swallow[vc] = 0;
      received[vc] = 0;
      block_freed[vc] = 0;
      freed[vc] = 0;
      occupancy[vc] = 0;
      node_credits[PORT][vc] = credits[vc];
      node_unreturned[PORT][vc] = 0;
    end
  end

  // Reset
  function automatic void clear_state();
    /*verilator no_inline_task*/
    for (int vc = 0; vc < 2; vc++) begin
      foreach (expected[vc][i]) begin
        if (expected[vc][i].group != 0)
          write_drop(expected[vc][i].group, $realtime + 3.0 * core_period);
        if (expected[vc][i].read != 0)
          read_close(expected[vc][i].read);
      end
      expected[vc].delete();
      tx_queue[2 * PORT + vc].delete();
      free_at[vc].delete();
      sent[vc] = 0;
      credits[vc] = fifo_depth(vc);
      head_wait[vc] = 0;
      stored[vc] = 0;
      collecting[vc] = 0;
      packet_count[vc] = 0;
      swallow[vc] = 0;
      received[vc] = 0;
      block_freed[vc] = 0;
      freed[vc] = 0;
      occupancy[vc] = 0;
      node_occupancy[PORT][vc] = 0;
      node_credits[PORT][vc] = credits[vc];
      node_unreturned[PORT][vc] = 0;
    end
    if (data_left != 0)
      read_close(current.read);
    data_left = 0;
    idle_flip[PORT].delete();
    noc_outstanding[PORT] = 0;
  endfunction

  always @(negedge node_rst_n)
    clear_state();

  always @(posedge node_rst_n)
    release_time = $realtime;

  // Our rising edges since the block's core reset was released. The block's
  // receive side leaves reset on the second of them, so it judges words
  // from the one captured on that edge.
  int block_edges = 0;

  always @(posedge fclk)
    block_edges = core_in_reset ? 0 : block_edges + 1;

  // Expected responses
  function automatic void expect_response(bit vc, logic [127:0] header, int status, bit window_check,
                                          int read, int group, real send);
    /*verilator no_inline_task*/
    expect_t item;
    item.vc = vc;
    item.header = response_header(vc, int'(header[3:2]), 0, header[15:8], header[26:16]);
    item.statuses = 4'(1 << status);
    item.window_check = window_check;
    item.beats_minus_one = int'(header[3:2]);
    item.address = int'(header[26:16]);
    item.read = read;
    item.group = group;
    item.send = send;
    expected[vc].push_back(item);
    noc_outstanding[PORT]++;
  endfunction

  function automatic void complete_packet(bit vc);
    /*verilator no_inline_task*/
    logic [127:0] header = packet_header[vc];
    if (vc == 1) begin
      int group;
      group = write_open(source_of(PORT, SOURCE_VC1), packet_time[vc]);
      for (int beat = 0; beat <= int'(header[3:2]); beat++) begin
        int address = int'(header[26:16]) + beat;
        if (address < BEATS) begin
          if (header[28 + 2 * beat])
            write_half(group, 2 * address, packet_data[vc][beat][63:0]);
          if (header[29 + 2 * beat])
            write_half(group, 2 * address + 1, packet_data[vc][beat][127:64]);
        end
      end
      expect_response(1, header, STATUS_DONE, 1, 0, group, packet_time[vc]);
    end else begin
      expect_response(0, header, STATUS_OPCODE, 0, 0, 0, packet_time[vc]);
    end
  endfunction

  // Follows the block's unpacker over one stored entry, a flit or a marker
  // of lost flits. A marker inside a write breaks it and stands for as many
  // of its data flits as were lost. The rest of its data flits still belong
  // to it and are dropped without a count, unless a header comes first.
  function automatic void unpack(bit vc, int lost, logic [127:0] flit, bit kind, real at);
    /*verilator no_inline_task*/
    if (swallow[vc] != 0) begin
      if (lost != 0) begin
        swallow[vc] = (lost >= swallow[vc]) ? 0 : swallow[vc] - lost;
        return;
      end
      if (kind) begin
        swallow[vc]--;
        return;
      end
      swallow[vc] = 0;
    end
    if (collecting[vc]) begin
      if (lost == 0 && kind) begin
        packet_data[vc][packet_count[vc]] = flit;
        packet_count[vc]++;
        if (packet_count[vc] == int'(packet_header[vc][3:2]) + 1) begin
          collecting[vc] = 0;
          complete_packet(vc);
        end
        return;
      end
      expect_response(vc, packet_header[vc], STATUS_LINK, 0, 0, 0, packet_time[vc]);
      collecting[vc] = 0;
      if (lost != 0) begin
        int missing = int'(packet_header[vc][3:2]) + 1 - packet_count[vc];
        swallow[vc] = (lost >= missing) ? 0 : missing - lost;
        return;
      end
    end
    if (lost != 0)
      return;
    if (kind) begin
      req_errors_expected[PORT]++;
      return;
    end
    if (flit[1:0] == 2'd1) begin
      collecting[vc] = 1;
      packet_header[vc] = flit;
      packet_time[vc] = at;
      packet_count[vc] = 0;
    end else if (vc == 0 && flit[1:0] == 2'd0) begin
      int read;
      read = read_open(source_of(PORT, SOURCE_VC0), at);
      expect_response(0, flit, STATUS_DONE, 1, read, 0, at);
    end else begin
      expect_response(vc, flit, STATUS_OPCODE, 0, 0, 0, at);
    end
  endfunction

  // Transmit, center-aligned
  // A word holds only from 380 ps before to 380 ps after the rising edge of
  // rx_fclk that captures it. After that the link carries unknown bits until
  // the next word appears, at a random point of the gap, so a register that
  // samples rx_link on any other edge takes noise or the wrong word.
  localparam real HALF_WINDOW = 0.38;

  logic [143:0] word;
  logic [143:0] unknown;
  logic [63:0] noise = 64'h9E37_79B9_7F4A_7C15 ^ 64'(PORT + 1);

  function automatic void advance_noise();
    noise ^= noise << 13;
    noise ^= noise >> 7;
    noise ^= noise << 17;
  endfunction

  initial begin
    forever begin
      real gap;
      real start;
      real delay;
      @(posedge fclk);
      #(HALF_WINDOW);
      advance_noise();
      unknown[63:0] = noise;
      advance_noise();
      unknown[127:64] = noise;
      advance_noise();
      unknown[143:128] = noise[15:0];
      rx_link = unknown;

      gap = core_period - 2.0 * HALF_WINDOW;
      start = $realtime + gap;
      word = next_word(start);
      advance_noise();
      delay = gap * (noise % 64'd5) / 4.0;
      #(delay);
      rx_link = node_rst_n ? word : '0;
    end
  end

  // start is the opening of the word's valid window at the pins. The reset
  // test is made here and not around the call, because Verilator may call a
  // function of ours on both arms of a plain if.
  function automatic logic [143:0] next_word(real start);
    /*verilator no_inline_task*/
    logic [143:0] word;
    logic [143:0] flip = '0;
    int chosen = -1;
    bit starved = 0;
    tx_flit_t entry;
    real now = $realtime;

    if (!node_rst_n)
      return '0;

    // Free our own receive entries
    for (int vc = 0; vc < 2; vc++) begin
      if (!credit_hold[PORT])
        while (free_at[vc].size() != 0 && free_at[vc][0] <= now) begin
          void'(free_at[vc].pop_front());
          freed[vc]++;
          occupancy[vc]--;
        end
      node_occupancy[PORT][vc] = occupancy[vc];
    end

    // Pick a flit. A head without credit makes us send an idle word instead
    // of the other VC's flit, because after a loss only an idle word lets
    // the block account the lost flits and free their credits.
    if (now >= release_time + 8.0 * core_period - 0.001) begin
      for (int k = 0; k < 2; k++) begin
        int vc = (turn + k) % 2;
        if (chosen < 0 && tx_queue[2 * PORT + vc].size() != 0) begin
          if (head_wait[vc] < tx_queue[2 * PORT + vc][0].gap) begin
            head_wait[vc]++;
          end else if (credits[vc] == 0) begin
            node_credit_stalls[PORT]++;
            starved = 1;
          end else begin
            chosen = vc;
          end
        end
      end
      if (starved)
        chosen = -1;
    end

    if (chosen >= 0) begin
      entry = tx_queue[2 * PORT + chosen].pop_front();
      word = link_word(entry.flit, 1, entry.kind, entry.vc, 4'(freed[0]), 4'(freed[1]), 4'(sent[chosen]),
                       entry.bad_check);
      head_wait[chosen] = 0;
      credits[chosen]--;
      sent[chosen]++;
      node_credits[PORT][chosen] = credits[chosen];
      node_unreturned[PORT][chosen] = sent[chosen] - block_freed[chosen];
      turn = 1 - chosen;
      node_flits_sent[PORT]++;
      flip = entry.flip;

      // After a discarded flit the block's count trails ours, so it
      // discards the rest of the VC until a sound idle word.
      if (!word_sound(word ^ flip, 4'(stored[0]), 4'(stored[1]))) begin
        rx_errors_expected[PORT]++;
      end else if (flip != '0 || entry.bad_check) begin
        fail($sformatf("port %0d: corrupted flit %h passes the link checks", PORT, word ^ flip));
      end else begin
        stored[chosen]++;
        unpack(entry.vc, 0, entry.flit, entry.kind, start);
      end
    end else begin
      logic [127:0] counts = '0;
      counts[3:0] = 4'(sent[0]);
      counts[7:4] = 4'(sent[1]);
      word = link_word(counts, 0, 0, 0, 4'(freed[0]), 4'(freed[1]), 4'd0);
      if (idle_flip[PORT].size() != 0)
        flip = idle_flip[PORT].pop_front();
      if (!word_sound(word ^ flip, 4'(stored[0]), 4'(stored[1]))) begin
        if (!core_in_reset && block_edges >= 1)
          rx_errors_expected[PORT]++;
      end else if (flip != '0) begin
        fail($sformatf("port %0d: corrupted idle word %h passes the link checks", PORT, word ^ flip));
      end else begin
        for (int vc = 0; vc < 2; vc++) begin
          int lost = (sent[vc] - stored[vc]) & 15;
          if (lost != 0) begin
            stored[vc] = sent[vc];
            unpack(vc[0], lost, '0, 0, start);
          end
        end
      end
    end
    if (trace)
      note($sformatf("port %0d sends %h", PORT, word ^ flip));
    return word ^ flip;
  endfunction

  // Receive on the rising edge of tx_fclk
  initial begin
    forever begin
      @(posedge tx_fclk);
      receive_word(tx_link);
    end
  end

  task automatic receive_word(logic [143:0] word);
    /*verilator no_inline_task*/
    real now = $realtime;
    bit vc = word[131];
    bit kind = word[129];
    logic [127:0] flit = word[127:0];

    if (!powered)
      return;
    if (trace && word[128])
      note($sformatf("port %0d receives %h", PORT, word));

    // Block or node in reset: the link carries zeros
    if ((core_in_reset && now > core_reset_time + 1.5 * core_period) || !node_rst_n) begin
      if (!node_rst_n && now < core_reset_time + 1.5 * core_period)
        return;
      if (word != '0)
        fail($sformatf("port %0d: tx_link %h is not zero in reset", PORT, word));
      return;
    end
    if (core_in_reset)
      return;

    if (word[130] != (word[128] ^ vc)) begin
      fail($sformatf("port %0d: tx_link check bit error in %h", PORT, word));
      return;
    end
    if (!word_sound(word, 4'(received[0]), 4'(received[1]))) begin
      fail($sformatf("port %0d: tx_link parity error in %h after %0d and %0d flits", PORT, word, received[0],
                     received[1]));
      return;
    end

    // Credits for our flits
    for (int v = 0; v < 2; v++) begin
      int count = (v == 0) ? int'(word[135:132]) : int'(word[139:136]);
      int step = (count - block_freed[v]) & 15;
      block_freed[v] += step;
      credits[v] += step;
      if (block_freed[v] > sent[v] || credits[v] > fifo_depth(v))
        fail($sformatf("port %0d: VC%0d credit field %0d frees %0d entries for %0d flits sent",
                       PORT, v, count, block_freed[v], sent[v]));
    end

    for (int v = 0; v < 2; v++) begin
      node_credits[PORT][v] = credits[v];
      node_unreturned[PORT][v] = sent[v] - block_freed[v];
    end

    if (!word[128]) begin
      node_idle_received[PORT]++;
      if (kind || vc || flit[127:8] != '0)
        fail($sformatf("port %0d: idle word %h has nonzero fields", PORT, word));
      if (flit[3:0] != 4'(received[0]) || flit[7:4] != 4'(received[1]))
        fail($sformatf("port %0d: idle word sent counts %h, received %0d and %0d", PORT, flit[7:0],
                       received[0], received[1]));
      return;
    end

    // A flit takes an entry in our receive FIFO
    received[vc]++;
    occupancy[vc]++;
    node_occupancy[PORT][vc] = occupancy[vc];
    node_flits_received[PORT]++;
    if (occupancy[vc] > fifo_depth(vc))
      fail($sformatf("port %0d: VC%0d receive FIFO overrun by the block", PORT, vc));
    begin
      int delay = free_delay_min[PORT] + $urandom % (free_delay_max[PORT] - free_delay_min[PORT] + 1);
      real at = now + (delay - 1) * core_period + 0.01;
      if (free_at[vc].size() != 0 && free_at[vc][$] > at)
        at = free_at[vc][$];
      free_at[vc].push_back(at);
    end

    // Read data
    if (vc == 0 && data_left != 0) begin
      int beat = current.beats_minus_one + 1 - data_left;
      int address = current.address + beat;
      string allowed;
      if (!kind) begin
        fail($sformatf("port %0d: header where read data beat %0d was due", PORT, beat));
        return;
      end
      for (int half = 0; half < 2; half++)
        if (!read_check(current.read, 2 * address + half, flit[64 * half +: 64], allowed))
          fail($sformatf("port %0d: read of beat %03h half %0d returned %016h, allowed%s", PORT,
                         address, half, flit[64 * half +: 64], allowed));
      count_beats(PORT, 1, 0);
      data_left--;
      if (data_left == 0) begin
        read_close(current.read);
        noc_outstanding[PORT]--;
      end
      return;
    end

    if (kind) begin
      fail($sformatf("port %0d: data flit %h on VC%0d without a response header", PORT, flit, vc));
      return;
    end
    if (expected[vc].size() == 0) begin
      fail($sformatf("port %0d: unexpected response %h on VC%0d", PORT, flit, vc));
      return;
    end
    check_header(vc, flit, now);
  endtask

  task automatic check_header(bit vc, logic [127:0] flit, real now);
    /*verilator no_inline_task*/
    expect_t item = expected[vc].pop_front();
    int status = int'(flit[5:4]);
    bit [3:0] statuses = item.statuses;
    logic [127:0] wanted;

    if (item.window_check) begin
      bit [1:0] outcomes = window_outcomes(PORT, item.address, item.beats_minus_one, item.send, now);
      statuses = {1'b0, outcomes[1], 1'b0, outcomes[0]};
    end
    wanted = item.header;
    wanted[5:4] = flit[5:4];
    if (flit != wanted || !statuses[status]) begin
      fail($sformatf("port %0d: VC%0d response %h, expected %h with status in %b", PORT, vc, flit,
                     item.header, statuses));
    end

    if (status != STATUS_DONE) begin
      req_errors_expected[PORT]++;
      if (item.group != 0)
        write_cancel(item.group);
      if (item.read != 0)
        read_close(item.read);
      noc_outstanding[PORT]--;
      return;
    end

    if (item.group != 0) begin
      write_done(item.group, now);
      count_beats(PORT, item.beats_minus_one + 1, 0);
      noc_outstanding[PORT]--;
    end else if (item.read != 0) begin
      current = item;
      data_left = item.beats_minus_one + 1;
      if (latency_probe[PORT]) begin
        real start = item.send;
        real launch = now - 0.5 * core_period;
        int cycles = $rtoi($ceil((launch - start) / core_period - 0.001));
        latency_count++;
        if (cycles > latency_worst)
          latency_worst = cycles;
      end
    end else begin
      fail($sformatf("port %0d: response %h with status 0 for a request that must fail", PORT, flit));
      noc_outstanding[PORT]--;
    end
  endtask

endmodule
