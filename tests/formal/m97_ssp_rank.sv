  // mutant 97 beside the original: start_last and start_index loaded in every
  // clocked cycle except when lane 0 delivers
  logic        mutant_start_last;
  logic [11:0] mutant_start_index;
  logic        formal_first = 1'b1;

  always_ff @(posedge clk) begin
    formal_first <= 1'b0;
  end

  always_comb begin
    if (formal_first) assume ({mutant_start_last, mutant_start_index} == {start_last, start_index});
  end

  always_ff @(posedge unit_clk) begin
    if (!lane_valid[0]) begin
      {mutant_start_last, mutant_start_index} <= queue[0][12:0];
    end
  end

  // a period reaches the compare stage
  always_comb begin
    cover (start && start_index != 12'd0 && !formal_first);
  end

  // the compare stage is the only reader
  always_comb begin
    if (start) assert ({mutant_start_last, mutant_start_index} == {start_last, start_index});
  end
