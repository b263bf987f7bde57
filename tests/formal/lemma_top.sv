// front end, wrapped by the fault task
`ifdef LEMMA_FAULT
  `define LEMMA_FE dut.u_fe.u_fault
`else
  `define LEMMA_FE dut.u_fe
`endif

module lemma_top (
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
  logic        busy;
  logic [1:0]  config_page_before;
  logic [11:0] config_enables_before;
  logic [2:0]  lane_enables_before;
  logic        drained = 1'b0;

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

  // rule start_in_reset
  always_ff @(posedge clk_core) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!dut.core_rst_n);
  end

  // period in flight, as in the proof of mutant 112
  assign busy = dut.u_sequencer.busy || dut.period_start || dut.u_sequencer.waiting
              || dut.g_lane[2].u_lane.start || dut.g_lane[2].u_lane.running || dut.g_lane[2].u_lane.capture_enable
              || dut.g_lane[3].u_lane.start || dut.g_lane[3].u_lane.running || dut.g_lane[3].u_lane.capture_enable;

  always_ff @(posedge clk_core) begin
    config_page_before <= dut.config_page;
    config_enables_before <= dut.config_enables;
    lane_enables_before <= dut.g_lane[2].lane_enables;
  end

  // rules enables_between_periods, writes_between_periods and configuration_between_periods
  always_comb begin
    if (dut.g_lane[2].u_lane.running) assert (dut.g_lane[2].lane_enables == lane_enables_before);
    if (busy) assert (!dut.coef_write);
    if (dut.coef_write) assert (!dut.period_close);
    if (started && busy) assert (dut.config_page == config_page_before && dut.config_enables == config_enables_before);
  end

  // ghost state
  // the ages count cycles from a launch, so a period reaches every stage at a
  // fixed age. Launches come at least 48 cycles apart, and a stage holds either
  // the latest period or the one before it. last_period is set by the launch of
  // an A-scan's last period and cleared by the rank's last word, which ends the
  // drain of the front end.
  logic        rst_n;
  logic        launch;
  logic        last_word;
  logic        slot_valid;
  logic        token_out;
  logic [1:0]  queue_count;
  logic [1:0]  closing_group;
  logic [13:0] head_entry;

  logic [6:0]  age = 7'd127;
  logic [6:0]  earlier_age = 7'd127;
  logic        latest_last = 1'b0;
  logic        last_period = 1'b0;
  logic [4:0]  since_slot = 5'd31;
  logic [4:0]  head_age = 5'd0;
  logic [4:0]  second_age = 5'd0;

  logic [6:0]  lane_age;
  logic [6:0]  tap_age;
  logic [6:0]  result_age;

  assign rst_n = dut.core_rst_n;
  assign launch = dut.u_sequencer.launch;
  assign last_word = dut.word_done && dut.word_done_last;
  assign slot_valid = dut.result_valid[0];
  assign token_out = dut.u_back.lane_valid[0];
  assign queue_count = dut.u_back.u_rank.queue_count;
  assign closing_group = dut.u_back.u_rank.period_last_group;
  assign head_entry = dut.u_back.u_rank.queue[0];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      age <= 7'd127;
      earlier_age <= 7'd127;
      latest_last <= 1'b0;
      last_period <= 1'b0;
      since_slot <= 5'd31;
    end else begin
      if (launch) begin
        age <= 7'd1;
        earlier_age <= age == 7'd127 ? age : age + 7'd1;
        latest_last <= dut.u_sequencer.launch_last;
      end else begin
        if (age != 7'd127) age <= age + 7'd1;
        if (earlier_age != 7'd127) earlier_age <= earlier_age + 7'd1;
      end

      if (launch && dut.u_sequencer.launch_last) begin
        last_period <= 1'b1;
      end else if (last_word) begin
        last_period <= 1'b0;
      end

      if (slot_valid) begin
        since_slot <= 5'd1;
      end else if (since_slot != 5'd31) begin
        since_slot <= since_slot + 5'd1;
      end
    end
  end

  // token ages move with the rank queue entries
  always_ff @(posedge clk_core) begin
    head_age <= token_out ? second_age + 5'd1 : head_age + 5'd1;
    second_age <= second_age + 5'd1;
    if (slot_valid) begin
      if (queue_count[1] || (queue_count[0] && !token_out)) begin
        second_age <= 5'd1;
      end else begin
        head_age <= 5'd1;
      end
    end
  end

  assign lane_age = age >= 7'd3 ? age : earlier_age;
  assign tap_age = age >= 7'd4 ? age : earlier_age;
  assign result_age = age >= 7'd23 ? age : earlier_age;

  // invariants
  // the induction depth covers the stages between these, and the step stays
  // open without any one of them
  always_comb begin
    if (rst_n) begin
      // drain of the front end
      if (`LEMMA_FE.draining) assert (!dut.fe_tready);
      if (`LEMMA_FE.skid_valid) assert (!dut.fe_tready && `LEMMA_FE.main_valid);
      if (`LEMMA_FE.draining && `LEMMA_FE.skid_valid) begin
        assert (`LEMMA_FE.skid_last && !`LEMMA_FE.skid_user && !(`LEMMA_FE.main_last && !`LEMMA_FE.main_user));
      end
      if (!`LEMMA_FE.draining) begin
        assert (!(`LEMMA_FE.main_valid && `LEMMA_FE.main_last && !`LEMMA_FE.main_user));
        assert (!(`LEMMA_FE.skid_valid && `LEMMA_FE.skid_last && !`LEMMA_FE.skid_user));
      end
      if (!`LEMMA_FE.in_ascan && (!`LEMMA_FE.draining || `LEMMA_FE.main_valid)) assert (!busy && !dut.period_close);

      // last period, from its close to the end of the drain
      if ((dut.period_close && dut.period_last) || (dut.u_sequencer.waiting && dut.u_sequencer.waiting_last)) begin
        assert (`LEMMA_FE.draining && !`LEMMA_FE.main_valid && !`LEMMA_FE.in_ascan && !last_period);
      end
      if (last_period) begin
        assert (`LEMMA_FE.draining && !`LEMMA_FE.main_valid && !`LEMMA_FE.in_ascan && latest_last);
        assert (!dut.period_close && !dut.u_sequencer.waiting && !dut.sample_shift && !dut.coef_write);
      end
      if (dut.u_sequencer.result_busy && dut.u_sequencer.result_last_held
          && (dut.u_sequencer.result_cycle <= 6'd1 || dut.u_sequencer.result_cycle <= {closing_group, 4'd1})) begin
        assert (last_period && age == {1'b0, dut.u_sequencer.result_cycle} + 7'd23);
      end
      if (queue_count != 2'd0 && head_entry[13] && head_entry[12]) begin
        assert (last_period && age == {2'd0, head_age} + {1'b0, closing_group, 4'd0} + 7'd24);
      end

      // sequencer
      assert (dut.u_sequencer.busy == (age <= 7'd48));
      if (dut.u_sequencer.busy) assert ({1'b0, dut.u_sequencer.cycle} == age - 7'd1);
      if (dut.tap_valid) assert ({1'b0, dut.u_sequencer.tap_cycle} == tap_age - 7'd4);
      if (dut.u_sequencer.result_busy) assert ({1'b0, dut.u_sequencer.result_cycle} == result_age - 7'd23);
      if (!dut.u_sequencer.result_busy || dut.u_sequencer.result_cycle == 6'd0) assert (since_slot >= 5'd15);

      // rank queue and normalizer 0
      assert (queue_count <= 2'd2);
      if (queue_count == 2'd2) assert (second_age >= 5'd1 && head_age >= second_age + 5'd16);
      if (queue_count != 2'd0 && head_age >= 5'd6 && head_age <= 5'd21) begin
        assert (dut.u_back.g_normalizer[0].u_normalizer.dividing
                && {1'b0, dut.u_back.g_normalizer[0].u_normalizer.remaining} == 5'd21 - head_age);
      end
      if (queue_count == 2'd2 && second_age >= 5'd6 && second_age <= 5'd21) begin
        assert (dut.u_back.g_normalizer[0].u_normalizer.dividing
                && {1'b0, dut.u_back.g_normalizer[0].u_normalizer.remaining} == 5'd21 - second_age);
      end
      if (dut.u_back.g_normalizer[0].u_normalizer.dividing) begin
        assert ((queue_count != 2'd0 && head_age >= 5'd6 && head_age <= 5'd21)
                || (queue_count == 2'd2 && second_age >= 5'd6 && second_age <= 5'd21));
      end
    end
  end

  // lanes 0, 2 and 3
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    if (lane != 1) begin : g_timing
      always_comb begin
        if (rst_n && dut.g_lane[lane].u_lane.running) assert ({1'b0, dut.g_lane[lane].u_lane.cycle} == lane_age - 7'd3);
      end
    end
  end

  // a write after a drained A-scan, a new configuration and a period under it are reached
  always_ff @(posedge clk_core) begin
    if (last_word && `LEMMA_FE.draining) drained <= 1'b1;
  end

  always_comb begin
    cover (drained && dut.coef_write);
    cover (started && dut.config_enables != config_enables_before);
    cover (dut.g_lane[2].u_lane.running && dut.g_lane[2].lane_enables != 3'b111);
  end

endmodule

`ifdef LEMMA_FAULT
module ssp_fe_if #(
  parameter int B = 12
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [15:0]   fe_tdata,
  input  logic          fe_tuser,
  input  logic          fe_tlast,
  input  logic          fe_tvalid,
  output logic          fe_tready,
  input  logic          sample_hold,
  output logic          sample_shift,
  output logic          sample_first,
  output logic [11:0]   sample_data,
  output logic          period_close,
  output logic          period_first,
  output logic          period_last,
  output logic          coef_write,
  output logic [10:0]   coef_address,
  output logic [11:0]   coef_data,
  output logic [1:0]    config_page,
  output logic [B-1:0]  config_enables,
  output logic          config_rule,
  output logic [3:0]    config_rank,
  input  logic          word_done,
  input  logic          word_done_last
);

  ssp_fe_if_mutant #(.B(B)) u_fault (.*);

endmodule
`endif
