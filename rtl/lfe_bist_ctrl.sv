// Memory BIST sequence of all banks and the wait for the table clear after reset.
module lfe_bist_ctrl
  import lfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // START REQUESTS
  input  logic                           tap_bist_start,
  input  logic                           apb_bist_start,

  // TRAFFIC AND ENGINE
  input  logic                           fe_idle,
  input  logic                           engine_idle,
  output logic                           fe_open,
  output logic                           engine_hold,    // no new engine work, a copy is aborted
  output logic                           restore,        // directory, counters and rebalancer to reset state
  output logic                           bist_finish,

  // BANKS
  output logic                           bank_bist_start,
  input  logic [NUM_BANKS-1:0]           bank_bist_ready,
  input  logic [NUM_BANKS-1:0]           bank_bist_busy,
  input  logic [NUM_BANKS-1:0]           bank_bist_done,
  input  logic [NUM_BANKS*WAYS-1:0]      bank_bist_fail,
  input  logic [NUM_BANKS*WAYS*8-1:0]    bank_bist_fail_addr,

  // STATUS
  output logic                           bist_busy,
  output logic                           bist_done,
  output logic                           bist_pass,
  output logic [287:0]                   bist_result
);

  localparam int SRAMS = NUM_BANKS * WAYS;

  typedef enum logic [2:0] {
    CLEAR,      // table clear after reset
    OPEN,
    DRAIN,      // traffic closed, waiting for the front end and the engine
    START,
    LAUNCH,     // waiting for every bank to take the start
    RUN,
    FINISH
  } state_t;

  // DRAIN lasts SETTLE_CYCLES. The pass flag and the results are cleared only
  // when the run starts, and the TAP crossing clears its done two clk cycles
  // after the request, so the results it can still capture are the old ones.
  localparam int SETTLE_CYCLES = 80;

  state_t     state;
  logic       request;
  logic       pending;
  logic [6:0] settle;
  logic       all_ready;
  logic       all_busy;
  logic       all_done;
  logic       results_valid;

  assign request = tap_bist_start || apb_bist_start;

  // BANK STATUS
  // The flags have passed the spine register already and are registered
  // again here, so the sequence sees them two cycles late. Ready, busy and
  // done take the same path, so each wait below is for a level that stays
  // true once reached, and none counts cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_ready <= 1'b0;
      all_busy  <= 1'b0;
      all_done  <= 1'b0;
    end else begin
      all_ready <= &bank_bist_ready;
      all_busy  <= &bank_bist_busy;
      all_done  <= &bank_bist_done;
    end
  end

  // SEQUENCE
  // req_ready follows fe_open through a register and fe_idle is a register
  // too, so fe_idle can show idle for two cycles after the close while a key
  // still enters. The settle count holds DRAIN for longer than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= CLEAR;
      pending         <= 1'b0;
      settle          <= '0;
      fe_open         <= 1'b0;
      bank_bist_start <= 1'b0;
    end else begin
      bank_bist_start <= 1'b0;
      case (state)
        CLEAR: begin
          if (request) begin
            pending <= 1'b1;
          end
          if (all_ready) begin
            if (pending || request) begin
              state <= DRAIN;
            end else begin
              state   <= OPEN;
              fe_open <= 1'b1;
            end
          end
        end
        OPEN: begin
          if (request) begin
            state   <= DRAIN;
            fe_open <= 1'b0;
          end
        end
        DRAIN: begin
          pending <= 1'b0;
          if (settle != 7'(SETTLE_CYCLES - 1)) begin
            settle <= settle + 1'b1;
          end else if (fe_idle && engine_idle && all_ready) begin
            state  <= START;
            settle <= '0;
          end
        end
        START: begin
          state           <= LAUNCH;
          bank_bist_start <= 1'b1;
        end
        LAUNCH: begin
          if (all_busy) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (all_ready && all_done) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state   <= OPEN;
          fe_open <= 1'b1;
        end
        default: begin
          state <= CLEAR;
        end
      endcase
    end
  end

  assign engine_hold = state != OPEN;
  assign restore     = state == FINISH;
  assign bist_finish = state == FINISH;

  // STATUS
  assign bist_busy = state == DRAIN || state == START || state == LAUNCH
                  || state == RUN || state == FINISH || (state == CLEAR && pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done     <= 1'b0;
      bist_pass     <= 1'b0;
      results_valid <= 1'b0;
    end else if (state == FINISH) begin
      bist_done     <= 1'b1;
      bist_pass     <= !(|bank_bist_fail);
      results_valid <= 1'b1;
    end else if (state == START) begin
      bist_pass     <= 1'b0;
      results_valid <= 1'b0;
    end else if (state == OPEN && request) begin
      bist_done     <= 1'b0;
    end
  end

  // RESULTS
  // The banks hold their fail flags and addresses until the next start, and
  // the spine's copy of them is current one cycle after the last change,
  // ahead of the done seen here. The result is taken from that copy.
  always_comb begin
    bist_result = '0;
    for (int sram = 0; sram < SRAMS; sram++) begin
      bist_result[sram]              = results_valid && !bank_bist_fail[sram];
      bist_result[32 + 8*sram +: 8]  = bank_bist_fail_addr[8*sram +: 8];
    end
  end

endmodule
