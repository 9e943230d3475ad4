// Load-aware bank selector with the request register.
module lfe_selector
  import lfe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // FROM DIRECTORY STAGE
  input  logic [1:0]                                dir_valid,
  input  logic [1:0][KEY_BITS-1:0]                  dir_key,
  input  logic [1:0][TAG_BITS-1:0]                  dir_tag,
  input  logic [1:0][3:0]                           dir_bucket,
  input  logic [1:0][COPIES-1:0][NUM_BANKS-1:0]     dir_copy_bank,
  input  logic [1:0][COPIES-1:0][3:0]               dir_copy_slot,
  input  logic [1:0][NUM_BANKS-1:0]                 dir_mask,

  // HOLD OF THE EARLIER STAGES
  output logic                                      stall,
  output logic                                      split,

  // CONTROL AND BANK STATUS
  input  logic                                      cmd_active,
  input  logic [7:0]                                wait_limit,
  input  logic [NUM_BANKS-1:0]                      bank_cpy_busy,
  input  logic [NUM_BANKS-1:0]                      bank_wr_busy,
  input  logic [1:0]                                credit_return,

  // REQUEST REGISTER
  output logic [NUM_BANKS-1:0]                      req_valid,
  output logic [NUM_BANKS-1:0]                      req_lane,
  output logic [NUM_BANKS-1:0][ADDR_BITS-1:0]       req_addr,
  output logic [1:0][KEY_BITS-1:0]                  req_key,
  output logic [1:0]                                issue_valid,
  output logic [1:0][TAG_BITS-1:0]                  issue_tag
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 1);

  function automatic logic two_or_more(input logic [NUM_BANKS-1:0] bits);
    logic found;
    found = 1'b0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int j = i + 1; j < NUM_BANKS; j++) begin
        found = found | (bits[i] & bits[j]);
      end
    end
    return found;
  endfunction

  function automatic logic exactly_one(input logic [COPIES-1:0] bits);
    logic found;
    found = 1'b0;
    for (int i = 0; i < COPIES; i++) begin
      for (int j = i + 1; j < COPIES; j++) begin
        found = found | (bits[i] & bits[j]);
      end
    end
    return (|bits) & !found;
  endfunction

  function automatic logic [3:0] load_of(input logic [NUM_BANKS-1:0] bank_select,
                                         input logic [NUM_BANKS-1:0][3:0] loads);
    logic [3:0] load;
    load = '0;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (bank_select[bank]) begin
        load = load | loads[bank];
      end
    end
    return load;
  endfunction

  function automatic logic [NUM_BANKS-1:0] bank_of(input logic [COPIES-1:0] copy_select,
                                                   input logic [COPIES-1:0][NUM_BANKS-1:0] copy_bank);
    logic [NUM_BANKS-1:0] bank;
    bank = '0;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (copy_select[copy]) begin
        bank = bank | copy_bank[copy];
      end
    end
    return bank;
  endfunction

  function automatic logic [3:0] slot_of(input logic [COPIES-1:0] copy_select,
                                         input logic [COPIES-1:0][3:0] copy_slot);
    logic [3:0] slot;
    slot = '0;
    for (int copy = 0; copy < COPIES; copy++) begin
      if (copy_select[copy]) begin
        slot = slot | copy_slot[copy];
      end
    end
    return slot;
  endfunction

  function automatic logic [3:0] count_ones(input logic [6:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 7; i++) begin
      count = count + {3'b000, bits[i]};
    end
    return count;
  endfunction

  // BANK STATUS REGISTERS
  // Busy flags, the command flag and the wait limit arrive from far along the
  // spine and are registered here before any use.
  logic [NUM_BANKS-1:0]            cpy_busy_q;
  logic [NUM_BANKS-1:0]            wr_busy_q;
  logic                            cmd_active_q;
  logic [7:0]                      wait_limit_q;
  logic [1:0]                      credit_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpy_busy_q <= '0;
      wr_busy_q <= '0;
      cmd_active_q <= 1'b0;
      wait_limit_q <= '0;
      credit_return_q <= '0;
    end else begin
      cpy_busy_q <= bank_cpy_busy;
      wr_busy_q <= bank_wr_busy;
      cmd_active_q <= cmd_active;
      wait_limit_q <= wait_limit;
      credit_return_q <= credit_return;
    end
  end

  logic                            held_q;
  logic [CREDIT_BITS-1:0]          credit_q;
  logic                            credit_ok_q;
  logic [NUM_BANKS-1:0][3:0]       load_q;
  logic [NUM_BANKS-1:0][6:0]       history_q;   // grants of the last seven cycles
  logic [NUM_BANKS-1:0][7:0]       wait_q;

  // BLOCKED BANKS
  // The block mask is a register of its own, because it starts the grant path.
  logic [NUM_BANKS-1:0]            block_q;
  logic [1:0][NUM_BANKS-1:0]       open_mask;
  logic [1:0][COPIES-1:0]          open_copy;

  for (genvar lane = 0; lane < 2; lane++) begin : g_open
    assign open_mask[lane] = dir_mask[lane] & ~block_q;
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      assign open_copy[lane][copy] = |(dir_copy_bank[lane][copy] & ~block_q);
    end
  end

  // STALL DECISION
  // Whether a pair can go to two banks depends on the masks alone, so the
  // stall comes from registers and is known before the loads are compared.
  logic                            lane0_open;
  logic                            pair_open;
  logic                            issue0;
  logic                            issue1;

  assign lane0_open = |open_mask[0];
  assign pair_open = (|open_mask[0]) & (|open_mask[1]) & two_or_more(open_mask[0] | open_mask[1]);
  assign issue0 = dir_valid[0] & credit_ok_q & lane0_open;
  assign issue1 = issue0 & dir_valid[1] & pair_open;
  assign split = issue0 & dir_valid[1] & !pair_open;
  assign stall = dir_valid[0] & !(issue0 & (issue1 | !dir_valid[1]));

  // COPY LOADS
  logic [1:0][COPIES-1:0][3:0]     copy_load;

  for (genvar lane = 0; lane < 2; lane++) begin : g_load
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      assign copy_load[lane][copy] = load_of(dir_copy_bank[lane][copy], load_q);
    end
  end

  // RANKING
  // Copy i beats copy j when its load is lower, or equal and its index lower.
  logic [1:0][COPIES-1:0][COPIES-1:0]   beats;
  logic [1:0][COPIES-1:0][COPIES-1:0]   beaten_by;
  logic [1:0][COPIES-1:0]               first;
  logic [1:0][COPIES-1:0]               second;

  for (genvar lane = 0; lane < 2; lane++) begin : g_rank
    for (genvar i = 0; i < COPIES; i++) begin : g_row
      for (genvar j = 0; j < COPIES; j++) begin : g_column
        if (i == j) begin : g_self
          assign beats[lane][i][j] = 1'b0;
        end else if (i < j) begin : g_lower
          assign beats[lane][i][j] = open_copy[lane][i] & (copy_load[lane][i] <= copy_load[lane][j]);
        end else begin : g_upper
          assign beats[lane][i][j] = open_copy[lane][i] & (copy_load[lane][i] < copy_load[lane][j]);
        end
        assign beaten_by[lane][j][i] = beats[lane][i][j];
      end
    end
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_place
      assign first[lane][copy] = open_copy[lane][copy] & !(|beaten_by[lane][copy]);
      assign second[lane][copy] = open_copy[lane][copy] & exactly_one(beaten_by[lane][copy]);
    end
  end

  // BEST AND SECOND BANK OF EACH LANE
  logic [1:0][NUM_BANKS-1:0]       best_bank;
  logic [1:0][NUM_BANKS-1:0]       second_bank;
  logic [1:0]                      has_second;

  for (genvar lane = 0; lane < 2; lane++) begin : g_pick
    assign best_bank[lane] = bank_of(first[lane], dir_copy_bank[lane]);
    assign second_bank[lane] = bank_of(second[lane], dir_copy_bank[lane]);
    assign has_second[lane] = |second[lane];
  end

  // GRANT
  logic                            same_bank;
  logic                            lane0_moves;
  logic                            lane1_moves;
  logic [NUM_BANKS-1:0]            grant0;
  logic [NUM_BANKS-1:0]            grant1;
  logic [NUM_BANKS-1:0]            granted;

  assign same_bank = |(best_bank[0] & best_bank[1]);
  assign lane1_moves = same_bank & has_second[1];
  assign lane0_moves = same_bank & !has_second[1] & has_second[0];
  assign grant0 = {NUM_BANKS{issue0}} & (lane0_moves ? second_bank[0] : best_bank[0]);
  assign grant1 = {NUM_BANKS{issue1}} & (lane1_moves ? second_bank[1] : best_bank[1]);
  assign granted = grant0 | grant1;

  // LOAD UPDATE
  // Both possible next loads are formed from registers, so the grant only
  // drives the final select. The window is this cycle's grant plus the seven
  // before it.
  logic [NUM_BANKS-1:0][3:0]       load_next;
  logic [NUM_BANKS-1:0][6:0]       history_next;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank_load
    logic [3:0] window;
    logic [4:0] base;
    logic [4:0] base_plus_one;
    logic [3:0] load_idle;
    logic [3:0] load_granted;

    assign window = count_ones(history_q[bank]);
    assign base = {1'b0, window} + {2'b00, cpy_busy_q[bank], 2'b00} + {2'b00, wr_busy_q[bank], 2'b00};
    assign base_plus_one = base + 5'd1;
    assign load_idle = base[4] ? 4'hf : base[3:0];
    assign load_granted = base_plus_one[4] ? 4'hf : base_plus_one[3:0];
    assign load_next[bank] = granted[bank] ? load_granted : load_idle;
    assign history_next[bank] = {history_q[bank][5:0], granted[bank]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= '0;
      history_q <= '0;
    end else begin
      load_q <= load_next;
      history_q <= history_next;
    end
  end

  // BOUNDED WAIT
  // A blocked bank gets its idle cycle at once, so its wait starts again from
  // zero and it is blocked for one cycle in every WAIT_LIMIT cycles at most.
  // The busy flags seen here still show the served request for the four
  // cycles after the block that the idle cycle takes to reach the bank and
  // its flags to come back, so the wait stays at zero over that round trip.
  localparam int ROUND_TRIP = 4;

  logic [7:0]                      limit;
  logic [NUM_BANKS-1:0][7:0]       wait_next;
  logic [NUM_BANKS-1:0]            urgent_next;
  logic                            held_next;
  logic [NUM_BANKS-1:0][ROUND_TRIP-1:0] served_q;    // blocked in each of the last cycles

  assign limit = (wait_limit_q == 8'd0) ? 8'd1 : wait_limit_q;

  // An urgent bank is blocked while a table command runs and in the cycle
  // after a split, which carries one key at best.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_wait
    logic waiting;
    logic saturated;

    assign waiting = (cpy_busy_q[bank] | wr_busy_q[bank]) & !block_q[bank] & !(|served_q[bank]);
    assign saturated = (wait_q[bank] == 8'hff);
    assign wait_next[bank] = !waiting ? 8'd0 : (saturated ? 8'hff : wait_q[bank] + 8'd1);
    assign urgent_next[bank] = (wait_next[bank] >= limit);
  end

  assign held_next = split | (held_q & stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
      held_q <= 1'b0;
      block_q <= '0;
      served_q <= '0;
    end else begin
      wait_q <= wait_next;
      held_q <= held_next;
      block_q <= urgent_next & {NUM_BANKS{cmd_active_q | held_next}};
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        served_q[bank] <= {served_q[bank][ROUND_TRIP-2:0], block_q[bank]};
      end
    end
  end

  // CREDITS
  logic [CREDIT_BITS-1:0]          credit_next;

  assign credit_next = credit_q - CREDIT_BITS'(issue0) - CREDIT_BITS'(issue1) + CREDIT_BITS'(credit_return_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDIT_BITS'(FIFO_DEPTH);
      credit_ok_q <= 1'b1;
    end else begin
      credit_q <= credit_next;
      credit_ok_q <= (credit_next >= CREDIT_BITS'(2));
    end
  end

  // REQUEST REGISTER
  logic [1:0][NUM_BANKS-1:0][3:0]  bank_slot;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0]  addr_next;

  for (genvar lane = 0; lane < 2; lane++) begin : g_slot
    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
      logic [COPIES-1:0] in_bank;

      for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        assign in_bank[copy] = dir_copy_bank[lane][copy][bank];
      end

      assign bank_slot[lane][bank] = slot_of(in_bank, dir_copy_slot[lane]);
    end
  end

  // A bank without a grant gets address zero, which needs no hold mux.
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_addr
    assign addr_next[bank] = ({ADDR_BITS{grant0[bank]}} & {bank_slot[0][bank], dir_bucket[0]})
                           | ({ADDR_BITS{grant1[bank]}} & {bank_slot[1][bank], dir_bucket[1]});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= '0;
      req_lane <= '0;
      req_addr <= '0;
      issue_valid <= '0;
    end else begin
      req_valid <= granted;
      req_lane <= grant1;
      req_addr <= addr_next;
      issue_valid <= {issue1, issue0};
    end
  end

  // KEYS AND TAGS OF THE ISSUED SLOTS
  logic [1:0]                      key_clk;
  logic [1:0]                      key_load;

  assign key_load = {issue1, issue0};

  for (genvar lane = 0; lane < 2; lane++) begin : g_key
    lfe_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (key_load[lane]),
      .scan_en (scan_en),
      .gclk    (key_clk[lane])
    );

    logic [KEY_BITS-1:0] key_q;
    logic [TAG_BITS-1:0] tag_q;

    always_ff @(posedge key_clk[lane]) begin
      key_q <= dir_key[lane];
      tag_q <= dir_tag[lane];
    end

    assign req_key[lane] = key_q;
    assign issue_tag[lane] = tag_q;
  end

endmodule
