`timescale 1ns/1ps

// AHB-Lite master for the register port
module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  // The slave holds hreadyout low from hresetn until the third hclk edge after its release
  localparam int RELEASE_EDGES = 3;

  typedef struct {
    logic [11:0] addr;
    logic        write;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic        select;
    logic [31:0] data;
  } beat_t;

  int     errors = 0;
  longint transfers = 0;
  longint wait_states = 0;
  bit     busy = 0;
  bit     check_bus = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void bus_error(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR %0t ahb: %s", $time, text);
  endfunction

  // Bus check on every hclk edge, in reset too. It reads the values that the edge samples, before the flops update.
  int release_edges = 0;
  int release_waits = 0;
  int releases = 0;

  always @(posedge hclk) begin
    if (check_bus) begin
      if (hresp !== 1'b0)
        bus_error($sformatf("hresp=%b", hresp));
      if (hresetn !== 1'b1) begin
        if (hreadyout !== 1'b0)
          bus_error($sformatf("hreadyout=%b while hresetn is low", hreadyout));
        release_edges = 0;
        release_waits = 0;
      end else begin
        if (release_edges <= RELEASE_EDGES)
          release_edges++;
        if (hreadyout !== 1'b1)
          release_waits++;
        if (release_edges <= RELEASE_EDGES && hreadyout !== 1'b0)
          bus_error($sformatf("hreadyout=%b on edge %0d after hresetn, registers still held", hreadyout,
                              release_edges));
        if (release_edges > RELEASE_EDGES && hreadyout !== 1'b1)
          bus_error($sformatf("hreadyout=%b, %0d wait states since hresetn rose, window is %0d edges",
                              hreadyout, release_waits, RELEASE_EDGES));
        if (release_edges == RELEASE_EDGES) begin
          releases++;
          $display("ahb: hresetn release %0d at %0t, %0d wait states", releases, $time, release_waits);
        end
      end
    end
  end

  task automatic acquire();
    while (busy)
      @(negedge hclk);
    busy = 1;
  endtask

  task automatic release_bus();
    busy = 0;
  endtask

  task automatic address_phase(input logic [11:0] addr, input logic write, input logic [2:0] size,
                               input logic [1:0] trans = NONSEQ, input logic select = 1'b1);
    hsel = select;
    haddr = addr;
    htrans = trans;
    hwrite = write;
    hsize = size;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  function automatic beat_t beat(input logic [11:0] addr, input logic write, input logic [31:0] data = '0,
                                 input logic [2:0] size = 3'd2, input logic [1:0] trans = NONSEQ,
                                 input logic select = 1'b1);
    beat_t item;
    item.addr = addr;
    item.write = write;
    item.size = size;
    item.trans = trans;
    item.select = select;
    item.data = data;
    return item;
  endfunction

  // Pipelined beats, driven on the falling edge. hready is stable from one rising edge to the next, so its
  // value at the falling edge tells whether the coming rising edge ends the address and data phases. A plan for
  // the current cycle starts at once in the low phase, and at the falling edge in the high phase.
  task automatic run_beats(input beat_t plan[$], output logic [31:0] read_data[$], input bit this_cycle = 0);
    int address;
    int data;
    bit last_write;
    address = 0;
    data = -1;
    last_write = 0;
    read_data = {};
    acquire();
    if (!this_cycle || hclk === 1'b1)
      @(negedge hclk);
    forever begin
      if (address < plan.size())
        address_phase(plan[address].addr, plan[address].write, plan[address].size, plan[address].trans,
                      plan[address].select);
      else
        bus_idle();
      if (data >= 0 && plan[data].write)
        hwdata = plan[data].data;

      // A master in reset drops its transfer, so no beat waits for hready then
      if (hresetn === 1'b1 && hready !== 1'b1) begin
        wait_states++;
      end else begin
        if (data >= 0) begin
          if (!plan[data].write)
            read_data.push_back(hrdata);
          if (hresetn === 1'b1 && plan[data].select && plan[data].trans[1])
            transfers++;
          last_write = plan[data].write;
        end
        if (address < plan.size()) begin
          data = address;
          address++;
        end else begin
          data = -1;
        end
      end
      if (data < 0 && address >= plan.size())
        break;
      @(negedge hclk);
    end

    // Write data stays on the bus through the edge that ends its data phase
    if (last_write)
      @(negedge hclk);
    release_bus();
  endtask

  // Single transfers
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    beat_t plan[$];
    logic [31:0] unused[$];
    plan.push_back(beat(addr, 1'b1, data, size));
    run_beats(plan, unused);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2,
                      input bit this_cycle = 0);
    beat_t plan[$];
    logic [31:0] result[$];
    plan.push_back(beat(addr, 1'b0, '0, size));
    run_beats(plan, result, this_cycle);
    data = result[0];
  endtask

  // Writes with their address phases back to back
  task automatic write_list(input logic [11:0] addrs[$], input logic [31:0] values[$]);
    beat_t plan[$];
    logic [31:0] unused[$];
    foreach (addrs[k])
      plan.push_back(beat(addrs[k], 1'b1, values[k]));
    run_beats(plan, unused);
  endtask

  // Two writes with their address phases back to back
  task automatic write_pair(input logic [11:0] addr0, input logic [31:0] data0,
                            input logic [11:0] addr1, input logic [31:0] data1);
    beat_t plan[$];
    logic [31:0] unused[$];
    plan.push_back(beat(addr0, 1'b1, data0));
    plan.push_back(beat(addr1, 1'b1, data1));
    run_beats(plan, unused);
  endtask

  // A write directly followed by a read of the same address, optionally from the current cycle on
  task automatic write_read(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata,
                            input bit this_cycle = 0);
    beat_t plan[$];
    logic [31:0] result[$];
    plan.push_back(beat(addr, 1'b1, data));
    plan.push_back(beat(addr, 1'b0));
    run_beats(plan, result, this_cycle);
    rdata = result[0];
  endtask

  // A write and a read of another address behind it, optionally from the current cycle on
  task automatic write_then_read(input logic [11:0] write_addr, input logic [31:0] data, input logic [11:0] read_addr,
                                 output logic [31:0] rdata, input bit this_cycle = 0);
    beat_t plan[$];
    logic [31:0] result[$];
    plan.push_back(beat(write_addr, 1'b1, data));
    plan.push_back(beat(read_addr, 1'b0));
    run_beats(plan, result, this_cycle);
    rdata = result[0];
  endtask

  // Reads of one address behind writes to another slave on the bus, from the current cycle on
  task automatic read_behind_other(input int others, input logic [11:0] addr, input int reads,
                                   output logic [31:0] read_data[$]);
    beat_t plan[$];
    repeat (others)
      plan.push_back(beat(addr, 1'b1, '0, 3'd2, NONSEQ, 1'b0));
    repeat (reads)
      plan.push_back(beat(addr, 1'b0));
    run_beats(plan, read_data, 1'b1);
  endtask

  // Cycles that are no transfer: deselected, IDLE and BUSY
  task automatic write_ignored(input logic [11:0] addr, input logic [31:0] data, input int kind);
    beat_t plan[$];
    logic [31:0] unused[$];
    case (kind)
      0: plan.push_back(beat(addr, 1'b1, data, 3'd2, NONSEQ, 1'b0));
      1: plan.push_back(beat(addr, 1'b1, data, 3'd2, IDLE, 1'b1));
      default: plan.push_back(beat(addr, 1'b1, data, 3'd2, BUSY, 1'b1));
    endcase
    run_beats(plan, unused);
  endtask

  // Reads of one address on every hclk edge
  task automatic read_repeat(input logic [11:0] addr, input int count, output logic [31:0] read_data[$]);
    beat_t plan[$];
    repeat (count)
      plan.push_back(beat(addr, 1'b0));
    run_beats(plan, read_data);
  endtask

  // Write-one-to-clear on every hclk edge for a stretch, while irq is watched
  task automatic clear_stream(input logic [11:0] addr, input logic [31:0] data, input int cycles);
    beat_t plan[$];
    logic [31:0] unused[$];
    repeat (cycles)
      plan.push_back(beat(addr, 1'b1, data));
    run_beats(plan, unused);
  endtask

endmodule
