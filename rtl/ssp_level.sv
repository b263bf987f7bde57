module ssp_level #(
  parameter int B = 12
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [1:0]      slot_valid,
  input  logic [1:0]      slot_group,
  input  logic [1:0]      slot_enable,
  input  logic [1:0][15:0] slot_i,
  input  logic [1:0][15:0] slot_q,
  input  logic            slot_first,
  input  logic [8:0]      slot_fill,
  input  logic [7:0]      slot_pointer,
  output logic [1:0]      level_ahead,
  output logic            level_valid,
  output logic [1:0]      level_group,
  output logic [1:0]      level_enable,
  output logic [1:0]      level_sign,
  output logic [1:0][23:0] level_sum,
  output logic [1:0][14:0] level_envelope,
  output logic [8:0]      level_fill
);

  localparam int GROUPS = B / 4;

  logic        unit_enable;
  logic        unit_clk;
  logic        write_clk;
  logic        read_done;
  logic        old_clk;
  logic [GROUPS-1:0] sum_clk;

  logic        valid_capture;
  logic        valid_envelope;
  logic        valid_old;
  logic        valid_sum;
  logic        previous_full;
  logic        slot_read_old;

  logic [1:0]  group;
  logic [1:0]  enable;
  logic [1:0]  sign;
  logic        first;
  logic        read_old;
  logic [8:0]  fill;

  logic        ram_read;
  logic        ram_write;
  logic [8:0]  ram_address;
  logic [63:0] ram_write_data;
  logic [63:0] ram_write_mask;
  logic [63:0] ram_read_data;
  logic [63:0] old_word;

  logic [48*GROUPS-1:0] sum;
  logic [1:0][23:0] current_sum;
  logic [1:0][23:0] next_sum;
  logic [1:0][14:0] old_envelope;

  // unit clock
  // a slot runs five cycles through the unit, and the clock stops for the rest
  // of the slot interval
  assign unit_enable = (slot_valid != 2'b00) | valid_capture | valid_envelope | valid_old | valid_sum
                     | ram_read | ram_write | read_done;

  ssp_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // slot capture
  // the delay line holds data only after 256 periods of this A-scan
  assign slot_read_old = !slot_first && previous_full;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_capture <= 1'b0;
      valid_envelope <= 1'b0;
      valid_old <= 1'b0;
      valid_sum <= 1'b0;
      previous_full <= 1'b0;
    end else begin
      valid_capture <= slot_valid[0];
      valid_envelope <= valid_capture;
      valid_old <= valid_envelope;
      valid_sum <= valid_old;
      if (slot_valid[0] && slot_group == 2'(GROUPS - 1)) begin
        previous_full <= slot_fill[8];
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (slot_valid[0]) begin
      group <= slot_group;
      enable <= slot_enable;
      sign <= {slot_i[1][15], slot_i[0][15]};
      first <= slot_first;
      read_old <= slot_read_old;
      fill <= slot_fill;
    end
  end

  // envelopes
  for (genvar lane = 0; lane < 2; lane++) begin : g_envelope
    ssp_envelope u_envelope (
      .clk      (unit_clk),
      .capture  (slot_valid[lane] && slot_enable[lane]),
      .combine  (valid_capture && enable[lane]),
      .i_value  (slot_i[lane]),
      .q_value  (slot_q[lane]),
      .envelope (level_envelope[lane])
    );
  end

  // delay line access
  // the old word is read right after the slot and written back two cycles later
  // the RAM enables take no reset, as in the sequencer
  always_ff @(posedge unit_clk) begin
    ram_read <= slot_valid[0] && slot_read_old && (slot_enable != 2'b00);
    ram_write <= valid_envelope && (enable != 2'b00);
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= ram_read;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (slot_valid[0]) begin
      ram_address <= {slot_group[1], slot_pointer};
    end
  end

  ssp_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (valid_envelope),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    ram_write_data <= {2{1'b0, level_envelope[1], 1'b0, level_envelope[0]}};
    ram_write_mask <= group[0] ? {{16{enable[1]}}, {16{enable[0]}}, 32'd0}
                               : {32'd0, {16{enable[1]}}, {16{enable[0]}}};
  end

  ssp_level_ram u_ram (
    .clk        (clk),
    .read       (ram_read),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .write_mask (ram_write_mask),
    .read_data  (ram_read_data)
  );

  // the old word is taken in the cycle after its read, and only then used
  ssp_clock_gate u_old_gate (
    .clk       (clk),
    .enable    (read_done),
    .scan_en   (scan_en),
    .gated_clk (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_word <= ram_read_data;
  end

  // running sums
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      current_sum[lane] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group == 2'(g)) begin
          current_sum[lane] = sum[48 * g + 24 * lane +: 24];
        end
      end
      old_envelope[lane] = group[0] ? old_word[32 + 16 * lane +: 15] : old_word[16 * lane +: 15];
      next_sum[lane] = (first ? 24'd0 : current_sum[lane])
                     + {9'd0, level_envelope[lane]}
                     - (read_old ? {9'd0, old_envelope[lane]} : 24'd0);
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_sum
    ssp_clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (valid_old && (enable != 2'b00) && group == 2'(g)),
      .scan_en   (scan_en),
      .gated_clk (sum_clk[g])
    );

    logic [1:0][23:0] group_sum;

    always_ff @(posedge sum_clk[g]) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (enable[lane]) begin
          group_sum[lane] <= next_sum[lane];
        end
      end
    end

    assign sum[48 * g +: 48] = group_sum;
  end

  // outputs to the normalizers
  assign level_ahead = {2{valid_old}} & enable;
  assign level_valid = valid_sum;
  assign level_group = group;
  assign level_enable = enable;
  assign level_sign = sign;
  assign level_sum = current_sum;
  assign level_fill = fill;

endmodule
