module m92_top (
  input logic        clk,
  input logic        rst_n,
  input logic        period_start,
  input logic [2:0]  enables_0,
  input logic [2:0]  enables_1,
  input logic [25:0] pair_bus,
  input logic [47:0] coef_read_data
);

  logic started = 1'b0;
  logic valid_0;
  logic valid_1;

  // lanes 0 and 1 share coefficient RAM 0, as in the block
  ssp_mac_lane #(
    .B    (12),
    .LANE (0)
  ) u_lane_0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_start   (period_start),
    .enables        (enables_0),
    .pair_bus       (pair_bus),
    .coef_read_data (coef_read_data),
    .result_valid   (valid_0),
    .result_enable  (),
    .result_i       (),
    .result_q       ()
  );

  ssp_mac_lane #(
    .B    (12),
    .LANE (1)
  ) u_lane_1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_start   (period_start),
    .enables        (enables_1),
    .pair_bus       (pair_bus),
    .coef_read_data (coef_read_data),
    .result_valid   (valid_1),
    .result_enable  (),
    .result_i       (),
    .result_q       ()
  );

  // rule start_in_reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // the level takes the sign of lane 1 in the valid cycle of lane 0
  always_comb begin
    assert (valid_0 == valid_1);
  end

endmodule
