// APB slave with the local registers, passing every other access to the core crossing.
module lfe_apb (
  input  logic        pclk,
  input  logic        rst_n,          // presetn synchronised into pclk
  input  logic        core_rst_n,     // rst_n from its reset synchroniser in pclk

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // CORE CROSSING
  output logic        cross_start,
  input  logic        cross_idle,
  input  logic        cross_request,
  input  logic        cross_done,
  input  logic [31:0] cross_rdata,
  input  logic        cross_err
);

  localparam logic [31:0] ID_VALUE = 32'h4C46_0001;

  typedef enum logic [1:0] {
    IDLE,
    HOLD,             // core access waiting for the crossing to return to idle
    WAIT              // core access in the crossing
  } apb_state_t;

  apb_state_t  state;
  apb_state_t  next_state;
  logic        core_running;
  logic        setup;
  logic        local_access;
  logic        local_error;          // write or unaligned address
  logic        core_access;
  logic        local_response;
  logic        reset_response;
  logic        core_response;
  logic [31:0] local_rdata;
  logic        ready;

  // CORE RESET STATUS
  // The reset synchroniser asserts asynchronously, so LOCAL_STATUS reads it
  // through two more stages. They have no reset of their own and run while
  // presetn is asserted, so the first read after presetn is already correct.
  lfe_sync #(
    .STAGES (2)
  ) u_core_state_sync (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // DECODE
  // An access is taken in its setup phase, or in its access phase when it
  // began while presetn was still being released, so that it is never lost.
  // The cycle that answers it is never taken as a new access.
  assign setup = psel & !ready;
  assign local_access = (paddr[11:3] == 9'd0);
  assign local_error = pwrite | (paddr[1:0] != 2'd0);
  assign local_rdata = paddr[2] ? {31'd0, !core_running} : ID_VALUE;

  // CONTROL
  // core_running falls two cycles after the crossing enters reset. A core
  // access started in between finds its request held low and ends with an
  // error one cycle later.
  assign core_access = setup & !local_access;
  assign cross_start = (((state == IDLE) & core_access & core_running) | (state == HOLD)) & cross_idle;
  assign local_response = (state == IDLE) & setup & local_access;
  assign reset_response = (state == IDLE) & core_access & !core_running;
  assign core_response = (state == WAIT) & (cross_done | !cross_request);

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (core_access & core_running & cross_idle) begin
          next_state = WAIT;
        end else if (core_access & core_running) begin
          next_state = HOLD;
        end
      end
      HOLD: begin
        if (cross_idle) begin
          next_state = WAIT;
        end
      end
      WAIT: begin
        if (core_response) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  // RESPONSE
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state <= IDLE;
      ready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      state <= next_state;
      ready <= local_response | reset_response | core_response;
      if (local_response) begin
        pslverr <= local_error;
        prdata <= local_error ? 32'd0 : local_rdata;
      end else if (reset_response) begin
        pslverr <= 1'b1;
        prdata <= 32'd0;
      end else if (core_response) begin
        pslverr <= !cross_done | cross_err;
        prdata <= cross_done ? cross_rdata : 32'd0;
      end
    end
  end

  // The reset term drops pready with the asynchronous assertion of presetn.
  assign pready = ready & rst_n;

endmodule
