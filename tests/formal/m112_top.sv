module m112_top (
  input logic        clk,
  input logic        rst_n,
  input logic        period_close,
  input logic        period_first,
  input logic        period_last,
  input logic [1:0]  config_page,
  input logic [11:0] config_enables,
  input logic        coef_write,
  input logic [10:0] coef_address,
  input logic [11:0] coef_data,
  input logic [25:0] pair_bus,
  input logic [47:0] read_word,
  input logic [47:0] other_word,
  input logic [47:0] through_word
);

  localparam int B = 12;

  logic             started = 1'b0;
  logic             busy;
  logic [1:0]       config_page_before;
  logic [B-1:0]     config_enables_before;

  logic             rtl_sample_hold;
  logic             rtl_period_start;
  logic             rtl_pair_load;
  logic             rtl_tap_valid;
  logic [3:0]       rtl_tap;
  logic [1:0]       rtl_ram_read;
  logic [1:0]       rtl_ram_write;
  logic [1:0][7:0]  rtl_ram_address;
  logic [47:0]      rtl_ram_write_data;
  logic [47:0]      rtl_ram_write_mask;
  logic [1:0]       rtl_result_group;
  logic             rtl_result_first;
  logic             rtl_result_last;
  logic [11:0]      rtl_result_index;
  logic [8:0]       rtl_result_fill;

  logic             mutant_sample_hold;
  logic             mutant_period_start;
  logic             mutant_pair_load;
  logic             mutant_tap_valid;
  logic [3:0]       mutant_tap;
  logic [1:0]       mutant_ram_read;
  logic [1:0]       mutant_ram_write;
  logic [1:0][7:0]  mutant_ram_address;
  logic [47:0]      mutant_ram_write_data;
  logic [47:0]      mutant_ram_write_mask;
  logic [1:0]       mutant_result_group;
  logic             mutant_result_first;
  logic             mutant_result_last;
  logic [11:0]      mutant_result_index;
  logic [8:0]       mutant_result_fill;

  logic [47:0]      rtl_read_data;
  logic [47:0]      mutant_read_data;

  ssp_sequencer #(.B(B)) u_rtl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_close   (period_close),
    .period_first   (period_first),
    .period_last    (period_last),
    .sample_hold    (rtl_sample_hold),
    .period_start   (rtl_period_start),
    .pair_load      (rtl_pair_load),
    .tap_valid      (rtl_tap_valid),
    .tap            (rtl_tap),
    .config_page    (config_page),
    .config_enables (config_enables),
    .coef_write     (coef_write),
    .coef_address   (coef_address),
    .coef_data      (coef_data),
    .ram_read       (rtl_ram_read),
    .ram_write      (rtl_ram_write),
    .ram_address    (rtl_ram_address),
    .ram_write_data (rtl_ram_write_data),
    .ram_write_mask (rtl_ram_write_mask),
    .result_group   (rtl_result_group),
    .result_first   (rtl_result_first),
    .result_last    (rtl_result_last),
    .result_index   (rtl_result_index),
    .result_fill    (rtl_result_fill)
  );

  ssp_sequencer_mutant #(.B(B)) u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_close   (period_close),
    .period_first   (period_first),
    .period_last    (period_last),
    .sample_hold    (mutant_sample_hold),
    .period_start   (mutant_period_start),
    .pair_load      (mutant_pair_load),
    .tap_valid      (mutant_tap_valid),
    .tap            (mutant_tap),
    .config_page    (config_page),
    .config_enables (config_enables),
    .coef_write     (coef_write),
    .coef_address   (coef_address),
    .coef_data      (coef_data),
    .ram_read       (mutant_ram_read),
    .ram_write      (mutant_ram_write),
    .ram_address    (mutant_ram_address),
    .ram_write_data (mutant_ram_write_data),
    .ram_write_mask (mutant_ram_write_mask),
    .result_group   (mutant_result_group),
    .result_first   (mutant_result_first),
    .result_last    (mutant_result_last),
    .result_index   (mutant_result_index),
    .result_fill    (mutant_result_fill)
  );

  // output register of coefficient RAM 1 in each design
  // Both designs write the same words to the same addresses, which is checked
  // below, so their memories hold the same contents. A read of the address that
  // the RTL reads in the same cycle returns the same word to both, and any other
  // read or a write-through returns a free word.
  always_ff @(posedge clk) begin
    if (rtl_ram_read[1] && rtl_ram_write[1]) begin
      rtl_read_data <= through_word;
    end else if (rtl_ram_read[1]) begin
      rtl_read_data <= read_word;
    end
    if (mutant_ram_read[1] && mutant_ram_write[1]) begin
      mutant_read_data <= through_word;
    end else if (mutant_ram_read[1]) begin
      mutant_read_data <= (rtl_ram_read[1] && !rtl_ram_write[1] && mutant_ram_address[1] == rtl_ram_address[1])
                          ? read_word : other_word;
    end
  end

  // lanes 2 and 3 capture the output of RAM 1
  for (genvar lane = 2; lane < 4; lane++) begin : g_lane
    logic [B/4-1:0] lane_enables;

    for (genvar g = 0; g < B / 4; g++) begin : g_band
      assign lane_enables[g] = config_enables[4 * g + lane];
    end

    ssp_mac_lane #(
      .B    (B),
      .LANE (lane)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .period_start   (rtl_period_start),
      .enables        (lane_enables),
      .pair_bus       (pair_bus),
      .coef_read_data (rtl_read_data),
      .result_valid   (),
      .result_enable  (),
      .result_i       (),
      .result_q       ()
    );
  end

  // rule start_in_reset, and both designs power up alike
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && rtl_read_data == mutant_read_data);
      assume ({u_mutant.waiting_first, u_mutant.waiting_last} == {u_rtl.waiting_first, u_rtl.waiting_last});
      assume ({u_mutant.result_first_held, u_mutant.result_last_held, u_mutant.result_index_held, u_mutant.result_fill_held}
              == {u_rtl.result_first_held, u_rtl.result_last_held, u_rtl.result_index_held, u_rtl.result_fill_held});
      assume (mutant_ram_address == rtl_ram_address);
      assume ({u_mutant.write_data, u_mutant.write_field} == {u_rtl.write_data, u_rtl.write_field});
      assume ({u_mutant.ram_write, u_mutant.ram_read_register[0]} == {u_rtl.ram_write, u_rtl.ram_read[0]});
    end
  end

  // rules writes_between_periods and configuration_between_periods: coefficient
  // writes and a new page or band enables come only when no period is in flight,
  // since the front end takes configuration packets only outside an A-scan and
  // after the previous one has drained. A new configuration can take effect in
  // the cycle in which the first period of an A-scan closes, and a write never
  // comes with a close.
  assign busy = u_rtl.busy || rtl_period_start || u_rtl.waiting
              || g_lane[2].u_lane.start || g_lane[2].u_lane.running || g_lane[2].u_lane.capture_enable
              || g_lane[3].u_lane.start || g_lane[3].u_lane.running || g_lane[3].u_lane.capture_enable;

  always_ff @(posedge clk) begin
    config_page_before <= config_page;
    config_enables_before <= config_enables;
  end

  always_comb begin
    if (busy) assume (!coef_write);
    if (started && busy) assume (config_page == config_page_before && config_enables == config_enables_before);
    if (coef_write) assume (!period_close);
  end

  // the two designs agree at every port but the strobe and address of RAM 1 and
  // the address of RAM 0 while it is idle
  always_comb begin
    assert (mutant_sample_hold == rtl_sample_hold);
    assert (mutant_period_start == rtl_period_start);
    assert (mutant_pair_load == rtl_pair_load);
    assert (mutant_tap_valid == rtl_tap_valid);
    assert (mutant_tap == rtl_tap);
    assert ({mutant_result_group, mutant_result_first, mutant_result_last, mutant_result_index, mutant_result_fill}
            == {rtl_result_group, rtl_result_first, rtl_result_last, rtl_result_index, rtl_result_fill});
    assert (mutant_ram_write == rtl_ram_write);
    assert (mutant_ram_read[0] == rtl_ram_read[0]);
    assert (mutant_ram_write_data == rtl_ram_write_data && mutant_ram_write_mask == rtl_ram_write_mask);
    if (rtl_ram_read[0] || rtl_ram_write[0]) assert (mutant_ram_address[0] == rtl_ram_address[0]);
    if (rtl_ram_write[1]) assert (mutant_ram_address[1] == rtl_ram_address[1]);
    if (g_lane[2].u_lane.capture_enable || g_lane[3].u_lane.capture_enable) assert (mutant_read_data == rtl_read_data);
  end

  // a capture after a coefficient write is reached
  logic written = 1'b0;

  always_ff @(posedge clk) begin
    if (rtl_ram_write[1]) written <= 1'b1;
  end

  always_comb begin
    cover (written && g_lane[3].u_lane.capture_enable && rtl_read_data != 48'd0);
  end

endmodule
