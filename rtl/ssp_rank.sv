module ssp_rank #(
  parameter int B = 12
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      lane_valid,
  input  logic [3:0]      lane_enable,
  input  logic [3:0][1:0] lane_group,
  input  logic [3:0]      lane_sign,
  input  logic [3:0][15:0] lane_value,
  input  logic [3:0]      lane_saturated,
  input  logic            slot_valid,
  input  logic [1:0]      slot_group,
  input  logic [11:0]     slot_index,
  input  logic            slot_last,
  input  logic [B-1:0]    config_enables,
  input  logic            config_rule,
  input  logic [3:0]      config_rank,
  output logic            word_valid,
  output logic [15:0]     word_value,
  output logic [11:0]     word_index,
  output logic            word_saturated,
  output logic            word_polarity_zero,
  output logic            word_last,
  output logic            word_done,
  output logic            word_done_last
);

  localparam int GROUPS = B / 4;

  logic        unit_enable;
  logic        unit_clk;
  logic        compare_clk;
  logic        rank_clk;
  logic        word_clk;
  logic [GROUPS-1:0] bank_clk;

  logic [1:0]  last_group;
  logic [1:0]  period_last_group;
  logic        slot_closes;
  logic [4:0]  band_count;
  logic [3:0]  target_rank;
  logic [1:0]  next_last_group;
  logic [4:0]  next_band_count;

  logic [1:0]  queue_count;
  logic [13:0] queue [2];
  logic [13:0] slot_entry;
  logic [11:0] start_index;
  logic        start_last;

  logic [15:0] bank_value [B];
  logic [B-1:0] bank_saturated;
  logic [B-1:0] bank_sign;
  logic        start;

  logic        valid_compare;
  logic        valid_rank;
  logic [11:0] index_compare;
  logic [11:0] index_rank;
  logic        last_compare;
  logic        last_rank;
  logic        agree_compare;
  logic        agree_rank;
  logic [B-1:0] precede [B];
  logic [B-1:0][3:0] rank;
  logic [B-1:0][3:0] next_rank;

  logic [B-1:0] match;
  logic [15:0] selected_value;
  logic        selected_saturated;

  logic        format_valid;
  logic        format_last;
  logic [2:0]  since_load;

  // configuration
  // the network starts after the last group that holds an enabled band, or after group 0
  always_comb begin
    next_last_group = 2'd0;
    next_band_count = 5'd0;
    for (int g = 0; g < GROUPS; g++) begin
      if (config_enables[4 * g +: 4] != 4'd0) begin
        next_last_group = 2'(g);
      end
    end
    for (int b = 0; b < B; b++) begin
      next_band_count = next_band_count + 5'(config_enables[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_group <= 2'd0;
      band_count <= 5'd0;
      target_rank <= 4'd0;
    end else begin
      last_group <= next_last_group;
      band_count <= next_band_count;
      if (config_rule || band_count == 5'd0) begin
        target_rank <= 4'd0;
      end else if ({1'b0, config_rank} >= band_count) begin
        target_rank <= 4'(band_count - 5'd1);
      end else begin
        target_rank <= config_rank;
      end
    end
  end

  // unit clock
  // the configuration registers above stay on the free clock, since the header
  // that changes them arrives while the network is still
  assign unit_enable = slot_valid | (lane_valid != 4'd0) | start | valid_compare | valid_rank | word_valid
                     | format_valid | word_done;

  ssp_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // period tags
  // every slot queues its tags and whether it closes the period, and lane 0 takes them back
  // when it delivers that slot, so a configuration change never meets a slot in flight
  // the closing group is taken once per period, at its group 0 slot, because the
  // next A-scan's header can change the enables before this period's later slots arrive
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last_group <= 2'd0;
    end else if (slot_valid && slot_group == 2'd0) begin
      period_last_group <= last_group;
    end
  end

  assign slot_closes = slot_group == 2'd0 ? last_group == 2'd0 : slot_group == period_last_group;
  assign slot_entry = {slot_closes, slot_last, slot_index};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else if (slot_valid && !lane_valid[0]) begin
      queue_count <= queue_count + 2'd1;
    end else if (!slot_valid && lane_valid[0]) begin
      queue_count <= queue_count - 2'd1;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (lane_valid[0]) begin
      queue[0] <= queue[1];
    end
    if (slot_valid) begin
      queue[queue_count[1] || (queue_count[0] && !lane_valid[0])] <= slot_entry;
    end
  end

  // input bank, one clock per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_bank
    logic [3:0] load;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic [15:0] value;
      logic        saturated;
      logic        sign;

      assign load[lane] = lane_valid[lane] && lane_enable[lane] && lane_group[lane] == 2'(g);

      always_ff @(posedge bank_clk[g]) begin
        if (load[lane]) begin
          value <= lane_value[lane];
          saturated <= lane_saturated[lane];
          sign <= lane_sign[lane];
        end
      end

      assign bank_value[4 * g + lane] = value;
      assign bank_saturated[4 * g + lane] = saturated;
      assign bank_sign[4 * g + lane] = sign;
    end

    ssp_clock_gate u_bank_gate (
      .clk       (clk),
      .enable    (load != 4'd0),
      .scan_en   (scan_en),
      .gated_clk (bank_clk[g])
    );
  end

  always_ff @(posedge unit_clk) begin
    if (lane_valid[0]) begin
      {start_last, start_index} <= queue[0][12:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= lane_valid[0] && queue[0][13];
    end
  end

  // comparators, one per pair of bands
  // precede[i][j] (i < j) is set when band i ranks below band j
  ssp_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int i = 0; i < B; i++) begin
      for (int j = i + 1; j < B; j++) begin
        precede[i][j] <= bank_value[i] <= bank_value[j];
      end
    end
    agree_compare <= ((bank_sign & config_enables) == '0) || ((~bank_sign & config_enables) == '0);
    index_compare <= start_index;
    last_compare <= start_last;
  end

  // rank counts over enabled bands
  always_comb begin
    for (int i = 0; i < B; i++) begin
      next_rank[i] = 4'd0;
      for (int j = 0; j < B; j++) begin
        if (j < i) begin
          next_rank[i] = next_rank[i] + 4'(config_enables[j] && precede[j][i]);
        end else if (j > i) begin
          next_rank[i] = next_rank[i] + 4'(config_enables[j] && !precede[i][j]);
        end
      end
    end
  end

  ssp_clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (valid_compare),
    .scan_en   (scan_en),
    .gated_clk (rank_clk)
  );

  always_ff @(posedge rank_clk) begin
    rank <= next_rank;
    agree_rank <= agree_compare;
    index_rank <= index_compare;
    last_rank <= last_compare;
  end

  // selection
  always_comb begin
    selected_value = 16'd0;
    selected_saturated = 1'b0;
    for (int b = 0; b < B; b++) begin
      match[b] = config_enables[b] && rank[b] == target_rank;
      selected_value = selected_value | (match[b] ? bank_value[b] : 16'd0);
      selected_saturated = selected_saturated | (match[b] && bank_saturated[b]);
    end
  end

  ssp_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (valid_rank),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_polarity_zero <= config_rule && !agree_rank;
    word_value <= (config_rule && !agree_rank) ? 16'd0 : selected_value;
    word_saturated <= !(config_rule && !agree_rank) && selected_saturated;
    word_index <= index_rank;
    word_last <= last_rank;
  end

  always_ff @(posedge unit_clk) begin
    if (word_valid) begin
      format_last <= word_last;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_compare <= 1'b0;
      valid_rank <= 1'b0;
      word_valid <= 1'b0;
      format_valid <= 1'b0;
      word_done <= 1'b0;
      word_done_last <= 1'b0;
    end else begin
      valid_compare <= start;
      valid_rank <= valid_compare;
      word_valid <= valid_rank;
      format_valid <= word_valid;
      word_done <= format_valid;
      word_done_last <= format_valid && format_last;
    end
  end

  // latency bound, checked at the write edge of the crossing buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_load <= 3'd7;
    end else if ((lane_valid & lane_enable) != 4'd0) begin
      since_load <= 3'd0;
    end else if (since_load != 3'd7) begin
      since_load <= since_load + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (format_valid && config_enables != '0) begin
      assert (since_load < 3'd6)
        else $error("output word written more than 6 cycles after the last normalized value");
    end
  end

endmodule
