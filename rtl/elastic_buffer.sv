// One branch's crossing from clk_adc to clk_dsp through a 512-word two-port SRAM.
// After each arm the write side waits for the branch's own window mark carrying the start tag and writes
// that word at address 0, then one word per resampler output. The write pointer crosses to the read side
// in Gray code, and the aligner's common read position comes back the same way for the full test, which
// keeps 192 words in reserve for the branch offsets. The read side only addresses the SRAM and registers
// its output, because the aligner owns the read positions.
module elastic_buffer (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        w_valid,
  input  logic [31:0] w_word,
  input  logic        w_mark,
  input  logic [6:0]  w_tag,
  input  logic        start_arm,
  input  logic [6:0]  start_tag,
  input  logic [9:0]  rd_common_gray,
  output logic        overflow,
  output logic        overflow_sticky,
  output logic        writing,
  output logic [9:0]  wr_ptr_gray,
  input  logic        rclk,
  input  logic        rrst_n,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_word,
  output logic [9:0]  wr_ptr_sync
);

  localparam logic signed [9:0] FillLimit = 10'sd320;

  logic [9:0]  wr_ptr;
  logic [9:0]  wr_ptr_next;
  logic        armed;
  logic [9:0]  rd_gray_sync;
  logic [9:0]  rd_common_sync;
  logic signed [9:0] distance;
  logic        full;
  logic        start_hit;
  logic        accept;
  logic        drop;
  logic [9:0]  wr_gray_sync;
  logic [31:0] ram_rdata;

  // Read position seen by the write side
  sync_2ff #(
    .WIDTH (10)
  ) u_rd_sync (
    .clk   (wclk),
    .rst_n (wrst_n),
    .d     (rd_common_gray),
    .q     (rd_gray_sync)
  );

  gray_to_binary #(
    .WIDTH (10)
  ) u_rd_decode (
    .gray   (rd_gray_sync),
    .binary (rd_common_sync)
  );

  // Start and full tests
  // A branch that reads at a negative offset may lag the common read position by a few words, so the distance
  // is signed and only a writer 320 or more words ahead of it is full.
  assign distance = wr_ptr - rd_common_sync;
  assign full = (distance >= FillLimit);
  assign start_hit = armed & w_valid & w_mark & (w_tag == start_tag) & ~start_arm;
  assign accept = start_hit | (writing & w_valid & ~full & ~start_arm);
  assign drop = writing & w_valid & full & ~start_arm;
  assign wr_ptr_next = wr_ptr + 10'd1;

  // Write state and pointer
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      armed <= 1'b0;
      writing <= 1'b0;
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
    end else if (start_arm) begin
      armed <= 1'b1;
      writing <= 1'b0;
      wr_ptr <= '0;
      wr_ptr_gray <= '0;
    end else begin
      if (start_hit) begin
        armed <= 1'b0;
        writing <= 1'b1;
      end
      if (accept) begin
        wr_ptr <= wr_ptr_next;
        wr_ptr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      end
    end
  end

  // Overflow pulse and sticky flag
  always_ff @(posedge wclk or negedge wrst_n) begin
    if (!wrst_n) begin
      overflow <= 1'b0;
      overflow_sticky <= 1'b0;
    end else begin
      overflow <= drop;
      overflow_sticky <= ~start_arm & (overflow_sticky | drop);
    end
  end

  sram_2p_512x32 u_ram (
    .wclk  (wclk),
    .wen   (accept),
    .waddr (wr_ptr[8:0]),
    .wdata (w_word),
    .rclk  (rclk),
    .ren   (rd_en),
    .raddr (rd_addr),
    .rdata (ram_rdata)
  );

  // Write position seen by the read side
  sync_2ff #(
    .WIDTH (10)
  ) u_wr_sync (
    .clk   (rclk),
    .rst_n (rrst_n),
    .d     (wr_ptr_gray),
    .q     (wr_gray_sync)
  );

  gray_to_binary #(
    .WIDTH (10)
  ) u_wr_decode (
    .gray   (wr_gray_sync),
    .binary (wr_ptr_sync)
  );

  // The macro's clock-to-output leaves no room for logic, so its data goes straight into this register.
  // It loads every cycle because the macro holds its output between reads.
  always_ff @(posedge rclk) begin
    rd_word <= ram_rdata;
  end

endmodule
