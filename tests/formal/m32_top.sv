module m32_top (
  input logic        clk,
  input logic        rst_n,
  input logic        period_start,
  input logic [2:0]  enables,
  input logic [25:0] pair_bus,
  input logic [47:0] coef_read_data,
  input logic [15:0] i_value,
  input logic        combine
);

  logic              started = 1'b0;
  logic              result_valid;
  logic              result_enable;
  logic [15:0]       result_q;

  ssp_mac_lane #(
    .B    (12),
    .LANE (2)
  ) u_lane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_start   (period_start),
    .enables        (enables),
    .pair_bus       (pair_bus),
    .coef_read_data (coef_read_data),
    .result_valid   (result_valid),
    .result_enable  (result_enable),
    .result_i       (),
    .result_q       (result_q)
  );

  // envelope of lane 2 in the second running level
  ssp_envelope u_envelope (
    .clk      (clk),
    .capture  (result_valid && result_enable),
    .combine  (combine),
    .i_value  (i_value),
    .q_value  (result_q),
    .envelope ()
  );

  // rule start_in_reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // the rules difference_range and enables_between_periods are stated inside the lane

endmodule
