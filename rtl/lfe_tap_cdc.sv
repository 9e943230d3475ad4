// Crossing of the TAP's BIST start request into clk and of the BIST status into tck.
module lfe_tap_cdc (
  // TCK SIDE, NOT SCANNED
  input  logic         tck,
  input  logic         tck_rst_n,          // trst_n and rst_n, asynchronous
  input  logic         start_request,
  output logic         bist_done_tck,
  output logic         bist_pass_tck,
  output logic [287:0] bist_result_tck,

  // CLK SIDE
  input  logic         clk,
  input  logic         rst_n,              // rst_n and trst_n, both synchronised into clk
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [287:0] bist_result,        // holds still while bist_done is high
  output logic         tap_bist_start
);

  logic request;
  logic acknowledge_tck;
  logic pass_tck;
  logic request_clk;
  logic acknowledge;
  logic result_ready;
  logic done_clear_n;

  // TCK SIDE
  // These flops clear on either reset pin with TCK stopped. A request left
  // high would otherwise be taken again by the clk side after a core reset.
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      request <= 1'b0;
    end else if (acknowledge_tck) begin
      request <= 1'b0;
    end else if (start_request) begin
      request <= 1'b1;
    end
  end

  lfe_sync_arst #(
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk    (tck),
    .arst_n (tck_rst_n),
    .d      (acknowledge),
    .q      (acknowledge_tck)
  );

  // Done clears in tck as soon as it falls in clk, whatever the TCK rate or
  // a stopped TCK, so a capture never takes the results of a run that has
  // started. Only its rise is synchronised.
  assign done_clear_n = tck_rst_n & result_ready;

  lfe_sync_arst #(
    .STAGES (2)
  ) u_done_sync (
    .clk    (tck),
    .arst_n (done_clear_n),
    .d      (result_ready),
    .q      (bist_done_tck)
  );

  lfe_sync_arst #(
    .STAGES (2)
  ) u_pass_sync (
    .clk    (tck),
    .arst_n (tck_rst_n),
    .d      (bist_pass),
    .q      (pass_tck)
  );

  // The result bits are held in clk and taken only while done is high in tck.
  assign bist_pass_tck = pass_tck & bist_done_tck;
  assign bist_result_tck = bist_done_tck ? bist_result : '0;

  // CLK SIDE
  lfe_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_clk)
  );

  // Done is registered once more than pass, so that pass has settled in tck
  // by the time done is seen there.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      tap_bist_start <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      acknowledge <= request_clk;
      tap_bist_start <= request_clk & !acknowledge;
      result_ready <= bist_done & !bist_busy;
    end
  end

endmodule
