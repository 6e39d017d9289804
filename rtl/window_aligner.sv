// Reads the four elastic buffers in lockstep, one sample slot of 13 cycles at a time, and feeds the FFT port
// and the correlators. A slot starts only when every buffer holds its sample, then reads buffer 0 at the common
// read position for the reference word, whose mark and tag set the common window, and then all four buffers at
// the common position plus their own offsets. New offsets take effect only on a slot that carries a reference
// mark, so a window never tears, and a slot waits until both the current and the next offsets are readable.
module window_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  wr_ptr_sync0,
  input  logic [9:0]  wr_ptr_sync1,
  input  logic [9:0]  wr_ptr_sync2,
  input  logic [9:0]  wr_ptr_sync3,
  input  logic [31:0] rd_word0,
  input  logic [31:0] rd_word1,
  input  logic [31:0] rd_word2,
  input  logic [31:0] rd_word3,
  output logic        rd_en0,
  output logic        rd_en1,
  output logic        rd_en2,
  output logic        rd_en3,
  output logic [8:0]  rd_addr0,
  output logic [8:0]  rd_addr1,
  output logic [8:0]  rd_addr2,
  output logic [8:0]  rd_addr3,
  output logic [9:0]  rd_common_gray,
  input  logic [8:0]  offset0,
  input  logic [8:0]  offset1,
  input  logic [8:0]  offset2,
  input  logic [8:0]  offset3,
  input  logic        align_en,
  input  logic [13:0] n_len,
  input  logic [11:0] ng_len,
  input  logic [14:0] l_len,
  input  logic        buffer_restart,
  output logic        fft_valid,
  output logic        fft_start,
  output logic [6:0]  fft_tag,
  output logic [11:0] fft_b0_i,
  output logic [11:0] fft_b0_q,
  output logic [11:0] fft_b1_i,
  output logic [11:0] fft_b1_q,
  output logic [11:0] fft_b2_i,
  output logic [11:0] fft_b2_q,
  output logic [11:0] fft_b3_i,
  output logic [11:0] fft_b3_q,
  output logic        slot_valid,
  output logic [11:0] slot_i0,
  output logic [11:0] slot_q0,
  output logic [11:0] slot_i1,
  output logic [11:0] slot_q1,
  output logic [11:0] slot_i2,
  output logic [11:0] slot_q2,
  output logic [11:0] slot_i3,
  output logic [11:0] slot_q3,
  output logic [13:0] slot_pos,
  output logic        slot_restart,
  output logic [6:0]  ref_tag,
  output logic        buffers_empty
);

  // Slot cycles, counted from the cycle after the start decision
  localparam logic [3:0] RefCycle = 4'd2;
  localparam logic [3:0] NextCycle = 4'd3;
  localparam logic [3:0] DataCycle = 4'd5;
  localparam logic [3:0] LastCycle = 4'd12;

  // A restart parks the counter past the data cycle, so a slot in flight is dropped and the next start waits
  // until the position and holding flags have been recomputed from the cleared pointers.
  localparam logic [3:0] ParkCycle = 4'd6;

  logic [9:0]  written [4];
  logic [31:0] word [4];
  logic [8:0]  offset_in [4];
  logic [8:0]  offset_active [4];
  logic [8:0]  offset_next [4];
  logic [9:0]  pos_active [4];
  logic [9:0]  pos_next [4];
  logic [3:0]  holds_active;
  logic [3:0]  holds_next;
  logic        holds_ref;
  logic [3:0]  read_enable;
  logic [8:0]  read_addr [4];
  logic [9:0]  rd_common;
  logic [9:0]  rd_common_next;
  logic [3:0]  slot_count;
  logic        slot_go;
  logic        ref_mark;
  logic        mark_now;
  logic [13:0] sym_pos;
  logic [13:0] sym_pos_step;
  logic [13:0] window_left;
  logic        beat;
  logic        data_cycle;
  logic        restart_pending;
  logic [11:0] fft_i [4];
  logic [11:0] fft_q [4];
  logic [11:0] feed_i [4];
  logic [11:0] feed_q [4];

  assign written[0] = wr_ptr_sync0;
  assign written[1] = wr_ptr_sync1;
  assign written[2] = wr_ptr_sync2;
  assign written[3] = wr_ptr_sync3;
  assign word[0] = rd_word0;
  assign word[1] = rd_word1;
  assign word[2] = rd_word2;
  assign word[3] = rd_word3;
  assign offset_in[0] = offset0;
  assign offset_in[1] = offset1;
  assign offset_in[2] = offset2;
  assign offset_in[3] = offset3;

  // A buffer holds the sample at a position when 1 to 512 words lie ahead of it. The full test lets the
  // writer reach 320 words past the common position, so a branch reading 192 behind it sees exactly 512.
  // A writer behind the position, by at most 384 words, wraps to 640 or more and does not hold it.
  function automatic logic holds(input logic [9:0] written_ptr, input logic [9:0] position);
    logic [9:0] ahead;
    ahead = written_ptr - position;
    return (ahead != 10'd0) && (ahead <= 10'd512);
  endfunction

  // Read positions and holding flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        pos_active[b] <= '0;
        pos_next[b] <= '0;
      end
      holds_active <= '0;
      holds_next <= '0;
      holds_ref <= 1'b0;
      buffers_empty <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        pos_active[b] <= rd_common + {offset_active[b][8], offset_active[b]};
        pos_next[b] <= rd_common + {offset_next[b][8], offset_next[b]};
        holds_active[b] <= holds(written[b], pos_active[b]);
        holds_next[b] <= holds(written[b], pos_next[b]);
      end
      holds_ref <= holds(written[0], rd_common);
      buffers_empty <= ~|holds_active;
    end
  end

  // Slot timing
  assign slot_go = (slot_count == LastCycle) & (&holds_active) & (&holds_next) & holds_ref;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= ParkCycle;
    end else if (buffer_restart) begin
      slot_count <= ParkCycle;
    end else if (slot_go) begin
      slot_count <= '0;
    end else if (slot_count != LastCycle) begin
      slot_count <= slot_count + 4'd1;
    end
  end

  // Reference read, then data reads
  assign mark_now = word[0][24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= '0;
      for (int b = 0; b < 4; b++) begin
        read_addr[b] <= '0;
      end
    end else begin
      read_enable[0] <= slot_go | (slot_count == RefCycle);
      read_enable[3:1] <= {3{slot_count == RefCycle}};
      if (slot_go) begin
        read_addr[0] <= rd_common[8:0];
      end
      if (slot_count == RefCycle) begin
        for (int b = 0; b < 4; b++) begin
          read_addr[b] <= mark_now ? pos_next[b][8:0] : pos_active[b][8:0];
        end
      end
    end
  end

  assign rd_en0 = read_enable[0];
  assign rd_en1 = read_enable[1];
  assign rd_en2 = read_enable[2];
  assign rd_en3 = read_enable[3];
  assign rd_addr0 = read_addr[0];
  assign rd_addr1 = read_addr[1];
  assign rd_addr2 = read_addr[2];
  assign rd_addr3 = read_addr[3];

  // Reference word and offsets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_mark <= 1'b0;
      ref_tag <= '0;
      for (int b = 0; b < 4; b++) begin
        offset_active[b] <= '0;
        offset_next[b] <= '0;
      end
    end else if (buffer_restart) begin
      ref_mark <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        offset_active[b] <= '0;
        offset_next[b] <= '0;
      end
    end else begin
      if (slot_count == RefCycle) begin
        ref_mark <= mark_now;
        ref_tag <= word[0][31:25];
        for (int b = 0; b < 4; b++) begin
          if (mark_now) begin
            offset_active[b] <= offset_next[b];
          end
        end
      end
      if (slot_count == NextCycle) begin
        for (int b = 0; b < 4; b++) begin
          offset_next[b] <= align_en ? offset_in[b] : 9'd0;
        end
      end
    end
  end

  // Common read position, released to the write side as the data reads are taken
  assign rd_common_next = rd_common + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_common <= '0;
      rd_common_gray <= '0;
    end else if (buffer_restart) begin
      rd_common <= '0;
      rd_common_gray <= '0;
    end else if (slot_count == NextCycle) begin
      rd_common <= rd_common_next;
      rd_common_gray <= rd_common_next ^ (rd_common_next >> 1);
    end
  end

  // Common symbol position and window
  assign data_cycle = (slot_count == DataCycle) & ~buffer_restart;
  assign sym_pos_step = sym_pos + 14'd1;
  assign beat = ref_mark | (window_left != 14'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_pos <= '0;
      window_left <= '0;
      restart_pending <= 1'b1;
    end else if (buffer_restart) begin
      sym_pos <= '0;
      window_left <= '0;
      restart_pending <= 1'b1;
    end else if (slot_count == DataCycle) begin
      restart_pending <= 1'b0;
      if (ref_mark) begin
        sym_pos <= {2'b00, ng_len};
        window_left <= n_len - 14'd1;
      end else begin
        sym_pos <= ({1'b0, sym_pos_step} == l_len) ? 14'd0 : sym_pos_step;
        if (window_left != 14'd0) begin
          window_left <= window_left - 14'd1;
        end
      end
    end
  end

  // FFT port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_start <= 1'b0;
      fft_tag <= '0;
      for (int b = 0; b < 4; b++) begin
        fft_i[b] <= '0;
        fft_q[b] <= '0;
      end
    end else if (data_cycle && beat) begin
      fft_valid <= 1'b1;
      fft_start <= ref_mark;
      fft_tag <= ref_tag;
      for (int b = 0; b < 4; b++) begin
        fft_i[b] <= word[b][11:0];
        fft_q[b] <= word[b][23:12];
      end
    end else begin
      fft_valid <= 1'b0;
      fft_start <= 1'b0;
    end
  end

  assign fft_b0_i = fft_i[0];
  assign fft_b0_q = fft_q[0];
  assign fft_b1_i = fft_i[1];
  assign fft_b1_q = fft_q[1];
  assign fft_b2_i = fft_i[2];
  assign fft_b2_q = fft_q[2];
  assign fft_b3_i = fft_i[3];
  assign fft_b3_q = fft_q[3];

  // Correlator feed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_restart <= 1'b0;
      for (int b = 0; b < 4; b++) begin
        feed_i[b] <= '0;
        feed_q[b] <= '0;
      end
    end else if (data_cycle) begin
      slot_valid <= 1'b1;
      slot_restart <= restart_pending;
      for (int b = 0; b < 4; b++) begin
        feed_i[b] <= word[b][11:0];
        feed_q[b] <= word[b][23:12];
      end
    end else begin
      slot_valid <= 1'b0;
      slot_restart <= 1'b0;
    end
  end

  assign slot_i0 = feed_i[0];
  assign slot_q0 = feed_q[0];
  assign slot_i1 = feed_i[1];
  assign slot_q1 = feed_q[1];
  assign slot_i2 = feed_i[2];
  assign slot_q2 = feed_q[2];
  assign slot_i3 = feed_i[3];
  assign slot_q3 = feed_q[3];
  assign slot_pos = sym_pos;

endmodule
