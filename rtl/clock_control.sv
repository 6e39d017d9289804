// Root clock control of one domain: the root mux and, where HAS_GATE is set, the single root gate with its idle
// enable and the on-chip clock controller (OCC).
// In func the gate follows a flop on the ungated root, fed by the domain's stay_on register and by the wake-up
// flops. In test mode that flop is held at zero and the OCC, clocked by the functional clock ahead of the mux,
// owns the gate and the mux select: once it has seen scan_en high, a fall of scan_en makes it close the gate,
// change the mux over while test_clk is quiet, pass exactly two functional pulses (launch and capture), and change
// back once scan_en rises.
module clock_control #(
  parameter bit HAS_GATE    = 1'b1,
  parameter int ASYNC_WAKES = 1,
  parameter int SYNC_WAKES  = 1,
  parameter bit DIRECT_WAKE = 1'b0
) (
  input  logic                   clk_func,
  input  logic                   clk_test,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic                   test_cap,
  input  logic                   stay_on,
  input  logic [ASYNC_WAKES-1:0] wake_async,
  input  logic [SYNC_WAKES-1:0]  wake_sync,
  output logic                   clk_root,
  output logic                   clk_gated,
  output logic                   clk_running,
  output logic                   wake,
  output logic [SYNC_WAKES-1:0]  wake_sync_seen
);

  typedef enum logic [2:0] {
    OCC_ENTRY,
    OCC_SHIFT,
    OCC_CLOSE,
    OCC_SWITCH,
    OCC_PULSE,
    OCC_DONE,
    OCC_BACK
  } occ_state_t;

  logic sel_func;

  clock_mux u_mux (
    .clk_func (clk_func),
    .clk_test (clk_test),
    .sel_func (sel_func),
    .clk_out  (clk_root)
  );

  if (HAS_GATE) begin : g_gate

    // OCC on the functional clock
    logic       scan_en_sync;
    logic       capture;
    occ_state_t occ_state;
    logic       occ_dwell;
    logic       occ_sel_func;
    logic       occ_gate_en;

    sync_2ff #(.WIDTH(1)) u_sync_scan_en (
      .clk   (clk_func),
      .rst_n (rst_n),
      .d     (scan_en),
      .q     (scan_en_sync)
    );

    assign capture = test_mode && test_cap;

    // Each of CLOSE, SWITCH, PULSE and BACK lasts two functional cycles, counted by occ_dwell
    always_ff @(posedge clk_func or negedge rst_n) begin
      if (!rst_n) begin
        occ_state    <= OCC_ENTRY;
        occ_dwell    <= 1'b0;
        occ_sel_func <= 1'b0;
        occ_gate_en  <= 1'b1;
      end else if (!capture) begin
        occ_state    <= OCC_ENTRY;
        occ_dwell    <= 1'b0;
        occ_sel_func <= 1'b0;
        occ_gate_en  <= 1'b1;
      end else begin
        occ_dwell <= !occ_dwell;
        case (occ_state)
          // The synchronizer still holds a low scan_en for two edges after a reset or after test-mode entry,
          // so a fall only counts once scan_en has been seen high
          OCC_ENTRY: begin
            occ_dwell <= 1'b0;
            if (scan_en_sync) begin
              occ_state <= OCC_SHIFT;
            end
          end
          OCC_SHIFT: begin
            occ_dwell <= 1'b0;
            if (!scan_en_sync) begin
              occ_state   <= OCC_CLOSE;
              occ_gate_en <= 1'b0;
            end
          end
          OCC_CLOSE: begin
            if (occ_dwell) begin
              occ_state    <= OCC_SWITCH;
              occ_sel_func <= 1'b1;
            end
          end
          OCC_SWITCH: begin
            if (occ_dwell) begin
              occ_state   <= OCC_PULSE;
              occ_gate_en <= 1'b1;
            end
          end
          OCC_PULSE: begin
            if (occ_dwell) begin
              occ_state   <= OCC_DONE;
              occ_gate_en <= 1'b0;
            end
          end
          OCC_DONE: begin
            occ_dwell <= 1'b0;
            if (scan_en_sync) begin
              occ_state    <= OCC_BACK;
              occ_sel_func <= 1'b0;
            end
          end
          OCC_BACK: begin
            if (occ_dwell) begin
              occ_state   <= OCC_SHIFT;
              occ_gate_en <= 1'b1;
            end
          end
          default: begin
            occ_state    <= OCC_ENTRY;
            occ_dwell    <= 1'b0;
            occ_sel_func <= 1'b0;
            occ_gate_en  <= 1'b1;
          end
        endcase
      end
    end

    // wake-up flops on the ungated root
    logic [ASYNC_WAKES-1:0] wake_async_sync;
    logic [SYNC_WAKES-1:0]  wake_sync_q;

    sync_2ff #(.WIDTH(ASYNC_WAKES)) u_sync_wake (
      .clk   (clk_root),
      .rst_n (rst_n),
      .d     (wake_async),
      .q     (wake_async_sync)
    );

    always_ff @(posedge clk_root or negedge rst_n) begin
      if (!rst_n)
        wake_sync_q <= '0;
      else
        wake_sync_q <= wake_sync;
    end

    // A wake-up is held for eight cycles, so that a pulse source such as the tuner strobe, which the domain only
    // sees once its gate has opened, arrives again while the gate is still open
    logic       wake_now;
    logic [2:0] wake_hold;

    assign wake_now = (|wake_async_sync) || (|wake_sync_q);

    always_ff @(posedge clk_root or negedge rst_n) begin
      if (!rst_n)
        wake_hold <= '0;
      else if (wake_now)
        wake_hold <= 3'd7;
      else if (wake_hold != 3'd0)
        wake_hold <= wake_hold - 3'd1;
    end

    assign wake           = wake_now || (wake_hold != 3'd0);
    assign wake_sync_seen = wake_sync_q;

    // Idle enable beside the gate. It resets open so that the domain sees clock edges while its reset is
    // released, and it stays at zero in test mode so that only the OCC drives the gate.
    // With DIRECT_WAKE the synchronous wake inputs also set the enable on the edge that samples them. The front
    // may register a tuner strobe on its last gated edge, and the round of branch slots that the strobe starts
    // must not lose the edge after it. A strobe that finds the gate closed opens it for the next edge, which
    // then sees that strobe in wake_sync_seen.
    logic idle_gate_en;
    logic idle_request;
    logic gate_en;

    assign idle_request = stay_on || wake || (DIRECT_WAKE && (|wake_sync));

    always_ff @(posedge clk_root or negedge rst_n) begin
      if (!rst_n)
        idle_gate_en <= 1'b1;
      else
        idle_gate_en <= !test_mode && idle_request;
    end

    assign gate_en     = test_mode ? occ_gate_en : idle_gate_en;
    assign sel_func    = !test_mode || occ_sel_func;
    assign clk_running = idle_gate_en;

    clock_gate u_gate (
      .clk       (clk_root),
      .enable    (gate_en),
      .clk_gated (clk_gated)
    );

  end else begin : g_no_gate

    assign sel_func       = !test_mode || (test_cap && !scan_en);
    assign clk_gated      = clk_root;
    assign clk_running    = 1'b1;
    assign wake           = 1'b0;
    assign wake_sync_seen = '0;

  end

endmodule
