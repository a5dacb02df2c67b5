// AHB-Lite master with its own protocol checks.
/* verilator lint_off IMPURE */
module nmb_tb_ahb
  import nmb_tb_pkg::*;
(
  input  logic        fab_clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);
  timeunit 1ns;
  timeprecision 1ps;

  ahb_op_t queue [$];
  int issued = 0;
  int completed = 0;
  logic [31:0] read_data [int];
  int wait_states [int];

  // Pipeline state
  bit address_busy = 0;
  ahb_op_t address_op;
  int address_id = 0;
  bit data_busy = 0;
  ahb_op_t data_op;
  int data_id = 0;
  int data_waits = 0;
  bit other_phase = 0;
  bit other_ready = 1;

  // Pin values for the next cycle
  bit select_next = 0;
  logic [11:0] address_next = '0;
  logic [1:0] trans_next = AHB_IDLE;
  bit write_next = 0;
  logic [2:0] size_next = 3'd2;
  logic [31:0] data_next = '0;
  bit other_phase_next = 0;
  bit other_ready_next = 1;

  assign hready = other_phase ? other_ready : hreadyout;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = AHB_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic bit ours(ahb_op_t op);
    return op.select && op.trans[1] && !op.other;
  endfunction

  initial begin
    forever begin
      @(negedge fab_clk);
      drive();
      hsel = select_next;
      haddr = address_next;
      htrans = trans_next;
      hwrite = write_next;
      hsize = size_next;
      hwdata = data_next;
      other_phase = other_phase_next;
      other_ready = other_ready_next;
      #(0.5 * fab_period - 0.05);
      sample();
    end
  end

  task automatic drive();
    /*verilator no_inline_task*/
    if (!address_busy && queue.size() != 0) begin
      address_op = queue.pop_front();
      address_busy = 1;
      address_id++;
    end
    if (address_busy) begin
      select_next = address_op.select;
      address_next = address_op.address;
      trans_next = address_op.trans;
      write_next = address_op.write;
      size_next = address_op.size;
    end else begin
      select_next = 0;
      address_next = 12'($urandom);
      trans_next = AHB_IDLE;
      write_next = 1'($urandom);
      size_next = 3'd2;
    end
    if (data_busy && ours(data_op) && data_op.write)
      data_next = data_op.data;
    else
      data_next = $urandom;
    other_phase_next = data_busy && data_op.other;
    other_ready_next = !(other_phase_next && data_waits < data_op.other_waits);
  endtask

  task automatic sample();
    /*verilator no_inline_task*/
    real now = $realtime;
    bit settled = !fab_in_reset && now > fab_release_time + 12.0 * fab_period;
    if (!powered)
      return;

    if (hresp !== 1'b0)
      fail("ahb: hresp is not OKAY");
    if (reset_ready_check && fab_in_reset) begin
      reset_ready_samples++;
      if (hreadyout !== 1'b1)
        fail($sformatf("ahb: hreadyout %b in fabric reset", hreadyout));
    end
    if (settled && !(data_busy && ours(data_op)) && !hreadyout)
      fail("ahb: hreadyout low without a transfer");
    if (settled && data_busy && ours(data_op) && !data_op.write && !hreadyout)
      fail($sformatf("ahb: read of %03h waits", data_op.address));

    if (hready) begin
      if (data_busy) begin
        if (ours(data_op) && !data_op.write)
          read_data[data_id] = hrdata;
        wait_states[data_id] = data_waits;
        completed++;
      end
      data_busy = address_busy;
      data_op = address_op;
      data_id = address_id;
      data_waits = 0;
      address_busy = 0;
    end else if (data_busy) begin
      data_waits++;
      if (data_waits > 60 && !core_in_reset)
        fail($sformatf("ahb: transfer to %03h waits more than 60 cycles", data_op.address));
    end
  endtask

  // Runs a sequence of address phases back to back
  task automatic run(input ahb_op_t ops [$], output int first_id);
    /*verilator no_inline_task*/
    first_id = issued + 1;
    foreach (ops[i])
      queue.push_back(ops[i]);
    issued += ops.size();
    while (completed < issued)
      @(posedge fab_clk);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    /*verilator no_inline_task*/
    ahb_op_t ops [$];
    int id;
    ops.push_back(ahb_transfer(1, address, data));
    run(ops, id);
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] data);
    /*verilator no_inline_task*/
    ahb_op_t ops [$];
    int id;
    ops.push_back(ahb_transfer(0, address, '0));
    run(ops, id);
    data = read_data[id];
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] wanted);
    /*verilator no_inline_task*/
    logic [31:0] data;
    read(address, data);
    if (data !== wanted)
      fail($sformatf("ahb: register %03h reads %08h, expected %08h", address, data, wanted));
  endtask

endmodule
