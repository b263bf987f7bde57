module rules_top #(
  parameter int MUTANT = 97
) (
  input logic        clk_core,
  input logic        rst_core_n,
  input logic [15:0] fe_tdata,
  input logic        fe_tuser,
  input logic        fe_tlast,
  input logic        fe_tvalid,
  input logic        clk_fab,
  input logic        rst_fab_n,
  input logic        host_tready
);

  logic        started = 1'b0;
  logic        rst_n;
  logic        slot_valid;
  logic [1:0]  slot_group;
  logic [12:0] slot_tag;
  logic [3:0]  lane_valid;
  logic [22:0] in_flight = '0;
  logic [4:0]  since_slot = 5'd16;
  logic        group_owed = 1'b0;
  logic [1:0]  previous_group = 2'd0;
  logic [12:0] previous_tag = '0;

  ssp dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fe_tdata      (fe_tdata),
    .fe_tuser      (fe_tuser),
    .fe_tlast      (fe_tlast),
    .fe_tvalid     (fe_tvalid),
    .fe_tready     (),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .host_tdata    (),
    .host_tlast    (),
    .host_tvalid   (),
    .host_tready   (host_tready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_core_in  (8'd0),
    .scan_core_out (),
    .scan_fab_in   (1'b0),
    .scan_fab_out  ()
  );

  // the rank's inputs in the block
  assign rst_n = dut.core_rst_n;
  assign slot_valid = dut.result_valid[0];
  assign slot_group = dut.result_group;
  assign slot_tag = {dut.result_last, dut.result_index};
  assign lane_valid = dut.u_back.lane_valid;

  // rule start_in_reset
  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // rules of the proof of mutant 97: reset_quiet, delivery and period_slots
  if (MUTANT == 97) begin : g_slots
    always_ff @(posedge clk_core) begin
      in_flight <= rst_n ? {in_flight[21:0], slot_valid} : '0;
      if (!rst_n) begin
        group_owed <= 1'b0;
      end else if (slot_valid) begin
        group_owed <= slot_group != 2'd2;
      end
      if (slot_valid) begin
        since_slot <= 5'd1;
        previous_group <= slot_group;
        previous_tag <= slot_tag;
      end else if (since_slot != 5'd16) begin
        since_slot <= since_slot + 5'd1;
      end
    end

    always_comb begin
      if (!rst_n) assert (!slot_valid && lane_valid == 4'd0);
      if (rst_n) assert (lane_valid == {4{in_flight[22]}});
      if (slot_valid) begin
        assert (since_slot == 5'd16 && slot_group != 2'd3);
        if (slot_group == 2'd0) begin
          assert (!group_owed);
        end else begin
          assert (group_owed && previous_group == slot_group - 2'd1 && previous_tag == slot_tag);
        end
      end
      if (rst_n && group_owed && since_slot == 5'd16) assert (slot_valid);
      cover (rst_n && lane_valid[0] && group_owed && previous_group == 2'd1);
    end
  end

  // rules of the proof of mutant 91, at normalizer 3: reset_quiet and ahead_before_token
  if (MUTANT == 91) begin : g_window
    logic ahead;
    logic token;
    logic ahead_before = 1'b0;

    assign ahead = dut.u_back.level_ahead[3];
    assign token = dut.u_back.level_valid[1] && dut.u_back.level_enable[3];

    always_ff @(posedge clk_core) begin
      ahead_before <= ahead;
    end

    always_comb begin
      if (!rst_n) assert (!ahead && !dut.u_back.level_valid[1]);
      if (rst_n) assert (token == ahead_before);
      cover (rst_n && token);
    end
  end

  // rule of the proof of mutant 32: difference_range whenever lane 2 loads its operands
  if (MUTANT == 32) begin : g_range
    logic signed [12:0] difference;

    assign difference = dut.pair_bus[25:13];

    always_comb begin
      if (dut.g_lane[2].u_lane.stage_enable[2]) assert (difference >= -13'sd4095);
      cover (dut.g_lane[2].u_lane.stage_enable[2] && difference < 0);
    end
  end

endmodule
