  // taps accumulated since the preset, 0 until the first preset
  localparam logic signed [28:0] PRODUCT_LIMIT = 29'sd8386560;

  logic [4:0]         formal_taps = 5'd0;
  logic signed [28:0] formal_reach;
  logic signed [28:0] formal_offset;

  assign formal_reach = PRODUCT_LIMIT * $signed({24'd0, formal_taps});
  assign formal_offset = accumulator_q - 29'sd4096;

  always_ff @(posedge accumulator_clk) begin
    formal_taps <= stage_first[4] ? 5'd1 : (formal_taps == 5'd0 ? 5'd0 : formal_taps + 5'd1);
  end

  // rule difference_range: d_k = x_k - x_(31-k) of two 12-bit samples lies
  // within plus or minus 4095 whenever the lane loads its operands
  always_comb begin
    if (LANE == 2 && stage_enable[2]) assume ($signed(pair_bus[25:13]) >= -13'sd4095);
  end

  // rule enables_between_periods: the band enables change only while the lane is
  // idle, since a new configuration takes effect with the first sample of an
  // A-scan, after the previous one has drained
  logic [B/4-1:0] formal_enables_before;

  always_ff @(posedge clk) begin
    formal_enables_before <= enables;
  end

  always_comb begin
    if (LANE == 2 && running) assume (enables == formal_enables_before);
  end

  // lemmas for induction: operands within the rule, products within 2048 x 4095,
  // and the accumulator within taps x 2048 x 4095 of its preset
  always_comb begin
    if (LANE == 2) begin
      if (stage_enable[3]) assert (pair_difference >= -13'sd4095);
      if (stage_enable[4]) assert (product_q >= -25'sd8386560 && product_q <= 25'sd8386560);
      assert (formal_taps <= 5'd16);
      if (formal_taps != 5'd0) begin
        assert (formal_offset >= -formal_reach && formal_offset <= formal_reach);
      end
      if (result_load) assert (formal_taps != 5'd0);
      if (result_valid && result_enable) assert ($signed(result_q) >= -16'sd16380 && $signed(result_q) <= 16'sd16380);
    end
  end
