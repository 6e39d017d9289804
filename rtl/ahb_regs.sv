// AHB-Lite register slave of the hclk domain.
// Every transfer completes with zero wait states. The address phase is registered, a write lands at the end of
// its data phase with the byte lanes of hsize, and read data comes from the registered address through the read
// mux. Status reads return the copies that the clk_adc and clk_dsp domains push, and interrupts are raised from
// the event bits of those pushes.
module ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  output logic [164:0] cfg_bank,
  output logic         cfg_write,

  input  logic [100:0] adc_status,
  input  logic         adc_status_load,
  input  logic [184:0] dsp_status,
  input  logic         dsp_status_load,
  input  logic         adc_on,
  input  logic         dsp_on
);

  localparam logic [31:0] ID_VALUE = 32'h4844_4956;

  // word addresses
  localparam logic [9:0] ADDR_ID         = 10'h000;
  localparam logic [9:0] ADDR_CTRL       = 10'h001;
  localparam logic [9:0] ADDR_LOOP_GAIN  = 10'h002;
  localparam logic [9:0] ADDR_THRESHOLD  = 10'h003;
  localparam logic [9:0] ADDR_FREQ_INIT0 = 10'h004;
  localparam logic [9:0] ADDR_FREQ_INIT1 = 10'h005;
  localparam logic [9:0] ADDR_FREQ_INIT2 = 10'h006;
  localparam logic [9:0] ADDR_FREQ_INIT3 = 10'h007;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h009;
  localparam logic [9:0] ADDR_STATUS     = 10'h00A;
  localparam logic [9:0] ADDR_SYMBOLS    = 10'h00B;
  localparam logic [9:0] ADDR_TIMING     = 10'h00C;
  localparam logic [9:0] ADDR_MRC_CTRL   = 10'h00D;
  localparam logic [9:0] ADDR_FREQ0      = 10'h010;
  localparam logic [9:0] ADDR_FREQ1      = 10'h011;
  localparam logic [9:0] ADDR_FREQ2      = 10'h012;
  localparam logic [9:0] ADDR_FREQ3      = 10'h013;
  localparam logic [9:0] ADDR_BRANCH0    = 10'h014;
  localparam logic [9:0] ADDR_BRANCH1    = 10'h015;
  localparam logic [9:0] ADDR_BRANCH2    = 10'h016;
  localparam logic [9:0] ADDR_BRANCH3    = 10'h017;
  localparam logic [9:0] ADDR_CARRIERS   = 10'h018;

  // interrupt bits
  localparam int IRQ_RESULT   = 0;
  localparam int IRQ_FADED    = 1;
  localparam int IRQ_OVERFLOW = 2;
  localparam int IRQ_CLAMP    = 3;

  // The reset synchronizer holds the registers for two edges after hresetn rises, so the bus waits that long
  // instead of losing a transfer. After that every transfer takes no wait state.
  logic bus_ready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= 1'b1;
    end
  end

  assign hreadyout = bus_ready;
  assign hresp     = 1'b0;

  // address phase
  logic       data_write;
  logic [9:0] data_addr;
  logic [3:0] data_lanes;
  logic [3:0] lanes;

  always_comb begin
    case (hsize)
      3'd0:    lanes = 4'b0001 << haddr[1:0];
      3'd1:    lanes = haddr[1] ? 4'b1100 : 4'b0011;
      default: lanes = 4'b1111;
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_write <= 1'b0;
      data_addr  <= '0;
      data_lanes <= '0;
    end else if (hsel && hready && htrans[1]) begin
      data_write <= hwrite;
      data_addr  <= haddr[11:2];
      data_lanes <= lanes;
    end else begin
      data_write <= 1'b0;
    end
  end

  // write strobes and merged data
  logic [31:0] lane_mask;
  logic        write_ctrl;
  logic        write_loop_gain;
  logic        write_threshold;
  logic [3:0]  write_freq_init;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_mrc_ctrl;

  assign lane_mask = {{8{data_lanes[3]}}, {8{data_lanes[2]}}, {8{data_lanes[1]}}, {8{data_lanes[0]}}};

  assign write_ctrl         = data_write && (data_addr == ADDR_CTRL);
  assign write_loop_gain    = data_write && (data_addr == ADDR_LOOP_GAIN);
  assign write_threshold    = data_write && (data_addr == ADDR_THRESHOLD);
  assign write_freq_init[0] = data_write && (data_addr == ADDR_FREQ_INIT0);
  assign write_freq_init[1] = data_write && (data_addr == ADDR_FREQ_INIT1);
  assign write_freq_init[2] = data_write && (data_addr == ADDR_FREQ_INIT2);
  assign write_freq_init[3] = data_write && (data_addr == ADDR_FREQ_INIT3);
  assign write_irq_status   = data_write && (data_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable   = data_write && (data_addr == ADDR_IRQ_ENABLE);
  assign write_mrc_ctrl     = data_write && (data_addr == ADDR_MRC_CTRL);

  // configuration registers
  logic [9:0]  ctrl;
  logic [15:0] loop_gain;
  logic [12:0] threshold;
  logic [23:0] freq_init [4];
  logic [3:0]  branch_enable;
  logic        drop_faded;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl      <= '0;
      loop_gain <= 16'h4321;
      threshold <= 13'd64;
      branch_enable <= 4'hF;
      drop_faded    <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      if (write_ctrl)
        ctrl <= (ctrl & ~lane_mask[9:0]) | (hwdata[9:0] & lane_mask[9:0]);
      if (write_loop_gain)
        loop_gain <= (loop_gain & ~lane_mask[15:0]) | (hwdata[15:0] & lane_mask[15:0]);
      if (write_threshold)
        threshold <= (threshold & ~lane_mask[12:0]) | (hwdata[12:0] & lane_mask[12:0]);
      if (write_mrc_ctrl) begin
        branch_enable <= (branch_enable & ~lane_mask[3:0]) | (hwdata[3:0] & lane_mask[3:0]);
        drop_faded    <= (drop_faded & ~lane_mask[4]) | (hwdata[4] & lane_mask[4]);
      end
      cfg_write <= write_ctrl || write_loop_gain || write_threshold || (|write_freq_init) || write_mrc_ctrl;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_freq_init
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn)
        freq_init[b] <= '0;
      else if (write_freq_init[b])
        freq_init[b] <= (freq_init[b] & ~lane_mask[23:0]) | (hwdata[23:0] & lane_mask[23:0]);
    end
  end

  // The fields fill 144 bits, and bits 159 to 144 are zero. The branch enables and DROP_FADED go to clk_dsp alone,
  // above them.
  assign cfg_bank = {drop_faded, branch_enable, 16'h0000, freq_init[3], freq_init[2], freq_init[1], freq_init[0],
                     3'b000, threshold, loop_gain, 6'b000000, ctrl};

  // status copies
  logic        adc_event_overflow;
  logic [3:0]  adc_overflow;
  logic [23:0] adc_freq [4];

  assign adc_event_overflow = adc_status[0];
  assign adc_overflow       = adc_status[4:1];
  assign adc_freq[0]        = adc_status[28:5];
  assign adc_freq[1]        = adc_status[52:29];
  assign adc_freq[2]        = adc_status[76:53];
  assign adc_freq[3]        = adc_status[100:77];

  logic        dsp_event_result;
  logic        dsp_event_faded;
  logic        dsp_event_clamp;
  logic [3:0]  dsp_faded;
  logic [3:0]  dsp_clamped;
  logic        dsp_locked;
  logic [15:0] dsp_timing_error;
  logic [13:0] dsp_peak_pos;
  logic [15:0] dsp_results;
  logic [6:0]  dsp_ref_tag;
  logic [8:0]  dsp_offset [4];
  logic [12:0] dsp_peak_m [4];
  logic [31:0] dsp_carriers;

  assign dsp_event_result = dsp_status[0];
  assign dsp_event_faded  = dsp_status[1];
  assign dsp_event_clamp  = dsp_status[2];
  assign dsp_faded        = dsp_status[6:3];
  assign dsp_clamped      = dsp_status[10:7];
  assign dsp_locked       = dsp_status[11];
  assign dsp_timing_error = dsp_status[27:12];
  assign dsp_peak_pos     = dsp_status[41:28];
  assign dsp_results      = dsp_status[57:42];
  assign dsp_ref_tag      = dsp_status[64:58];
  assign dsp_offset[0]    = dsp_status[73:65];
  assign dsp_offset[1]    = dsp_status[82:74];
  assign dsp_offset[2]    = dsp_status[91:83];
  assign dsp_offset[3]    = dsp_status[100:92];
  assign dsp_peak_m[0]    = dsp_status[113:101];
  assign dsp_peak_m[1]    = dsp_status[126:114];
  assign dsp_peak_m[2]    = dsp_status[139:127];
  assign dsp_peak_m[3]    = dsp_status[152:140];
  assign dsp_carriers     = dsp_status[184:153];

  // interrupts
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set[IRQ_RESULT]   = dsp_status_load && dsp_event_result;
  assign irq_set[IRQ_FADED]    = dsp_status_load && dsp_event_faded;
  assign irq_set[IRQ_OVERFLOW] = adc_status_load && adc_event_overflow;
  assign irq_set[IRQ_CLAMP]    = dsp_status_load && dsp_event_clamp;

  assign irq_clear = write_irq_status ? (hwdata[3:0] & lane_mask[3:0]) : 4'b0000;

  // A hardware set in the same cycle as a software clear wins, so no event is lost
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_irq_enable)
        irq_enable <= (irq_enable & ~lane_mask[3:0]) | (hwdata[3:0] & lane_mask[3:0]);
      irq <= |(irq_status & irq_enable);
    end
  end

  // read mux
  always_comb begin
    hrdata = '0;
    case (data_addr)
      ADDR_ID:         hrdata = ID_VALUE;
      ADDR_CTRL:       hrdata[9:0] = ctrl;
      ADDR_LOOP_GAIN:  hrdata[15:0] = loop_gain;
      ADDR_THRESHOLD:  hrdata[12:0] = threshold;
      ADDR_FREQ_INIT0: hrdata[23:0] = freq_init[0];
      ADDR_FREQ_INIT1: hrdata[23:0] = freq_init[1];
      ADDR_FREQ_INIT2: hrdata[23:0] = freq_init[2];
      ADDR_FREQ_INIT3: hrdata[23:0] = freq_init[3];
      ADDR_IRQ_STATUS: hrdata[3:0] = irq_status;
      ADDR_IRQ_ENABLE: hrdata[3:0] = irq_enable;
      ADDR_STATUS:     hrdata[14:0] = {dsp_on, adc_on, dsp_locked, adc_overflow, dsp_clamped, dsp_faded};
      ADDR_SYMBOLS:    hrdata[22:0] = {dsp_ref_tag, dsp_results};
      ADDR_TIMING:     hrdata[29:0] = {dsp_peak_pos, dsp_timing_error};
      ADDR_MRC_CTRL:   hrdata[4:0] = {drop_faded, branch_enable};
      ADDR_FREQ0:      hrdata[23:0] = adc_freq[0];
      ADDR_FREQ1:      hrdata[23:0] = adc_freq[1];
      ADDR_FREQ2:      hrdata[23:0] = adc_freq[2];
      ADDR_FREQ3:      hrdata[23:0] = adc_freq[3];
      ADDR_BRANCH0:    hrdata[28:0] = {dsp_peak_m[0], 7'b0000000, dsp_offset[0]};
      ADDR_BRANCH1:    hrdata[28:0] = {dsp_peak_m[1], 7'b0000000, dsp_offset[1]};
      ADDR_BRANCH2:    hrdata[28:0] = {dsp_peak_m[2], 7'b0000000, dsp_offset[2]};
      ADDR_BRANCH3:    hrdata[28:0] = {dsp_peak_m[3], 7'b0000000, dsp_offset[3]};
      ADDR_CARRIERS:   hrdata = dsp_carriers;
      default:         hrdata = '0;
    endcase
  end

endmodule
