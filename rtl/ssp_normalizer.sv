module ssp_normalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ahead,
  input  logic        in_valid,
  input  logic        in_enable,
  input  logic [1:0]  in_group,
  input  logic        in_sign,
  input  logic [23:0] in_sum,
  input  logic [14:0] in_envelope,
  input  logic [8:0]  in_fill,
  output logic        out_valid,
  output logic        out_enable,
  output logic [1:0]  out_group,
  output logic        out_sign,
  output logic [15:0] out_value,
  output logic        out_saturated
);

  // gated clock window, from the cycle before the input stage to the output stage
  localparam logic [4:0] WINDOW = 5'd19;

  logic        gated_clk;
  logic        clock_enable;
  logic [4:0]  window_count;

  logic        control_enable;
  logic        control_clk;

  // control, on the control clock
  logic        valid_scale;
  logic        dividing;
  logic [3:0]  remaining;
  logic        valid_product;

  // token tags
  logic [3:0]  tag_scale;
  logic [3:0]  tag_divide;
  logic [3:0]  tag_product;

  // datapath, on the gated clock
  logic [4:0]  leading_zeros;
  logic [23:0] scaled_sum;
  logic [4:0]  shift_scale;
  logic [23:0] divisor_scale;
  logic [22:0] weight_scale;

  logic [23:0] divisor;
  logic [23:0] remainder;
  logic        previous_bit;
  logic [4:0]  shift_divide;
  logic [22:0] weight_divide;

  logic [38:0] accumulator;
  logic [39:0] product;
  logic [4:0]  shift_product;

  logic        load;
  logic        step;
  logic [23:0] trial_remainder;
  logic [23:0] trial_divisor;
  logic [24:0] shifted_remainder;
  logic [24:0] difference;
  logic        quotient_bit;
  logic [39:0] scaled_product;

  // control clock
  // between tokens every control register holds, so it stops with the datapath
  assign control_enable = ahead | in_valid | clock_enable | (window_count != 5'd0) | valid_scale | dividing
                        | valid_product | out_valid;

  ssp_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // datapath clock
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      clock_enable <= 1'b0;
      window_count <= 5'd0;
    end else begin
      clock_enable <= ahead || window_count > 5'd1;
      if (ahead) begin
        window_count <= WINDOW;
      end else if (window_count != 5'd0) begin
        window_count <= window_count - 5'd1;
      end
    end
  end

  ssp_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // token pipeline
  // tokens of disabled bands pass too, so that every lane delivers every slot
  assign load = valid_scale;
  assign step = dividing && remaining != 4'd0;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_scale <= 1'b0;
      dividing <= 1'b0;
      remaining <= 4'd0;
      valid_product <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_scale <= in_valid;
      if (load) begin
        dividing <= 1'b1;
        remaining <= 4'd15;
      end else if (step) begin
        remaining <= remaining - 4'd1;
      end else begin
        dividing <= 1'b0;
      end
      valid_product <= dividing && remaining == 4'd0;
      out_valid <= valid_product;
    end
  end

  always_ff @(posedge control_clk) begin
    if (in_valid) begin
      tag_scale <= {in_enable, in_group, in_sign};
    end
    if (load) begin
      tag_divide <= tag_scale;
    end
    if (dividing && remaining == 4'd0) begin
      tag_product <= tag_divide;
    end
    if (valid_product) begin
      {out_enable, out_group, out_sign} <= tag_product;
    end
  end

  // normalize the sum and weight the envelope by the fill
  always_comb begin
    leading_zeros = 5'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (in_sum[bit_index]) begin
        leading_zeros = 5'(23 - bit_index);
      end
    end
  end

  assign scaled_sum = in_sum << leading_zeros;

  always_ff @(posedge gated_clk) begin
    if (in_valid && in_enable) begin
      shift_scale <= leading_zeros;
      divisor_scale <= scaled_sum;
      weight_scale <= 23'(in_envelope * in_fill);
    end
  end

  // reciprocal, one quotient bit per cycle
  // bit 16 of the quotient of (2^40 - 1) / M is always 1, so the load starts at bit 15
  // with the remainder ~M, and 16 cycles give bits 15 to 0
  assign trial_remainder = load ? ~divisor_scale : remainder;
  assign trial_divisor = load ? divisor_scale : divisor;
  assign shifted_remainder = {trial_remainder, 1'b1};
  assign difference = shifted_remainder - {1'b0, trial_divisor};
  assign quotient_bit = !difference[24];

  // the weight is multiplied by the quotient one bit behind the divider, most significant
  // bit first, and r = quotient + 1 adds the weight once more at the end
  always_ff @(posedge gated_clk) begin
    if ((load && tag_scale[3]) || (step && tag_divide[3])) begin
      remainder <= quotient_bit ? difference[23:0] : shifted_remainder[23:0];
      previous_bit <= quotient_bit;
    end
    if (load && tag_scale[3]) begin
      divisor <= divisor_scale;
      shift_divide <= shift_scale;
      weight_divide <= weight_scale;
      accumulator <= {16'd0, weight_scale};
    end else if (step && tag_divide[3]) begin
      accumulator <= {accumulator[37:0], 1'b0} + (previous_bit ? {16'd0, weight_divide} : 39'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dividing && remaining == 4'd0 && tag_divide[3]) begin
      product <= {accumulator, 1'b0}
               + (previous_bit ? {17'd0, weight_divide} : 40'd0)
               + {17'd0, weight_divide};
      shift_product <= shift_divide;
    end
  end

  // y = product * 2^k / 2^28, saturated to 16 bits
  assign scaled_product = product >> (5'd28 - shift_product);

  always_ff @(posedge gated_clk) begin
    if (valid_product && tag_product[3]) begin
      out_saturated <= scaled_product[39:16] != 24'd0;
      out_value <= (scaled_product[39:16] != 24'd0) ? 16'hffff : scaled_product[15:0];
    end
  end

endmodule
