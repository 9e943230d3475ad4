module lfe_tb;
  import lfe_ref_model::*;

  localparam int SCAN_CHAINS = 106;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] LOCAL_STATUS_ADDR = 12'h004;
  localparam logic [11:0] CTRL_ADDR = 12'h010;
  localparam logic [11:0] EPOCH_ADDR = 12'h014;
  localparam logic [11:0] HOT_ADDR = 12'h018;
  localparam logic [11:0] COLD_ADDR = 12'h01C;
  localparam logic [11:0] WAIT_LIMIT_ADDR = 12'h020;
  localparam logic [11:0] STATUS_ADDR = 12'h024;
  localparam logic [11:0] IRQ_STATUS_ADDR = 12'h028;
  localparam logic [11:0] ECC_CE_ADDR = 12'h030;
  localparam logic [11:0] ECC_UE_ADDR = 12'h034;
  localparam logic [11:0] STAGE_KEY0_ADDR = 12'h040;
  localparam logic [11:0] STAGE_ENTRY_ADDR = 12'h04C;
  localparam logic [11:0] STAGE_WAY_ADDR = 12'h050;
  localparam logic [11:0] FLIP0_ADDR = 12'h060;
  localparam logic [11:0] CMD_ADDR = 12'h070;
  localparam logic [11:0] STAGE_HASH_ADDR = 12'h074;
  localparam logic [11:0] READ_STATUS_ADDR = 12'h078;
  localparam logic [11:0] READ_KEY0_ADDR = 12'h080;
  localparam logic [11:0] READ_ENTRY_ADDR = 12'h08C;
  localparam logic [11:0] BIST_CTRL_ADDR = 12'h090;
  localparam logic [11:0] BIST_PASS_ADDR = 12'h094;
  localparam logic [11:0] BIST_FAIL_ADDR = 12'h0A0;
  localparam logic [11:0] DIR_ADDR = 12'h100;
  localparam logic [11:0] HITS_ADDR = 12'h200;
  localparam logic [11:0] SLOTS_ADDR = 12'h300;

  localparam logic [31:0] ID_VALUE = 32'h4C46_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0B1E_0001;

  localparam int TABLE_WRITE = 1;
  localparam int DIAG_WRITE = 2;
  localparam int TABLE_READ = 3;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_SCAN_CONFIG = 4'b0010;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_RES = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Reset lengths in ns and the figures of the table clear and BIST run
  localparam real CORE_RESET_NS = 50.0;
  localparam real APB_RESET_NS = 50.0;
  localparam real TAP_RESET_NS = 10.0;
  localparam int CLEAR_MIN_CYCLES = 256;
  localparam int CLEAR_MAX_CYCLES = 400;
  localparam int MARCH_CYCLES = 2560;
  localparam int BIST_STRETCH = 1000;      // a req_ready low stretch this long is a BIST run

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic trst_n = 1'b1;
  bit rst_n_drive = 1'b1;
  bit presetn_drive = 1'b1;
  bit trst_n_drive = 1'b1;
  bit tck_enable = 1'b1;
  real clk_half = 0.5;
  real tck_half = 10.0;                  // ns, raised for a slow TCK

  // DUT PORTS
  logic [1:0] req_valid = 2'b00;
  logic [191:0] req_key = '0;
  logic [31:0] req_tag = '0;
  logic req_ready;
  logic [1:0] rsp_valid;
  logic [79:0] rsp_data;
  logic rsp_ready = 1'b0;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic irq;
  logic tms;
  logic tdi;
  logic tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  burgos_lfe dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pclk      (pclk),
    .presetn   (presetn),
    .tck       (tck),
    .trst_n    (trst_n),
    .req_valid (req_valid),
    .req_key   (req_key),
    .req_tag   (req_tag),
    .req_ready (req_ready),
    .rsp_valid (rsp_valid),
    .rsp_data  (rsp_data),
    .rsp_ready (rsp_ready),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .irq       (irq),
    .tms       (tms),
    .tdi       (tdi),
    .tdo       (tdo),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  lfe_apb_bfm u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (psel),
    .penable (penable),
    .pwrite  (pwrite),
    .paddr   (paddr),
    .pwdata  (pwdata),
    .prdata  (prdata),
    .pready  (pready),
    .pslverr (pslverr)
  );

  lfe_jtag_bfm u_jtag (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo)
  );

  // The reset pins follow their drive bits through these blocks, for the
  // same reason as the pins of the BFMs.
  always @(rst_n_drive) rst_n <= rst_n_drive;
  always @(presetn_drive) presetn <= presetn_drive;
  always @(trst_n_drive) trst_n <= trst_n_drive;

  // Periods are 1.0 ns (or +period_ns), 10 ns and 20 ns. The slower clocks
  // start at an odd phase so that the domains never share an edge. A slow
  // TCK keeps that phase, because its half period is a whole number of ns.
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      clk_half = period / 2.0;
    end
    fork
      forever begin
        #(clk_half * 1ns);
        clk = ~clk;
      end
      begin
        #(3.217ns);
        forever begin
          #(5ns);
          pclk = ~pclk;
        end
      end
      begin
        #(7.593ns);
        forever begin
          #(tck_half * 1ns);
          if (tck_enable) begin
            tck = ~tck;
          end
        end
      end
    join_none
  end

  // ERRORS AND END OF RUN
  int errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  task automatic finish_run();
    errors += u_apb.errors;
    if (errors == 0) begin
      $display("run %s done at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    real limit_us;
    limit_us = 200.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (test_name == "workload") limit_us = 150.0;
    #(limit_us * 1us);
    $display("ERROR watchdog: run %s still going after %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // REFERENCE MODEL
  lfe_table table_model = new();

  // REQUEST DRIVER AND SCOREBOARD
  typedef struct {
    logic [1:0] valid;
    key_t key0;
    key_t key1;
    logic [15:0] tag0;
    logic [15:0] tag1;
    int latency0;          // expected latency, 0 when not checked
    int latency1;
    int probe0;            // index of a recorded outcome, -1 for none
  } beat_t;

  typedef struct {
    logic [15:0] tag;
    key_t key;
    lookup_t result;
    bit has_other;
    lookup_t other;
    int accepted;
    int presented;
    int latency;
    int probe;
  } expect_t;

  beat_t beats [$];
  beat_t presented;
  bit presented_set = 0;
  expect_t expected [$];
  logic [15:0] next_tag = 16'h0000;

  int cycle = 0;
  bit checking = 0;                      // a core reset has acted
  bit ready_seen = 0;
  logic [1:0] rsp_valid_seen = 2'b00;
  logic [79:0] rsp_data_seen = '0;
  bit rsp_ready_driven = 0;
  bit rst_at_edge = 0;
  bit core_reset_pending = 0;

  int rsp_mode = 1;                      // 0 low, 1 high, 2 random
  int rsp_ready_percent = 50;

  int keys_accepted = 0;
  int results_taken = 0;
  bit window_open = 0;
  int window_cycles = 0;
  int window_keys = 0;
  int window_stalls = 0;
  int ready_low_run = 0;
  int last_low_stretch = 0;
  int longest_low = 0;
  int bist_stretch = 0;
  bit window_armed = 0;
  int window_start_size = 0;
  int window_stop_size = 0;
  realtime window_start_time = 0;
  realtime window_end_time = 0;
  int bist_runs_seen = 0;
  int latency_min [NUM_BANKS];
  int latency_max [NUM_BANKS];
  int latency_count [NUM_BANKS];
  int probe_outcome [int];
  int probe_hit [int];

  bit traffic_on = 0;
  int traffic_kind = 0;                  // 0 random, 1 one group on both lanes, 2 one group on lane 0, 3 sweep, 4 one bank on lane 0
  int traffic_percent = 100;             // chance of a beat in a cycle
  int traffic_group = 0;
  int traffic_group_percent = 50;
  key_t traffic_pool [$];
  int group_lookups [GROUPS];            // keys accepted by group

  // Background of the rebalancer sweep. Banks take lookups in the ratio of
  // their weights, in a fixed rotation, so that the ranking of an epoch is
  // known without modelling the selector.
  int sweep_weight [NUM_BANKS];
  int sweep_list [$];
  int sweep_next = 0;
  int sweep_hot = 0;
  int sweep_skip_low = 0;
  int sweep_skip_high = -1;
  logic [31:0] known [GROUPS];           // DIR as last read
  int freed_cycle [NUM_BANKS][SLOTS];

  initial begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      latency_min[b] = 1000000;
      latency_max[b] = 0;
      latency_count[b] = 0;
    end
  end

  always @(posedge clk) begin
    rst_at_edge = rst_n;
  end

  always @(negedge rst_n) begin
    core_reset_pending = 1;
  end

  function automatic key_t random_key();
    /*verilator no_inline_task*/
    return {$urandom, $urandom, $urandom};
  endfunction

  function automatic void accept_key(key_t key, logic [15:0] tag, int latency, int probe);
    expect_t item;
    realtime edge_time;
    edge_time = $realtime - clk_half * 1ns;
    table_model.expect_lookup(key, edge_time, item.result, item.has_other, item.other);
    item.tag = tag;
    item.key = key;
    item.accepted = cycle;
    item.presented = -1;
    item.latency = latency;
    item.probe = probe;
    expected.push_back(item);
    keys_accepted++;
    group_lookups[hash_group(key)]++;
  endfunction

  function automatic bit result_matches(logic [39:0] data, logic [15:0] tag, lookup_t result);
    /*verilator no_inline_task*/
    return data[39:24] == tag && data[23] == result.hit && data[22:0] == (result.hit ? result.action : 23'h0);
  endfunction

  function automatic void check_lane(int index, logic [39:0] data);
    expect_t item;
    int latency;
    int bank;
    if (expected.size() <= index) begin
      fail($sformatf("result on rsp_ lane %0d (tag %h) with no key outstanding", index, data[39:24]));
      return;
    end
    item = expected[index];
    if (result_matches(data, item.tag, item.result)) begin
      if (item.probe >= 0) begin
        probe_outcome[item.probe] = 0;
        probe_hit[item.probe] = data[23];
      end
    end else if (item.has_other && result_matches(data, item.tag, item.other)) begin
      if (item.probe >= 0) begin
        probe_outcome[item.probe] = 1;
        probe_hit[item.probe] = data[23];
      end
    end else if (item.presented < 0) begin
      fail($sformatf("lane %0d result tag %h hit %b action %h, expected tag %h hit %b action %h (key %h)",
                     index, data[39:24], data[23], data[22:0], item.tag, item.result.hit,
                     item.result.hit ? item.result.action : 23'h0, item.key));
    end
    if (item.presented < 0) begin
      item.presented = cycle;
      latency = cycle - item.accepted;
      bank = home_bank(hash_group(item.key));
      if (item.latency != 0) begin
        if (latency != item.latency) begin
          fail($sformatf("tag %h from home bank %0d: latency %0d, expected %0d", item.tag, bank, latency, item.latency));
        end
        if (latency < latency_min[bank]) latency_min[bank] = latency;
        if (latency > latency_max[bank]) latency_max[bank] = latency;
        latency_count[bank]++;
      end
      expected[index] = item;
    end
  endfunction

  function automatic beat_t make_beat(logic [1:0] valid, key_t key0, key_t key1, int latency0, int latency1);
    /*verilator no_inline_task*/
    beat_t beat;
    beat.valid = valid;
    beat.key0 = key0;
    beat.key1 = key1;
    beat.tag0 = 16'h0000;
    beat.tag1 = 16'h0000;
    beat.latency0 = latency0;
    beat.latency1 = latency1;
    beat.probe0 = -1;
    return beat;
  endfunction

  function automatic key_t pool_key();
    if (traffic_pool.size() > 0 && $urandom_range(99) < 60) begin
      return traffic_pool[$urandom_range(traffic_pool.size() - 1)];
    end
    return random_key();
  endfunction

  always @(negedge clk) begin
    bit taken;
    int count;
    cycle++;

    // REQUEST AT THE LAST EDGE
    taken = 0;
    if (presented_set && presented.valid != 2'b00 && ready_seen && rst_at_edge) begin
      taken = 1;
      if (presented.valid[0]) accept_key(presented.key0, presented.tag0, presented.latency0, presented.probe0);
      if (presented.valid[1]) accept_key(presented.key1, presented.tag1, presented.latency1, -1);
      if (window_open) window_keys += presented.valid[0] + presented.valid[1];
    end
    if (window_open) begin
      window_cycles++;
      if (presented_set && presented.valid != 2'b00 && !taken) window_stalls++;
    end

    // RESULTS AT THE LAST EDGE
    if (rsp_ready_driven && rsp_valid_seen[0] && rst_at_edge) begin
      count = rsp_valid_seen[1] ? 2 : 1;
      for (int i = 0; i < count; i++) begin
        if (expected.size() > 0) begin
          void'(expected.pop_front());
          results_taken++;
        end
      end
    end

    // CORE RESET
    if (!rst_n || core_reset_pending) begin
      expected.delete();
      table_model.clear();
      foreach (group_lookups[g]) group_lookups[g] = 0;
      core_reset_pending = 0;
      ready_low_run = 0;
      if (checking && (req_ready !== 1'b0 || rsp_valid !== 2'b00)) begin
        fail($sformatf("req_ready %b rsp_valid %b while rst_n is asserted", req_ready, rsp_valid));
      end
    end else if (checking) begin
      if (rsp_valid_seen != 2'b00 && !rsp_ready_driven && rst_at_edge) begin
        if (rsp_valid !== rsp_valid_seen
            || (rsp_valid_seen[0] && rsp_data[39:0] !== rsp_data_seen[39:0])
            || (rsp_valid_seen[1] && rsp_data[79:40] !== rsp_data_seen[79:40])) begin
          fail("rsp_ changed while rsp_ready was low");
        end
      end
      if (rsp_valid == 2'b10) begin
        fail("rsp_valid[1] without rsp_valid[0]");
      end
      if (rsp_valid[0]) check_lane(0, rsp_data[39:0]);
      if (rsp_valid[1]) check_lane(1, rsp_data[79:40]);

      // A stretch of req_ready low this long is a BIST run, which empties
      // the tables. No key is accepted during it.
      if (!req_ready) begin
        ready_low_run++;
        if (ready_low_run > longest_low) longest_low = ready_low_run;
        if (ready_low_run == BIST_STRETCH) begin
          bist_runs_seen++;
          table_model.clear();
        end
      end else begin
        if (ready_low_run > 0) last_low_stretch = ready_low_run;
        if (ready_low_run >= BIST_STRETCH) bist_stretch = ready_low_run;
        ready_low_run = 0;
      end
    end
    rsp_valid_seen = rsp_valid;
    rsp_data_seen = rsp_data;

    // NEXT RESPONSE READY
    case (rsp_mode)
      0: rsp_ready_driven = 0;
      1: rsp_ready_driven = 1;
      default: rsp_ready_driven = $urandom_range(99) < rsp_ready_percent;
    endcase
    rsp_ready = rsp_ready_driven;

    // BACKGROUND TRAFFIC
    if (traffic_on && beats.size() < 4 && $urandom_range(99) < traffic_percent) begin
      beats.push_back(traffic_beat());
    end

    // MEASURED WINDOW, by the number of beats still queued
    if (window_armed && !window_open && beats.size() <= window_start_size) begin
      window_cycles = 0;
      window_keys = 0;
      window_stalls = 0;
      window_open = 1;
      window_start_time = $realtime;
    end
    if (window_open && window_armed && beats.size() <= window_stop_size) begin
      window_open = 0;
      window_armed = 0;
      window_end_time = $realtime;
    end

    // NEXT REQUEST
    if (!presented_set || taken || presented.valid == 2'b00) begin
      presented_set = beats.size() > 0;
      if (presented_set) begin
        presented = beats.pop_front();
        presented.tag0 = next_tag;
        presented.tag1 = next_tag + 16'd1;
        next_tag += 16'd2;
      end
    end
    if (presented_set) begin
      req_valid = presented.valid;
      req_key = {presented.key1, presented.key0};
      req_tag = {presented.tag1, presented.tag0};
    end else begin
      req_valid = 2'b00;
      req_key = {random_key(), random_key()};
      req_tag = 32'($urandom);
    end
    ready_seen = req_ready;
  end

  // Forced low from the asynchronous assertion
  always @(negedge rst_n) begin
    #(10ps);
    if (checking && !rst_n && (req_ready !== 1'b0 || rsp_valid !== 2'b00)) begin
      fail($sformatf("req_ready %b rsp_valid %b 10 ps after rst_n fell (%0t %b)", req_ready, rsp_valid, $realtime, rst_n));
    end
  end

  always @(negedge presetn) begin
    #(10ps);
    if (checking && !presetn && pready !== 1'b0) begin
      fail("pready high 10 ps after presetn fell");
    end
  end

  always @(negedge pclk) begin
    if (checking && !presetn && pready !== 1'b0) begin
      fail("pready high while presetn is asserted");
    end
  end

  // APB REQUESTS
  // Every access goes through one process, which serves concurrent callers
  // in order and keeps the BFM's code in one place.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests [$];
  int apb_issued = 0;
  int apb_completed = 0;
  logic [31:0] apb_read_data [int];
  bit apb_error [int];
  bit apb_dropped [int];
  realtime apb_started [int];
  realtime apb_finished [int];

  initial begin
    apb_request_t request;
    logic [31:0] read_data;
    bit error;
    bit dropped;
    realtime started;
    realtime finished;
    forever begin
      wait (apb_requests.size() > 0);
      request = apb_requests.pop_front();
      u_apb.access(request.write, request.address, request.data, read_data, error, dropped, started, finished);
      apb_read_data[apb_completed + 1] = read_data;
      apb_error[apb_completed + 1] = error;
      apb_dropped[apb_completed + 1] = dropped;
      apb_started[apb_completed + 1] = started;
      apb_finished[apb_completed + 1] = finished;
      apb_completed++;
    end
  end

  // STAGING AND ENTRIES
  // Keys of a run share their upper bits, so that staging a new key takes
  // one register write.
  logic [31:0] staged [16];
  bit staged_known [16];
  key_t written [GROUPS][$];            // entries written, by group
  int entry_way [key_t];
  logic [79:0] run_upper;
  key_t loading_key [NUM_BANKS];        // a key of a group with one copy, by bank
  int next_probe = 0;
  realtime started_time;
  realtime finished_time;
  logic [287:0] tap_data;

  // BIST result expected from the SRAM model, which fails one SRAM at one
  // address when the run names it with +ram_fault and +ram_fault_addr
  int ram_fault = -1;
  int ram_fault_addr = 0;
  logic [287:0] bist_expected = {256'h0, 32'hFFFF_FFFF};
  logic [31:0] bist_ctrl_done = 32'h6;

  // TAP captures around one BIST start, with the time of each capture edge
  longint capture_ps [$];
  logic [287:0] capture_data [$];

  localparam int WORKLOAD_BEATS = 4000;
  localparam int FREE_BANK = 5;          // bank of the lane-0 flow, and its group
  localparam int FREE_EPOCH = 128;
  localparam int FREE_FIRST_LIMIT = 98;
  localparam int FREE_EPOCH_SEEN = 48;   // epoch end to the pready of the EPOCH write that ends it

  logic [11:0] unlisted [] = '{12'h008, 12'h00C, 12'h02C, 12'h038, 12'h03C, 12'h054, 12'h05C, 12'h07C,
                               12'h098, 12'h09C, 12'h0C0, 12'h0FC, 12'h1C0, 12'h1FC, 12'h2C0, 12'h2FC,
                               12'h320, 12'h3FC, 12'h400, 12'h800, 12'hFFC};

  function automatic key_t new_key(int group, int bucket);
    return key_for(group, bucket, run_upper, $urandom_range(79));
  endfunction

  function automatic key_t group_key(int group);
    if (written[group].size() > 0 && $urandom_range(99) < 60) begin
      return written[group][$urandom_range(written[group].size() - 1)];
    end
    return new_key(group, $urandom_range(BUCKETS - 1));
  endfunction

  function automatic int other_bank_group(int group);
    int other;
    do begin
      other = $urandom_range(GROUPS - 1);
    end while (home_bank(other) == home_bank(group));
    return other;
  endfunction

  // A group of neither bank 0 nor the bank of the first key
  function automatic int far_group(int first);
    int other;
    do begin
      other = $urandom_range(GROUPS - 1);
    end while (home_bank(other) == 0 || home_bank(other) == home_bank(first));
    return other;
  endfunction

  // A key of a single-copy group of the next bank in the rotation.
  function automatic key_t background_key();
    int bank;
    int group;
    bank = sweep_list[sweep_next];
    sweep_next = (sweep_next + 1) % sweep_list.size();
    do group = bank + NUM_BANKS * $urandom_range(GROUPS / NUM_BANKS - 1);
    while (group >= sweep_skip_low && group <= sweep_skip_high);
    return group_key(group);
  endfunction

  // BACKGROUND TRAFFIC
  function automatic beat_t traffic_beat();
    int first;
    key_t key;
    case (traffic_kind)
      3: begin
        key = $urandom_range(99) < 50 ? group_key(sweep_hot) : background_key();
        return make_beat(2'b11, key, background_key(), 0, 0);
      end
      1: return make_beat(2'b11, group_key(traffic_group), group_key(traffic_group), 0, 0);
      2: begin
        first = $urandom_range(99) < traffic_group_percent ? traffic_group : other_bank_group(traffic_group);
        return make_beat(2'b11, group_key(first), group_key(other_bank_group(first)), 0, 0);
      end
      4: return make_beat(2'b11, group_key(traffic_group), group_key(far_group(traffic_group)), 0, 0);
      default: return make_beat(2'($urandom_range(1, 3)), pool_key(), pool_key(), 0, 0);
    endcase
  endfunction

  // RUN STEPS
  // Static methods keep one copy of each step, where tasks of the module
  // would be expanded at every call.
  class runs;

    // TRAFFIC
    static task automatic wait_cycles(input int count);
      repeat (count) @(negedge clk);
    endtask

    static task automatic send(input logic [1:0] valid, input key_t key0, input key_t key1, input int latency0, input int latency1);
      beats.push_back(make_beat(valid, key0, key1, latency0, latency1));
    endtask

    static task automatic bubbles(input int count);
      for (int i = 0; i < count; i++) begin
        beats.push_back(make_beat(2'b00, '0, '0, 0, 0));
      end
    endtask

    // Waits until every beat is sent and every result has left.
    static task automatic drain(input int limit);
      int waited;
      waited = 0;
      while ((beats.size() > 0 || presented_set || expected.size() > 0) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit) begin
        fail($sformatf("%0d beats unsent and %0d results missing after %0d cycles", beats.size(), expected.size(), limit));
        beats.delete();
        expected.delete();
      end
    endtask

    static task automatic wait_ready(input int limit, output int waited);
      waited = 0;
      while (req_ready !== 1'b1 && waited < limit) begin
        @(negedge clk);
        waited++;
      end
    endtask

    // One lookup whose result is recorded, for keys whose entry a command may
    // or may not have written.
    static task automatic probe_lookup(input key_t key, output int outcome, output bit hit);
      beat_t beat;
      int id;
      id = next_probe++;
      beat = make_beat(2'b01, key, random_key(), 0, 0);
      beat.probe0 = id;
      beats.push_back(beat);
      for (int waited = 0; waited < 2000 && !probe_outcome.exists(id); waited++) @(negedge clk);
      outcome = probe_outcome.exists(id) ? probe_outcome[id] : -1;
      hit = probe_hit.exists(id) ? probe_hit[id] : 0;
    endtask

    // APB ACCESSES
    static task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output bit error, output bit dropped,
                                output realtime started, output realtime finished);
      apb_request_t request;
      int id;
      request.write = write;
      request.address = address;
      request.data = data;
      apb_requests.push_back(request);
      id = ++apb_issued;
      wait (apb_completed >= id);
      read_data = apb_read_data[id];
      error = apb_error[id];
      dropped = apb_dropped[id];
      started = apb_started[id];
      finished = apb_finished[id];
      apb_read_data.delete(id);
      apb_error.delete(id);
      apb_dropped.delete(id);
      apb_started.delete(id);
      apb_finished.delete(id);
    endtask

    static task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                       output logic [31:0] read_data, output bit error);
      bit dropped;
      realtime started;
      realtime finished;
      apb_transfer(write, address, data, read_data, error, dropped, started, finished);
      if (dropped && presetn) begin
        fail($sformatf("APB access to 0x%03h did not finish", address));
      end
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      apb(1'b1, address, data, unused, error);
      if (error) fail($sformatf("pslverr on write of 0x%08h to 0x%03h", data, address));
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      apb(1'b0, address, 32'h0, data, error);
      if (error) fail($sformatf("pslverr on read of 0x%03h", address));
    endtask

    static task automatic reg_expect(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (value & mask)) begin
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", address, data, value, mask));
      end
    endtask

    static task automatic reg_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      apb(write, address, data, read_data, error);
      if (!error && write) fail($sformatf("no pslverr on write of 0x%03h", address));
      if (!error && !write) fail($sformatf("no pslverr on read of 0x%03h, which answered 0x%08h", address, read_data));
    endtask

    // Polls a register until the masked value appears.
    static task automatic reg_wait(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask,
                            input int limit, output int waited);
      logic [31:0] data;
      int start;
      start = cycle;
      reg_read(address, data);
      while ((data & mask) !== value && cycle - start < limit) begin
        reg_read(address, data);
      end
      waited = cycle - start;
      if ((data & mask) !== value) begin
        fail($sformatf("register 0x%03h still 0x%08h after %0d cycles, waiting for 0x%08h", address, data, limit, value));
      end
    endtask

    // TABLE COMMANDS
    static function automatic void staging_forget();
      for (int i = 0; i < 16; i++) staged_known[i] = 0;
    endfunction

    static task automatic stage(input logic [11:0] address, input logic [31:0] value);
      int index;
      index = (int'(address) - 'h40) / 4;
      if (!staged_known[index] || staged[index] !== value) begin
        reg_write(address, value);
        staged[index] = value;
        staged_known[index] = 1;
      end
    endtask

    static task automatic stage_key(input key_t key);
      stage(STAGE_KEY0_ADDR, key[31:0]);
      stage(STAGE_KEY0_ADDR + 12'h4, key[63:32]);
      stage(STAGE_KEY0_ADDR + 12'h8, key[95:64]);
    endtask

    // Runs TABLE_WRITE or DIAG_WRITE and tells the model. A command that ends
    // with pslverr has no effect. One dropped by presetn is left pending for
    // the caller to resolve.
    static task automatic table_command(input int command, input key_t key, input bit valid, input logic [22:0] action,
                                 input int way, input word_t flip, output bit error, output bit dropped,
                                 output int cycles);
      word_t word;
      logic [31:0] unused;
      realtime started;
      realtime finished;
      int start_cycle;
      stage_key(key);
      stage(STAGE_ENTRY_ADDR, {valid, 8'h00, action});
      stage(STAGE_WAY_ADDR, 32'(way));
      if (command == DIAG_WRITE) begin
        for (int i = 0; i < 4; i++) stage(FLIP0_ADDR + 12'(4 * i), flip[32*i +: 32]);
      end
      word = entry_word(key, valid, action);
      if (command == DIAG_WRITE) word ^= flip;
      table_model.command_begin(key, word, way, $realtime);
      start_cycle = cycle;
      apb_transfer(1'b1, CMD_ADDR, 32'(command), unused, error, dropped, started, finished);
      cycles = cycle - start_cycle;
      if (dropped) begin
        error = 0;
      end else if (error) begin
        table_model.command_drop();
      end else begin
        table_model.command_end(finished);
      end
    endtask

    static task automatic table_write(input key_t key, input bit valid, input logic [22:0] action, input int way);
      bit error;
      bit dropped;
      int cycles;
      table_command(TABLE_WRITE, key, valid, action, way, '0, error, dropped, cycles);
      if (error || dropped) fail($sformatf("TABLE_WRITE of key %h failed", key));
    endtask

    static task automatic diag_write(input key_t key, input bit valid, input logic [22:0] action, input int way, input word_t flip);
      bit error;
      bit dropped;
      int cycles;
      table_command(DIAG_WRITE, key, valid, action, way, flip, error, dropped, cycles);
      if (error || dropped) fail($sformatf("DIAG_WRITE of key %h failed", key));
    endtask

    static task automatic table_read(input key_t key, input int way, output logic [95:0] read_key,
                              output logic [31:0] entry, output logic [31:0] status);
      stage_key(key);
      stage(STAGE_WAY_ADDR, 32'(way));
      reg_write(CMD_ADDR, TABLE_READ);
      reg_read(READ_STATUS_ADDR, status);
      reg_read(READ_KEY0_ADDR, read_key[31:0]);
      reg_read(READ_KEY0_ADDR + 12'h4, read_key[63:32]);
      reg_read(READ_KEY0_ADDR + 12'h8, read_key[95:64]);
      reg_read(READ_ENTRY_ADDR, entry);
    endtask

    // In a Verilator build a push onto written[group] made in the body of a
    // run task went onto a stale copy of the queue of an earlier push, so
    // new entries are recorded here.
    static function automatic void note_entry(int group, key_t key, int way);
      entry_way[key] = way;
      written[group].push_back(key);
    endfunction

    // Writes one entry of a new key into the group, in the first way of its
    // bucket that holds no entry yet.
    static task automatic add_entry(input int group, input int bucket, output key_t key);
      int used;
      logic [22:0] action;
      key = new_key(group, bucket);
      used = 0;
      foreach (written[group][i]) begin
        if (hash_bucket(written[group][i]) == bucket) used++;
      end
      action = 23'($urandom);
      table_write(key, 1'b1, action, used % WAYS);
      entry_way[key] = used % WAYS;
      written[group].push_back(key);
      traffic_pool.push_back(key);
    endtask

    // DIRECTORY
    static function automatic bit copy_valid(logic [31:0] entry, int index);
      /*verilator no_inline_task*/
      return entry[8 * index + 7];
    endfunction

    static function automatic int copy_bank(logic [31:0] entry, int index);
      /*verilator no_inline_task*/
      return int'(entry[8 * index + 4 +: 3]);
    endfunction

    static function automatic int copy_slot(logic [31:0] entry, int index);
      /*verilator no_inline_task*/
      return int'(entry[8 * index +: 4]);
    endfunction

    static function automatic int copy_count(logic [31:0] entry);
      /*verilator no_inline_task*/
      int count;
      count = 0;
      for (int c = 0; c < COPIES; c++) count += copy_valid(entry, c);
      return count;
    endfunction

    static function automatic logic [31:0] directory_reset(int group);
      /*verilator no_inline_task*/
      return {24'h0, 1'b1, 3'(home_bank(group)), 4'(home_slot(group))};
    endfunction

    static task automatic read_directory(input int group, output logic [31:0] entry);
      reg_read(DIR_ADDR + 12'(4 * group), entry);
    endtask

    // Checks that every valid copy of the group is in a live slot.
    static task automatic check_copies_live(input int group, input logic [31:0] entry);
      logic [31:0] slots;
      for (int c = 0; c < COPIES; c++) begin
        if (copy_valid(entry, c)) begin
          reg_read(SLOTS_ADDR + 12'(4 * copy_bank(entry, c)), slots);
          if (slots[2 * copy_slot(entry, c) +: 2] != 2'd2) begin
            fail($sformatf("group %0d copy %0d in bank %0d slot %0d is in slot state %0d, not live",
                           group, c, copy_bank(entry, c), copy_slot(entry, c), slots[2 * copy_slot(entry, c) +: 2]));
          end
        end
      end
    endtask

    // STEERED LOOKUPS
    // A probe goes to the copy of its group whose bank had no lookup for ten
    // cycles while the banks of the other copies had two, because the
    // selector takes the candidate with the lowest load.
    static function automatic void choose_loading_keys(int avoid_first, int avoid_second);
      int group;
      for (int b = 0; b < NUM_BANKS; b++) begin
        group = b;
        while (group == avoid_first || group == avoid_second) group += NUM_BANKS;
        loading_key[b] = key_for(group, $urandom_range(BUCKETS - 1), {$urandom, $urandom, 16'($urandom)}, 0);
      end
    endfunction

    static task automatic steered_lookup(input key_t key, input logic [31:0] entry, input int index);
      int others [$];
      int target;
      target = copy_bank(entry, index);
      for (int c = 0; c < COPIES; c++) begin
        if (c != index && copy_valid(entry, c)) others.push_back(copy_bank(entry, c));
      end
      bubbles(10);
      if (others.size() == 1) begin
        send(2'b01, loading_key[others[0]], '0, 0, 0);
        send(2'b01, loading_key[others[0]], '0, 0, 0);
      end else if (others.size() == 2) begin
        send(2'b11, loading_key[others[0]], loading_key[others[1]], 0, 0);
        send(2'b11, loading_key[others[0]], loading_key[others[1]], 0, 0);
      end else if (others.size() == 3) begin
        send(2'b11, loading_key[others[0]], loading_key[others[1]], 0, 0);
        send(2'b11, loading_key[others[2]], loading_key[others[0]], 0, 0);
        send(2'b11, loading_key[others[1]], loading_key[others[2]], 0, 0);
      end
      send(2'b01, key, random_key(), 0, 0);
    endtask

    // TAP SCANS
    static task automatic tap_idcode(input bit from_reset);
      logic [287:0] data_out;
      logic [3:0] captured;
      if (from_reset) begin
        u_jtag.idle(1);
      end else begin
        u_jtag.ir_scan(IR_IDCODE, captured);
        if (captured !== 4'b0001) fail($sformatf("IR capture %b, expected 0001", captured));
      end
      u_jtag.dr_scan(32, '0, data_out);
      if (data_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE 0x%08h", data_out[31:0]));
    endtask

    static task automatic tap_select(input logic [3:0] instruction);
      logic [3:0] captured;
      u_jtag.ir_scan(instruction, captured);
      if (captured !== 4'b0001) fail($sformatf("IR capture %b, expected 0001", captured));
    endtask

    static task automatic tap_bist_start();
      logic [287:0] data_out;
      u_jtag.dr_scan(3, 288'b001, data_out);
    endtask

    static task automatic tap_bist_poll(output bit done, output bit pass);
      logic [287:0] data_out;
      u_jtag.dr_scan(3, 288'b000, data_out);
      if (data_out[0] !== 1'b0) fail("MBIST_CTRL capture bit 0 is not 0");
      done = data_out[1];
      pass = data_out[2];
    endtask

    // RESETS
    static task automatic start_up();
      #(1ns);
      rst_n_drive = 1'b0;
      presetn_drive = 1'b0;
      trst_n_drive = 1'b0;
      #(100ns);
      checking = 1;
      trst_n_drive = 1'b1;
      #(1.3ns);
      presetn_drive = 1'b1;
      #(2.1ns);
      rst_n_drive = 1'b1;
      staging_forget();
      check_clear();
    endtask

    // After the release of rst_n, the table clear holds req_ready low.
    static task automatic check_clear();
      int waited;
      wait_ready(CLEAR_MAX_CYCLES, waited);
      if (waited < CLEAR_MIN_CYCLES || waited >= CLEAR_MAX_CYCLES) begin
        fail($sformatf("req_ready rose %0d cycles after the release of rst_n", waited));
      end
    endtask

    // Asserts a reset away from any clock edge and holds it for its length.
    static task automatic pulse_reset(input int which, input real length_ns);
      case (which)
        0: rst_n_drive = 1'b0;
        1: presetn_drive = 1'b0;
        default: trst_n_drive = 1'b0;
      endcase
      #(length_ns * 1ns);
      case (which)
        0: rst_n_drive = 1'b1;
        1: presetn_drive = 1'b1;
        default: trst_n_drive = 1'b1;
      endcase
      if (which == 0) staging_forget();
    endtask

    // RUN: WORKLOAD
    // Two keys a cycle on different home banks while the rebalancer copies
    // a hot group, then frees its copies when another group turns hot.
    static task automatic run_workload();
      int hot [2];
      int first;
      int second;
      int copies_seen [2];
      int live_seen;
      int frees_seen;
      int most_copies;
      int count;
      key_t key;
      logic [31:0] entry;
      logic [31:0] slots;
      real rate;

      start_up();
      hot[0] = $urandom_range(GROUPS - 1);
      hot[1] = other_bank_group(hot[0]);
      for (int i = 0; i < 6; i++) add_entry(hot[0], $urandom_range(BUCKETS - 1), key);
      for (int i = 0; i < 6; i++) add_entry(hot[1], $urandom_range(BUCKETS - 1), key);
      for (int i = 0; i < 10; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      reg_write(EPOCH_ADDR, 512);
      reg_write(HOT_ADDR, 64);
      reg_write(COLD_ADDR, 24);
      reg_write(CTRL_ADDR, 32'h1);

      // TRAFFIC
      // In the second half the first hot group still has a few lookups, so
      // that its copies are freed with lookups in flight.
      for (int i = 0; i < WORKLOAD_BEATS; i++) begin
        int phase;
        phase = i < WORKLOAD_BEATS / 2 ? 0 : 1;
        if ($urandom_range(99) < 40) begin
          first = hot[phase];
        end else if (phase == 1 && $urandom_range(99) < 5) begin
          first = hot[0];
        end else begin
          do first = $urandom_range(GROUPS - 1); while (phase == 1 && first == hot[0]);
        end
        do second = other_bank_group(first); while (phase == 1 && second == hot[0]);
        send(2'b11, group_key(first), group_key(second), LATENCY, LATENCY);
      end
      window_start_size = WORKLOAD_BEATS - 16;
      window_stop_size = 16;
      window_armed = 1;

      // DIRECTORY AND SLOTS WHILE THE TRAFFIC RUNS
      copies_seen[0] = 1;
      copies_seen[1] = 1;
      live_seen = 0;
      frees_seen = 0;
      most_copies = 1;
      while (beats.size() > 200) begin
        for (int k = 0; k < 2; k++) begin
          read_directory(hot[k], entry);
          count = copy_count(entry);
          if (!copy_valid(entry, 0) || entry[7:0] !== directory_reset(hot[k])) begin
            fail($sformatf("group %0d lost its home copy: DIR 0x%08h", hot[k], entry));
          end
          for (int c = 1; c < COPIES; c++) begin
            if (copy_valid(entry, c)) begin
              reg_read(SLOTS_ADDR + 12'(4 * copy_bank(entry, c)), slots);
              if (slots[2 * copy_slot(entry, c) +: 2] == 2'd2) live_seen++;
            end
          end
          if (count < copies_seen[k]) frees_seen++;
          copies_seen[k] = count;
          if (count > most_copies) most_copies = count;
        end
        wait_cycles(100);
      end
      drain(2000);
      reg_write(CTRL_ADDR, 32'h0);

      // FIGURES
      rate = window_cycles > 0 ? real'(window_keys) / real'(window_cycles) : 0.0;
      $display("workload: hot groups %0d and %0d, %0d keys in %0d cycles, %0d stalled cycles",
               hot[0], hot[1], window_keys, window_cycles, window_stalls);
      $display("workload: live copies seen %0d times, at most %0d copies of a hot group, %0d frees seen",
               live_seen, most_copies, frees_seen);
      for (int b = 0; b < NUM_BANKS; b++) begin
        $display("workload: home bank %0d latency %0d to %0d over %0d keys", b, latency_min[b], latency_max[b], latency_count[b]);
        if (latency_count[b] == 0) fail($sformatf("no key of home bank %0d", b));
        if (latency_max[b] > 14) fail($sformatf("home bank %0d latency %0d over 14", b, latency_max[b]));
        if (latency_min[b] != latency_min[0] || latency_max[b] != latency_max[0]) begin
          fail($sformatf("latency of home bank %0d differs from bank 0", b));
        end
      end
      $display("FIGURE lookups_per_cycle %0.3f", rate);
      $display("FIGURE cycles %0d", window_cycles);
      $display("FIGURE window_start_ns %0.1f", window_start_time / 1ns);
      $display("FIGURE window_end_ns %0.1f", window_end_time / 1ns);
      if (window_stalls != 0 || rate < 2.0) begin
        fail($sformatf("%0.3f lookups a cycle with %0d stalls, where every pair can go to two banks", rate, window_stalls));
      end
      if (live_seen == 0) fail("no copy of a hot group was seen live");
      sweep_groups();
    endtask

    // REBALANCER SWEEP
    // Every group in turn is made hot until it has four copies, while the
    // group previous it, now without lookups, is freed back to its home copy.
    // Each change seen in DIR is held to the rules of the rebalancer.
    static function automatic void forget_entries();
      for (int g = 0; g < GROUPS; g++) written[g].delete();
      entry_way.delete();
      traffic_pool.delete();
    endfunction

    static function automatic void set_weights();
      int order [NUM_BANKS];
      int swap;
      int other;
      for (int b = 0; b < NUM_BANKS; b++) order[b] = b;
      for (int b = NUM_BANKS - 1; b > 0; b--) begin
        other = $urandom_range(b);
        swap = order[b];
        order[b] = order[other];
        order[other] = swap;
      end

      // Two banks without background lookups, so that a tie is met
      for (int b = 0; b < NUM_BANKS; b++) sweep_weight[order[b]] = b < 2 ? 0 : b - 1;
      sweep_list.delete();
      for (int round = 0; round < NUM_BANKS; round++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (sweep_weight[b] > round) sweep_list.push_back(b);
        end
      end
      sweep_next = 0;
    endfunction

    // Bank that the copy rule picks for the group: no copy of the group, the
    // fewest lookups, the lower bank on a tie.
    static function automatic int expected_bank(logic [31:0] entry);
      int best;
      bit holds [NUM_BANKS];
      for (int b = 0; b < NUM_BANKS; b++) holds[b] = 0;
      for (int c = 0; c < COPIES; c++) begin
        if (copy_valid(entry, c)) holds[copy_bank(entry, c)] = 1;
      end
      best = -1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (!holds[b] && (best < 0 || sweep_weight[b] < sweep_weight[best])) best = b;
      end
      return best;
    endfunction

    static task automatic check_new_copy(input int group, input logic [31:0] previous, input logic [31:0] current,
                                         input bit check_bank);
      int index;
      int bank;
      int slot;
      bit used [SLOTS];
      logic [31:0] slots;
      index = -1;
      for (int c = COPIES - 1; c > 0; c--) begin
        if (!copy_valid(previous, c)) index = c;
      end
      if (copy_count(current) != copy_count(previous) + 1 || index < 0 || !copy_valid(current, index)) begin
        fail($sformatf("group %0d: DIR went from 0x%08h to 0x%08h, expected one copy in index %0d", group, previous, current, index));
        return;
      end
      for (int c = 0; c < COPIES; c++) begin
        if (c != index && current[8 * c +: 8] !== previous[8 * c +: 8]) begin
          fail($sformatf("group %0d: copy %0d changed with a new copy (DIR 0x%08h to 0x%08h)", group, c, previous, current));
        end
      end
      bank = copy_bank(current, index);
      slot = copy_slot(current, index);
      if (check_bank && bank != expected_bank(previous)) begin
        fail($sformatf("group %0d copied into bank %0d, expected bank %0d (weights %p, DIR previous 0x%08h)",
                       group, bank, expected_bank(previous), sweep_weight, previous));
      end

      // The lowest free slot, where a slot freed lately may still have been draining
      for (int s = 0; s < SLOTS; s++) used[s] = s * NUM_BANKS + bank < GROUPS;
      for (int g = 0; g < GROUPS; g++) begin
        for (int c = 1; c < COPIES; c++) begin
          if (g != group && copy_valid(known[g], c) && copy_bank(known[g], c) == bank) used[copy_slot(known[g], c)] = 1;
        end
      end
      for (int c = 1; c < COPIES; c++) begin
        if (c != index && copy_valid(previous, c) && copy_bank(previous, c) == bank) used[copy_slot(previous, c)] = 1;
      end
      if (used[slot] && cycle - freed_cycle[bank][slot] > 2000) fail($sformatf("group %0d copied into bank %0d slot %0d, which is in use", group, bank, slot));
      for (int s = 0; s < slot; s++) begin
        if (!used[s] && cycle - freed_cycle[bank][s] > 2000) begin
          fail($sformatf("group %0d copied into bank %0d slot %0d while slot %0d was free", group, bank, slot, s));
        end
      end
      reg_read(SLOTS_ADDR + 12'(4 * bank), slots);
      if (slots[2 * slot +: 2] != 2'd2 && copy_valid(known[group], index)) begin
        fail($sformatf("group %0d copy %0d in bank %0d slot %0d: slot state %0d", group, index, bank, slot, slots[2 * slot +: 2]));
      end
    endtask

    // A free takes the highest numbered copy, and its slot is free once the
    // drain is over.
    static task automatic check_free(input int group, input logic [31:0] previous, input logic [31:0] current);
      int count;
      int bank;
      int slot;
      logic [31:0] slots;
      count = copy_count(previous) - copy_count(current);
      for (int c = COPIES - 1; c > 0; c--) begin
        if (copy_valid(previous, c) && count > 0) begin
          if (copy_valid(current, c)) fail($sformatf("group %0d: a lower copy was freed previous copy %0d (DIR 0x%08h to 0x%08h)", group, c, previous, current));
          bank = copy_bank(previous, c);
          slot = copy_slot(previous, c);
          freed_cycle[bank][slot] = cycle;
          reg_read(SLOTS_ADDR + 12'(4 * bank), slots);
          if (slots[2 * slot +: 2] == 2'd3 || slots[2 * slot +: 2] == 2'd1) begin
            fail($sformatf("group %0d: freed copy %0d in bank %0d slot %0d is in slot state %0d", group, c, bank, slot, slots[2 * slot +: 2]));
          end
          count--;
        end
      end
      for (int c = 0; c < COPIES; c++) begin
        if (copy_valid(current, c) && current[8 * c +: 8] !== previous[8 * c +: 8]) begin
          fail($sformatf("group %0d: copy %0d changed in a free (DIR 0x%08h to 0x%08h)", group, c, previous, current));
        end
      end
    endtask

    static task automatic sweep_groups();
      logic [31:0] entry;
      int start;
      int copies_checked;
      int frees_seen;
      int pending;
      key_t key;

      pulse_reset(0, CORE_RESET_NS);
      check_clear();
      forget_entries();
      for (int b = 0; b < NUM_BANKS; b++) begin
        for (int s = 0; s < SLOTS; s++) freed_cycle[b][s] = -1000000;
      end
      for (int g = 0; g < GROUPS; g++) begin
        known[g] = directory_reset(g);
        add_entry(g, $urandom_range(BUCKETS - 1), key);
      end
      set_weights();
      reg_write(EPOCH_ADDR, 320);
      reg_write(HOT_ADDR, 50);
      reg_write(COLD_ADDR, 0);
      reg_write(CTRL_ADDR, 32'h1);
      traffic_kind = 3;
      traffic_percent = 70;
      traffic_on = 1;
      copies_checked = 0;
      frees_seen = 0;

      for (int g = 0; g <= GROUPS; g++) begin
        sweep_hot = g < GROUPS ? g : 0;
        sweep_skip_low = g - 3;
        sweep_skip_high = g;
        if (g == GROUPS) traffic_on = 0;
        start = cycle;
        do begin
          wait_cycles(40);
          if (g < GROUPS) begin
            read_directory(g, entry);
            if (entry !== known[g]) begin
              // The first copy current a change of hot group follows an epoch
              // in which the copies of the last group still had lookups.
              check_new_copy(g, known[g], entry, g == 0 || copy_count(known[g]) > 1);
              if (copy_count(known[g]) > 1 || g == 0) copies_checked++;
              known[g] = entry;
            end
          end
          pending = 0;
          for (int d = (g > 3 ? g - 3 : 0); d < g; d++) begin
            if (copy_count(known[d]) > 1) begin
              read_directory(d, entry);
              if (entry !== known[d]) begin
                check_free(d, known[d], entry);
                frees_seen++;
                known[d] = entry;
              end
              if (copy_count(known[d]) > 1) pending++;
            end
          end
        end while ((g < GROUPS ? copy_count(known[g]) < COPIES : pending > 0) && cycle - start < 6000);
        if (g < GROUPS && copy_count(known[g]) < COPIES) fail($sformatf("group %0d has %0d copies current %0d cycles", g, copy_count(known[g]), cycle - start));
        if (g == GROUPS && pending > 0) fail("copies left after the sweep");
        set_weights();
      end
      reg_write(CTRL_ADDR, 32'h0);
      traffic_on = 0;
      traffic_percent = 100;
      drain(2000);
      $display("sweep: %0d copies held to the bank rule, %0d frees, done at cycle %0d", copies_checked, frees_seen, cycle);

      // Every slot back to its reset state, and no error read from any copy
      for (int g = 0; g < GROUPS; g++) reg_expect(DIR_ADDR + 12'(4 * g), directory_reset(g), 32'h8080_80FF);
      for (int b = 0; b < NUM_BANKS; b++) reg_expect(SLOTS_ADDR + 12'(4 * b), 32'h0000_0AAA, '1);
      reg_expect(ECC_CE_ADDR, 32'h0, '1);
      reg_expect(ECC_UE_ADDR, 32'h0, '1);
      reg_expect(IRQ_STATUS_ADDR, 32'h0, 32'h1);
    endtask

    // RUN: CONFLICT
    // Both keys of a beat need one bank.
    static task automatic run_conflict();
      int bank;
      int group_a;
      int group_b;
      int low;
      key_t key;
      real rate;

      start_up();
      bank = $urandom_range(NUM_BANKS - 1);
      group_a = bank + NUM_BANKS * $urandom_range(2);
      group_b = bank + NUM_BANKS * $urandom_range(3, 5);
      for (int i = 0; i < 3; i++) add_entry(group_a, $urandom_range(BUCKETS - 1), key);
      for (int i = 0; i < 3; i++) add_entry(group_b, $urandom_range(BUCKETS - 1), key);

      // ONE CONFLICTING BEAT AT A TIME
      for (int i = 0; i < 8; i++) begin
        drain(200);
        wait_cycles(4);
        if (i % 2 == 0) begin
          send(2'b11, group_key(group_a), group_key(group_b), LATENCY, LATENCY + 1);
        end else begin
          send(2'b11, group_key(group_b), group_key(group_b), LATENCY, LATENCY + 1);
        end
        low = 0;
        repeat (20) begin
          @(negedge clk);
          if (!req_ready) low++;
        end
        if (low != 1) fail($sformatf("req_ready low for %0d cycles after one conflicting beat", low));
      end
      drain(200);

      // ONE KEY ON LANE 1 ALONE
      for (int i = 0; i < 4; i++) begin
        send(2'b10, random_key(), group_key(group_a), 0, LATENCY);
        bubbles(3);
      end
      drain(200);

      // BACK-TO-BACK CONFLICTS
      for (int i = 0; i < 300; i++) begin
        send(2'b11, group_key(group_a), group_key(group_b), 0, 0);
      end
      window_start_size = 280;
      window_stop_size = 20;
      window_armed = 1;
      drain(2000);
      rate = window_cycles > 0 ? real'(window_keys) / real'(window_cycles) : 0.0;
      $display("conflict: %0.3f lookups a cycle over %0d cycles of conflicting beats", rate, window_cycles);
      if (rate < 0.95 || rate > 1.05) fail($sformatf("%0.3f lookups a cycle on conflicting beats, expected one", rate));

      // MIXED BEATS
      for (int i = 0; i < 400; i++) begin
        case ($urandom_range(3))
          0: send(2'b11, group_key(group_a), group_key(group_b), 0, 0);
          1: send(2'b11, group_key(group_a), group_key(other_bank_group(group_a)), 0, 0);
          2: send(2'($urandom_range(1, 2)), group_key(group_b), group_key(group_a), 0, 0);
          default: send(2'b11, group_key($urandom_range(GROUPS - 1)), group_key($urandom_range(GROUPS - 1)), 0, 0);
        endcase
      end
      drain(3000);
    endtask

    // RUN: BACKPRESSURE
    static task automatic run_backpressure();
      int first;
      int group;
      key_t key;
      logic [31:0] entry;
      start_up();
      group = $urandom_range(GROUPS - 1);
      for (int i = 0; i < 6; i++) add_entry(group, $urandom_range(BUCKETS - 1), key);
      for (int i = 0; i < 12; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);

      // FULL FIFO AT EVERY POINTER POSITION
      // Two single keys and fifteen pairs spend all 32 credits, with one
      // result in the response register and 31 in the FIFO. Each round moves
      // the pointers by 35, so 32 rounds meet every entry full.
      for (int round = 0; round < 32; round++) begin
        rsp_mode = 0;
        send(2'b01, group_key($urandom_range(GROUPS - 1)), '0, 0, 0);
        send(2'b01, group_key($urandom_range(GROUPS - 1)), '0, 0, 0);
        for (int i = 0; i < 16; i++) begin
          first = $urandom_range(GROUPS - 1);
          send(2'b11, group_key(first), group_key(other_bank_group(first)), 0, 0);
        end
        wait_cycles(60);
        rsp_mode = 2;
        rsp_ready_percent = 50;
        drain(1000);
        rsp_mode = 1;
        send(2'b01, group_key($urandom_range(GROUPS - 1)), '0, 0, 0);
        drain(200);
        wait_cycles(4);
      end
      reg_write(EPOCH_ADDR, 512);
      reg_write(HOT_ADDR, 64);
      reg_write(COLD_ADDR, 24);
      reg_write(CTRL_ADDR, 32'h1);

      // One group turns hot and is copied, then cools down and loses its
      // copies while credit stalls hold keys ahead of the selector.
      traffic_kind = 2;
      traffic_group = group;
      traffic_group_percent = 60;
      traffic_on = 1;
      rsp_mode = 2;
      rsp_ready_percent = 70;
      wait_cycles(1500);
      traffic_kind = 0;
      rsp_ready_percent = 40;
      wait_cycles(1500);
      rsp_ready_percent = 10;
      wait_cycles(600);
      rsp_mode = 0;
      wait_cycles(300);
      rsp_mode = 2;
      rsp_ready_percent = 90;
      wait_cycles(800);
      traffic_on = 0;
      rsp_mode = 1;
      drain(3000);
      reg_write(CTRL_ADDR, 32'h0);
      read_directory(group, entry);
      $display("backpressure: %0d keys accepted, %0d results taken, group %0d DIR 0x%08h",
               keys_accepted, results_taken, group, entry);
      if (keys_accepted != results_taken) fail("results lost or added");
    endtask

    // RUN: ELEPHANT
    // Both lanes carry keys of one group that lives in one bank, so every
    // beat conflicts. The copy's reads and a table write's buffered write get
    // their cycles from the bounded wait.
    static task automatic run_elephant();
      int group;
      int base;
      int bound;
      int cycles;
      int waited;
      int start;
      bit error;
      bit dropped;
      key_t key;
      logic [31:0] entry;
      real rate;

      start_up();
      group = $urandom_range(GROUPS - 1);
      for (int i = 0; i < 4; i++) add_entry(group, $urandom_range(BUCKETS - 1), key);
      for (int i = 0; i < 4; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      reg_write(WAIT_LIMIT_ADDR, 8);
      reg_write(EPOCH_ADDR, 512);
      reg_write(HOT_ADDR, 64);
      reg_write(COLD_ADDR, 0);

      // The bound counts from the request reaching the core, so the crossing
      // time of a plain register write is added.
      start = cycle;
      reg_write(COLD_ADDR, 0);
      base = cycle - start;
      bound = base + 10 + 40 + 4 * (8 + 8) + 24;

      // A TABLE_WRITE UNDER AN ELEPHANT FLOW IN EVERY BANK
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        traffic_kind = 1;
        traffic_group = bank + NUM_BANKS * $urandom_range(GROUPS / NUM_BANKS - 1);
        traffic_on = 1;
        wait_cycles(40);
        key = new_key(traffic_group, $urandom_range(BUCKETS - 1));
        table_command(TABLE_WRITE, key, 1'b1, 23'($urandom), 1, '0, error, dropped, cycles);
        note_entry(traffic_group, key, 1);
        beats.push_front(make_beat(2'b11, key, key, 0, 0));
        if (error || dropped || cycles > bound) fail($sformatf("TABLE_WRITE under an elephant flow in bank %0d took %0d cycles", bank, cycles));
        wait_cycles(20);
        traffic_on = 0;
        drain(1000);
      end
      reg_write(CTRL_ADDR, 32'h1);
      traffic_kind = 1;
      traffic_group = group;
      traffic_on = 1;
      wait_cycles(100);

      // TABLE WRITE UNDER THE ELEPHANT FLOW
      key = new_key(group, $urandom_range(BUCKETS - 1));
      stage_key(key);
      table_command(TABLE_WRITE, key, 1'b1, 23'($urandom), 3, '0, error, dropped, cycles);
      note_entry(group, key, 3);
      beats.push_front(make_beat(2'b11, key, key, 0, 0));
      $display("elephant: TABLE_WRITE took %0d cycles against a bound of %0d", cycles, bound);
      if (error || dropped || cycles > bound) fail($sformatf("TABLE_WRITE under the elephant flow took %0d cycles", cycles));

      // COPY OF THE GROUP
      start = cycle;
      read_directory(group, entry);
      while (copy_count(entry) < 2 && cycle - start < 4000) begin
        wait_cycles(150);
        read_directory(group, entry);
      end
      $display("elephant: group %0d DIR 0x%08h after %0d cycles", group, entry, cycle - start);
      if (copy_count(entry) < 2) begin
        fail($sformatf("no copy of group %0d went live under the elephant flow", group));
      end else begin
        check_copies_live(group, entry);

        // With two copies the beats no longer conflict.
        wait_cycles(20);
        open_window();
        wait_cycles(400);
        window_open = 0;
        rate = real'(window_keys) / real'(window_cycles);
        $display("elephant: %0.3f lookups a cycle with two copies, %0d stalled cycles", rate, window_stalls);
        if (window_stalls != 0) fail("stalls on an elephant flow with two copies");
      end

      // TABLE WRITE TO EVERY COPY
      key = new_key(group, $urandom_range(BUCKETS - 1));
      stage_key(key);
      table_command(TABLE_WRITE, key, 1'b1, 23'($urandom), 2, '0, error, dropped, cycles);
      note_entry(group, key, 2);
      beats.push_front(make_beat(2'b11, key, key, 0, 0));
      $display("elephant: second TABLE_WRITE took %0d cycles against a bound of %0d", cycles, bound);
      if (error || dropped || cycles > bound) fail($sformatf("TABLE_WRITE with two copies took %0d cycles", cycles));
      wait_cycles(300);
      traffic_on = 0;
      drain(2000);
      reg_write(CTRL_ADDR, 32'h0);
    endtask

    // RUN: WAIT_LIMIT_WRITE
    // Lane 0 carries keys of a group with only its home copy and lane 1 keys
    // of groups in other banks, so no beat conflicts. A TABLE_WRITE to the
    // lane-0 group then takes exactly one forced idle cycle of its bank at
    // every wait limit.
    static task automatic run_wait_limit_write();
      int limits [8] = '{0, 1, 2, 3, 4, 5, 8, 32};
      int group;
      int way;
      int traffic_low;
      int command_low;
      bit error;
      key_t key;
      logic [22:0] action;
      string seen;

      start_up();
      traffic_kind = 4;
      traffic_percent = 100;
      rsp_mode = 1;
      seen = "";
      foreach (limits[i]) begin
        group = $urandom_range(GROUPS - 1);
        key = new_key(group, $urandom_range(BUCKETS - 1));
        action = 23'($urandom);
        way = $urandom_range(WAYS - 1);
        reg_write(WAIT_LIMIT_ADDR, limits[i]);
        write_under_traffic(group, key, action, way, traffic_low, command_low, error);
        note_entry(group, key, way);
        send(2'b01, key, '0, LATENCY, 0);
        drain(200);

        seen = {seen, $sformatf(" %0d:%0d", limits[i], command_low)};
        if (error) fail($sformatf("TABLE_WRITE of key %h failed at WAIT_LIMIT %0d", key, limits[i]));
        if (traffic_low != 0) begin
          fail($sformatf("WAIT_LIMIT %0d: req_ready low for %0d of 60 cycles of traffic on two banks", limits[i], traffic_low));
        end
        if (command_low != 1) begin
          fail($sformatf("WAIT_LIMIT %0d: req_ready low for %0d cycles during a TABLE_WRITE to bank %0d, expected one",
                         limits[i], command_low, home_bank(group)));
        end
      end
      $display("wait_limit_write: cycles of req_ready low by WAIT_LIMIT:%s", seen);
    endtask

    // One TABLE_WRITE to the group while lane 0 carries it. The entry is
    // staged first, so the command is the CMD write alone. The cycles of
    // req_ready low are counted over 60 cycles ahead of it, and from the CMD
    // write to 20 cycles after pready.
    static task automatic write_under_traffic(input int group, input key_t key, input logic [22:0] action, input int way,
                                              output int traffic_low, output int command_low, output bit error);
      int cycles;
      bit dropped;
      bit finished;
      stage_key(key);
      stage(STAGE_ENTRY_ADDR, {1'b1, 8'h00, action});
      stage(STAGE_WAY_ADDR, 32'(way));
      traffic_group = group;
      traffic_on = 1;
      wait_cycles(20);
      traffic_low = 0;
      repeat (60) begin
        @(negedge clk);
        if (!req_ready) traffic_low++;
      end

      command_low = 0;
      finished = 0;
      fork
        begin
          table_command(TABLE_WRITE, key, 1'b1, action, way, '0, error, dropped, cycles);
          error |= dropped;
          finished = 1;
        end
        begin
          while (!finished) begin
            @(negedge clk);
            if (!req_ready) command_low++;
          end
          repeat (20) begin
            @(negedge clk);
            if (!req_ready) command_low++;
          end
        end
      join
      traffic_on = 0;
      drain(1000);
    endtask

    // Copies one group by making it hot, then stops the rebalancer.
    static task automatic copy_group(input int group, input int wanted, output logic [31:0] entry);
      int start;
      int waited;
      reg_write(EPOCH_ADDR, 512);
      reg_write(HOT_ADDR, 64);
      reg_write(COLD_ADDR, 0);
      reg_write(CTRL_ADDR, 32'h1);
      traffic_kind = 2;
      traffic_group = group;
      traffic_group_percent = 60;
      traffic_on = 1;
      start = cycle;
      read_directory(group, entry);
      while (copy_count(entry) < wanted && cycle - start < 5000) begin
        wait_cycles(150);
        read_directory(group, entry);
      end
      reg_write(CTRL_ADDR, 32'h0);
      traffic_on = 0;
      drain(2000);
      reg_wait(STATUS_ADDR, 32'h0, 32'h4, 3000, waited);
      read_directory(group, entry);
      $display("copy of group %0d: DIR 0x%08h after %0d cycles", group, entry, cycle - start);
      if (copy_count(entry) < wanted) fail($sformatf("group %0d has %0d copies, expected %0d", group, copy_count(entry), wanted));
      check_copies_live(group, entry);
    endtask

    static task automatic open_window();
      window_cycles = 0;
      window_keys = 0;
      window_stalls = 0;
      window_open = 1;
    endtask

    // RUN: DOUBLE_ERROR
    // Uncorrectable and corrected entries planted with DIAG_WRITE, then the
    // group is copied. Lookups are steered to each copy so that the counts are
    // exact.
    static task automatic run_double_error();
      int group;
      int buckets [4];
      int ways [4];
      int first_bit;
      int second_bit;
      int single_bit;
      int ue_reads;
      int ce_reads;
      int waited;
      key_t bad_key;
      key_t near_key;
      key_t fixed_key;
      key_t clean_key;
      key_t late_key;
      logic [22:0] bad_action;
      logic [22:0] near_action;
      logic [22:0] fixed_action;
      logic [22:0] late_action;
      word_t flip;
      logic [31:0] entry;
      logic [31:0] status;
      logic [31:0] read_entry;
      logic [95:0] read_key;
      logic [31:0] data;

      start_up();
      group = $urandom_range(GROUPS - 1);
      choose_loading_keys(group, -1);
      buckets[0] = $urandom_range(BUCKETS - 1);
      buckets[1] = (buckets[0] + $urandom_range(1, 5)) % BUCKETS;
      buckets[2] = (buckets[0] + $urandom_range(6, 10)) % BUCKETS;
      buckets[3] = (buckets[0] + $urandom_range(11, 15)) % BUCKETS;
      for (int i = 0; i < 4; i++) ways[i] = $urandom_range(WAYS - 1);

      // Two flipped action bits
      bad_key = new_key(group, buckets[0]);
      bad_action = 23'($urandom);
      first_bit = 97 + $urandom_range(22);
      do second_bit = 97 + $urandom_range(22); while (second_bit == first_bit);
      flip = '0;
      flip[first_bit] = 1'b1;
      flip[second_bit] = 1'b1;
      diag_write(bad_key, 1'b1, bad_action, ways[0], flip);
      near_key = new_key(group, buckets[0]);
      near_action = 23'($urandom);
      table_write(near_key, 1'b1, near_action, (ways[0] + 1) % WAYS);

      // One flipped bit anywhere in the codeword
      fixed_key = new_key(group, buckets[1]);
      fixed_action = 23'($urandom);
      single_bit = $urandom_range(127);
      flip = '0;
      flip[single_bit] = 1'b1;
      diag_write(fixed_key, 1'b1, fixed_action, ways[1], flip);
      clean_key = new_key(group, buckets[2]);
      table_write(clean_key, 1'b1, 23'($urandom), ways[2]);
      $display("double_error: group %0d, bits %0d and %0d flipped in bucket %0d, bit %0d in bucket %0d",
               group, first_bit, second_bit, buckets[0], single_bit, buckets[1]);

      // READ BACK THROUGH TABLE_READ
      // TABLE_READ takes the copy read path, so its bucket reads are counted.
      reg_write(ECC_CE_ADDR, 32'h0);
      reg_write(ECC_UE_ADDR, 32'h0);
      table_read(bad_key, ways[0], read_key, read_entry, status);
      if (status[1:0] !== 2'b10) fail($sformatf("TABLE_READ of the double error: READ_STATUS 0x%08h", status));
      table_read(fixed_key, ways[1], read_key, read_entry, status);
      if (status[1:0] !== 2'b01 || read_key !== fixed_key || read_entry !== {1'b1, 8'h00, fixed_action}) begin
        fail($sformatf("TABLE_READ of the single error: status 0x%08h key %h entry 0x%08h", status, read_key, read_entry));
      end
      table_read(clean_key, ways[2], read_key, read_entry, status);
      if (status[1:0] !== 2'b00 || read_key !== clean_key) fail($sformatf("TABLE_READ of a clean entry: status 0x%08h", status));
      reg_expect(ECC_UE_ADDR, 32'h1, '1);
      reg_expect(ECC_CE_ADDR, 32'h1, '1);
      reg_expect(IRQ_STATUS_ADDR, 32'h1, 32'h3);
      if (irq !== 1'b0) fail("irq high with CTRL[1] clear");
      reg_write(IRQ_STATUS_ADDR, 32'h1);

      // COUNTS ON THE HOME COPY
      reg_write(CTRL_ADDR, 32'h2);
      reg_expect(IRQ_STATUS_ADDR, 32'h0, 32'h3);
      reg_write(ECC_CE_ADDR, 32'h0);
      reg_write(ECC_UE_ADDR, 32'h5);
      reg_expect(ECC_CE_ADDR, 32'h0, '1);
      reg_expect(ECC_UE_ADDR, 32'h0, '1);
      if (irq !== 1'b0) fail("irq high before any uncorrectable read");
      for (int i = 0; i < 3; i++) begin
        send(2'b11, bad_key, key_for(other_bank_group(group), 0, run_upper, 0), 0, 0);
        send(2'b01, near_key, '0, 0, 0);
        send(2'b01, fixed_key, '0, 0, 0);
        send(2'b01, clean_key, '0, 0, 0);
      end
      drain(500);
      reg_expect(ECC_UE_ADDR, 32'd6, '1);
      reg_expect(ECC_CE_ADDR, 32'd3, '1);
      reg_expect(IRQ_STATUS_ADDR, 32'h1, 32'h3);
      if (irq !== 1'b1) fail("irq low after an uncorrectable read with CTRL[1] set");
      reg_write(IRQ_STATUS_ADDR, 32'h0);
      reg_expect(IRQ_STATUS_ADDR, 32'h1, 32'h3);
      reg_write(IRQ_STATUS_ADDR, 32'h1);
      reg_expect(IRQ_STATUS_ADDR, 32'h0, 32'h3);
      wait_cycles(20);
      if (irq !== 1'b0) fail("irq still high after IRQ_STATUS[0] was cleared");

      // COPY, THEN COUNTS ON EVERY COPY
      copy_group(group, 2, entry);
      reg_write(ECC_CE_ADDR, 32'h0);
      reg_write(ECC_UE_ADDR, 32'h0);
      ue_reads = 0;
      ce_reads = 0;
      for (int c = 0; c < COPIES; c++) begin
        if (copy_valid(entry, c)) begin
          steered_lookup(bad_key, entry, c);
          steered_lookup(bad_key, entry, c);
          steered_lookup(near_key, entry, c);
          steered_lookup(fixed_key, entry, c);
          steered_lookup(fixed_key, entry, c);
          steered_lookup(clean_key, entry, c);
          ue_reads += 3;
          if (c == 0) ce_reads += 2;
        end
      end
      drain(2000);
      reg_expect(ECC_UE_ADDR, 32'(ue_reads), '1);
      reg_expect(ECC_CE_ADDR, 32'(ce_reads), '1);

      // A single error written after the copy reaches every copy.
      late_key = new_key(group, buckets[3]);
      late_action = 23'($urandom);
      flip = '0;
      flip[$urandom_range(127)] = 1'b1;
      diag_write(late_key, 1'b1, late_action, ways[3], flip);
      reg_write(ECC_CE_ADDR, 32'h0);
      for (int c = 0; c < COPIES; c++) begin
        if (copy_valid(entry, c)) steered_lookup(late_key, entry, c);
      end
      drain(2000);
      reg_expect(ECC_CE_ADDR, 32'(copy_count(entry)), '1);
      ecc_every_way(group);
      reg_write(CTRL_ADDR, 32'h0);
    endtask

    // One flipped bit in every way of a bucket, and two in every way of
    // another, in every bank. Lookups and TABLE_READ then count each bucket
    // read once.
    static task automatic ecc_every_way(input int avoid);
      int group;
      int bucket [2];
      int first_bit;
      int second_bit;
      key_t keys [NUM_BANKS][2][WAYS];
      logic [22:0] actions [NUM_BANKS][2][WAYS];
      logic [31:0] status;
      logic [31:0] read_entry;
      logic [95:0] read_key;
      word_t flip;
      int way;
      int corrected;
      int rotation;
      int position;

      reg_write(ECC_CE_ADDR, 32'h0);
      corrected = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        do group = bank + NUM_BANKS * $urandom_range(GROUPS / NUM_BANKS - 1); while (group == avoid);
        bucket[0] = $urandom_range(BUCKETS - 1);
        bucket[1] = (bucket[0] + $urandom_range(1, BUCKETS - 1)) % BUCKETS;
        for (int kind = 0; kind < 2; kind++) begin
          for (int w = 0; w < WAYS; w++) begin
            keys[bank][kind][w] = key_for(group, bucket[kind], run_upper, 16 * w + $urandom_range(15));
            actions[bank][kind][w] = 23'($urandom);
          end
        end

        // One data bit for each value of the high syndrome bits, with the low
        // bits rotated so that they take every value too. A position that is
        // a power of two or below 3 holds no data bit and is moved along.
        for (int w = 0; w < WAYS; w++) begin
          rotation = $urandom_range(1, 7);
          for (int high = 0; high < 16; high++) begin
            position = 8 * high + (high + rotation) % 8;
            while (position < 3 || is_power_of_two(position)) position++;
            flip = '0;
            flip[data_index(position)] = 1'b1;
            diag_write(keys[bank][0][w], 1'b1, actions[bank][0][w], w, flip);
            send(2'b01, keys[bank][0][w], '0, 0, 0);
            corrected++;
          end
        end
        for (int w = 0; w < WAYS; w++) begin
          flip = '0;
          first_bit = $urandom_range(127);
          do second_bit = $urandom_range(127); while (second_bit == first_bit);
          flip[first_bit] = 1'b1;
          flip[second_bit] = 1'b1;
          diag_write(keys[bank][1][w], 1'b1, actions[bank][1][w], w, flip);
        end
      end
      drain(1000);
      reg_expect(ECC_CE_ADDR, 32'(corrected), '1);

      // LOOKUPS
      reg_write(ECC_CE_ADDR, 32'h0);
      reg_write(ECC_UE_ADDR, 32'h0);
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int w = 0; w < WAYS; w++) begin
          send(2'b11, keys[bank][0][w], keys[(bank + 1) % NUM_BANKS][1][w], LATENCY, LATENCY);
        end
      end
      drain(1000);
      reg_expect(ECC_CE_ADDR, 32'(NUM_BANKS * WAYS), '1);
      reg_expect(ECC_UE_ADDR, 32'(NUM_BANKS * WAYS), '1);

      // TABLE_READ THROUGH THE COPY PATH OF EVERY BANK
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        way = $urandom_range(WAYS - 1);
        table_read(keys[bank][0][way], way, read_key, read_entry, status);
        if (status[1:0] !== 2'b01 || read_key !== keys[bank][0][way] || read_entry !== {1'b1, 8'h00, actions[bank][0][way]}) begin
          fail($sformatf("TABLE_READ of a single error in bank %0d way %0d: status 0x%08h key %h entry 0x%08h",
                         bank, way, status, read_key, read_entry));
        end
        way = $urandom_range(WAYS - 1);
        table_read(keys[bank][1][way], way, read_key, read_entry, status);
        if (status[1:0] !== 2'b10) fail($sformatf("TABLE_READ of a double error in bank %0d way %0d: READ_STATUS 0x%08h", bank, way, status));
      end
      reg_expect(ECC_CE_ADDR, 32'(NUM_BANKS * WAYS + NUM_BANKS), '1);
      reg_expect(ECC_UE_ADDR, 32'(NUM_BANKS * WAYS + NUM_BANKS), '1);
    endtask

    // Looks up every entry of the group, and a key that is not in it for every
    // bucket, in each copy of the group.
    static task automatic check_every_copy(input int group, input logic [31:0] entry);
      for (int c = 0; c < COPIES; c++) begin
        if (copy_valid(entry, c)) begin
          foreach (written[group][i]) steered_lookup(written[group][i], entry, c);
          for (int b = 0; b < BUCKETS; b++) steered_lookup(new_key(group, b), entry, c);
          drain(3000);
        end
      end
    endtask

    // Rewrites the action or the valid bit of an entry of the group.
    static task automatic rewrite_entry(input int group);
      key_t key;
      key = written[group][$urandom_range(written[group].size() - 1)];
      table_write(key, $urandom_range(99) < 85, 23'($urandom), entry_way[key]);
    endtask

    // TABLE_READ aborts a copy in progress and takes its data through the
    // copy register, so a late read of the aborted copy would show here.
    static task automatic check_table_read(input int group);
      key_t key;
      logic [95:0] read_key;
      logic [31:0] entry;
      logic [31:0] status;
      decoded_t decoded;
      key = written[group][$urandom_range(written[group].size() - 1)];
      table_read(key, entry_way[key], read_key, entry, status);
      table_model.command_commit($realtime);
      decoded = secded_decode(table_model.home[group][hash_bucket(key)][entry_way[key]]);
      if (status !== 32'h0 || read_key !== decoded.data[95:0] || entry !== {decoded.data[96], 8'h00, decoded.data[119:97]}) begin
        fail($sformatf("TABLE_READ of key %h way %0d: status 0x%08h key %h entry 0x%08h, expected key %h entry 0x%08h",
                       key, entry_way[key], status, read_key, entry, decoded.data[95:0],
                       {decoded.data[96], 8'h00, decoded.data[119:97]}));
      end
    endtask

    // RUN: WRITE_RACE
    // Table writes to a group at random points of its copies, and copies that
    // never finish inside a short epoch, so that an abort often meets a copy
    // read in flight and is followed at once by the next copy. Every copy that
    // goes live is then read in full.
    static task automatic run_write_race();
      int group;
      int start;
      int count;
      int waited;
      key_t key;
      logic [31:0] entry;

      start_up();
      group = $urandom_range(GROUPS - 1);
      choose_loading_keys(group, -1);
      for (int b = 0; b < BUCKETS; b++) add_entry(group, b, key);
      for (int i = 0; i < 4; i++) add_entry(group, $urandom_range(BUCKETS - 1), key);
      reg_write(COLD_ADDR, 0);
      traffic_kind = 2;
      traffic_group = group;
      traffic_group_percent = 50;
      for (int round = 0; round < 3; round++) begin
        read_directory(group, entry);
        count = copy_count(entry);
        if (count == COPIES) break;

        // SHORT EPOCHS WITH TABLE WRITES
        reg_write(EPOCH_ADDR, 64);
        reg_write(HOT_ADDR, 8);
        reg_write(CTRL_ADDR, 32'h1);
        traffic_on = 1;
        start = cycle;
        while (cycle - start < 2000) begin
          wait_cycles($urandom_range(100));
          if ($urandom_range(2) == 0) check_table_read(group);
          else rewrite_entry(group);
        end

        // A LONG EPOCH LETS THE NEXT COPY FINISH
        reg_write(HOT_ADDR, 128);
        reg_write(EPOCH_ADDR, 1024);
        start = cycle;
        read_directory(group, entry);
        while (copy_count(entry) <= count && cycle - start < 3000) begin
          wait_cycles(100);
          read_directory(group, entry);
        end
        reg_write(CTRL_ADDR, 32'h0);
        traffic_on = 0;
        drain(2000);
        reg_wait(STATUS_ADDR, 32'h0, 32'h4, 3000, waited);
        read_directory(group, entry);
        $display("write_race: round %0d, group %0d DIR 0x%08h", round, group, entry);
        if (copy_count(entry) <= count) fail($sformatf("round %0d: no new copy of group %0d went live", round, group));
        check_copies_live(group, entry);
        check_every_copy(group, entry);
      end
    endtask

    // RUN: FREE_RACE
    // Copies the group through one epoch of lookups and a long epoch for the
    // copy itself. The other group of the pair gets a few lookups, so that
    // it is not the cold group of that epoch.
    static task automatic copy_once(input int group, input int other);
      logic [31:0] entry;
      int start;
      reg_write(HOT_ADDR, 64);
      reg_write(EPOCH_ADDR, 20'hFFFFF);
      for (int i = 0; i < 120; i++) send(2'b11, group_key(group), group_key(far_group(group)), 0, 0);
      for (int i = 0; i < 4; i++) send(2'b11, group_key(other), group_key(far_group(other)), 0, 0);
      drain(1000);
      wait_cycles(100);
      reg_write(CTRL_ADDR, 32'h1);

      // The count is past 199 here, so the first write ends the epoch at once.
      reg_write(EPOCH_ADDR, 200);
      reg_write(EPOCH_ADDR, 20'hFFFFF);
      start = cycle;
      read_directory(group, entry);
      while (copy_count(entry) < 2 && cycle - start < 3000) begin
        wait_cycles(50);
        read_directory(group, entry);
      end
      reg_write(CTRL_ADDR, 32'h0);
      if (copy_count(entry) != 2) fail($sformatf("group %0d: DIR 0x%08h, expected two copies", group, entry));
      check_copies_live(group, entry);
    endtask

    // One trial with groups 0 and 8 at two copies and without lookups, so
    // that group 0 is the cold group of every epoch and group 8 the next.
    // A TABLE_WRITE to the bank of the lane-0 flow holds the free of group
    // 0 back until the wait limit blocks that bank.
    static task automatic free_trial(input int limit, output bit early, output bit met);
      logic [31:0] entry;
      logic [31:0] slots;
      logic [22:0] action;
      key_t key;
      bit error;
      bit dropped;
      int cycles;
      int way;
      int low;
      int epoch_at;
      reg_write(HOT_ADDR, 32'hFFFF);
      reg_write(WAIT_LIMIT_ADDR, limit);
      key = new_key(FREE_BANK, $urandom_range(BUCKETS - 1));
      action = 23'($urandom);
      way = $urandom_range(WAYS - 1);
      stage_key(key);
      stage(STAGE_ENTRY_ADDR, {1'b1, 8'h00, action});
      stage(STAGE_WAY_ADDR, 32'(way));
      traffic_kind = 4;
      traffic_group = FREE_BANK;
      traffic_on = 1;
      wait_cycles(50);

      // The write ends an epoch while the rebalancer is still off. The first
      // decision follows the next epoch end, and epoch_at is the one after.
      reg_write(EPOCH_ADDR, FREE_EPOCH);
      epoch_at = cycle + 2 * FREE_EPOCH - FREE_EPOCH_SEEN;
      reg_write(CTRL_ADDR, 32'h1);
      low = 0;
      fork
        begin
          table_command(TABLE_WRITE, key, 1'b1, action, way, '0, error, dropped, cycles);
          entry_way[key] = way;
          written[FREE_BANK].push_back(key);
          if (error || dropped) fail($sformatf("TABLE_WRITE of key %h failed", key));
        end

        // Two keys of group 0 conflict once its copy is gone. The probe is
        // accepted 25 cycles after epoch_at, ahead of the next free.
        begin
          wait (cycle >= epoch_at + 24);
          beats.push_front(make_beat(2'b11, group_key(0), group_key(0), 0, 0));
          repeat (20) begin
            @(negedge clk);
            if (!req_ready) low++;
          end
        end
      join
      traffic_on = 0;

      // Group 8 is freed after epoch_at only if that scan saw group 0 with
      // one copy.
      wait_cycles(30);
      read_directory(8, entry);
      early = copy_count(entry) == 1;
      met = !early && low == 1;
      reg_write(CTRL_ADDR, 32'h0);
      drain(1000);
      $display("free_race: WAIT_LIMIT %0d, TABLE_WRITE %0d cycles, %0d stalled cycles, DIR[8] 0x%08h",
               limit, cycles, low, entry);

      // HOME COPIES
      read_directory(0, entry);
      if (entry[7:0] !== directory_reset(0)) fail($sformatf("group 0 lost its home copy: DIR 0x%08h", entry));
      if (copy_count(entry) != 1) fail($sformatf("group 0 kept its copy: DIR 0x%08h", entry));
      reg_read(SLOTS_ADDR, slots);
      if (slots[11:0] !== 12'hAAA) fail($sformatf("a home slot of bank 0 is not live: SLOTS[0] 0x%08h", slots));
    endtask

    // Each step of the wait limit takes the free one cycle later. The first
    // trial that is not early must have met the epoch end.
    static task automatic run_free_race();
      logic [31:0] entry;
      key_t key;
      bit early;
      bit met;
      int limit;
      start_up();
      forget_entries();
      add_entry(0, $urandom_range(BUCKETS - 1), key);
      add_entry(8, $urandom_range(BUCKETS - 1), key);
      add_entry(FREE_BANK, $urandom_range(BUCKETS - 1), key);
      reg_write(COLD_ADDR, 0);
      early = 1;
      for (limit = FREE_FIRST_LIMIT; limit < FREE_FIRST_LIMIT + 12 && early; limit++) begin
        read_directory(0, entry);
        if (copy_count(entry) < 2) copy_once(0, 8);
        read_directory(8, entry);
        if (copy_count(entry) < 2) copy_once(8, 0);
        free_trial(limit, early, met);
        if (!early && limit == FREE_FIRST_LIMIT) fail("the first trial already took the free after the epoch end");
      end
      limit--;
      if (early) fail($sformatf("the free of group 0 came before the epoch end up to WAIT_LIMIT %0d", limit));
      else if (!met) fail($sformatf("the free of group 0 passed the epoch end at WAIT_LIMIT %0d without meeting it", limit));
      else $display("free_race: the free met the epoch end at WAIT_LIMIT %0d", limit);
      drain(1000);
    endtask

    // RESET STEPS
    static task automatic expect_no_bist(input int cycles);
      logic [31:0] data;
      longest_low = 0;
      wait_cycles(cycles);
      if (longest_low > 64) fail($sformatf("req_ready low for %0d cycles where no BIST run was started", longest_low));
      reg_read(BIST_CTRL_ADDR, data);
      if (data[0] !== 1'b0) fail("BIST busy where no run was started");
    endtask

    // Core registers after a core reset, and lookups that must miss.
    static task automatic check_core_reset_state();
      reg_expect(CTRL_ADDR, 32'h0, '1);
      reg_expect(EPOCH_ADDR, 32'd4096, '1);
      reg_expect(HOT_ADDR, 32'd256, '1);
      reg_expect(BIST_CTRL_ADDR, 32'h0, '1);
      for (int i = 0; i < 4; i++) send(2'b11, random_key(), traffic_pool[i], 0, 0);
      drain(500);
    endtask

    // Undisturbed length of a table command in pclk cycles.
    static task automatic command_length(output int shortest);
      key_t key;
      bit error;
      bit dropped;
      int cycles;
      shortest = 1000000;
      for (int i = 0; i < 3; i++) begin
        key = new_key($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1));
        stage_key(key);
        stage(STAGE_ENTRY_ADDR, {1'b1, 8'h00, 23'($urandom)});
        stage(STAGE_WAY_ADDR, 32'd0);
        table_command(TABLE_WRITE, key, 1'b1, 23'(staged[3]), 0, '0, error, dropped, cycles);
        if (cycles / 10 < shortest) shortest = cycles / 10;
      end
    endtask

    // One APB access with a reset asserted a given time after its setup
    // edge. The access is a table write of key, or a write of HOT_THRESHOLD.
    // In the first pclk cycle after the release the poison word is written to
    // STAGE_KEY0, so that a replayed or invented TABLE_WRITE would write a key
    // that no lookup may find.
    static task automatic reset_in_access(input int which, input bit command, input key_t key, input real offset_ns,
                                   input logic [31:0] poison, output bit error, output bit dropped,
                                   output bit poison_error);
      logic [22:0] action;
      logic [31:0] unused;
      int cycles;
      realtime started;
      realtime finished;
      bit released;
      action = 23'($urandom);
      stage_key(key);
      stage(STAGE_ENTRY_ADDR, {1'b1, 8'h00, action});
      stage(STAGE_WAY_ADDR, 32'd1);
      released = 0;
      poison_error = 0;
      fork
        begin
          if (command) begin
            table_command(TABLE_WRITE, key, 1'b1, action, 1, '0, error, dropped, cycles);
          end else begin
            apb_transfer(1'b1, HOT_ADDR, poison, unused, error, dropped, started, finished);
          end
        end
        begin
          wait (psel === 1'b1);
          #(offset_ns * 1ns);
          pulse_reset(which, which == 0 ? CORE_RESET_NS : APB_RESET_NS);
          released = 1;
          apb_transfer(1'b1, STAGE_KEY0_ADDR, poison, unused, poison_error, dropped, started, finished);
          if (!poison_error) begin
            staged[0] = poison;
            staged_known[0] = 1;
          end else begin
            staged_known[0] = 0;
          end
        end
        begin
          wait (released);
          if (which == 0) check_clear();
        end
      join
    endtask

    // RUN: RESETS
    static task automatic run_resets();
      logic [31:0] data;
      logic [31:0] previous_hot;
      logic [31:0] poison;
      int waited;
      int shortest;
      int shortest_write;
      int outcome;
      int start;
      bit hit;
      bit error;
      bit dropped;
      bit poison_error;
      bit released;
      key_t key;
      key_t poison_key;

      // RANDOM START, THEN ALL RESETS TOGETHER AT THEIR MINIMUM LENGTHS
      wait_cycles($urandom_range(5, 40));
      #($urandom_range(50, 450) * 1ps);
      checking = 1;
      rst_n_drive = 1'b0;
      presetn_drive = 1'b0;
      trst_n_drive = 1'b0;
      fork
        begin
          #(TAP_RESET_NS * 1ns);
          trst_n_drive = 1'b1;
        end
        begin
          #(APB_RESET_NS * 1ns);
          presetn_drive = 1'b1;
        end
        begin
          #(CORE_RESET_NS * 1ns);
          rst_n_drive = 1'b1;
          check_clear();
        end
      join
      staging_forget();
      for (int i = 0; i < 4; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      reg_expect(ID_ADDR, ID_VALUE, '1);
      reg_expect(CTRL_ADDR, 32'h0, '1);
      reg_expect(HOT_ADDR, 32'd256, '1);
      tap_idcode(1);

      // EACH RESET ALONE AT ITS MINIMUM LENGTH
      reg_write(HOT_ADDR, 32'd77);
      #($urandom_range(0, 999) * 1ps);
      pulse_reset(0, CORE_RESET_NS);
      check_clear();
      check_core_reset_state();
      for (int i = 0; i < 4; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      reg_write(HOT_ADDR, 32'd78);
      pulse_reset(1, APB_RESET_NS);
      reg_expect(ID_ADDR, ID_VALUE, '1);
      reg_expect(HOT_ADDR, 32'd78, '1);
      for (int i = 0; i < 4; i++) send(2'b11, traffic_pool[i], random_key(), 0, 0);
      drain(500);
      tap_select(IR_BYPASS);
      pulse_reset(2, TAP_RESET_NS);
      tap_idcode(1);

      // EACH RESET ALONE IN MID-TRAFFIC, WITH AN ACCESS IN THE FIRST CYCLE AFTER
      traffic_kind = 0;
      traffic_on = 1;
      wait_cycles(200);
      #($urandom_range(0, 999) * 1ps);
      pulse_reset(0, CORE_RESET_NS);
      fork
        check_clear();
        begin
          apb_transfer(1'b1, HOT_ADDR, 32'h1234, data, error, dropped, started_time, finished_time);
          wait_ready(CLEAR_MAX_CYCLES, waited);
          reg_expect(HOT_ADDR, error ? 32'd256 : 32'h1234, '1);
        end
        tap_idcode(0);
      join
      for (int i = 0; i < 4; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      wait_cycles(200);

      key = new_key($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1));
      poison = $urandom;
      poison_key = {key[95:32], poison};
      reset_in_access(1, 1, key, $urandom_range(20, 60), poison, error, dropped, poison_error);
      if (poison_error) fail("pslverr on the first access after presetn");
      wait_cycles(300);
      probe_lookup(key, outcome, hit);
      if (outcome == 1) table_model.command_force(); else table_model.command_drop();
      send(2'b01, poison_key, '0, 0, 0);

      fork
        begin
          tap_select(IR_IDCODE);
          u_jtag.dr_scan(32, '0, tap_data);
        end
        begin
          wait_cycles($urandom_range(150, 500));
          #($urandom_range(0, 999) * 1ps);
          trst_n_drive = 1'b0;
          u_jtag.stop = 1;
          #(TAP_RESET_NS * 1ns);
          trst_n_drive = 1'b1;
        end
      join
      u_jtag.stop = 0;
      tap_idcode(1);
      expect_no_bist(300);
      traffic_on = 0;
      drain(1000);

      // RST_N IN EACH CYCLE OF AN APB ACCESS
      command_length(shortest);
      start = cycle;
      reg_write(COLD_ADDR, 32'd16);
      shortest_write = (cycle - start) / 10;
      $display("resets: a table command takes %0d pclk cycles, a register write %0d", shortest, shortest_write);
      for (int point = 0; point <= shortest + 1; point++) begin
        for (int kind = 0; kind < 2; kind++) begin
          key = new_key($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1));
          poison = $urandom;
          reset_in_access(0, kind == 1, key, point * 10.0 + $urandom_range(0, 90) / 10.0, poison, error, dropped, poison_error);
          reg_expect(HOT_ADDR, 32'd256, '1);
          send(2'b11, key, {key[95:32], poison}, 0, 0);
          drain(500);
        end
      end

      // PRESETN IN EACH CYCLE OF AN APB ACCESS, UNDER TRAFFIC
      for (int i = 0; i < 4; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      traffic_on = 1;
      for (int point = 0; point <= shortest + 1; point++) begin
        for (int kind = 0; kind < 2; kind++) begin
          key = new_key($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1));
          poison = $urandom;
          reg_read(HOT_ADDR, previous_hot);
          reset_in_access(1, kind == 1, key, point * 10.0 + $urandom_range(0, 90) / 10.0, poison, error, dropped, poison_error);
          if (poison_error) fail($sformatf("pslverr on the first access after presetn in pclk cycle %0d", point));
          wait_cycles(200);
          if (kind == 1) begin
            probe_lookup(key, outcome, hit);
            if (outcome < 0) fail("no result for the key of a command cut by presetn");
            if (outcome == 1) table_model.command_force(); else table_model.command_drop();
          end else begin
            reg_read(HOT_ADDR, data);
            if (data !== previous_hot && data !== (poison & 32'hFFFF)) fail($sformatf("HOT_THRESHOLD 0x%08h after a write cut by presetn", data));
          end
          send(2'b01, {key[95:32], poison}, '0, 0, 0);
        end
      end
      traffic_on = 0;
      drain(1000);

      // RST_N IN EACH CYCLE OF THE TAP CROSSING
      tap_select(IR_MBIST_CTRL);
      for (int point = 0; point < 6; point++) begin
        released = 0;
        fork
          tap_bist_start();
          begin
            start = u_jtag.cycles;
            wait (u_jtag.cycles == start + 7);
            #((point * 15.0 + $urandom_range(0, 140) / 10.0) * 1ns);
            pulse_reset(0, CORE_RESET_NS);
            check_clear();
          end
        join
        expect_no_bist(500);
        reg_expect(BIST_CTRL_ADDR, 32'h0, '1);
      end
    endtask

    // RUN: AFTER_RESET
    static task automatic run_after_reset();
      int group;
      int bucket;
      int near;
      key_t ones;
      key_t key;
      key_t wide [NUM_BANKS][WAYS];
      ones = '1;
      start_up();
      reg_expect(ECC_CE_ADDR, 32'h0, '1);
      reg_expect(ECC_UE_ADDR, 32'h0, '1);
      reg_expect(IRQ_STATUS_ADDR, 32'h0, '1);
      if (irq !== 1'b0) fail("irq high after reset");

      // THE ALL-ONES KEY AND A KEY IN EVERY BUCKET OF EVERY GROUP
      send(2'b01, ones, random_key(), LATENCY, 0);
      bubbles(2);
      send(2'b10, random_key(), ones, 0, LATENCY);
      bubbles(2);
      for (int g = 0; g < GROUPS; g += 2) begin
        for (int b = 0; b < BUCKETS; b++) begin
          send(2'b11, key_for(g, b, {$urandom, $urandom, 16'($urandom)}, $urandom_range(79)),
               key_for(g + 1, b, {$urandom, $urandom, 16'($urandom)}, $urandom_range(79)), LATENCY, LATENCY);
        end
      end
      drain(2000);
      reg_expect(ECC_CE_ADDR, 32'h0, '1);
      reg_expect(ECC_UE_ADDR, 32'h0, '1);
      reg_expect(IRQ_STATUS_ADDR, 32'h0, '1);

      // KEYS OF FULL WIDTH AND NEAR MISSES IN EVERY BANK
      // The keys differ in every word, not only in the bits that a run shares.
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        group = bank + NUM_BANKS * $urandom_range(GROUPS / NUM_BANKS - 1);
        bucket = $urandom_range(BUCKETS - 1);
        for (int w = 0; w < WAYS; w++) begin
          wide[bank][w] = key_for(group, bucket, {$urandom, $urandom, 16'($urandom)}, 16 * w + $urandom_range(15));
          table_write(wide[bank][w], 1'b1, 23'($urandom), w);
        end
      end
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int w = 0; w < WAYS; w++) begin
          send(2'b11, wide[bank][w], wide[(bank + 3) % NUM_BANKS][WAYS - 1 - w], LATENCY, LATENCY);
        end
      end

      // A key one bit away from a stored key in the same bucket must miss.
      near = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        for (int w = 0; w < WAYS; w++) begin
          for (int i = 0; i < 96; i++) begin
            key = wide[bank][w];
            key[i] = ~key[i];
            if (hash_group(key) == hash_group(wide[bank][w]) && hash_bucket(key) == hash_bucket(wide[bank][w])) begin
              send(2'($urandom_range(1, 2)), key, key, 0, 0);
              near++;
            end else if ($urandom_range(7) == 0) begin
              send(2'b01, key, '0, LATENCY, 0);
            end
          end
        end
      end
      drain(3000);
      $display("after_reset: %0d lookups one bit away from a stored key in its bucket", near);
      reg_expect(ECC_CE_ADDR, 32'h0, '1);
      reg_expect(ECC_UE_ADDR, 32'h0, '1);

      // A SECOND CORE RESET EMPTIES WRITTEN ENTRIES
      for (int i = 0; i < 3; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      table_write(ones, 1'b1, 23'h7FFFFF, 0);
      for (int i = 0; i < 3; i++) send(2'b01, traffic_pool[i], '0, LATENCY, 0);
      send(2'b01, ones, '0, LATENCY, 0);
      drain(500);
      #($urandom_range(0, 999) * 1ps);
      pulse_reset(0, CORE_RESET_NS);
      check_clear();
      for (int i = 0; i < 3; i++) send(2'b01, traffic_pool[i], '0, LATENCY, 0);
      send(2'b01, ones, '0, LATENCY, 0);
      for (int bank = 0; bank < NUM_BANKS; bank++) send(2'b11, wide[bank][0], wide[bank][WAYS - 1], 0, 0);
      drain(500);
      reg_expect(ECC_CE_ADDR, 32'h0, '1);
      reg_expect(ECC_UE_ADDR, 32'h0, '1);
      for (int g = 0; g < GROUPS; g += 7) reg_expect(DIR_ADDR + 12'(4 * g), directory_reset(g), 32'h8080_80FF);
    endtask

    // RUN: BIST
    static task automatic bist_from_apb(input int limit);
      int waited;
      reg_write(BIST_CTRL_ADDR, 32'h1);
      reg_expect(BIST_CTRL_ADDR, 32'h1, 32'h7);
      reg_expect(BIST_PASS_ADDR, 32'h0, '1);
      wait_cycles(100);
      reg_wait(BIST_CTRL_ADDR, bist_ctrl_done, 32'h7, limit, waited);
      check_bist_registers();
    endtask

    static function automatic void expect_ram_fault();
      bist_expected[ram_fault] = 1'b0;
      bist_expected[32 + 8 * ram_fault +: 8] = 8'(ram_fault_addr);
      bist_ctrl_done = 32'h2;
    endfunction

    // Pass bits and first failing addresses, which stay zero for every SRAM
    // without a failing read
    static task automatic check_bist_registers();
      reg_expect(BIST_PASS_ADDR, bist_expected[31:0], '1);
      for (int b = 0; b < NUM_BANKS; b++) reg_expect(BIST_FAIL_ADDR + 12'(4 * b), bist_expected[32 + 32 * b +: 32], '1);
    endtask

    static task automatic check_bist_scan(input logic [287:0] result, input string when);
      if (result[31:0] !== bist_expected[31:0]) begin
        fail($sformatf("MBIST_RES pass bits 0x%08h %s, expected 0x%08h", result[31:0], when, bist_expected[31:0]));
      end
      if (result[287:32] !== bist_expected[287:32]) begin
        fail($sformatf("MBIST_RES failing addresses %h %s, expected %h", result[287:32], when, bist_expected[287:32]));
      end
    endtask

    static task automatic run_bist();
      int start;
      int runs;
      int polls;
      int waited;
      bit done;
      bit pass;
      key_t key;
      logic [31:0] data;
      logic [287:0] result;

      // The failing word lies above the home slots and this run makes no
      // copies, so no lookup reads it.
      start_up();
      if (ram_fault >= 0) begin
        expect_ram_fault();
        $display("bist: SRAM %0d (bank %0d way %0d) fails at address %0d", ram_fault, ram_fault / WAYS, ram_fault % WAYS, ram_fault_addr);
      end
      u_jtag.reset_to_idle();
      for (int i = 0; i < 4; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      reg_write(CTRL_ADDR, 32'h4);

      // FROM APB
      runs = bist_runs_seen;
      start = cycle;
      bist_from_apb(6000);
      $display("bist: APB run seen done after %0d cycles, req_ready low for %0d", cycle - start, bist_stretch);
      if (bist_runs_seen != runs + 1) fail($sformatf("%0d BIST runs seen for one APB start", bist_runs_seen - runs));
      if (bist_stretch < MARCH_CYCLES) fail($sformatf("req_ready low for only %0d cycles of a BIST run", bist_stretch));
      reg_expect(STATUS_ADDR, 32'h1, 32'h3);
      reg_expect(IRQ_STATUS_ADDR, 32'h2, 32'h3);
      if (irq !== 1'b1) fail("irq low after BIST done with CTRL[2] set");
      reg_write(IRQ_STATUS_ADDR, 32'h1);
      reg_expect(IRQ_STATUS_ADDR, 32'h2, 32'h3);
      reg_write(IRQ_STATUS_ADDR, 32'h2);
      reg_expect(IRQ_STATUS_ADDR, 32'h0, 32'h3);
      wait_cycles(20);
      if (irq !== 1'b0) fail("irq still high after IRQ_STATUS[1] was cleared");
      foreach (traffic_pool[i]) send(2'b01, traffic_pool[i], '0, LATENCY, 0);
      drain(500);
      for (int g = 0; g < GROUPS; g += 11) reg_expect(DIR_ADDR + 12'(4 * g), directory_reset(g), 32'h8080_80FF);
      reg_expect(SLOTS_ADDR + 12'(4 * $urandom_range(NUM_BANKS - 1)), 32'h0000_0AAA, '1);

      // FROM THE TAP, THE SEQUENCE OF THE SPECIFICATION
      for (int i = 0; i < 2; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      runs = bist_runs_seen;
      start = cycle;
      u_jtag.reset_to_idle();
      tap_select(IR_MBIST_CTRL);
      tap_bist_start();
      u_jtag.idle(140);
      polls = 0;
      do begin
        tap_bist_poll(done, pass);
        polls++;
      end while (!done && polls < 20);
      tap_select(IR_MBIST_RES);
      u_jtag.dr_scan(288, '0, result);
      $display("bist: TAP sequence took %0d clk cycles with %0d polls", cycle - start, polls);
      $display("FIGURE tap_bist_cycles %0d", cycle - start);
      if (cycle - start >= 20000) fail($sformatf("TAP BIST sequence took %0d cycles", cycle - start));
      if (!done || pass !== bist_ctrl_done[2]) fail($sformatf("MBIST_CTRL done %b pass %b", done, pass));
      check_bist_scan(result, "after a TAP run");
      if (bist_runs_seen != runs + 1) fail($sformatf("%0d BIST runs seen for one TAP start", bist_runs_seen - runs));
      foreach (traffic_pool[i]) send(2'b01, traffic_pool[i], '0, LATENCY, 0);
      drain(500);

      // FROM BOTH AT ONCE
      add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      runs = bist_runs_seen;
      tap_select(IR_MBIST_CTRL);
      fork
        tap_bist_start();
        begin
          #($urandom_range(60, 160) * 1ns);
          reg_write(BIST_CTRL_ADDR, 32'h1);
        end
      join
      wait_cycles(100);
      reg_wait(BIST_CTRL_ADDR, bist_ctrl_done, 32'h7, 6000, waited);
      u_jtag.idle(8);
      tap_bist_poll(done, pass);
      if (!done || pass !== bist_ctrl_done[2]) fail($sformatf("MBIST_CTRL done %b pass %b after a run started from both", done, pass));
      expect_no_bist(400);
      if (bist_runs_seen != runs + 1) fail($sformatf("%0d BIST runs seen for starts from both at once", bist_runs_seen - runs));
      foreach (traffic_pool[i]) send(2'b01, traffic_pool[i], '0, LATENCY, 0);
      drain(500);

      // A START DURING A RUN IS IGNORED, AND TRST_N LEAVES THE RUN GOING
      runs = bist_runs_seen;
      tap_bist_start();
      wait_cycles(400);
      reg_write(BIST_CTRL_ADDR, 32'h1);
      #($urandom_range(0, 999) * 1ps);
      pulse_reset(2, TAP_RESET_NS);
      wait_cycles(100);
      reg_wait(BIST_CTRL_ADDR, bist_ctrl_done, 32'h7, 6000, waited);
      expect_no_bist(400);
      if (bist_runs_seen != runs + 1) fail($sformatf("%0d BIST runs seen for a start and a start during the run", bist_runs_seen - runs));
      if (bist_stretch >= 2 * MARCH_CYCLES) fail($sformatf("req_ready low for %0d cycles", bist_stretch));
      tap_select(IR_MBIST_RES);
      u_jtag.dr_scan(288, '0, result);
      check_bist_scan(result, "after trst_n");

      // UNDER TRAFFIC
      for (int i = 0; i < 4; i++) add_entry($urandom_range(GROUPS - 1), $urandom_range(BUCKETS - 1), key);
      traffic_kind = 0;
      traffic_on = 1;
      wait_cycles(300);
      runs = bist_runs_seen;
      bist_from_apb(6000);
      wait_cycles(300);
      traffic_on = 0;
      drain(1000);
      $display("bist: under traffic req_ready low for %0d cycles", bist_stretch);
      if (bist_runs_seen != runs + 1) fail($sformatf("%0d BIST runs seen under traffic", bist_runs_seen - runs));
      if (bist_stretch < MARCH_CYCLES) fail($sformatf("keys accepted during the BIST run (req_ready low %0d cycles)", bist_stretch));

      // TRST_N IN THE TAP CROSSING: ONE RUN OR NONE
      for (int point = 0; point < 3; point++) begin
        runs = bist_runs_seen;
        u_jtag.reset_to_idle();
        tap_select(IR_MBIST_CTRL);
        fork
          tap_bist_start();
          begin
            start = u_jtag.cycles;
            wait (u_jtag.cycles == start + 7);
            #((point * 30.0 + $urandom_range(0, 290) / 10.0) * 1ns);
            trst_n_drive = 1'b0;
            u_jtag.stop = 1;
            #(TAP_RESET_NS * 1ns);
            trst_n_drive = 1'b1;
          end
        join
        u_jtag.stop = 0;
        wait_cycles(100);
        reg_wait(BIST_CTRL_ADDR, 32'h0, 32'h1, 6000, waited);
        expect_no_bist(200);
        $display("bist: trst_n %0d ns after the update gave %0d runs", point * 30, bist_runs_seen - runs);
        if (bist_runs_seen - runs > 1) fail("more than one BIST run for one TAP start cut by trst_n");
      end
      u_jtag.reset_to_idle();
      tap_idcode(1);
    endtask

    // RUN: TCK_STOPPED
    // rst_n alone, and trst_n alone, while TCK is stopped after one TAP start.
    static task automatic run_tck_stopped();
      int runs;
      int waited;
      start_up();
      u_jtag.reset_to_idle();
      for (int round = 0; round < 3; round++) begin
        tap_select(IR_MBIST_CTRL);
        runs = bist_runs_seen;
        tap_bist_start();
        wait_cycles(100);
        reg_wait(BIST_CTRL_ADDR, 32'h6, 32'h7, 6000, waited);
        if (bist_runs_seen != runs + 1) fail("TAP start gave no BIST run");
        if (round == 0) check_bist_registers();

        // STOP TCK, THEN ONE RESET ALONE
        if (round == 1) @(posedge tck); else @(negedge tck);
        tck_enable = 0;
        wait_cycles(30);
        #($urandom_range(0, 999) * 1ps);
        runs = bist_runs_seen;
        if (round < 2) begin
          pulse_reset(0, CORE_RESET_NS);
          check_clear();
          expect_no_bist(600);
          reg_expect(BIST_CTRL_ADDR, 32'h0, '1);
        end else begin
          pulse_reset(2, TAP_RESET_NS);
          expect_no_bist(600);
        end
        tck_enable = 1;
        expect_no_bist(400);
        if (bist_runs_seen != runs) fail($sformatf("round %0d: a BIST run started with TCK stopped", round));
        if (round == 2) u_jtag.reset_to_idle();
      end
      tap_idcode(0);
    endtask

    // RUN: BIST_WINDOW
    // One BIST start from APB, requested delay_ps after the TCK edge at which
    // the task is called. Meanwhile the TAP idles and then scans the selected
    // register back to back, and the fall of req_ready is timed.
    static task automatic window_start(input int length, input longint delay_ps, input int idle, input int scans,
                                       input longint tck_ps, output longint started_ps, output longint closed_ps);
      logic [31:0] unused;
      bit error;
      bit dropped;
      realtime started;
      realtime finished;
      capture_ps.delete();
      capture_data.delete();
      fork
        begin
          #(delay_ps * 1ps);
          apb_transfer(1'b1, BIST_CTRL_ADDR, 32'h1, unused, error, dropped, started, finished);
          if (error || dropped) fail("BIST_CTRL write to start a run failed");
        end
        begin
          @(negedge req_ready);
          closed_ps = longint'($realtime / 1ps);
        end
        begin
          logic [287:0] data;
          u_jtag.idle(idle);
          // A DR scan captures at its third rising TCK edge.
          for (int i = 0; i < scans; i++) begin
            capture_ps.push_back(longint'($realtime / 1ps) + 3 * tck_ps);
            u_jtag.dr_scan(length, '0, data);
            capture_data.push_back(data);
          end
        end
      join
      started_ps = longint'(started / 1ps);
    endtask

    // The APB master begins a transfer at the first falling pclk edge more
    // than 2 ps after the request, and req_ready falls crossing_ps later.
    static function automatic longint predicted_close(longint request_ps, longint pclk_fall_ps, longint pclk_ps,
                                                      longint crossing_ps);
      /*verilator no_inline_task*/
      return pclk_fall_ps + ((request_ps + 2 - pclk_fall_ps) / pclk_ps + 1) * pclk_ps + crossing_ps;
    endfunction

    static task automatic run_bist_window();
      longint tck_ps;
      longint pclk_ps;
      longint pclk_fall_ps;
      longint crossing_ps;
      longint started_ps;
      longint closed_ps;
      longint edge_ps;
      longint delay_ps;
      int target;                        // TCK edge after the fall of req_ready
      int target_edge;                   // the same, counted from the start of the attempt
      int phase;
      int edges;
      int key;
      int runs;
      int waited;
      int control_seen;
      int result_seen;
      int done_seen [int];               // by phase and edge: 1 done high, 2 low, 3 both
      bit result_register;
      bit done;
      bit pass;
      logic [287:0] result;
      string name;
      string seen;

      start_up();
      u_jtag.reset_to_idle();

      // CLOCK PHASES
      @(posedge tck);
      edge_ps = longint'($realtime / 1ps);
      @(posedge tck);
      tck_ps = longint'($realtime / 1ps) - edge_ps;
      @(negedge pclk);
      pclk_fall_ps = longint'($realtime / 1ps);
      @(negedge pclk);
      pclk_ps = longint'($realtime / 1ps) - pclk_fall_ps;

      // FIRST RUN, WHICH ALSO TIMES THE START ACROSS APB
      window_start(3, 0, 0, 0, tck_ps, started_ps, closed_ps);
      crossing_ps = closed_ps - started_ps;
      wait_cycles(100);
      reg_wait(BIST_CTRL_ADDR, bist_ctrl_done, 32'h7, 6000, waited);
      check_bist_registers();
      tap_select(IR_MBIST_CTRL);
      tap_bist_poll(done, pass);
      if (!done || pass !== bist_ctrl_done[2]) fail($sformatf("MBIST_CTRL done %b pass %b after the first run", done, pass));
      tap_select(IR_MBIST_RES);
      u_jtag.dr_scan(288, '0, result);
      check_bist_scan(result, "after the first run");

      // STARTS WITH CAPTURES AROUND THE FALL OF DONE
      // MBIST_RES has no done bit, and the results of a clean run read as
      // zero once cleared. Each pair of attempts therefore repeats one start,
      // first with MBIST_CTRL and then with MBIST_RES. All clocks repeat
      // every TCK period, so the MBIST_CTRL capture at the same edge after
      // the fall of req_ready gives the done that MBIST_RES saw.
      control_seen = 0;
      result_seen = 0;
      for (int attempt = 0; attempt < 12; attempt++) begin
        result_register = attempt % 2;
        target = 1 + attempt / 4;
        if (result_register) begin
          name = "MBIST_RES";
          tap_select(IR_MBIST_RES);
        end else begin
          name = "MBIST_CTRL";
          tap_select(IR_MBIST_CTRL);
        end
        edge_ps = longint'($realtime / 1ps);

        // Odd pairs put the fall of req_ready in the second half of the TCK
        // period, with a start one pclk period later where needed.
        if (!result_register) begin
          delay_ps = 60000 + longint'($urandom_range(9999));
          if (((predicted_close(edge_ps + delay_ps, pclk_fall_ps, pclk_ps, crossing_ps) - edge_ps) % tck_ps >= tck_ps / 2)
              != ((attempt / 2) % 2 == 1)) begin
            delay_ps += pclk_ps;
          end
        end
        target_edge = int'((predicted_close(edge_ps + delay_ps, pclk_fall_ps, pclk_ps, crossing_ps) - edge_ps) / tck_ps) + target;

        runs = bist_runs_seen;
        if (result_register) window_start(288, delay_ps, target_edge - 3, 1, tck_ps, started_ps, closed_ps);
        else window_start(3, delay_ps, (target_edge - 3) % 8, (target_edge - 3) / 8 + 5, tck_ps, started_ps, closed_ps);
        crossing_ps = closed_ps - started_ps;
        phase = int'((closed_ps - edge_ps) % tck_ps);

        // CHECKS BY TCK EDGE AFTER THE FALL OF REQ_READY
        seen = "";
        foreach (capture_ps[i]) begin
          edges = capture_ps[i] > closed_ps ? int'((capture_ps[i] - closed_ps) / tck_ps) + 1 : 0;
          key = 8 * phase + (edges > 7 ? 7 : edges);
          if (!result_register) begin
            done = capture_data[i][1];
            pass = capture_data[i][2];
            if (capture_data[i][0] !== 1'b0) fail("MBIST_CTRL capture bit 0 is not 0");
            if (done && pass !== bist_ctrl_done[2]) fail($sformatf("MBIST_CTRL done 1 pass %b at TCK edge %0d after the fall of req_ready", pass, edges));
            if (!done && pass !== 1'b0) fail($sformatf("MBIST_CTRL done 0 pass 1 at TCK edge %0d after the fall of req_ready", edges));
            // Done falls in tck two clk cycles after the request, before req_ready.
            if (done && edges > 0) fail($sformatf("MBIST_CTRL done still 1 at TCK edge %0d after the fall of req_ready", edges));
            if (edges > 0) begin
              done_seen[key] = (done_seen.exists(key) ? done_seen[key] : 0) | (done ? 1 : 2);
              if (!done) control_seen++;
              seen = {seen, $sformatf(" %0d:%b", edges, done)};
            end
          end else begin
            if (capture_data[i] !== '0) check_bist_scan(capture_data[i], $sformatf("at TCK edge %0d after the fall of req_ready", edges));
            if (!done_seen.exists(key)) begin
              seen = {seen, $sformatf(" %0d:unknown", edges)};
            end else if (done_seen[key] == 1) begin
              if (capture_data[i] === '0) fail($sformatf("MBIST_RES reads zero at TCK edge %0d after the fall of req_ready, where MBIST_CTRL read done 1", edges));
              seen = {seen, $sformatf(" %0d:1", edges)};
            end else if (done_seen[key] == 2) begin
              if (capture_data[i] !== '0) fail($sformatf("MBIST_RES not zero at TCK edge %0d after the fall of req_ready, where MBIST_CTRL read done 0", edges));
              if (edges > 0) result_seen++;
              seen = {seen, $sformatf(" %0d:0", edges)};
            end else begin
              fail($sformatf("MBIST_CTRL read done 0 and 1 at TCK edge %0d after a fall of req_ready %0d ps into the period", edges, phase));
            end
          end
        end
        $display("bist_window: %s, req_ready fell %0d ps into the TCK period, edge after it and done:%s", name, phase, seen);

        wait_cycles(100);
        reg_wait(BIST_CTRL_ADDR, bist_ctrl_done, 32'h7, 6000, waited);
        if (bist_runs_seen != runs + 1) fail($sformatf("%0d BIST runs seen for one APB start", bist_runs_seen - runs));
        check_bist_registers();
      end

      $display("bist_window: %0d MBIST_CTRL and %0d MBIST_RES captures saw done 0 after the fall of req_ready", control_seen, result_seen);
      if (control_seen == 0) fail("no MBIST_CTRL capture was taken after the fall of req_ready");
      if (result_seen == 0) fail("no MBIST_RES capture was taken with done 0 after the fall of req_ready");
    endtask

    // RUN: BIST_CAPTURE_RACE
    // An MBIST_RES scan from Run-Test/Idle, with a BIST start from APB just
    // after the edge into Select-DR-Scan. Mode 0 runs TCK at 1 MHz up to the
    // capture, and modes 1 and 2 stop it low or high for 1,000 cycles. The
    // shift then goes on at 50 MHz.
    static task automatic race_scan(input int mode, output logic [287:0] data_out);
      logic [31:0] unused;
      bit out_bit;
      bit error;
      bit dropped;
      realtime started;
      realtime finished;
      data_out = '0;
      if (mode == 0) tck_half = 500.0;
      u_jtag.step(1'b1, 1'b0, out_bit);
      fork
        begin
          apb_transfer(1'b1, BIST_CTRL_ADDR, 32'h1, unused, error, dropped, started, finished);
          if (error || dropped) fail("BIST_CTRL write to start a run failed");
        end
        begin
          if (mode == 2) tck_enable = 0;
          fork
            u_jtag.step(1'b0, 1'b0, out_bit);
            begin
              if (mode == 1) begin
                @(negedge tck);
                tck_enable = 0;
              end
              if (mode != 0) begin
                wait_cycles(1000);
                tck_enable = 1;
              end
            end
          join

          // Capture-DR, then the shift
          u_jtag.step(1'b0, 1'b0, out_bit);
          tck_half = 10.0;
          for (int i = 0; i < 288; i++) begin
            u_jtag.step(i == 287, 1'b0, out_bit);
            data_out[i] = out_bit;
          end
          u_jtag.step(1'b1, 1'b0, out_bit);
          u_jtag.step(1'b0, 1'b0, out_bit);
        end
      join
    endtask

    // A run in progress differs from the last one only in its failing
    // addresses, so the SRAM model must have a fault.
    static task automatic run_bist_capture_race();
      string modes [3] = '{"TCK at 1 MHz", "TCK stopped low", "TCK stopped high"};
      int runs;
      int waited;
      logic [287:0] result;

      start_up();
      if (ram_fault < 0) begin
        fail("bist_capture_race needs +ram_fault and +ram_fault_addr");
        return;
      end
      expect_ram_fault();
      u_jtag.reset_to_idle();
      bist_from_apb(6000);
      for (int mode = 0; mode < 3; mode++) begin
        tap_select(IR_MBIST_RES);
        runs = bist_runs_seen;
        race_scan(mode, result);
        $display("bist_capture_race: %s, MBIST_RES [39:0] 0x%010h", modes[mode], result[39:0]);
        if (result !== '0 && result !== bist_expected) begin
          fail($sformatf("MBIST_RES with %s: pass bits 0x%08h, failing addresses %h, expected zero or the last run's 0x%08h and %h",
                         modes[mode], result[31:0], result[287:32], bist_expected[31:0], bist_expected[287:32]));
        end

        // THE RUN ITSELF
        wait_cycles(100);
        reg_wait(BIST_CTRL_ADDR, bist_ctrl_done, 32'h7, 6000, waited);
        check_bist_registers();
        if (bist_runs_seen != runs + 1) fail($sformatf("%0d BIST runs seen for one APB start", bist_runs_seen - runs));
        u_jtag.dr_scan(288, '0, result);
        check_bist_scan(result, $sformatf("after the run started with %s", modes[mode]));
      end
    endtask

    // RUN: REGISTERS
    static task automatic run_registers();
      int first;
      int group [3];
      int counts [2];
      int reset_cycle;
      key_t key;
      key_t keys [3];
      logic [22:0] actions [3];
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] read_entry;
      logic [95:0] read_key;
      logic [287:0] data_out;
      logic [11:0] address;

      start_up();
      reset_cycle = cycle;

      // HIT COUNTERS IN THE FIRST EPOCH
      group[0] = $urandom_range(GROUPS - 1);
      group[1] = other_bank_group(group[0]);
      do group[2] = $urandom_range(GROUPS - 1); while (group[2] == group[0] || group[2] == group[1]);
      counts[0] = $urandom_range(5, 12);
      counts[1] = $urandom_range(2, 5);
      for (int i = 0; i < counts[0]; i++) begin
        if (i < counts[1]) send(2'b11, group_key(group[0]), group_key(group[1]), LATENCY, LATENCY);
        else send(2'b01, group_key(group[0]), '0, LATENCY, 0);
      end
      drain(500);
      reg_expect(HITS_ADDR + 12'(4 * group[0]), 32'(counts[0]), 32'hFFFF);
      reg_expect(HITS_ADDR + 12'(4 * group[1]), 32'(counts[1]), 32'hFFFF);
      reg_expect(HITS_ADDR + 12'(4 * group[2]), 32'h0, 32'hFFFF);

      // HIT COUNTERS OF EVERY GROUP
      // A long epoch holds the counts while all 48 are read. Writing the
      // reset length back ends the epoch at once, and its scan clears them.
      reg_write(EPOCH_ADDR, 32'h000F_FFFF);
      for (int i = 0; i < 3 * GROUPS; i++) begin
        first = $urandom_range(GROUPS - 1);
        case ($urandom_range(2))
          0: send(2'b01, group_key(first), '0, 0, 0);
          1: send(2'b10, '0, group_key(first), 0, 0);
          default: send(2'b11, group_key(first), group_key($urandom_range(GROUPS - 1)), 0, 0);
        endcase
      end
      drain(2000);
      for (int g = 0; g < GROUPS; g++) reg_expect(HITS_ADDR + 12'(4 * g), 32'(group_lookups[g]), '1);
      reg_write(EPOCH_ADDR, 32'd4096);
      wait_cycles(60);
      for (int g = 0; g < GROUPS; g++) reg_expect(HITS_ADDR + 12'(4 * g), 32'h0, '1);

      // RESET VALUES
      reg_expect(ID_ADDR, ID_VALUE, '1);
      reg_expect(LOCAL_STATUS_ADDR, 32'h0, 32'h1);
      reg_expect(CTRL_ADDR, 32'h0, '1);
      reg_expect(EPOCH_ADDR, 32'd4096, '1);
      reg_expect(HOT_ADDR, 32'd256, '1);
      reg_expect(COLD_ADDR, 32'd16, '1);
      reg_expect(WAIT_LIMIT_ADDR, 32'd32, '1);
      reg_expect(STATUS_ADDR, 32'h1, 32'h7);
      reg_expect(IRQ_STATUS_ADDR, 32'h0, '1);
      reg_expect(ECC_CE_ADDR, 32'h0, '1);
      reg_expect(ECC_UE_ADDR, 32'h0, '1);
      for (int i = 0; i < 5; i++) reg_expect(STAGE_KEY0_ADDR + 12'(4 * i), 32'h0, '1);
      for (int i = 0; i < 4; i++) reg_expect(FLIP0_ADDR + 12'(4 * i), 32'h0, '1);
      reg_expect(READ_STATUS_ADDR, 32'h0, '1);
      for (int i = 0; i < 4; i++) reg_expect(READ_KEY0_ADDR + 12'(4 * i), 32'h0, '1);
      reg_expect(BIST_CTRL_ADDR, 32'h0, '1);
      reg_expect(BIST_PASS_ADDR, 32'h0, '1);
      for (int b = 0; b < NUM_BANKS; b++) reg_expect(BIST_FAIL_ADDR + 12'(4 * b), 32'h0, '1);
      for (int g = 0; g < GROUPS; g++) reg_expect(DIR_ADDR + 12'(4 * g), directory_reset(g), 32'h8080_80FF);
      for (int b = 0; b < NUM_BANKS; b++) reg_expect(SLOTS_ADDR + 12'(4 * b), 32'h0000_0AAA, '1);

      // READ AND WRITE, FIELD WIDTHS
      check_field(CTRL_ADDR, 32'h7, 32'h0);
      check_field(EPOCH_ADDR, 32'h000F_FFFF, 32'd4096);
      check_field(HOT_ADDR, 32'h0000_FFFF, 32'd256);
      check_field(COLD_ADDR, 32'h0000_FFFF, 32'd16);
      check_field(WAIT_LIMIT_ADDR, 32'h0000_00FF, 32'd32);
      for (int i = 0; i < 3; i++) check_field(STAGE_KEY0_ADDR + 12'(4 * i), 32'hFFFF_FFFF, 32'h0);
      check_field(STAGE_ENTRY_ADDR, 32'h807F_FFFF, 32'h0);
      check_field(STAGE_WAY_ADDR, 32'h3, 32'h0);
      for (int i = 0; i < 4; i++) check_field(FLIP0_ADDR + 12'(4 * i), 32'hFFFF_FFFF, 32'h0);
      staging_forget();
      reg_write(ECC_CE_ADDR, 32'hFFFF_FFFF);
      reg_expect(ECC_CE_ADDR, 32'h0, '1);
      reg_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
      reg_expect(IRQ_STATUS_ADDR, 32'h0, '1);

      // ERROR RESPONSES
      reg_expect_error(1, ID_ADDR, 32'h0);
      reg_expect_error(1, LOCAL_STATUS_ADDR, 32'h1);
      reg_expect_error(1, STATUS_ADDR, 32'h0);
      reg_expect_error(1, STAGE_HASH_ADDR, 32'h0);
      reg_expect_error(1, READ_STATUS_ADDR, 32'h3);
      reg_expect_error(1, READ_KEY0_ADDR, 32'h1);
      reg_expect_error(1, READ_ENTRY_ADDR, 32'h1);
      reg_expect_error(1, BIST_PASS_ADDR, 32'h0);
      reg_expect_error(1, BIST_FAIL_ADDR + 12'h8, 32'h0);
      reg_expect_error(1, DIR_ADDR + 12'(4 * group[0]), 32'h0);
      reg_expect_error(1, HITS_ADDR + 12'(4 * group[0]), 32'h0);
      reg_expect_error(1, SLOTS_ADDR + 12'h4, 32'h0);
      reg_expect_error(0, CMD_ADDR, 32'h0);
      reg_expect_error(1, CMD_ADDR, 32'h0);
      reg_expect_error(1, CMD_ADDR, 32'h4);
      reg_expect_error(1, CMD_ADDR, 32'hFFFF_FFFF);
      foreach (unlisted[i]) begin
        reg_expect_error(0, unlisted[i], 32'h0);
        reg_expect_error(1, unlisted[i], 32'hFFFF_FFFF);
      end
      reg_expect(ID_ADDR, ID_VALUE, '1);
      reg_expect(DIR_ADDR + 12'(4 * group[0]), directory_reset(group[0]), 32'h8080_80FF);
      reg_expect(SLOTS_ADDR + 12'h4, 32'h0000_0AAA, '1);

      // STAGE_HASH AGAINST THE MODEL
      for (int i = 0; i < 8; i++) begin
        key = i == 0 ? '1 : random_key();
        stage_key(key);
        reg_expect(STAGE_HASH_ADDR, {20'h0, 4'(hash_bucket(key)), 2'b00, 6'(hash_group(key))}, '1);
      end

      // THE EPOCH END CLEARS THE HIT COUNTERS
      while (cycle - reset_cycle < 4096 + 300) wait_cycles(100);
      reg_expect(HITS_ADDR + 12'(4 * group[0]), 32'h0, 32'hFFFF);

      // TABLE_READ
      key = new_key(group[2], $urandom_range(BUCKETS - 1));
      for (int i = 0; i < 3; i++) begin
        keys[i] = key_for(group[2], hash_bucket(key), run_upper, $urandom_range(79));
        actions[i] = 23'($urandom);
        table_write(keys[i], i != 2, actions[i], i);
      end
      for (int i = 0; i < 4; i++) begin
        table_read(keys[0], i, read_key, read_entry, status);
        if (i < 3) begin
          if (status !== 32'h0 || read_key !== keys[i] || read_entry !== {i != 2, 8'h00, actions[i]}) begin
            fail($sformatf("TABLE_READ way %0d: status 0x%08h key %h entry 0x%08h", i, status, read_key, read_entry));
          end
        end else if (status !== 32'h0 || read_key !== '0 || read_entry !== 32'h0) begin
          fail($sformatf("TABLE_READ of an empty way: status 0x%08h key %h entry 0x%08h", status, read_key, read_entry));
        end
      end
      for (int i = 0; i < 3; i++) send(2'b01, keys[i], '0, LATENCY, 0);
      drain(500);

      // CORE REGISTERS WHILE THE CORE IS IN RESET
      reg_write(HOT_ADDR, 32'd99);
      rst_n_drive = 1'b0;
      #(40ns);
      reg_expect(LOCAL_STATUS_ADDR, 32'h1, 32'h1);
      reg_expect_error(0, CTRL_ADDR, 32'h0);
      reg_expect_error(1, HOT_ADDR, 32'd5);
      reg_expect(ID_ADDR, ID_VALUE, '1);
      rst_n_drive = 1'b1;
      staging_forget();
      check_clear();
      reg_expect(LOCAL_STATUS_ADDR, 32'h0, 32'h1);
      reg_expect(HOT_ADDR, 32'd256, '1);

      // TAP REGISTERS
      u_jtag.reset_to_idle();
      tap_idcode(1);
      tap_idcode(0);
      value = $urandom;
      for (int i = 0; i < 2; i++) begin
        tap_select(i == 0 ? IR_BYPASS : 4'b0101);
        u_jtag.dr_scan(16, {272'h0, value[15:0]}, data_out);
        if (data_out[16:1] !== {1'b0, value[14:0]} || data_out[0] !== 1'b0) begin
          fail($sformatf("BYPASS shifted 0x%04h out for 0x%04h", data_out[15:0], value[15:0]));
        end
      end
      // The SRAM bypass acts in test mode only, so lookups are unchanged.
      tap_select(IR_SCAN_CONFIG);
      u_jtag.dr_scan(1, 288'h1, data_out);
      for (int i = 0; i < 3; i++) send(2'b11, keys[i], group_key(other_bank_group(group[2])), LATENCY, LATENCY);
      drain(500);
      u_jtag.dr_scan(1, 288'h1, data_out);
      if (data_out[0] !== 1'b1) fail("SCAN_CONFIG does not read back 1");
      u_jtag.dr_scan(1, 288'h0, data_out);
      u_jtag.dr_scan(1, 288'h0, data_out);
      if (data_out[0] !== 1'b0) fail("SCAN_CONFIG does not read back 0");
    endtask

    // Writes all ones and a random value, reads back the field, and restores.
    static task automatic check_field(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] reset_value);
      logic [31:0] value;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, mask, '1);
      value = $urandom | 32'h41;
      reg_write(address, value);
      reg_expect(address, value & mask, '1);
      reg_write(address, reset_value);
    endtask

    // RUN: UNALIGNED_LOCAL
    // An address that is not word aligned ends with pslverr and has no effect,
    // in the pclk registers as in the core registers.
    static task automatic run_unaligned_local();
      logic [11:0] settings [14] = '{CTRL_ADDR, EPOCH_ADDR, HOT_ADDR, COLD_ADDR, WAIT_LIMIT_ADDR,
                                     STAGE_KEY0_ADDR, STAGE_KEY0_ADDR + 12'h4, STAGE_KEY0_ADDR + 12'h8,
                                     STAGE_ENTRY_ADDR, STAGE_WAY_ADDR, FLIP0_ADDR, FLIP0_ADDR + 12'h4,
                                     FLIP0_ADDR + 12'h8, FLIP0_ADDR + 12'hC};
      logic [31:0] reset_values [14] = '{32'h0, 32'd4096, 32'd256, 32'd16, 32'd32,
                                         32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
      int group;
      key_t key;
      logic [22:0] action;

      start_up();

      // ID AND LOCAL_STATUS
      for (int offset = 1; offset < 8; offset++) begin
        if (offset != 4) begin
          reg_expect_error(0, ID_ADDR + 12'(offset), 32'h0);
          reg_expect_error(1, ID_ADDR + 12'(offset), $urandom);
        end
      end
      reg_expect(ID_ADDR, ID_VALUE, '1);
      reg_expect(LOCAL_STATUS_ADDR, 32'h0, '1);

      // WITH THE CORE IN RESET
      rst_n_drive = 1'b0;
      #(CORE_RESET_NS * 1ns);
      reg_expect(LOCAL_STATUS_ADDR, 32'h1, '1);
      for (int offset = 1; offset < 4; offset++) begin
        reg_expect_error(0, LOCAL_STATUS_ADDR + 12'(offset), 32'h0);
        reg_expect_error(0, ID_ADDR + 12'(offset), 32'h0);
      end
      reg_expect(ID_ADDR, ID_VALUE, '1);
      rst_n_drive = 1'b1;
      staging_forget();
      check_clear();
      reg_expect(LOCAL_STATUS_ADDR, 32'h0, '1);

      // CORE REGISTERS
      foreach (settings[i]) begin
        for (int offset = 1; offset < 4; offset++) begin
          reg_expect_error(1, settings[i] + 12'(offset), 32'hFFFF_FFFF);
          reg_expect_error(0, settings[i] + 12'(offset), 32'h0);
        end
        reg_expect(settings[i], reset_values[i], '1);
      end
      for (int offset = 1; offset < 4; offset++) begin
        reg_expect_error(0, STATUS_ADDR + 12'(offset), 32'h0);
        reg_expect_error(0, BIST_PASS_ADDR + 12'(offset), 32'h0);
        reg_expect_error(0, DIR_ADDR + 12'(offset), 32'h0);
      end

      // COMMANDS
      // The staged entry must stay unwritten, so its key misses until the
      // aligned CMD write.
      group = $urandom_range(GROUPS - 1);
      key = new_key(group, $urandom_range(BUCKETS - 1));
      action = 23'($urandom);
      stage_key(key);
      stage(STAGE_ENTRY_ADDR, {1'b1, 8'h00, action});
      stage(STAGE_WAY_ADDR, 32'd0);
      for (int offset = 1; offset < 4; offset++) begin
        reg_expect_error(1, CMD_ADDR + 12'(offset), TABLE_WRITE);
        reg_expect_error(1, BIST_CTRL_ADDR + 12'(offset), 32'h1);
      end
      expect_no_bist(300);
      reg_expect(BIST_CTRL_ADDR, 32'h0, '1);
      send(2'b11, key, group_key(other_bank_group(group)), LATENCY, LATENCY);
      drain(500);
      table_write(key, 1'b1, action, 0);
      send(2'b11, key, group_key(other_bank_group(group)), LATENCY, LATENCY);
      drain(500);
    endtask

  endclass

  // RUN SELECTION
  // Sign-off takes twelve runs at most, so +test can name several, separated
  // by commas, which follow each other.
  initial begin
    string names [$];
    int start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ram_fault=%d", ram_fault));
    void'($value$plusargs("ram_fault_addr=%d", ram_fault_addr));
    void'($urandom(seed));
    run_upper = {$urandom, $urandom, 16'($urandom)};
    runs::staging_forget();
    $display("run %s, seed %0d", test_name, seed);
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      case (names[i])
        "workload": runs::run_workload();
        "conflict": runs::run_conflict();
        "backpressure": runs::run_backpressure();
        "elephant": runs::run_elephant();
        "write_race": runs::run_write_race();
        "free_race": runs::run_free_race();
        "double_error": runs::run_double_error();
        "resets": runs::run_resets();
        "after_reset": runs::run_after_reset();
        "bist": runs::run_bist();
        "tck_stopped": runs::run_tck_stopped();
        "bist_window": runs::run_bist_window();
        "registers": runs::run_registers();
        "unaligned_local": runs::run_unaligned_local();
        "wait_limit_write": runs::run_wait_limit_write();
        "bist_capture_race": runs::run_bist_capture_race();
        default: fail($sformatf("no run named %s", names[i]));
      endcase
    end
    finish_run();
  end

endmodule
