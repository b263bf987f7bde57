module m97_top (
  input logic            clk,
  input logic            rst_n,
  input logic            lane_valid,
  input logic [3:0]      lane_enable,
  input logic [3:0][1:0] lane_group,
  input logic [3:0]      lane_sign,
  input logic [3:0][15:0] lane_value,
  input logic [3:0]      lane_saturated,
  input logic            slot_valid,
  input logic [1:0]      slot_group,
  input logic [11:0]     slot_index,
  input logic            slot_last,
  input logic [11:0]     config_enables,
  input logic            config_rule,
  input logic [3:0]      config_rank
);

  logic        started = 1'b0;
  logic [22:0] in_flight = '0;
  logic [4:0]  since_slot = 5'd16;
  logic        group_owed = 1'b0;
  logic [1:0]  previous_group = 2'd0;
  logic [12:0] previous_tag = '0;

  ssp_rank dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .lane_valid         ({4{lane_valid}}),
    .lane_enable        (lane_enable),
    .lane_group         (lane_group),
    .lane_sign          (lane_sign),
    .lane_value         (lane_value),
    .lane_saturated     (lane_saturated),
    .slot_valid         (slot_valid),
    .slot_group         (slot_group),
    .slot_index         (slot_index),
    .slot_last          (slot_last),
    .config_enables     (config_enables),
    .config_rule        (config_rule),
    .config_rank        (config_rank),
    .word_valid         (),
    .word_value         (),
    .word_index         (),
    .word_saturated     (),
    .word_polarity_zero (),
    .word_last          (),
    .word_done          (),
    .word_done_last     ()
  );

  // rule start_in_reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // rule reset_quiet: no slot and no delivery while the core is in reset
  always_comb begin
    if (!rst_n) assume (!slot_valid && !lane_valid);
  end

  // rule delivery: the four lanes deliver a slot together 23 cycles after it
  // (4 in the running level, 19 in the normalizers), and a reset drops every
  // slot in flight
  always_ff @(posedge clk) begin
    in_flight <= rst_n ? {in_flight[21:0], slot_valid} : '0;
  end

  always_comb begin
    if (rst_n) assume (lane_valid == in_flight[22]);
  end

  // rule period_slots: a period sends groups 0, 1 and 2 exactly 16 cycles apart
  // with one index and last flag, and a reset may cut it short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_owed <= 1'b0;
    end else if (slot_valid) begin
      group_owed <= slot_group != 2'd2;
    end
    if (slot_valid) begin
      since_slot <= 5'd1;
      previous_group <= slot_group;
      previous_tag <= {slot_last, slot_index};
    end else if (since_slot != 5'd16) begin
      since_slot <= since_slot + 5'd1;
    end
  end

  always_comb begin
    if (slot_valid) begin
      assume (since_slot == 5'd16 && slot_group != 2'd3);
      if (slot_group == 2'd0) begin
        assume (!group_owed);
      end else begin
        assume (group_owed && previous_group == slot_group - 2'd1 && previous_tag == {slot_last, slot_index});
      end
    end
    if (rst_n && group_owed && since_slot == 5'd16) assume (slot_valid);
  end

endmodule
