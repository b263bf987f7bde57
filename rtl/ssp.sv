module ssp #(
  parameter int B = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [15:0] fe_tdata,
  input  logic        fe_tuser,
  input  logic        fe_tlast,
  input  logic        fe_tvalid,
  output logic        fe_tready,

  input  logic        clk_fab,
  input  logic        rst_fab_n,
  output logic [31:0] host_tdata,
  output logic        host_tlast,
  output logic        host_tvalid,
  input  logic        host_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_core_in,
  output logic [7:0]  scan_core_out,
  input  logic        scan_fab_in,
  output logic        scan_fab_out
);

  logic core_rst_n;
  logic fab_rst_n;
  logic write_rst_n;
  logic read_rst_n;
  logic both_rst_n;

  logic        sample_hold;
  logic        sample_shift;
  logic        sample_first;
  logic [11:0] sample_data;
  logic        period_close;
  logic        period_first;
  logic        period_last;

  logic        coef_write;
  logic [10:0] coef_address;
  logic [11:0] coef_data;

  logic [1:0]   config_page;
  logic [B-1:0] config_enables;
  logic         config_rule;
  logic [3:0]   config_rank;

  logic        period_start;
  logic        pair_load;
  logic        tap_valid;
  logic [3:0]  tap;
  logic [25:0] pair_bus;

  logic [1:0]       ram_read;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [47:0]      ram_write_data;
  logic [47:0]      ram_write_mask;
  logic [1:0][47:0] ram_read_data;

  logic [3:0]       result_valid;
  logic [1:0]       result_group;
  logic [3:0]       result_enable;
  logic [3:0][15:0] result_i;
  logic [3:0][15:0] result_q;
  logic             result_first;
  logic             result_last;
  logic [11:0]      result_index;
  logic [11:0]      result_word_index;
  logic [8:0]       result_fill;

  logic word_done;
  logic word_done_last;

  // scan chains are stitched after synthesis
  assign scan_core_out = 8'd0;
  assign scan_fab_out = 1'b0;

  // resets
  assign both_rst_n = rst_core_n & rst_fab_n;

  ssp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  ssp_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  ssp_reset_sync u_write_reset (
    .clk       (clk_core),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (write_rst_n)
  );

  ssp_reset_sync u_read_reset (
    .clk       (clk_fab),
    .rst_in_n  (both_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (read_rst_n)
  );

  // front end
  ssp_fe_if #(
    .B (B)
  ) u_fe (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .fe_tdata       (fe_tdata),
    .fe_tuser       (fe_tuser),
    .fe_tlast       (fe_tlast),
    .fe_tvalid      (fe_tvalid),
    .fe_tready      (fe_tready),
    .sample_hold    (sample_hold),
    .sample_shift   (sample_shift),
    .sample_first   (sample_first),
    .sample_data    (sample_data),
    .period_close   (period_close),
    .period_first   (period_first),
    .period_last    (period_last),
    .coef_write     (coef_write),
    .coef_address   (coef_address),
    .coef_data      (coef_data),
    .config_page    (config_page),
    .config_enables (config_enables),
    .config_rule    (config_rule),
    .config_rank    (config_rank),
    .word_done      (word_done),
    .word_done_last (word_done_last)
  );

  ssp_history u_history (
    .clk          (clk_core),
    .scan_en      (scan_en),
    .sample_shift (sample_shift),
    .sample_first (sample_first),
    .sample_data  (sample_data),
    .pair_load    (pair_load),
    .tap_valid    (tap_valid),
    .tap          (tap),
    .pair_bus     (pair_bus)
  );

  ssp_sequencer #(
    .B (B)
  ) u_sequencer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .period_close   (period_close),
    .period_first   (period_first),
    .period_last    (period_last),
    .sample_hold    (sample_hold),
    .period_start   (period_start),
    .pair_load      (pair_load),
    .tap_valid      (tap_valid),
    .tap            (tap),
    .config_page    (config_page),
    .config_enables (config_enables),
    .coef_write     (coef_write),
    .coef_address   (coef_address),
    .coef_data      (coef_data),
    .ram_read       (ram_read),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_write_mask (ram_write_mask),
    .result_group   (result_group),
    .result_first   (result_first),
    .result_last    (result_last),
    .result_index   (result_index),
    .result_word_index (result_word_index),
    .result_fill    (result_fill)
  );

  // coefficient RAMs, RAM s serves lanes 2s and 2s+1
  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_coef
      ssp_coef_ram u_coef_ram (
        .clk        (clk_core),
        .read       (ram_read[s]),
        .write      (ram_write[s]),
        .address    (ram_address[s]),
        .write_data (ram_write_data),
        .write_mask (ram_write_mask),
        .read_data  (ram_read_data[s])
      );
    end
  endgenerate

  // MAC lanes, lane l serves bands l, l+4, l+8 and l+12
  genvar l;
  genvar g;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_lane
      logic [B/4-1:0] lane_enables;

      for (g = 0; g < B / 4; g = g + 1) begin : g_band
        assign lane_enables[g] = config_enables[4*g+l];
      end

      ssp_mac_lane #(
        .B    (B),
        .LANE (l)
      ) u_lane (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .period_start   (period_start),
        .enables        (lane_enables),
        .pair_bus       (pair_bus),
        .coef_read_data (ram_read_data[l/2]),
        .result_valid   (result_valid[l]),
        .result_enable  (result_enable[l]),
        .result_i       (result_i[l]),
        .result_q       (result_q[l])
      );
    end
  endgenerate

  // back half
  ssp_back #(
    .B (B)
  ) u_back (
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .write_rst_n    (write_rst_n),
    .clk_fab        (clk_fab),
    .fab_rst_n      (fab_rst_n),
    .read_rst_n     (read_rst_n),
    .scan_en        (scan_en),
    .result_valid   (result_valid),
    .result_group   (result_group),
    .result_enable  (result_enable),
    .result_i       (result_i),
    .result_q       (result_q),
    .result_first   (result_first),
    .result_last    (result_last),
    .result_index   (result_index),
    .result_word_index (result_word_index),
    .result_fill    (result_fill),
    .config_enables (config_enables),
    .config_rule    (config_rule),
    .config_rank    (config_rank),
    .word_done      (word_done),
    .word_done_last (word_done_last),
    .host_tdata     (host_tdata),
    .host_tlast     (host_tlast),
    .host_tvalid    (host_tvalid),
    .host_tready    (host_tready)
  );

endmodule
