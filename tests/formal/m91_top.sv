module m91_top #(
  parameter bit WINDOW_RULE = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        ahead,
  input logic        in_valid,
  input logic        in_enable,
  input logic [1:0]  in_group,
  input logic        in_sign,
  input logic [23:0] in_sum,
  input logic [14:0] in_envelope,
  input logic [8:0]  in_fill
);

  logic started = 1'b0;
  logic ahead_before = 1'b0;

  ssp_normalizer dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .ahead         (ahead),
    .in_valid      (in_valid),
    .in_enable     (in_enable),
    .in_group      (in_group),
    .in_sign       (in_sign),
    .in_sum        (in_sum),
    .in_envelope   (in_envelope),
    .in_fill       (in_fill),
    .out_valid     (),
    .out_enable    (),
    .out_group     (),
    .out_sign      (),
    .out_value     (),
    .out_saturated ()
  );

  // rule start_in_reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // rule reset_quiet: the running level drives neither ahead nor a token in reset
  always_comb begin
    if (!rst_n) assume (!ahead && !in_valid);
  end

  // rule ahead_before_token: ahead is high exactly in the cycle before a token
  // of an enabled band, as the running level drives it, reset cycles aside
  always_ff @(posedge clk) begin
    ahead_before <= ahead;
  end

  always_comb begin
    if (WINDOW_RULE && rst_n) assume ((in_valid && in_enable) == ahead_before);
  end

endmodule
