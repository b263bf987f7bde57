module ssp_out_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [15:0] word_value,
  input  logic [11:0] word_index,
  input  logic        word_saturated,
  input  logic        word_polarity_zero,
  input  logic        word_last,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        out_take,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // write side
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic [9:0]  write_pointer;
  logic [9:0]  write_pointer_next;
  logic [9:0]  write_gray;
  logic [9:0]  write_gray_next;
  logic [9:0]  read_gray_synced;
  logic        full;
  logic        drop;
  logic        word_clk;

  // read side
  logic [9:0]  read_pointer;
  logic [9:0]  read_pointer_next;
  logic [9:0]  read_gray;
  logic [9:0]  read_gray_next;
  logic [9:0]  write_gray_synced;
  logic        empty;
  logic        read_issue;
  logic        read_enable;
  logic [8:0]  read_address;
  logic        ram_valid;
  logic        pin_valid;
  logic        hold_valid;
  logic [31:0] ram_read_data;
  logic [31:0] pin_data;
  logic [31:0] hold_data;
  logic [2:0]  in_flight;
  logic        hold_load;
  logic        pin_clk;
  logic        hold_clk;

  // write stage
  // the drop flag resets to 1, so the first word written after any reset carries it
  assign write_pointer_next = write_pointer + 10'(write_enable);
  assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

  // the RAM port's registers take no reset, as in the sequencer, and the write
  // side's reset qualifies the write so that no word produced while it is held
  // is kept; the address is a copy of the pointer for the same reason
  always_ff @(posedge write_clk) begin
    write_enable <= write_rst_n && word_valid && !full;
    write_address <= write_pointer_next[8:0];
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= 10'd0;
      write_gray <= 10'd0;
      full <= 1'b0;
      drop <= 1'b1;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_next;
      full <= write_gray_next == {~read_gray_synced[9:8], read_gray_synced[7:0]};
      if (word_valid) begin
        drop <= full;
      end
    end
  end

  ssp_clock_gate u_word_gate (
    .clk       (write_clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_data <= {word_last, drop, word_polarity_zero, word_saturated, word_index, word_value};
  end

  ssp_sync #(.WIDTH(10)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  ssp_out_ram u_ram (
    .write_clk     (write_clk),
    .write         (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read          (read_enable),
    .read_address  (read_address),
    .read_data     (ram_read_data)
  );

  // read side
  ssp_sync #(.WIDTH(10)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // at most two words between the buffer and the host output register
  assign in_flight = 3'(read_enable) + 3'(ram_valid) + 3'(pin_valid) + 3'(hold_valid);
  assign read_issue = !empty && in_flight < 3'd2;
  assign read_pointer_next = read_pointer + 10'(read_issue);
  assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

  always_ff @(posedge read_clk) begin
    read_enable <= read_issue;
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer <= 10'd0;
      read_gray <= 10'd0;
      empty <= 1'b1;
      ram_valid <= 1'b0;
      pin_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_next;
      empty <= read_gray_next == write_gray_synced;
      ram_valid <= read_enable;
      pin_valid <= ram_valid || (pin_valid && hold_valid && !out_take);
      if (hold_valid) begin
        hold_valid <= !out_take || pin_valid;
      end else begin
        hold_valid <= pin_valid && !out_take;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_issue) begin
      read_address <= read_pointer[8:0];
    end
  end

  // the pin register samples the RAM output once, in the cycle after the read, and
  // a word can wait there until the hold register or the host takes it
  ssp_clock_gate u_pin_gate (
    .clk       (read_clk),
    .enable    (ram_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= ram_read_data;
  end

  assign hold_load = pin_valid && (hold_valid ? out_take : !out_take);

  ssp_clock_gate u_hold_gate (
    .clk       (read_clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= pin_data;
  end

  assign out_valid = hold_valid || pin_valid;
  assign out_data = hold_valid ? hold_data : pin_data;

endmodule
