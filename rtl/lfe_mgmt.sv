// Management unit: APB slave, TAP, their crossings into clk and the reset synchronisers.
module lfe_mgmt (
  // CLOCKS AND RESETS
  input  logic         pclk,
  input  logic         presetn,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         test_mode,

  // APB
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // JTAG
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // CORE
  output logic         core_rst_n,
  output logic         creg_valid,
  output logic         creg_write,
  output logic [11:0]  creg_addr,
  output logic [31:0]  creg_wdata,
  input  logic         creg_done,
  input  logic [31:0]  creg_rdata,
  input  logic         creg_err,

  // BIST AND TEST
  output logic         tap_bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [287:0] bist_result,
  output logic         scan_ram_bypass
);

  logic         apb_rst_n;            // presetn in pclk
  logic         core_rst_pclk_n;      // rst_n in pclk
  logic         apb_rst_clk_n;        // presetn in clk
  logic         tap_rst_clk_n;        // trst_n in clk
  logic         apb_cross_pclk_rst_n;
  logic         apb_cross_clk_rst_n;
  logic         tap_cross_clk_rst_n;
  logic         tap_cross_tck_rst_n;

  logic         cross_start;
  logic         cross_idle;
  logic         cross_request;
  logic         cross_done;
  logic [31:0]  cross_rdata;
  logic         cross_err;
  logic         cmd_write;
  logic [11:0]  cmd_addr;
  logic [31:0]  cmd_wdata;
  logic         acknowledge;
  logic [31:0]  ack_rdata;
  logic         ack_err;

  logic         bist_request;
  logic         scan_config;
  logic         bist_done_tck;
  logic         bist_pass_tck;
  logic [287:0] bist_result_tck;

  // RESET SYNCHRONISERS
  lfe_reset_sync u_apb_reset (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  lfe_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_pclk_n)
  );

  lfe_reset_sync u_core_reset (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  lfe_reset_sync u_apb_reset_clk (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_clk_n)
  );

  lfe_reset_sync u_tap_reset_clk (
    .clk       (clk),
    .arst_n    (trst_n),
    .test_mode (test_mode),
    .rst_n     (tap_rst_clk_n)
  );

  // CROSSING RESETS
  // Each crossing takes both of its resets on both sides, so that a reset of
  // one domain alone clears request, acknowledge and command together.
  assign apb_cross_pclk_rst_n = apb_rst_n & core_rst_pclk_n;
  assign apb_cross_clk_rst_n = core_rst_n & apb_rst_clk_n;
  assign tap_cross_clk_rst_n = core_rst_n & tap_rst_clk_n;
  assign tap_cross_tck_rst_n = trst_n & rst_n;

  // APB
  lfe_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .core_rst_n    (core_rst_pclk_n),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .cross_start   (cross_start),
    .cross_idle    (cross_idle),
    .cross_request (cross_request),
    .cross_done    (cross_done),
    .cross_rdata   (cross_rdata),
    .cross_err     (cross_err)
  );

  lfe_apb_cdc_p u_apb_cdc_p (
    .pclk        (pclk),
    .rst_n       (apb_cross_pclk_rst_n),
    .start       (cross_start),
    .write       (pwrite),
    .addr        (paddr),
    .wdata       (pwdata),
    .idle        (cross_idle),
    .done        (cross_done),
    .rdata       (cross_rdata),
    .err         (cross_err),
    .request     (cross_request),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .acknowledge (acknowledge),
    .ack_rdata   (ack_rdata),
    .ack_err     (ack_err)
  );

  lfe_apb_cdc_c u_apb_cdc_c (
    .clk         (clk),
    .rst_n       (apb_cross_clk_rst_n),
    .core_rst_n  (core_rst_n),
    .request     (cross_request),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .acknowledge (acknowledge),
    .ack_rdata   (ack_rdata),
    .ack_err     (ack_err),
    .creg_valid  (creg_valid),
    .creg_write  (creg_write),
    .creg_addr   (creg_addr),
    .creg_wdata  (creg_wdata),
    .creg_done   (creg_done),
    .creg_rdata  (creg_rdata),
    .creg_err    (creg_err)
  );

  // TAP
  lfe_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .bist_done    (bist_done_tck),
    .bist_pass    (bist_pass_tck),
    .bist_result  (bist_result_tck),
    .bist_request (bist_request),
    .scan_config  (scan_config)
  );

  lfe_tap_cdc u_tap_cdc (
    .tck             (tck),
    .tck_rst_n       (tap_cross_tck_rst_n),
    .start_request   (bist_request),
    .bist_done_tck   (bist_done_tck),
    .bist_pass_tck   (bist_pass_tck),
    .bist_result_tck (bist_result_tck),
    .clk             (clk),
    .rst_n           (tap_cross_clk_rst_n),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_result     (bist_result),
    .tap_bist_start  (tap_bist_start)
  );

  // SCAN CONFIGURATION
  // The SRAM bypass is a static TAP setting, so it reaches the banks without a
  // synchroniser. It is qualified here so that functional mode never sees it.
  assign scan_ram_bypass = scan_config & test_mode;

endmodule
