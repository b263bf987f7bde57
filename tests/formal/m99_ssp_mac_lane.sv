  // mutant 99 beside the original: result_valid without its reset, on a control
  // clock that its own value keeps open
  logic mutant_result_valid;
  logic mutant_control_enable;
  logic formal_first = 1'b1;

  assign mutant_control_enable = period_start | start | running | capture_enable | hold_active | result_load
                               | mutant_result_valid | (stage_valid != '0) | (stage_enable != '0);

  always_ff @(posedge clk) begin
    formal_first <= 1'b0;
    if (mutant_control_enable) begin
      mutant_result_valid <= stage_valid[5] & stage_last[5];
    end
  end

  always_comb begin
    if (formal_first) assume (mutant_result_valid == result_valid);
  end

  // a reset that meets a result is reached
  always_comb begin
    cover (!rst_n && mutant_result_valid && !formal_first);
  end

  // outside reset the two agree, so both control clocks run alike, and in
  // reset the level unit sees result_enable low
  always_comb begin
    if (rst_n) assert (mutant_result_valid == result_valid);
    if (!rst_n) assert (!result_enable);
  end
