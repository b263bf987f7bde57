  // mutant 92 beside the original in lane 1: the result registers loaded in every
  // enabled accumulator cycle
  logic        mutant_result_load;
  logic        mutant_result_clk;
  logic [15:0] mutant_result_i;
  logic [15:0] mutant_result_q;
  logic        formal_first = 1'b1;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      mutant_result_load <= 1'b0;
    end else begin
      mutant_result_load <= stage_enable[4];
    end
  end

  ssp_clock_gate u_mutant_result_gate (
    .clk       (clk),
    .enable    (mutant_result_load),
    .scan_en   (scan_en),
    .gated_clk (mutant_result_clk)
  );

  always_ff @(posedge mutant_result_clk) begin
    mutant_result_i <= accumulator_i[28:13];
    mutant_result_q <= accumulator_q[28:13];
  end

  always_ff @(posedge clk) begin
    formal_first <= 1'b0;
  end

  always_comb begin
    if (formal_first) assume ({mutant_result_i, mutant_result_q} == {result_i, result_q});
  end

  // a result of an enabled band is reached
  always_comb begin
    if (LANE == 1) cover (result_valid && result_enable && !formal_first && result_q != 16'd0);
  end

  // the control clock keeps its enable, since stage_enable[5] already holds
  // the mutant's load flag, and the level reads equal results
  always_comb begin
    if (LANE == 1) begin
      assert (mutant_result_load == stage_enable[5]);
      if (result_valid && result_enable) assert ({mutant_result_i, mutant_result_q} == {result_i, result_q});
    end
  end
