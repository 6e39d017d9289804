diff -ruN a/tb/hunza_div_tb.sv b/tb/hunza_div_tb.sv
--- a/tb/hunza_div_tb.sv
+++ b/tb/hunza_div_tb.sv
@@ -14,6 +14,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h028;
   localparam logic [11:0] ADDR_SYMBOLS = 12'h02C;
   localparam logic [11:0] ADDR_TIMING = 12'h030;
+  localparam logic [11:0] ADDR_MRC_CTRL = 12'h034;
   localparam logic [11:0] ADDR_FREQ = 12'h040;
   localparam logic [11:0] ADDR_BRANCH = 12'h050;
   localparam logic [11:0] ADDR_CARRIERS = 12'h060;
@@ -34,7 +35,7 @@
   localparam logic [31:0] STATUS_ADC_ON = 32'h2000;
   localparam logic [31:0] STATUS_DSP_ON = 32'h4000;
 
-  localparam string CASES = "tests/cases/";
+  localparam string CASES = "build/hunza_div_branch_enable/tests/cases/";
 
   // Clocks
   logic clk_adc = 1'b0;
@@ -304,6 +305,141 @@
     .hrdata    (hrdata)
   );
 
+  // MRC_CTRL as the register port writes it, for the combiner's reference. The slave takes transfers from the
+  // third hclk edge after hresetn rises, and the reset snapshot goes out after its release on the second.
+  logic [3:0] branch_enable = 4'hF;
+  bit         enable_write = 0;
+  logic [2:0] enable_size;
+  logic [1:0] enable_lane;
+  int         bus_edges = 0;
+  longint     enable_writes = 0;
+  bit         config_write = 0;
+
+  // clk_dsp configuration sender, from the bench's own writes. Its acknowledge can come back no sooner than two hclk
+  // and one clk_dsp cycle after a send, and no later than ACK_MAX_NS. A write made before that window is held for the
+  // next send, and a write inside it leaves the request toggle unknown until the next hresetn.
+  localparam real ACK_MAX_NS = 600.0;
+  localparam real UNBOUND_NS = 1.0e18;
+  int  sender_toggle = 0;
+  bit  sender_known = 1;
+  bit  sender_acked = 1;
+  bit  sender_pending = 0;
+  real send_to_ns = -1.0;
+  real ack_from_ns = 0.0;
+  real ack_to_ns = 0.0;
+
+  function automatic void sender_send(input real from_ns, input real to_ns);
+    sender_toggle ^= 1;
+    sender_acked = 0;
+    sender_pending = 0;
+    send_to_ns = to_ns + 3.0 * hclk_period;
+    ack_from_ns = from_ns + 2.0 * hclk_period + dsp_period;
+    ack_to_ns = send_to_ns + ACK_MAX_NS;
+    if (!dsp_rst_n && sender_toggle == 0) begin
+      sender_acked = 1;
+    end else if (!dsp_rst_n) begin
+      ack_from_ns = UNBOUND_NS;
+      ack_to_ns = UNBOUND_NS;
+    end
+  endfunction
+
+  // Acknowledges that have surely come back by now, and the held write that each one lets go
+  function automatic void sender_settle(input real now_ns);
+    while (!sender_acked && now_ns > ack_to_ns) begin
+      sender_acked = 1;
+      if (sender_pending)
+        sender_send(ack_from_ns, ack_to_ns);
+    end
+  endfunction
+
+  function automatic void sender_write(input real now_ns);
+    sender_settle(now_ns);
+    if (dsp_hold)
+      sender_known = 0;
+    if (sender_acked)
+      sender_send(now_ns, now_ns);
+    else if (now_ns > send_to_ns && now_ns < ack_from_ns)
+      sender_pending = 1;
+    else
+      sender_known = 0;
+  endfunction
+
+  // A receiver in reset holds its acknowledge at 0, which acknowledges a toggle of 0 and holds back a toggle of 1
+  // until its first load, on the fifth clk_dsp edge after the pin rises
+  always @(negedge dsp_rst_n) begin
+    sender_settle($realtime);
+    if (!sender_acked && sender_pending && $realtime >= ack_from_ns)
+      sender_known = 0;
+    if (sender_toggle == 0) begin
+      sender_acked = 1;
+      if (sender_pending)
+        sender_send($realtime, $realtime);
+    end else begin
+      sender_acked = 0;
+      ack_from_ns = UNBOUND_NS;
+      ack_to_ns = UNBOUND_NS;
+    end
+  end
+
+  always @(posedge dsp_rst_n) begin
+    if (!sender_acked) begin
+      ack_from_ns = $realtime + 4.0 * dsp_period + hclk_period;
+      ack_to_ns = $realtime + ACK_MAX_NS;
+    end
+  end
+
+  // hresetn clears the toggle. The combiner's reference learns which of the two outcomes the toggle selects.
+  always @(negedge hresetn) begin
+    int toggle;
+    sender_settle($realtime);
+    toggle = sender_toggle;
+    if (!sender_known || (!sender_acked && sender_pending && $realtime >= ack_from_ns) ||
+        $realtime < send_to_ns + 4.0 * dsp_period)
+      toggle = -1;
+    u_mrc.hreset_fall($realtime, toggle, dsp_period);
+    sender_toggle = 0;
+    sender_known = 1;
+    sender_acked = 1;
+    sender_pending = 0;
+  end
+
+  always @(posedge bus_clk or negedge hresetn) begin
+    if (!hresetn) begin
+      branch_enable = 4'hF;
+      enable_write = 0;
+      config_write = 0;
+      bus_edges = 0;
+    end else begin
+      if (bus_edges < 3)
+        bus_edges++;
+      if (bus_edges == 2) begin
+        u_mrc.hreset_release($realtime);
+        sender_send($realtime, $realtime);
+      end
+      if (config_write && hready) begin
+        sender_write($realtime);
+        config_write = 0;
+      end
+      if (enable_write && hready) begin
+        if (enable_size >= 3'd2 || (enable_size == 3'd1 && !enable_lane[1]) || enable_lane == 2'd0) begin
+          branch_enable = hwdata[3:0];
+          u_mrc.mask_write(branch_enable, $realtime);
+          enable_writes++;
+        end
+        enable_write = 0;
+      end
+      if (hready && bus_edges >= 3) begin
+        config_write = hsel && htrans[1] && hwrite &&
+                       (haddr[11:2] == ADDR_CTRL[11:2] || haddr[11:2] == ADDR_LOOP_GAIN[11:2] ||
+                        haddr[11:2] == ADDR_THRESHOLD[11:2] || haddr[11:2] == ADDR_MRC_CTRL[11:2] ||
+                        haddr[11:4] == ADDR_FREQ_INIT[11:4]);
+        enable_write = hsel && htrans[1] && hwrite && haddr[11:2] == ADDR_MRC_CTRL[11:2];
+        enable_size = hsize;
+        enable_lane = haddr[1:0];
+      end
+    end
+  end
+
   // Run state
   string  test_name = "";
   int     seed = 1;
