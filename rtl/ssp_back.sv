module ssp_back #(
  parameter int B = 12
) (
  input  logic            clk_core,
  input  logic            core_rst_n,
  input  logic            write_rst_n,
  input  logic            clk_fab,
  input  logic            fab_rst_n,
  input  logic            read_rst_n,
  input  logic            scan_en,
  input  logic [3:0]      result_valid,
  input  logic [1:0]      result_group,
  input  logic [3:0]      result_enable,
  input  logic [3:0][15:0] result_i,
  input  logic [3:0][15:0] result_q,
  input  logic            result_first,
  input  logic            result_last,
  input  logic [11:0]     result_index,
  input  logic [11:0]     result_word_index,
  input  logic [8:0]      result_fill,
  input  logic [B-1:0]    config_enables,
  input  logic            config_rule,
  input  logic [3:0]      config_rank,
  output logic            word_done,
  output logic            word_done_last,
  output logic [31:0]     host_tdata,
  output logic            host_tlast,
  output logic            host_tvalid,
  input  logic            host_tready
);

  logic [3:0]       level_ahead;
  logic [1:0]       level_valid;
  logic [3:0][1:0]  level_group;
  logic [3:0]       level_enable;
  logic [3:0]       level_sign;
  logic [3:0][23:0] level_sum;
  logic [3:0][14:0] level_envelope;
  logic [3:0][8:0]  level_fill;

  logic [3:0]       lane_valid;
  logic [3:0]       lane_enable;
  logic [3:0][1:0]  lane_group;
  logic [3:0]       lane_sign;
  logic [3:0][15:0] lane_value;
  logic [3:0]       lane_saturated;

  logic             word_valid;
  logic [15:0]      word_value;
  logic [11:0]      word_index;
  logic             word_saturated;
  logic             word_polarity_zero;
  logic             word_last;

  logic             out_valid;
  logic [31:0]      out_data;
  logic             out_take;

  // running levels, one per level RAM and lane pair
  for (genvar pair = 0; pair < 2; pair++) begin : g_level
    ssp_level #(.B(B)) u_level (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .slot_valid     (result_valid[2 * pair +: 2]),
      .slot_group     (result_group),
      .slot_enable    (result_enable[2 * pair +: 2]),
      .slot_i         (result_i[2 * pair +: 2]),
      .slot_q         (result_q[2 * pair +: 2]),
      .slot_first     (result_first),
      .slot_fill      (result_fill),
      .slot_pointer   (result_index[7:0]),
      .level_ahead    (level_ahead[2 * pair +: 2]),
      .level_valid    (level_valid[pair]),
      .level_group    (level_group[2 * pair]),
      .level_enable   (level_enable[2 * pair +: 2]),
      .level_sign     (level_sign[2 * pair +: 2]),
      .level_sum      (level_sum[2 * pair +: 2]),
      .level_envelope (level_envelope[2 * pair +: 2]),
      .level_fill     (level_fill[2 * pair])
    );
    assign level_group[2 * pair + 1] = level_group[2 * pair];
    assign level_fill[2 * pair + 1] = level_fill[2 * pair];
  end

  // normalizers
  for (genvar lane = 0; lane < 4; lane++) begin : g_normalizer
    ssp_normalizer u_normalizer (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .ahead         (level_ahead[lane]),
      .in_valid      (level_valid[lane / 2]),
      .in_enable     (level_enable[lane]),
      .in_group      (level_group[lane]),
      .in_sign       (level_sign[lane]),
      .in_sum        (level_sum[lane]),
      .in_envelope   (level_envelope[lane]),
      .in_fill       (level_fill[lane]),
      .out_valid     (lane_valid[lane]),
      .out_enable    (lane_enable[lane]),
      .out_group     (lane_group[lane]),
      .out_sign      (lane_sign[lane]),
      .out_value     (lane_value[lane]),
      .out_saturated (lane_saturated[lane])
    );
  end

  ssp_rank #(.B(B)) u_rank (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .lane_valid         (lane_valid),
    .lane_enable        (lane_enable),
    .lane_group         (lane_group),
    .lane_sign          (lane_sign),
    .lane_value         (lane_value),
    .lane_saturated     (lane_saturated),
    .slot_valid         (result_valid[0]),
    .slot_group         (result_group),
    .slot_index         (result_word_index),
    .slot_last          (result_last),
    .config_enables     (config_enables),
    .config_rule        (config_rule),
    .config_rank        (config_rank),
    .word_valid         (word_valid),
    .word_value         (word_value),
    .word_index         (word_index),
    .word_saturated     (word_saturated),
    .word_polarity_zero (word_polarity_zero),
    .word_last          (word_last),
    .word_done          (word_done),
    .word_done_last     (word_done_last)
  );

  ssp_out_fifo u_out_fifo (
    .write_clk          (clk_core),
    .write_rst_n        (write_rst_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_value         (word_value),
    .word_index         (word_index),
    .word_saturated     (word_saturated),
    .word_polarity_zero (word_polarity_zero),
    .word_last          (word_last),
    .read_clk           (clk_fab),
    .read_rst_n         (read_rst_n),
    .out_take           (out_take),
    .out_valid          (out_valid),
    .out_data           (out_data)
  );

  ssp_host_if u_host_if (
    .clk         (clk_fab),
    .rst_n       (fab_rst_n),
    .scan_en     (scan_en),
    .word_valid  (out_valid),
    .word_data   (out_data),
    .word_take   (out_take),
    .host_tdata  (host_tdata),
    .host_tlast  (host_tlast),
    .host_tvalid (host_tvalid),
    .host_tready (host_tready)
  );

endmodule
