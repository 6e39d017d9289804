`timescale 1ns/1ps

// Power wrapper around hunza_div_tb: records the activity of dut in one window
module power_top;

  hunza_div_tb u_bench ();

  real   from_ns;
  real   to_ns;
  string activity_file;
  bit    window_open = 0;

  // CTRL as last written over AHB, to show IDLE_EN during the window
  logic [31:0] ctrl_written = '0;
  logic        write_pending = 1'b0;
  logic [11:0] write_address = '0;
  longint      idle_en_low = 0;
  longint      idle_en_high = 0;

  always @(posedge u_bench.hclk) begin
    if (!u_bench.hresetn)
      ctrl_written <= '0;
    else if (write_pending && write_address == 12'h004)
      ctrl_written <= u_bench.hwdata;
    write_pending <= u_bench.hsel && u_bench.hready && u_bench.htrans[1] && u_bench.hwrite;
    write_address <= {u_bench.haddr[11:2], 2'b00};
    if (window_open && ctrl_written[8])
      idle_en_high <= idle_en_high + 1;
    else if (window_open)
      idle_en_low <= idle_en_low + 1;
  end

  // The bench prints its load window with %t, which reads in ps unless told otherwise
  initial
    $timeformat(-9, 0, "", 0);

  // The activity file opens at the start of the window and closes when we stop at its end,
  // so the bench is cut short there. A run without a window goes on to the bench's own end.
  initial begin
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("activity=%s", activity_file))
        activity_file = "activity.saif";
      #(from_ns);
      $dumpfile(activity_file);
      $dumpvars(0, u_bench.dut);
      window_open = 1;
      $display("window open at %0.3f ns", $realtime);
      #(to_ns - from_ns);
      window_open = 0;
      $display("window CTRL idle_en_low %0d idle_en_high %0d", idle_en_low, idle_en_high);
      $display("window closed at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
