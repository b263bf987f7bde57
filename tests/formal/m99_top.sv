module m99_top (
  input logic             clk,
  input logic             rst_n,
  input logic             period_start,
  input logic [2:0]       enables_2,
  input logic [2:0]       enables_3,
  input logic [25:0]      pair_bus,
  input logic [47:0]      coef_read_data,
  input logic [1:0]       slot_group,
  input logic             slot_first,
  input logic [8:0]       slot_fill,
  input logic [7:0]       slot_pointer
);

  logic             started = 1'b0;
  logic [1:0]       valid;
  logic [1:0]       enable;
  logic [1:0][15:0] result_i;
  logic [1:0][15:0] result_q;

  logic [1:0]       rtl_ahead;
  logic             rtl_valid;
  logic [1:0]       rtl_group;
  logic [1:0]       rtl_enable;
  logic [1:0]       rtl_sign;
  logic [1:0][23:0] rtl_sum;
  logic [1:0][14:0] rtl_envelope;
  logic [8:0]       rtl_fill;

  logic [1:0]       mutant_ahead;
  logic             mutant_valid;
  logic [1:0]       mutant_group;
  logic [1:0]       mutant_enable;
  logic [1:0]       mutant_sign;
  logic [1:0][23:0] mutant_sum;
  logic [1:0][14:0] mutant_envelope;
  logic [8:0]       mutant_fill;

  // lanes 2 and 3 share coefficient RAM 1, as in the block
  ssp_mac_lane #(
    .B    (12),
    .LANE (2)
  ) u_lane_2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_start   (period_start),
    .enables        (enables_2),
    .pair_bus       (pair_bus),
    .coef_read_data (coef_read_data),
    .result_valid   (valid[0]),
    .result_enable  (enable[0]),
    .result_i       (result_i[0]),
    .result_q       (result_q[0])
  );

  ssp_mac_lane #(
    .B    (12),
    .LANE (3)
  ) u_lane_3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .period_start   (period_start),
    .enables        (enables_3),
    .pair_bus       (pair_bus),
    .coef_read_data (coef_read_data),
    .result_valid   (valid[1]),
    .result_enable  (enable[1]),
    .result_i       (result_i[1]),
    .result_q       (result_q[1])
  );

  // the second running level, once as in the RTL and once with the mutant's
  // result_valid of lane 3
  ssp_level #(.B(12)) u_level_rtl (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot_valid     (valid),
    .slot_group     (slot_group),
    .slot_enable    (enable),
    .slot_i         (result_i),
    .slot_q         (result_q),
    .slot_first     (slot_first),
    .slot_fill      (slot_fill),
    .slot_pointer   (slot_pointer),
    .level_ahead    (rtl_ahead),
    .level_valid    (rtl_valid),
    .level_group    (rtl_group),
    .level_enable   (rtl_enable),
    .level_sign     (rtl_sign),
    .level_sum      (rtl_sum),
    .level_envelope (rtl_envelope),
    .level_fill     (rtl_fill)
  );

  ssp_level #(.B(12)) u_level_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .slot_valid     ({u_lane_3.mutant_result_valid, valid[0]}),
    .slot_group     (slot_group),
    .slot_enable    (enable),
    .slot_i         (result_i),
    .slot_q         (result_q),
    .slot_first     (slot_first),
    .slot_fill      (slot_fill),
    .slot_pointer   (slot_pointer),
    .level_ahead    (mutant_ahead),
    .level_valid    (mutant_valid),
    .level_group    (mutant_group),
    .level_enable   (mutant_enable),
    .level_sign     (mutant_sign),
    .level_sum      (mutant_sum),
    .level_envelope (mutant_envelope),
    .level_fill     (mutant_fill)
  );

  // rule start_in_reset, and both level units power up alike
  // rst_n is the output of the core reset synchronizer, so it is low for whole
  // clock cycles, which is how every input of this model behaves
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume ({u_level_mutant.group, u_level_mutant.enable, u_level_mutant.sign, u_level_mutant.first,
               u_level_mutant.read_old, u_level_mutant.fill, u_level_mutant.ram_address,
               u_level_mutant.ram_read, u_level_mutant.ram_write}
              == {u_level_rtl.group, u_level_rtl.enable, u_level_rtl.sign, u_level_rtl.first,
                  u_level_rtl.read_old, u_level_rtl.fill, u_level_rtl.ram_address,
                  u_level_rtl.ram_read, u_level_rtl.ram_write});
      assume ({u_level_mutant.ram_write_data, u_level_mutant.ram_write_mask, u_level_mutant.old_word}
              == {u_level_rtl.ram_write_data, u_level_rtl.ram_write_mask, u_level_rtl.old_word});
      assume (u_level_mutant.sum == u_level_rtl.sum);
      assume ({u_level_mutant.g_envelope[0].u_envelope.i_held, u_level_mutant.g_envelope[0].u_envelope.q_held,
               u_level_mutant.g_envelope[0].u_envelope.envelope}
              == {u_level_rtl.g_envelope[0].u_envelope.i_held, u_level_rtl.g_envelope[0].u_envelope.q_held,
                  u_level_rtl.g_envelope[0].u_envelope.envelope});
      assume ({u_level_mutant.g_envelope[1].u_envelope.i_held, u_level_mutant.g_envelope[1].u_envelope.q_held,
               u_level_mutant.g_envelope[1].u_envelope.envelope}
              == {u_level_rtl.g_envelope[1].u_envelope.i_held, u_level_rtl.g_envelope[1].u_envelope.q_held,
                  u_level_rtl.g_envelope[1].u_envelope.envelope});
    end
  end

  // the level RAMs see the same pins, checked below, so they return the same words
  always_comb begin
    assume (u_level_mutant.ram_read_data == u_level_rtl.ram_read_data);
  end

  always_comb begin
    assert ({mutant_ahead, mutant_valid, mutant_group, mutant_enable, mutant_sign, mutant_fill}
            == {rtl_ahead, rtl_valid, rtl_group, rtl_enable, rtl_sign, rtl_fill});
    assert (mutant_sum == rtl_sum && mutant_envelope == rtl_envelope);
    assert ({u_level_mutant.ram_read, u_level_mutant.ram_write} == {u_level_rtl.ram_read, u_level_rtl.ram_write});
    if (u_level_rtl.ram_read || u_level_rtl.ram_write) begin
      assert (u_level_mutant.ram_address == u_level_rtl.ram_address);
    end
    if (u_level_rtl.ram_write) begin
      assert ({u_level_mutant.ram_write_data, u_level_mutant.ram_write_mask}
              == {u_level_rtl.ram_write_data, u_level_rtl.ram_write_mask});
    end
  end

endmodule
