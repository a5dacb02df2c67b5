// The unpacker takes request packets from the VC0 and VC1 receive FIFOs,
// alternating between them at packet boundaries, and turns each one into
// beat requests. A header is checked (link, opcode, window) as it is read into
// the header register, and the beat stage then issues one beat per cycle or a
// single error response. A write is read only once all of its data flits are
// in its FIFO, so its beats follow each other without a gap.
module nmb_unpacker (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 cfg_ready,
  input  logic [10:0]          cfg_win_lo,
  input  logic [10:0]          cfg_win_hi,

  input  logic [1:0][3:0]      fifo_count,
  input  logic [1:0][37:0]     fifo_head,
  input  logic [127:0]         write_flit,
  input  logic [1:0][3:0][1:0] fifo_peek,
  output logic [1:0]           fifo_pop,

  input  logic                 ring_full,
  input  logic [3:0]           ring_tail,
  output logic                 ring_alloc,
  output logic                 alloc_first,
  output logic                 alloc_data,
  output logic                 alloc_vc,
  output logic [1:0]           alloc_status,
  output logic [1:0]           alloc_beats,
  output logic [7:0]           alloc_tag,
  output logic [10:0]          alloc_addr,

  output logic                 beat_valid,
  output logic                 beat_write,
  output logic [10:0]          beat_addr,
  output logic [1:0]           beat_hen,
  output logic [127:0]         beat_wdata,
  output logic [4:0]           beat_tag,
  output logic                 beat_last,
  input  logic                 beat_taken,

  input  logic                 fabric_error,
  output logic [7:0]           stat_req_errors
);

  localparam logic [1:0] STATUS_LINK   = 2'd1;
  localparam logic [1:0] STATUS_WINDOW = 2'd2;
  localparam logic [1:0] STATUS_OPCODE = 2'd3;

  // Header register
  logic        header_valid;
  logic        header_vc;
  logic        header_has_data;
  logic [1:0]  header_status;
  logic [1:0]  header_beats;
  logic [7:0]  header_tag;
  logic [10:0] header_addr;
  logic [1:0]  beat_index;
  logic [10:0] next_addr;
  logic [7:0]  next_hen;
  logic [3:0]  ack_tag;
  logic        last_vc;

  logic [1:0][2:0] discard_count;

  // Packet checks at the FIFO heads
  logic [1:0]       head_marker;
  logic [1:0]       head_data;
  logic [1:0]       head_header;
  logic [1:0]       packet_has_data;
  logic [1:0]       packet_ready;
  logic [1:0][1:0]  packet_status;
  logic [1:0]       candidate;
  logic [1:0][28:0] header_fields;

  for (genvar vc = 0; vc < 2; vc++) begin : g_check
    logic [1:0]  opcode;
    logic [1:0]  beats;
    logic [10:0] addr;
    logic [11:0] last_addr;
    logic        present;
    logic        broken;
    logic        complete;
    logic        bad_opcode;
    logic        outside;
    logic [3:0]  gap;
    logic [3:0]  arrived;
    logic [3:0]  in_packet;

    assign opcode = fifo_head[vc][1:0];
    assign beats = fifo_head[vc][3:2];
    assign addr = fifo_head[vc][26:16];
    assign present = fifo_count[vc] != 4'd0;

    assign header_fields[vc] = {fifo_head[vc][35:28], fifo_head[vc][26:16], fifo_head[vc][15:8], beats};
    assign head_marker[vc] = present & fifo_head[vc][37];
    assign head_data[vc] = present & ~fifo_head[vc][37] & fifo_head[vc][36];
    assign head_header[vc] = present & ~fifo_head[vc][37] & ~fifo_head[vc][36];

    // A header or a marker where a data flit belongs breaks the write
    for (genvar k = 1; k <= 4; k++) begin : g_position
      assign gap[k-1] = fifo_peek[vc][k-1][1] | ~fifo_peek[vc][k-1][0];
      assign arrived[k-1] = fifo_count[vc] > 4'(k);
    end

    assign in_packet = 4'b1111 >> (2'd3 - beats);
    assign broken = |(gap & arrived & in_packet);
    assign complete = fifo_count[vc] > {2'b00, beats} + 4'd1;
    assign packet_has_data[vc] = opcode == 2'd1;
    assign packet_ready[vc] = ~packet_has_data[vc] | complete | broken;

    assign bad_opcode = opcode[1] | (opcode[0] != vc);
    assign last_addr = {1'b0, addr} + {10'd0, beats};
    assign outside = (addr < cfg_win_lo) | (last_addr > {1'b0, cfg_win_hi});

    always_comb begin
      if (packet_has_data[vc] && broken) begin
        packet_status[vc] = STATUS_LINK;
      end else if (bad_opcode) begin
        packet_status[vc] = STATUS_OPCODE;
      end else if (outside) begin
        packet_status[vc] = STATUS_WINDOW;
      end else begin
        packet_status[vc] = 2'd0;
      end
    end

    assign candidate[vc] = cfg_ready & head_header[vc] & packet_ready[vc] & (discard_count[vc] == 3'd0) & ~(header_valid & (header_vc == vc) & header_has_data);
  end

  // Beat stage
  logic header_error;
  logic issue_read;
  logic issue_write;
  logic last_beat;
  logic need_entry;
  logic beat_free;
  logic step;
  logic header_done;
  logic header_free;
  logic beat_load;
  logic write_pop;
  logic error_event;

  assign header_error = header_status != 2'd0;
  assign issue_read = ~header_error & ~header_vc;
  assign issue_write = ~header_error & header_vc;
  assign last_beat = beat_index == header_beats;
  assign need_entry = header_error | issue_read | (issue_write & (beat_index == 2'd0));
  assign beat_free = ~beat_valid | beat_taken;
  assign step = header_valid & ~(need_entry & ring_full) & (header_error | beat_free);
  assign header_done = step & (header_error | last_beat);
  assign header_free = ~header_valid | header_done;
  assign beat_load = step & ~header_error;
  assign write_pop = step & issue_write;
  assign error_event = step & header_error;

  assign ring_alloc = step & need_entry;
  assign alloc_first = header_error | issue_write | (beat_index == 2'd0);
  assign alloc_data = issue_read;
  assign alloc_vc = header_vc;
  assign alloc_status = header_status;
  assign alloc_beats = header_beats;
  assign alloc_tag = header_tag;
  assign alloc_addr = header_addr;

  // Header selection
  logic        header_load;
  logic        pick_vc;
  logic [28:0] picked_fields;

  assign pick_vc = (candidate[0] & candidate[1]) ? ~last_vc : candidate[1];
  assign header_load = header_free & (|candidate);
  assign picked_fields = pick_vc ? header_fields[1] : header_fields[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      last_vc <= 1'b1;
    end else if (header_load) begin
      header_valid <= 1'b1;
      last_vc <= pick_vc;
    end else if (header_done) begin
      header_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      header_vc <= pick_vc;
      header_has_data <= packet_has_data[pick_vc];
      header_status <= pick_vc ? packet_status[1] : packet_status[0];
      {next_hen, header_addr, header_tag, header_beats} <= picked_fields;
      next_addr <= picked_fields[20:10];
      beat_index <= 2'd0;
    end else if (step) begin
      beat_index <= beat_index + 2'd1;
      next_addr <= next_addr + 11'd1;
      next_hen <= next_hen >> 2;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop && beat_index == 2'd0) begin
      ack_tag <= ring_tail;
    end
  end

  // Beat request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_load) begin
      beat_valid <= 1'b1;
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_write <= issue_write;
      beat_addr <= next_addr;
      beat_hen <= issue_write ? next_hen[1:0] : 2'b00;
      beat_last <= last_beat;
      if (issue_write && beat_index != 2'd0) begin
        beat_tag <= {1'b0, ack_tag};
      end else begin
        beat_tag <= {1'b0, ring_tail};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_pop) begin
      beat_wdata <= write_flit;
    end
  end

  // Discards after a failed write, orphans and markers
  // Only one counted event is taken per cycle, so the Gray count never moves
  // by more than one step.
  logic [1:0] cleaner_pop;
  logic [1:0] orphan_pop;
  logic [1:0] cleaner_allowed;

  assign cleaner_allowed[0] = cfg_ready & ~(header_valid & ~header_vc);
  assign cleaner_allowed[1] = cfg_ready & ~(header_valid & header_vc);
  assign orphan_pop[0] = cleaner_allowed[0] & (discard_count[0] == 3'd0) & head_data[0] & ~error_event;
  assign orphan_pop[1] = cleaner_allowed[1] & (discard_count[1] == 3'd0) & head_data[1] & ~error_event & ~orphan_pop[0];

  for (genvar vc = 0; vc < 2; vc++) begin : g_discard
    logic [3:0] marker_count;

    assign marker_count = fifo_head[vc][3:0];

    always_comb begin
      if (discard_count[vc] != 3'd0) begin
        cleaner_pop[vc] = cleaner_allowed[vc] & (head_data[vc] | head_marker[vc]);
      end else begin
        cleaner_pop[vc] = orphan_pop[vc] | (cleaner_allowed[vc] & head_marker[vc]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        discard_count[vc] <= '0;
      end else if (header_done && header_error && header_has_data && header_vc == vc) begin
        discard_count[vc] <= {1'b0, header_beats} + 3'd1;
      end else if (discard_count[vc] != 3'd0 && cleaner_allowed[vc]) begin
        if (head_header[vc]) begin
          discard_count[vc] <= 3'd0;
        end else if (head_data[vc]) begin
          discard_count[vc] <= discard_count[vc] - 3'd1;
        end else if (head_marker[vc]) begin
          if (marker_count >= {1'b0, discard_count[vc]}) begin
            discard_count[vc] <= 3'd0;
          end else begin
            discard_count[vc] <= discard_count[vc] - marker_count[2:0];
          end
        end
      end
    end
  end

  assign fifo_pop[0] = (header_load & ~pick_vc) | cleaner_pop[0];
  assign fifo_pop[1] = (header_load & pick_vc) | cleaner_pop[1] | write_pop;

  // Error count
  // Up to four events can fall in one cycle, but the Gray count that crosses
  // to fab_clk may move one step per cycle. We keep a running total of the
  // events and a count of the steps taken, and step while they differ. Both
  // wrap at 256 like the register, so a burst that runs more than 256 ahead
  // only drops whole turns and the count stays right modulo 256.
  logic [2:0] error_events;
  logic [2:0] error_events_q;
  logic [7:0] error_total;
  logic [7:0] error_counted;
  logic       error_step;

  assign error_events = {2'b00, error_event} + {2'b00, orphan_pop[0]} + {2'b00, orphan_pop[1]} + {2'b00, fabric_error};
  assign error_step = error_total != error_counted;

  // The window check behind error_event starts from the configuration
  // inputs late in the cycle, so the events are registered before the add.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_events_q <= 3'd0;
      error_total <= 8'd0;
    end else begin
      error_events_q <= error_events;
      error_total <= error_total + {5'b00000, error_events_q};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_counted <= 8'd0;
    end else if (error_step) begin
      error_counted <= error_counted + 8'd1;
    end
  end

  nmb_gray_counter #(
    .WIDTH (8)
  ) u_error_count (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (error_step),
    .count_gray (stat_req_errors)
  );

endmodule
