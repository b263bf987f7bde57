module ssp_mac_lane #(
  parameter int B = 12,
  parameter int LANE = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  input  logic           period_start,
  input  logic [B/4-1:0] enables,
  input  logic [25:0]    pair_bus,
  input  logic [47:0]    coef_read_data,

  output logic           result_valid,
  output logic           result_enable,
  output logic [15:0]    result_i,
  output logic [15:0]    result_q
);

  localparam logic [5:0] LAST_CYCLE = 6'(4 * B - 1);
  localparam logic READS_FIRST = LANE % 2 == 0;

  logic       control_enable;
  logic       control_clk;
  logic       hold_active;

  logic       start;
  logic       running;
  logic [5:0] cycle;
  logic       running_next;
  logic [5:0] cycle_next;
  logic       slot_enable_next;

  logic       capture_enable;
  logic [5:1] stage_valid;
  logic [5:0] stage_enable;
  logic [4:0] stage_first;
  logic [5:0] stage_last;
  logic [2:1] stage_odd;
  logic       result_load;

  logic capture_clk;
  logic operand_clk;
  logic product_clk;
  logic accumulator_clk;
  logic result_clk;

  logic signed [47:0] coef_capture;
  logic signed [11:0] coef_i;
  logic signed [11:0] coef_q;
  logic signed [12:0] pair_sum;
  logic signed [12:0] pair_difference;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic signed [28:0] accumulator_i;
  logic signed [28:0] accumulator_q;
  logic signed [28:0] base_i;
  logic signed [28:0] base_q;

  // control clock
  // outside a period and its drain the counter and stage bits are never read,
  // so they stop with the lane
  assign control_enable = period_start | start | running | capture_enable | hold_active | result_load | result_valid
                        | (stage_valid != '0) | (stage_enable != '0);

  ssp_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // period counter
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      running <= 1'b0;
      cycle <= 6'd0;
    end else begin
      start <= period_start;
      running <= running_next;
      cycle <= cycle_next;
    end
  end

  assign running_next = start | (running & (cycle != LAST_CYCLE));
  assign cycle_next = start ? 6'd0 : cycle + 6'd1;
  assign slot_enable_next = running_next & enables[cycle_next[5:4]];

  // stage controls, each valid in the cycle that its registers load
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      stage_valid <= '0;
      stage_enable <= '0;
      stage_first <= '0;
      stage_last <= '0;
      stage_odd <= '0;
      result_load <= 1'b0;
    end else begin
      capture_enable <= slot_enable_next & (cycle_next[0] != READS_FIRST);
      stage_enable[0] <= slot_enable_next;
      stage_first[0] <= cycle_next[3:0] == 4'd0;
      stage_last[0] <= cycle_next[3:0] == 4'd15;
      stage_valid[1] <= running;
      stage_enable[5:1] <= stage_enable[4:0];
      stage_first[4:1] <= stage_first[3:0];
      stage_last[5:1] <= stage_last[4:0];
      stage_valid[5:2] <= stage_valid[4:1];
      stage_odd[1] <= cycle[0];
      stage_odd[2] <= stage_odd[1];
      result_load <= stage_enable[4] & stage_last[4];
    end
  end

  ssp_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_enable),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  ssp_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (stage_enable[2]),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  ssp_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage_enable[3]),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  ssp_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (stage_enable[4]),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  // coefficient capture at the RAM pins
  always_ff @(posedge capture_clk) begin
    coef_capture <= coef_read_data;
  end

  // operands
  // the lane that reads first keeps the odd tap one more cycle, so that both
  // lanes of a RAM multiply the same tap in the same cycle
  generate
    if (READS_FIRST) begin : g_hold
      logic hold_enable;
      logic hold_clk;
      logic [23:0] coef_hold;

      assign hold_active = hold_enable;

      always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
          hold_enable <= 1'b0;
        end else begin
          hold_enable <= stage_enable[1] & ~stage_odd[1];
        end
      end

      ssp_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (hold_enable),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        coef_hold <= coef_capture[47:24];
      end

      always_ff @(posedge operand_clk) begin
        {coef_q, coef_i} <= stage_odd[2] ? coef_hold : coef_capture[23:0];
      end
    end else begin : g_direct
      assign hold_active = 1'b0;

      always_ff @(posedge operand_clk) begin
        {coef_q, coef_i} <= stage_odd[2] ? coef_capture[47:24] : coef_capture[23:0];
      end
    end
  endgenerate

  always_ff @(posedge operand_clk) begin
    {pair_difference, pair_sum} <= pair_bus;
  end

  // products
  always_ff @(posedge product_clk) begin
    product_i <= coef_i * pair_sum;
    product_q <= coef_q * pair_difference;
  end

  // accumulators, preset with half an output step for rounding
  assign base_i = stage_first[4] ? 29'sd4096 : accumulator_i;
  assign base_q = stage_first[4] ? 29'sd4096 : accumulator_q;

  always_ff @(posedge accumulator_clk) begin
    accumulator_i <= base_i + 29'(product_i);
    accumulator_q <= base_q + 29'(product_q);
  end

  // results
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_enable <= 1'b0;
    end else begin
      result_valid <= stage_valid[5] & stage_last[5];
      if (stage_valid[5] & stage_last[5]) begin
        result_enable <= stage_enable[5];
      end
    end
  end

  ssp_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= accumulator_i[28:13];
    result_q <= accumulator_q[28:13];
  end

endmodule
