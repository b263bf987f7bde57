  // mutant 91 beside the original: shift_divide loaded in every clocked cycle
  // except the load of an enabled token
  logic [4:0] mutant_shift_divide;
  logic       formal_first = 1'b1;

  always_ff @(posedge clk) begin
    formal_first <= 1'b0;
  end

  always_comb begin
    if (formal_first) assume (mutant_shift_divide == shift_divide);
  end

  always_ff @(posedge gated_clk) begin
    if (!(load && tag_scale[3])) begin
      mutant_shift_divide <= shift_scale;
    end
  end

  // a product of an enabled token is reached
  always_comb begin
    cover (clock_enable && dividing && remaining == 4'd0 && tag_divide[3] && !formal_first);
  end

  // the product stage is the only reader
  always_comb begin
    if (clock_enable && dividing && remaining == 4'd0 && tag_divide[3]) begin
      assert (mutant_shift_divide == shift_divide);
    end
  end
