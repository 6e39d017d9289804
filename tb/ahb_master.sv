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
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  int  errors = 0;
  longint transfers = 0;
  bit  busy = 0;
  bit  check_bus = 0;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  // Zero wait states and OKAY on every cycle, in reset too
  always @(negedge hclk) begin
    if (check_bus && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      errors++;
      if (errors < 20)
        $display("ERROR %0t ahb: hreadyout=%b hresp=%b", $time, hreadyout, hresp);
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

  // Single transfers, driven on the falling edge
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size = 3'd2);
    acquire();
    @(negedge hclk);
    address_phase(addr, 1'b1, size);
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    transfers++;
    @(negedge hclk);
    release_bus();
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, input logic [2:0] size = 3'd2);
    acquire();
    @(negedge hclk);
    address_phase(addr, 1'b0, size);
    @(negedge hclk);
    bus_idle();
    data = hrdata;
    transfers++;
    release_bus();
  endtask

  // Two writes with their address phases one hclk apart
  task automatic write_pair(input logic [11:0] addr0, input logic [31:0] data0,
                            input logic [11:0] addr1, input logic [31:0] data1);
    acquire();
    @(negedge hclk);
    address_phase(addr0, 1'b1, 3'd2);
    @(negedge hclk);
    address_phase(addr1, 1'b1, 3'd2);
    hwdata = data0;
    @(negedge hclk);
    bus_idle();
    hwdata = data1;
    transfers += 2;
    @(negedge hclk);
    release_bus();
  endtask

  // A write directly followed by a read of the same address
  task automatic write_read(input logic [11:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    acquire();
    @(negedge hclk);
    address_phase(addr, 1'b1, 3'd2);
    @(negedge hclk);
    address_phase(addr, 1'b0, 3'd2);
    hwdata = data;
    @(negedge hclk);
    bus_idle();
    rdata = hrdata;
    transfers += 2;
    release_bus();
  endtask

  // Cycles that are no transfer: deselected, IDLE and BUSY
  task automatic write_ignored(input logic [11:0] addr, input logic [31:0] data, input int kind);
    acquire();
    @(negedge hclk);
    case (kind)
      0: address_phase(addr, 1'b1, 3'd2, NONSEQ, 1'b0);
      1: address_phase(addr, 1'b1, 3'd2, IDLE, 1'b1);
      default: address_phase(addr, 1'b1, 3'd2, BUSY, 1'b1);
    endcase
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    @(negedge hclk);
    release_bus();
  endtask

  // Write-one-to-clear on every hclk edge for a stretch, while irq is watched
  task automatic clear_stream(input logic [11:0] addr, input logic [31:0] data, input int cycles);
    acquire();
    @(negedge hclk);
    address_phase(addr, 1'b1, 3'd2);
    repeat (cycles - 1) begin
      @(negedge hclk);
      hwdata = data;
    end
    @(negedge hclk);
    bus_idle();
    hwdata = data;
    transfers += cycles;
    @(negedge hclk);
    release_bus();
  endtask

endmodule