@@ -892,6 +1028,148 @@
   endtask
 
   //--------------------------------------------------------------------------------------------------------------
+  // Branch enable
+
+  task automatic expect_branch_enable(input string text);
+    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'(branch_enable), text);
+  endtask
+
+  // Carriers under each BRANCH_EN value so far, how often a carrier took a value older than the newest, and how
+  // often a value came too late for the carrier
+  task automatic mask_summary(input string text);
+    string counts;
+    counts = "";
+    for (int m = 0; m < 16; m++)
+      counts = {counts, $sformatf(" %h:%0d", 4'(m), u_mrc.mask_carriers[m])};
+    $display("branch enable %s: %0d MRC_CTRL writes, carriers per value%s; %0d on an older value, %0d changes, %0d %s",
+             text, enable_writes, counts, u_mrc.mask_late, u_mrc.mask_moves, u_mrc.mask_timed,
+             "with a later value ruled out");
+  endtask
+
+  // Wait until the carriers of the list before line k have left
+  task automatic wait_list_out(input int k, input string text);
+    int cycles;
+    cycles = 0;
+    while (u_mrc.list_checked < k) begin
+      wait_dsp(1);
+      cycles++;
+      if (cycles > 20000) begin
+        fail($sformatf("%s: %0d of %0d list carriers out", text, u_mrc.list_checked, k));
+        break;
+      end
+    end
+  endtask
+
+  // The model's branch enable list: settled groups under every value, and writes while a carrier is partly taken
+  task automatic run_enable_list();
+    logic [15:0] control;
+    longint base;
+    int count;
+    int next;
+    int partly;
+    int cycles;
+    need_file({CASES, "mrc_enable_info.hex"});
+    $readmemh({CASES, "mrc_enable_info.hex"}, case_info, 0, 0);
+    count = int'(case_info[0]);
+    u_mrc.load({CASES, "mrc_enable_in.hex"}, {CASES, "mrc_enable_out.hex"}, count);
+    base = u_mrc.index[0];
+    u_mrc.list_stop = 0;
+    u_mrc.mode = u_mrc.LIST;
+    partly = 0;
+    for (int k = 0; k < count; k++) begin
+      control = u_mrc.list_in[k][223:208];
+      if (control[15:12] == 4'd1) begin
+        wait_list_out(k, "settle");
+        reg_write(ADDR_MRC_CTRL, 32'(control[3:0]));
+        wait_us(0.6);
+        next = k + 1;
+        while (next < count && u_mrc.list_in[next][223:220] != 4'd1)
+          next++;
+        u_mrc.list_stop = next;
+      end else if (control[15:12] == 4'd2) begin
+        cycles = 0;
+        while (u_mrc.index[0] - base <= k && cycles < 20000) begin
+          @(negedge core_clk);
+          cycles++;
+        end
+        if (u_mrc.index[3] - base <= k)
+          partly++;
+        reg_write(ADDR_MRC_CTRL, 32'(control[3:0]));
+      end
+    end
+    wait_list_out(count, "list end");
+    u_mrc.mode = u_mrc.OFF;
+    $display("branch enable list: %0d carriers, %0d under the value after a write mid-carrier, %0d writes %s",
+             u_mrc.list_checked, u_mrc.list_after, partly, "with branch 3 of the carrier still to come");
+    if (u_mrc.list_checked != count)
+      fail($sformatf("%0d of %0d branch enable carriers out", u_mrc.list_checked, count));
+    if (u_mrc.list_after == 0 || partly == 0)
+      fail("no write of the list landed inside a carrier");
+  endtask
+
+  // A carrier whose first beats issue before a write and the others after it keeps the value from before its
+  // first issue, for every set of early branches
+  task automatic staggered_carriers();
+    logic [3:0] old_mask;
+    longint masked;
+    longint carriers;
+    int cycles;
+    u_mrc.gap_cycles = 0;
+    for (int early = 1; early < 15; early++) begin
+      old_mask = (early % 2 == 1) ? 4'hF : 4'h0;
+      reg_write(ADDR_MRC_CTRL, 32'(old_mask));
+      wait_us(0.6);
+      masked = u_mrc.mask_carriers[old_mask];
+      carriers = u_mrc.carriers_out;
+      u_mrc.held_back = ~4'(early);
+      u_mrc.mode = u_mrc.SINGLE;
+      wait_dsp(40);
+      reg_write(ADDR_MRC_CTRL, 32'(~old_mask));
+      wait_us(0.6);
+      u_mrc.held_back = 4'b0000;
+      cycles = 0;
+      while (u_mrc.carriers_out == carriers && cycles < 200) begin
+        wait_dsp(1);
+        cycles++;
+      end
+      drain_combiner();
+      if (u_mrc.carriers_out != carriers + 1 || u_mrc.mask_carriers[old_mask] != masked + 1)
+        fail($sformatf("branches %b ahead of a write: %0d carriers, %0d under BRANCH_EN %h", 4'(early),
+                       u_mrc.carriers_out - carriers, u_mrc.mask_carriers[old_mask] - masked, old_mask));
+    end
+    u_mrc.gap_cycles = 3;
+  endtask
+
+  // MRC_CTRL writes at random times and widths while carriers flow. A read right behind a write returns the hclk
+  // register, whatever value the combiner still uses.
+  bit mask_writing = 0;
+  bit mask_writer_done = 0;
+
+  task automatic mask_writer();
+    logic [31:0] data;
+    logic [31:0] read_back;
+    while (mask_writing) begin
+      if ($urandom_range(0, 3) == 0)
+        #(20.0 * $urandom_range(1, 10));
+      else
+        #(150.0 * $urandom_range(1, 8));
+      data = $urandom;
+      case ($urandom_range(0, 5))
+        0: u_ahb.write(ADDR_MRC_CTRL + 12'(1 + $urandom_range(0, 2)), data, 3'd0);
+        1: u_ahb.write(ADDR_MRC_CTRL, data, 3'd0);
+        2: u_ahb.write(ADDR_MRC_CTRL + 12'd2, data, 3'd1);
+        3: u_ahb.write(ADDR_MRC_CTRL, data, 3'd1);
+        default: begin
+          u_ahb.write_read(ADDR_MRC_CTRL, data, read_back);
+          if (read_back !== 32'(data[3:0]))
+            fail($sformatf("MRC_CTRL read right behind a write of %08h returns %08h", data, read_back));
+        end
+      endcase
+    end
+    mask_writer_done = 1;
+  endtask
+
+  //--------------------------------------------------------------------------------------------------------------
   // Runs
 
   // Sustained DVB-T 2K with loops on, a busy combiner and polled registers
@@ -1049,68 +1327,136 @@
     stop_polling();
   endtask
 
-  // Each reset alone in mid-traffic, and an access in the first cycle after it ends
+  // The combiner readys after dsp_rst_n: low until the clk_dsp configuration copy has loaded, then high on the
+  // sixth clk_dsp edge after the pin rises
+  task automatic check_ready_release();
+    for (int edges = 1; edges <= 6; edges++) begin
+      @(negedge clk_dsp);
+      if (mrc_in_ready !== ((edges == 6) ? 4'b1111 : 4'b0000))
+        fail($sformatf("combiner readys %b after clk_dsp edge %0d from dsp_rst_n, they rise on edge 6",
+                       mrc_in_ready, edges));
+    end
+  endtask
+
+  // Carriers that leave while a reset is on
+  task automatic carriers_through(input longint start, input string text);
+    if (u_mrc.carriers_out - start < 5)
+      fail($sformatf("%0d carriers while %s", u_mrc.carriers_out - start, text));
+  endtask
+
+  // Which way the clk_dsp copy took 0xF in the last hresetn, from the carriers that started during the reset
+  task automatic check_hreset_toggle(input int toggle, input string text);
+    $display("hresetn %s with request toggle %0d: %0d carriers started in the reset under the old value, %0d under F",
+             text, u_mrc.hreset_toggle, u_mrc.hreset_old, u_mrc.hreset_new);
+    if (u_mrc.hreset_toggle != toggle)
+      fail($sformatf("hresetn %s: request toggle %0d from the bench's writes, the run is built for %0d", text,
+                     u_mrc.hreset_toggle, toggle));
+    if (toggle == 1 && u_mrc.hreset_new < 3)
+      fail($sformatf("hresetn %s: %0d carriers under F during the reset", text, u_mrc.hreset_new));
+    if (toggle == 0 && u_mrc.hreset_old < 3)
+      fail($sformatf("hresetn %s: %0d carriers under the old value during the reset", text, u_mrc.hreset_old));
+  endtask
+
+  // Each reset alone in mid-traffic with a BRANCH_EN mask set, and an access in the first cycle after it ends.
+  // Configuration writes before an hresetn are 1 us apart, so each one is a transfer of its own and the bench knows
+  // the request toggle.
   task automatic test_resets();
     logic [31:0] data;
     logic [31:0] status_reads[$];
     longint windows;
     longint wait_states;
+    longint carriers;
     watchdog_us = 2500.0;
     reset_all();
+    wait_us(1.0);
     start_polling(1500.0);
     u_fft.n_len = 2048;
     reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
+    wait_us(1.0);
+    reg_write(ADDR_MRC_CTRL, 32'h9);
     u_tuner.start(u_tuner.RANDOM);
     u_mrc.mode = u_mrc.RANDOM;
     wait_windows(1, 700.0, "start");
     wait_us(30.0);
 
-    // adc_rst_n alone, a strobe in the first cycle after it
+    // adc_rst_n alone, a strobe and an MRC_CTRL write in the first cycle after it. The combiner runs through it.
     $display("adc_rst_n alone at %0t", $time);
+    stop_polling();
     u_fft.restarts_allowed = 2;
+    carriers = u_mrc.carriers_out;
     @(negedge clk_adc);
     adc_rst_n = 1'b0;
     wait_us(1.0);
     @(posedge tun_strobe);
     adc_rst_n = 1'b1;
+    u_ahb.write(ADDR_MRC_CTRL, 32'hC);
+    carriers_through(carriers, "adc_rst_n is low");
+    expect_branch_enable("MRC_CTRL written in the first cycle after adc_rst_n");
+    start_polling(1500.0);
     wait_windows(2, 800.0, "after adc_rst_n");
     reg_read(ADDR_STATUS, data);
     if (data[11:8] != 0)
       fail("overflow after adc_rst_n");
 
-    // dsp_rst_n alone, combiner beats offered through it
+    // dsp_rst_n alone, combiner beats offered through it. The first carriers take the mask in the held bank,
+    // not the reset value of the copy.
     $display("dsp_rst_n alone at %0t", $time);
     u_fft.restarts_allowed = 2;
     u_mrc.mode = u_mrc.STREAM;
     wait_dsp(37);
+    carriers = u_mrc.mask_carriers[4'hC];
     @(negedge clk_dsp);
     #(dsp_period / 4.0);
     dsp_rst_n = 1'b0;
     wait_us(1.0);
     @(negedge clk_dsp);
     dsp_rst_n = 1'b1;
-    for (int edges = 1; edges <= 3; edges++) begin
-      @(negedge clk_dsp);
-      if (mrc_in_ready !== ((edges == 3) ? 4'b1111 : 4'b0000))
-        fail($sformatf("combiner readys %b after clk_dsp edge %0d from dsp_rst_n, they rise on edge 3",
-                       mrc_in_ready, edges));
-    end
-    wait_dsp(197);
+    check_ready_release();
+    wait_dsp(194);
+    expect_branch_enable("MRC_CTRL kept through dsp_rst_n");
+    if (u_mrc.carriers_since_reset < 20 || u_mrc.mask_carriers[4'hC] - carriers < u_mrc.carriers_since_reset)
+      fail("carriers after dsp_rst_n not under the mask in the held bank");
     u_mrc.mode = u_mrc.RANDOM;
     wait_windows(2, 800.0, "after dsp_rst_n");
     drain_combiner();
     check_carrier_count();
     if (u_mrc.carriers_since_reset < 100)
       fail("combiner idle after dsp_rst_n");
+
+    // dsp_rst_n again, an MRC_CTRL write inside it and one in the first hclk cycle after it
+    stop_polling();
+    u_fft.restarts_allowed += 2;
+    u_mrc.mode = u_mrc.STREAM;
+    wait_dsp(53);
+    dsp_rst_n = 1'b0;
+    wait_us(0.3);
+    reg_write(ADDR_MRC_CTRL, 32'h6);
+    wait_us(0.3);
+    @(negedge clk_dsp);
+    dsp_rst_n = 1'b1;
+    fork
+      check_ready_release();
+    join_none
+    u_ahb.write(ADDR_MRC_CTRL, 32'h3);
+    wait_dsp(300);
+    expect_branch_enable("MRC_CTRL written in the first cycle after dsp_rst_n");
+    start_polling(1500.0);
     u_mrc.mode = u_mrc.RANDOM;
+    wait_us(20.0);
 
     // hresetn alone: writes inside the reset are ignored, and a write in the first cycle after it is held by
-    // hready until the registers leave reset, then takes effect
+    // hready until the registers leave reset, then takes effect. MRC_CTRL returns to F. The transfers since the
+    // last reset leave the request toggle at 1, so the combiner takes F within three clk_dsp cycles.
     $display("hresetn alone at %0t", $time);
     stop_polling();
     reg_write(ADDR_THRESHOLD, 32'd100);
+    wait_us(1.0);
     reg_write(ADDR_LOOP_GAIN, 32'h1234);
+    wait_us(1.0);
+    reg_write(ADDR_MRC_CTRL, 32'h5);
+    wait_us(5.0);
     windows = u_fft.windows;
+    carriers = u_mrc.carriers_out;
     u_ahb.check_bus = 1;
     @(negedge hclk);
     hresetn = 1'b0;
@@ -1118,7 +1464,9 @@
     reg_write(ADDR_LOOP_GAIN, 32'h5678);
     reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
     reg_write(ADDR_IRQ_ENABLE, 32'hF);
+    reg_write(ADDR_MRC_CTRL, 32'h2);
     wait_us(0.5);
+    carriers_through(carriers, "hresetn is low");
     wait_states = u_ahb.wait_states;
     @(negedge hclk);
     hresetn = 1'b1;
@@ -1134,6 +1482,12 @@
     expect_reg(ADDR_LOOP_GAIN, 32'hFFFF, 32'h4321, "LOOP_GAIN after hresetn");
     expect_reg(ADDR_CTRL, 32'h3FF, 32'h0, "CTRL after hresetn");
     expect_reg(ADDR_IRQ_ENABLE, 32'hF, 32'h0, "IRQ_ENABLE after hresetn");
+    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'hF, "MRC_CTRL after hresetn, write in reset ignored");
+    carriers = u_mrc.mask_carriers[4'hF];
+    wait_us(3.0);
+    if (u_mrc.mask_carriers[4'hF] - carriers < 10)
+      fail("carriers after hresetn not under F");
+    check_hreset_toggle(1, "alone");
     reg_write(ADDR_THRESHOLD, 32'd77);
     expect_reg(ADDR_THRESHOLD, 32'h1FFF, 32'd77, "THRESHOLD written after hresetn");
     reg_write(ADDR_FREQ_INIT + 12, 32'h0);
@@ -1156,6 +1510,29 @@
       fail($sformatf("STATUS taken on the fourth edge after hresetn reads %08h, ADC_ON and DSP_ON must be 1",
                      status_reads[1]));
 
+    // hresetn with a mask set, and an MRC_CTRL write in the first cycle after it. The reset snapshot and the write
+    // of 7 leave the request toggle at 0, so the combiner keeps 7 through the reset, then takes F from the reset
+    // snapshot and then the written value. Carriers run back to back without back-pressure, so none can take F
+    // during the reset.
+    u_mrc.mode = u_mrc.STREAM;
+    wait_us(1.0);
+    reg_write(ADDR_MRC_CTRL, 32'h7);
+    wait_us(3.0);
+    @(negedge hclk);
+    hresetn = 1'b0;
+    wait_us(1.0);
+    @(negedge hclk);
+    hresetn = 1'b1;
+    u_ahb.write_read(ADDR_MRC_CTRL, 32'hFFFFFFFA, data, 1'b1);
+    if (data !== 32'hA)
+      fail($sformatf("MRC_CTRL written in the first cycle after hresetn reads %08h", data));
+    carriers = u_mrc.mask_carriers[4'hA];
+    wait_us(3.0);
+    if (u_mrc.mask_carriers[4'hA] - carriers < 10)
+      fail("carriers after the write behind hresetn not under A");
+    check_hreset_toggle(0, "with mask 7");
+    u_mrc.mode = u_mrc.RANDOM;
+
     // RUN went to 0 with the reset, so the FFT port falls quiet
     wait_us(60.0);
     windows = u_fft.windows;
@@ -1169,6 +1546,40 @@
     reg_write(ADDR_CTRL, ctrl_word(0, 0, 0, 0));
     wait_windows(1, 800.0, "RUN after hresetn");
     stop_polling();
+    drain_combiner();
+    mask_summary("through the resets");
+  endtask
+
+  // A clock that has stopped runs again after a wake-up, seen on the running flag
+  task automatic wake_seen(input logic [31:0] flag, input string text);
+    logic [31:0] data;
+    real start;
+    start = $realtime;
+    forever begin
+      reg_read(ADDR_STATUS, data);
+      if ((data & flag) != 0)
+        break;
+      if ($realtime - start > 2000.0) begin
+        fail($sformatf("%s: STATUS still %08h 2 us after the wake-up", text, data));
+        break;
+      end
+    end
+  endtask
+
+  // One carrier into the core, which must take the mask unless the write is still on its way
+  task automatic idle_carrier(input logic [3:0] mask, input bit settled = 1);
+    longint masked;
+    longint carriers;
+    masked = u_mrc.mask_carriers[mask];
+    carriers = u_mrc.carriers_out;
+    u_mrc.gap_cycles = 0;
+    u_mrc.mode = u_mrc.SINGLE;
+    wait (u_mrc.carriers_out > carriers);
+    u_mrc.mode = u_mrc.OFF;
+    wait_dsp(20);
+    if (u_mrc.carriers_out != carriers + 1 || (settled && u_mrc.mask_carriers[mask] != masked + 1))
+      fail($sformatf("%0d carriers, %0d under BRANCH_EN %h, of one", u_mrc.carriers_out - carriers,
+                     u_mrc.mask_carriers[mask] - masked, mask));
   endtask
 
   // Idle: both gates close under polling, then a carrier and a tuner burst wake the block
@@ -1221,6 +1632,20 @@
       fail($sformatf("%0d carriers out of one", u_mrc.carriers_out));
     wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close after the carrier");
 
+    // MRC_CTRL written while clk_dsp is stopped: the transfer wakes the core, which stops again, and the next
+    // carrier takes the new value
+    reg_write(ADDR_MRC_CTRL, 32'h6);
+    wake_seen(STATUS_DSP_ON, "MRC_CTRL write");
+    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close after the MRC_CTRL write");
+    idle_carrier(4'h6);
+
+    // A write while stopped, with a carrier right behind it
+    reg_write(ADDR_MRC_CTRL, 32'h9);
+    idle_carrier(4'h9, 0);
+    wait_reg(ADDR_STATUS, STATUS_ADC_ON | STATUS_DSP_ON, 0, 100.0, "gates close after the second MRC_CTRL write");
+    idle_carrier(4'h9);
+    expect_branch_enable("MRC_CTRL after the writes while idle");
+
     // A tuner burst: windows of N + N/8 samples, guard from the second write pair
     u_tuner.start(u_tuner.RANDOM);
     wait_windows(3, 1200.0, "tuner burst");
@@ -1426,26 +1851,27 @@
     logic [31:0] data;
     logic [31:0] value;
     logic [31:0] bus;
-    logic [11:0] rw_addr [9];
-    logic [31:0] rw_mask [9];
-    logic [31:0] rw_reset [9];
+    logic [11:0] rw_addr [10];
+    logic [31:0] rw_mask [10];
+    logic [31:0] rw_reset [10];
     logic [11:0] ro_addr [15];
     logic [11:0] unmapped [12];
-    logic [31:0] keep [9];
+    logic [31:0] keep [10];
     watchdog_us = 1500.0;
     rw_addr = '{ADDR_CTRL, ADDR_LOOP_GAIN, ADDR_THRESHOLD, 12'h010, 12'h014, 12'h018, 12'h01C, ADDR_IRQ_ENABLE,
-                ADDR_CTRL};
-    rw_mask = '{32'h3FF, 32'hFFFF, 32'h1FFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hF, 32'h3FF};
-    rw_reset = '{32'h0, 32'h4321, 32'd64, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+                ADDR_MRC_CTRL, ADDR_CTRL};
+    rw_mask = '{32'h3FF, 32'hFFFF, 32'h1FFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hFFFFFF, 32'hF, 32'hF,
+                32'h3FF};
+    rw_reset = '{32'h0, 32'h4321, 32'd64, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'hF, 32'h0};
     ro_addr = '{ADDR_ID, ADDR_STATUS, ADDR_SYMBOLS, ADDR_TIMING, 12'h040, 12'h044, 12'h048, 12'h04C, 12'h050,
                 12'h054, 12'h058, 12'h05C, ADDR_CARRIERS, ADDR_ID, ADDR_ID};
-    unmapped = '{12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h0FC, 12'h100, 12'h404, 12'h80C, 12'hC20,
-                 12'hFFC, 12'h824};
+    unmapped = '{12'h038, 12'h03C, 12'h064, 12'h068, 12'h0FC, 12'h100, 12'h404, 12'h80C, 12'hC20, 12'hFFC,
+                 12'h824, 12'h83C};
     reset_all();
 
     // Reset values
     expect_reg(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
-    for (int k = 0; k < 8; k++)
+    for (int k = 0; k < 9; k++)
       expect_reg(rw_addr[k], 32'hFFFFFFFF, rw_reset[k], "reset value");
     expect_reg(ADDR_IRQ_STATUS, 32'hFFFFFFFF, 0, "IRQ_STATUS reset");
     expect_reg(ADDR_SYMBOLS, 32'hFFFF, 0, "SYMBOLS reset");
@@ -1457,7 +1883,7 @@
       fail("irq after reset");
 
     // Word writes, with the read directly behind the write
-    for (int k = 0; k < 8; k++) begin
+    for (int k = 0; k < 9; k++) begin
       u_ahb.write_read(rw_addr[k], 32'hFFFFFFFF, data);
       if (data !== rw_mask[k])
         fail($sformatf("register %03h reads %08h after all ones", rw_addr[k], data));
@@ -1469,7 +1895,7 @@
     end
 
     // Byte and halfword writes take their lanes only
-    for (int k = 0; k < 8; k++) begin
+    for (int k = 0; k < 9; k++) begin
       for (int lane = 0; lane < 4; lane++) begin
         reg_write(rw_addr[k], 32'h0);
         bus = ~(32'hFF << (8 * lane)) & 32'h5A5A5A5A | (32'hC3 << (8 * lane));
@@ -1485,6 +1911,9 @@
       end
       reg_write(rw_addr[k], 32'h0);
     end
+    u_ahb.write(ADDR_MRC_CTRL, 32'h5A5A_5A5B, 3'd3);
+    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'hB, "MRC_CTRL after a write of size 3");
+    reg_write(ADDR_MRC_CTRL, 32'h0);
 
     // Byte and halfword reads of ID
     for (int lane = 0; lane < 4; lane++) begin
@@ -1497,11 +1926,11 @@
       fail($sformatf("halfword read of ID gives %08h", data));
 
     // Known values, then read-only and unmapped writes change nothing
-    for (int k = 0; k < 8; k++) begin
+    for (int k = 0; k < 9; k++) begin
       keep[k] = $urandom & rw_mask[k] & ~32'h101;
       reg_write(rw_addr[k], keep[k]);
     end
-    keep[8] = keep[0];
+    keep[9] = keep[0];
     for (int k = 0; k < 15; k++)
       reg_write(ro_addr[k], 32'hFFFFFFFF);
     expect_reg(ADDR_ID, 32'hFFFFFFFF, ID_VALUE, "ID after writes");
@@ -1512,9 +1941,9 @@
     end
     for (int kind = 0; kind < 3; kind++)
       u_ahb.write_ignored(ADDR_THRESHOLD, 32'h1ABC, kind);
-    for (int k = 0; k < 8; k++)
+    for (int k = 0; k < 9; k++)
       expect_reg(rw_addr[k], 32'hFFFFFFFF, keep[k], "kept through ignored writes");
-    for (int k = 0; k < 8; k++)
+    for (int k = 0; k < 9; k++)
       reg_write(rw_addr[k], rw_reset[k]);
 
     // A hardware set: hold clk_dsp while the front writes until a buffer overflows
@@ -1524,7 +1953,17 @@
     u_tuner.start(u_tuner.RANDOM);
     wait_windows(1, 700.0, "start");
     dsp_hold = 1;
-    wait_us(50.0);
+    wait_us(1.0);
+
+    // MRC_CTRL reads back the hclk register at once, although clk_dsp is stopped and its copy cannot load
+    for (int k = 0; k < 4; k++) begin
+      value = 32'(k * 5 + 3) & 32'hF;
+      u_ahb.write_read(ADDR_MRC_CTRL, value, data);
+      if (data !== value)
+        fail($sformatf("MRC_CTRL reads %08h right behind a write of %08h with clk_dsp stopped", data, value));
+    end
+    reg_write(ADDR_MRC_CTRL, 32'hF);
+    wait_us(49.0);
     dsp_hold = 0;
     u_fft.restarts_allowed = 4;
     wait_reg(ADDR_IRQ_STATUS, IRQ_OVERFLOW, IRQ_OVERFLOW, 20.0, "overflow event");
@@ -1557,35 +1996,83 @@
     reg_write(ADDR_IRQ_ENABLE, 0);
   endtask
 
-  // Combiner: the model's carrier list, then random valid and ready, then both arrival patterns
+  // Combiner: the model's carrier lists, then random valid and ready under random BRANCH_EN writes, all branches
+  // off, and both arrival patterns before and after a write
   task automatic test_combiner();
+    longint zero_carriers;
+    int single_full;
     watchdog_us = 1000.0;
     reset_all();
+    expect_reg(ADDR_MRC_CTRL, 32'hFFFFFFFF, 32'hF, "MRC_CTRL reset");
     need_file({CASES, "mrc_info.hex"});
     $readmemh({CASES, "mrc_info.hex"}, case_info, 0, 0);
-    u_mrc.load({CASES, "mrc_in.hex"}, {CASES, "mrc_out.hex"}, int'(case_info[0]));
+    u_mrc.load_plain({CASES, "mrc_in.hex"}, {CASES, "mrc_out.hex"}, int'(case_info[0]));
     start_polling(2000.0);
     u_mrc.mode = u_mrc.LIST;
     while (u_mrc.list_checked < u_mrc.list_count && $realtime < 400000.0)
       wait_dsp(100);
     if (u_mrc.list_checked != u_mrc.list_count)
       fail($sformatf("%0d of %0d listed carriers out", u_mrc.list_checked, u_mrc.list_count));
+    run_enable_list();
+    mask_summary("after the lists");
+    for (int m = 0; m < 16; m++)
+      if (u_mrc.mask_carriers[m] == 0)
+        fail($sformatf("no carrier of the lists under BRANCH_EN %h", m));
+
     u_mrc.mode = u_mrc.RANDOM;
     u_mrc.random_first = 1;
+    mask_writing = 1;
+    fork
+      mask_writer();
+    join_none
     for (int k = 0; k < 6; k++) begin
       u_mrc.valid_percent = 20 + 15 * k;
       u_mrc.ready_percent = 95 - 15 * k;
       wait_dsp(1500);
     end
+    mask_writing = 0;
+    wait (mask_writer_done);
+    expect_branch_enable("MRC_CTRL after the random writes");
+
+    // All four bits 0: zeros with branch 0's first flag, and CARRIERS counts them
+    reg_write(ADDR_MRC_CTRL, 32'h0);
+    wait_us(0.6);
+    zero_carriers = u_mrc.mask_carriers[0];
+    wait_dsp(1500);
     u_mrc.random_first = 0;
+    drain_combiner();
+    check_carrier_count();
+    if (u_mrc.mask_carriers[0] - zero_carriers < 100)
+      fail($sformatf("%0d carriers with every branch off", u_mrc.mask_carriers[0] - zero_carriers));
+    staggered_carriers();
+
+    // Both arrival patterns keep their timing under a partial mask, and a write mid-stream stalls nothing
+    reg_write(ADDR_MRC_CTRL, 32'hF);
+    wait_us(0.6);
+    u_mrc.latency_worst_single = 0;
+    u_mrc.mode = u_mrc.SINGLE;
+    wait_dsp(600);
+    single_full = u_mrc.latency_worst_single;
     u_mrc.mode = u_mrc.STREAM;
-    wait_dsp(1000);
+    wait_dsp(500);
+    reg_write(ADDR_MRC_CTRL, 32'h6);
+    wait_dsp(500);
+    drain_combiner();
+    u_mrc.latency_worst_single = 0;
     u_mrc.mode = u_mrc.SINGLE;
     wait_dsp(600);
     drain_combiner();
     stop_polling();
     check_carrier_count();
     mrc_figures();
+    if (u_mrc.latency_worst_single != single_full)
+      fail($sformatf("single carriers leave after %0d cycles under BRANCH_EN 6, after %0d under F",
+                     u_mrc.latency_worst_single, single_full));
+    if (u_mrc.stream_interval_max > 4)
+      fail($sformatf("%0d cycles between carriers back to back across a write", u_mrc.stream_interval_max));
+    mask_summary("at the end");
+    if (u_mrc.mask_late == 0 || u_mrc.mask_moves < 40 || u_mrc.mask_timed == 0)
+      fail("too few carriers around the writes to judge which value they take");
   endtask
 
   //--------------------------------------------------------------------------------------------------------------
diff -ruN a/tb/mrc_agent.sv b/tb/mrc_agent.sv
--- a/tb/mrc_agent.sv
+++ b/tb/mrc_agent.sv
@@ -1,6 +1,6 @@
 `timescale 1ns/1ps
 
-// Combiner streams: four branch sources, output sink, reference and latency check
+// Combiner streams: four branch sources, output sink, reference, branch enable and latency check
 module mrc_agent #(
   parameter int DEPTH = 4096
 ) (
@@ -40,12 +40,12 @@
   } beat_t;
 
   typedef struct {
-    logic        first;
-    logic [15:0] i;
-    logic [15:0] q;
-    logic [15:0] power;
-    longint      done_cycle;
-    longint      index;
+    logic             first;
+    logic [3:0][47:0] operands;
+    longint           done_cycle;
+    real              first_ns;
+    longint           open_cycle;
+    longint           index;
   } result_t;
 
   int     mode = OFF;
@@ -54,13 +54,45 @@
   int     symbol_carriers = 24;
   bit     random_first = 0;
   int     gap_cycles = 3;
+  logic [3:0] held_back = 4'b0000;
 
-  // Carrier list of the combiner case
-  logic [207:0] list_in [0:DEPTH-1];
-  logic [51:0]  list_out [0:DEPTH-1];
+  // Carrier list of a combiner case, with the BRANCH_EN values before and after a write on each line
+  logic [223:0] list_in [0:DEPTH-1];
+  logic [103:0] list_out [0:DEPTH-1];
   int     list_count = 0;
+  int     list_stop = DEPTH;
   int     list_sent [4];
   int     list_checked = 0;
+  longint list_after = 0;
+
+  // BRANCH_EN as written on the register port, oldest first. The floor is the oldest value that a carrier may
+  // still take. A value binds every carrier whose first handshake comes 0.5 us after its write, or after the
+  // release of a dsp_rst_n that the write's transfer met.
+  localparam real MASK_SETTLE_NS = 500.0;
+  localparam real MASK_MARGIN_NS = 25.0;
+  localparam real UNBOUND_NS = 1.0e18;
+  logic [3:0] mask_value [$];
+  real    mask_ns [$];
+  real    mask_due [$];
+  int     mask_floor = 0;
+  real    reset_from_ns = -1.0;
+  real    reset_to_ns = -1.0;
+  longint mask_carriers [16];
+  longint mask_late = 0;
+  longint mask_moves = 0;
+  longint mask_cycle [$];
+  longint mask_timed = 0;
+  longint last_taken_cycle = -1;
+
+  // hresetn with a mask set. The clk_dsp copy takes 0xF during the reset when the sender's request toggle was 1, and
+  // with the reset snapshot when it was 0. With the toggle unknown the bench accepts either.
+  real    hreset_fall_ns = -1.0;
+  real    hreset_release_ns = -1.0;
+  int     hreset_toggle = -1;
+  int     hreset_entry = -1;
+  int     hreset_base = 0;
+  longint hreset_old = 0;
+  longint hreset_new = 0;
 
   int     errors = 0;
   longint carriers_in = 0;
@@ -81,6 +113,7 @@
   longint index [4];
   beat_t  stored [4][longint];
   longint taken_cycle [4][longint];
+  real    taken_ns [4][longint];
 
   result_t expected [$];
   longint  next_complete = 0;
@@ -109,8 +142,17 @@
       index[b] = 0;
       list_sent[b] = 0;
     end
+    for (int m = 0; m < 16; m++)
+      mask_carriers[m] = 0;
+    mask_value.push_back(4'hF);
+    mask_ns.push_back(0.0);
+    mask_due.push_back(-1.0);
+    mask_cycle.push_back(0);
   end
 
+  always @(negedge rst_n) reset_from_ns = $realtime;
+  always @(posedge rst_n) reset_to_ns = $realtime;
+
   task automatic load(input string in_file, input string out_file, input int count);
     int handle_in;
     int handle_out;
@@ -126,6 +168,20 @@
     $readmemh(in_file, list_in, 0, count - 1);
     $readmemh(out_file, list_out, 0, count - 1);
     list_count = count;
+    list_stop = DEPTH;
+    list_checked = 0;
+    list_after = 0;
+    for (int b = 0; b < 4; b++)
+      list_sent[b] = 0;
+  endtask
+
+  // The release 1.1 case has no BRANCH_EN columns, so every line runs under 0xF
+  task automatic load_plain(input string in_file, input string out_file, input int count);
+    load(in_file, out_file, count);
+    for (int k = 0; k < count; k++) begin
+      list_in[k][223:208] = 16'h00FF;
+      list_out[k][103:52] = list_out[k][51:0];
+    end
   endtask
 
   function automatic void fail(input string text);
@@ -153,9 +209,8 @@
     return 16'(value);
   endfunction
 
-  // Combined carrier from the formulas of the specification
-  function automatic result_t combine(input longint carrier);
-    result_t r;
+  // Combined carrier from the formulas of the specification, over the enabled branches
+  function automatic logic [48:0] combine(input result_t r, input logic [3:0] mask);
     longint acc_re;
     longint acc_im;
     longint acc_p;
@@ -167,22 +222,123 @@
     acc_im = 0;
     acc_p = 0;
     for (int b = 0; b < 4; b++) begin
-      yi = longint'($signed(stored[b][carrier].y_i));
-      yq = longint'($signed(stored[b][carrier].y_q));
-      hi = longint'($signed(stored[b][carrier].h_i));
-      hq = longint'($signed(stored[b][carrier].h_q));
+      if (!mask[b])
+        continue;
+      yi = longint'($signed(r.operands[b][47:36]));
+      yq = longint'($signed(r.operands[b][35:24]));
+      hi = longint'($signed(r.operands[b][23:12]));
+      hq = longint'($signed(r.operands[b][11:0]));
       acc_re += hi * yi + hq * yq;
       acc_im += hi * yq - hq * yi;
       acc_p += hi * hi + hq * hq;
     end
-    r.first = stored[0][carrier].first;
-    r.i = saturate16((acc_re + 512) >>> 10);
-    r.q = saturate16((acc_im + 512) >>> 10);
-    r.power = 16'((acc_p + 512) >> 10);
     if (((acc_p + 512) >> 10) > 65535)
       fail("power beyond 16 bits in the reference");
-    r.index = carrier;
-    return r;
+    return {r.first, saturate16((acc_re + 512) >>> 10), saturate16((acc_im + 512) >>> 10), 16'((acc_p + 512) >> 10)};
+  endfunction
+
+  // A write binds from 0.5 us on, counted from the release of a dsp_rst_n that fell before that
+  function automatic real mask_binds_ns(input int k);
+    real from;
+    if (mask_due[k] >= 0.0)
+      return mask_due[k];
+    from = mask_ns[k];
+    if (reset_to_ns >= 0.0 && reset_from_ns <= from + MASK_SETTLE_NS && reset_to_ns >= from)
+      from = reset_to_ns;
+    return from + MASK_SETTLE_NS + MASK_MARGIN_NS;
+  endfunction
+
+  function automatic void mask_write(input logic [3:0] value, input real at_ns);
+    mask_value.push_back(value);
+    mask_ns.push_back(at_ns);
+    mask_due.push_back(-1.0);
+    mask_cycle.push_back(cycle);
+  endfunction
+
+  // hresetn falls. With toggle 1 the copy loads 0xF by the third clk_dsp edge, so a carrier whose first handshake
+  // comes after the fourth takes it. With the toggle unknown, 0xF binds only 0.5 us after the internal release, and
+  // with toggle 0 it comes with the reset snapshot alone.
+  function automatic void hreset_fall(input real at_ns, input int toggle, input real period_ns);
+    hreset_fall_ns = at_ns;
+    hreset_release_ns = -1.0;
+    hreset_toggle = toggle;
+    hreset_base = mask_value.size();
+    hreset_entry = -1;
+    hreset_old = 0;
+    hreset_new = 0;
+    if (toggle == 0)
+      return;
+    hreset_entry = mask_value.size();
+    mask_value.push_back(4'hF);
+    mask_ns.push_back(at_ns);
+    mask_due.push_back(toggle == 1 ? at_ns + 4.0 * period_ns : UNBOUND_NS);
+    mask_cycle.push_back(cycle);
+  endfunction
+
+  // Internal release of hresetn, where the reset snapshot goes out
+  function automatic void hreset_release(input real at_ns);
+    hreset_release_ns = at_ns;
+    if (hreset_entry >= 0 && mask_due[hreset_entry] == UNBOUND_NS)
+      mask_due[hreset_entry] = at_ns + MASK_SETTLE_NS + MASK_MARGIN_NS;
+    mask_write(4'hF, at_ns);
+  endfunction
+
+  function automatic bit in_hreset(input real at_ns);
+    return hreset_fall_ns >= 0.0 && at_ns >= hreset_fall_ns &&
+           (hreset_release_ns < 0.0 || at_ns < hreset_release_ns + MASK_SETTLE_NS + MASK_MARGIN_NS);
+  endfunction
+
+  // One BRANCH_EN value for the whole carrier: one written no earlier than the floor, and none older than the
+  // last that bound before the carrier's first handshake. The value found becomes the floor. Without
+  // back-pressure a carrier issues its first beat within five cycles of its first handshake or of the previous
+  // carrier's last one, so a value written after that cannot be its own.
+  function automatic void judge(input result_t r, input logic [48:0] value);
+    int bound;
+    int top;
+    int found;
+    string text;
+    bound = mask_floor;
+    for (int k = mask_floor + 1; k < mask_value.size(); k++)
+      if (mask_binds_ns(k) < r.first_ns)
+        bound = k;
+    top = mask_value.size() - 1;
+    if (ready_low_cycle < r.open_cycle - 8) begin
+      while (top > bound && mask_cycle[top] > r.open_cycle + 5)
+        top--;
+      if (top < mask_value.size() - 1)
+        mask_timed++;
+    end
+    found = -1;
+    for (int k = bound; k <= top && found < 0; k++)
+      if (combine(r, mask_value[k]) === value)
+        found = k;
+    if (found < 0) begin
+      text = "";
+      for (int k = bound; k <= top && k < bound + 4; k++)
+        text = {text, $sformatf(" %h under BRANCH_EN %h", combine(r, mask_value[k]), mask_value[k])};
+      for (int m = 0; m < 16; m++)
+        if (combine(r, 4'(m)) === value)
+          text = {text, $sformatf(" (it is the value under %h)", 4'(m))};
+      if (in_hreset(r.first_ns))
+        text = {text, $sformatf(", first taken %0g ns after hresetn fell with request toggle %0d", r.first_ns -
+                                hreset_fall_ns, hreset_toggle)};
+      fail($sformatf("carrier %0d is %h, expected%s", r.index, value, text));
+      mask_floor = bound;
+      return;
+    end
+    if (hreset_fall_ns >= 0.0 && r.first_ns >= hreset_fall_ns &&
+        (hreset_release_ns < 0.0 || r.first_ns < hreset_release_ns)) begin
+      if (found >= hreset_base)
+        hreset_new++;
+      else
+        hreset_old++;
+    end
+    if (found != mask_floor)
+      mask_moves++;
+    mask_floor = found;
+    mask_carriers[mask_value[found]]++;
+    if (found < mask_value.size() - 1)
+      mask_late++;
   endfunction
 
   function automatic beat_t new_beat(input int b, input longint carrier);
@@ -213,23 +369,41 @@
   function automatic void record(input int b, input longint handshake);
     longint carrier;
     longint done;
+    real first_ns;
     carrier = index[b];
     stored[b][carrier] = current[b];
     taken_cycle[b][carrier] = handshake;
+    taken_ns[b][carrier] = $realtime;
     index[b]++;
     while (stored[0].exists(next_complete) && stored[1].exists(next_complete) &&
            stored[2].exists(next_complete) && stored[3].exists(next_complete)) begin
       result_t r;
       done = 0;
-      for (int k = 0; k < 4; k++)
+      first_ns = taken_ns[0][next_complete];
+      for (int k = 0; k < 4; k++) begin
         if (taken_cycle[k][next_complete] > done)
           done = taken_cycle[k][next_complete];
-      r = combine(next_complete);
+        if (taken_ns[k][next_complete] < first_ns)
+          first_ns = taken_ns[k][next_complete];
+        r.operands[k] = {stored[k][next_complete].y_i, stored[k][next_complete].y_q, stored[k][next_complete].h_i,
+                         stored[k][next_complete].h_q};
+      end
+      r.first = stored[0][next_complete].first;
+      r.index = next_complete;
       r.done_cycle = done;
+      r.first_ns = first_ns;
+      r.open_cycle = taken_cycle[0][next_complete];
+      for (int k = 1; k < 4; k++)
+        if (taken_cycle[k][next_complete] < r.open_cycle)
+          r.open_cycle = taken_cycle[k][next_complete];
+      if (last_taken_cycle > r.open_cycle)
+        r.open_cycle = last_taken_cycle;
+      last_taken_cycle = done;
       expected.push_back(r);
       for (int k = 0; k < 4; k++) begin
         stored[k].delete(next_complete);
         taken_cycle[k].delete(next_complete);
+        taken_ns[k].delete(next_complete);
       end
       next_complete++;
       carriers_in++;
@@ -241,26 +415,43 @@
     for (int b = 0; b < 4; b++) begin
       stored[b].delete();
       taken_cycle[b].delete();
+      taken_ns[b].delete();
       index[b] = 0;
     end
     next_complete = 0;
     shown = 0;
     carriers_since_reset = 0;
     single_index = -1;
+    last_taken_cycle = -1;
   endfunction
 
   function automatic bit may_offer(input int b);
     case (mode)
       STREAM: return 1;
       RANDOM: return $urandom_range(0, 99) < valid_percent;
-      LIST: return list_sent[b] < list_count;
-      SINGLE: return index[b] == single_index;
+      LIST: return list_sent[b] < list_count && list_sent[b] < list_stop &&
+                   (!list_in[list_sent[b]][216] || $urandom_range(0, 99) < 45);
+      SINGLE: return index[b] == single_index && !held_back[b];
       DRAIN: return index[b] < index[0] + pending[0] || index[b] < index[1] + pending[1] ||
                     index[b] < index[2] + pending[2] || index[b] < index[3] + pending[3];
       default: return 0;
     endcase
   endfunction
 
+  // A list line may show the result under its value before or after the write, and the second only on lines
+  // that have one of their own
+  function automatic void list_compare(input int k, input logic [48:0] value);
+    logic [48:0] old_value;
+    logic [48:0] new_value;
+    old_value = {list_out[k][103:100] == 4'h1, list_out[k][99:52]};
+    new_value = {list_out[k][51:48] == 4'h1, list_out[k][47:0]};
+    if (value === new_value && value !== old_value)
+      list_after++;
+    if (value !== old_value && value !== new_value)
+      fail($sformatf("list carrier %0d is %h, file has %h under BRANCH_EN %h and %h under %h", k, value, old_value,
+                     list_in[k][215:212], new_value, list_in[k][211:208]));
+  endfunction
+
   // Sources: each branch holds its beat until the handshake
   always @(negedge clk) begin
     if (mode == OFF && rst_n && pending[0] == 0 && pending[1] == 0 && pending[2] == 0 && pending[3] == 0) begin
@@ -317,6 +508,8 @@
 
     if (mode == RANDOM)
       out_ready = $urandom_range(0, 99) < ready_percent;
+    else if (mode == LIST && list_checked < list_count && list_in[list_checked][217])
+      out_ready = $urandom_range(0, 99) < 40;
     else
       out_ready = 1'b1;
     if (!out_ready)
@@ -348,14 +541,12 @@
           end
         end
         if (out_ready) begin
-          if (value !== {head.first, head.i, head.q, head.power})
-            fail($sformatf("carrier %0d is %h, expected %h", head.index, value,
-                           {head.first, head.i, head.q, head.power}));
+          judge(head, value);
           if (mode == LIST) begin
             if (list_checked >= list_count)
               fail("more carriers than the list");
-            else if (value !== {list_out[list_checked][51:48] == 4'h1, list_out[list_checked][47:0]})
-              fail($sformatf("list carrier %0d is %h, file has %h", list_checked, value, list_out[list_checked]));
+            else
+              list_compare(list_checked, value);
             list_checked++;
           end
           if (mode == STREAM) begin
