module ssp_sequencer #(
  parameter int B = 12
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              period_close,
  input  logic              period_first,
  input  logic              period_last,
  output logic              sample_hold,

  output logic              period_start,
  output logic              pair_load,
  output logic              tap_valid,
  output logic [3:0]        tap,

  input  logic [1:0]        config_page,
  input  logic [B-1:0]      config_enables,

  input  logic              coef_write,
  input  logic [10:0]       coef_address,
  input  logic [11:0]       coef_data,
  output logic [1:0]        ram_read,
  output logic [1:0]        ram_write,
  output logic [1:0][7:0]   ram_address,
  output logic [47:0]       ram_write_data,
  output logic [47:0]       ram_write_mask,

  output logic [1:0]        result_group,
  output logic              result_first,
  output logic              result_last,
  output logic [11:0]       result_index,
  output logic [11:0]       result_word_index,
  output logic [8:0]        result_fill
);

  localparam int PERIOD = 4 * B;
  localparam logic [5:0] LAST_CYCLE = 6'(PERIOD - 1);
  // the lanes register the result of group 0 twenty cycles after the tap counter starts
  localparam logic [5:0] RESULT_TRIGGER = 6'd18;

  logic       unit_enable;
  logic       unit_clk;

  logic       busy;
  logic [5:0] cycle;
  logic       free;
  logic       request;
  logic       launch;
  logic       launch_first;
  logic       launch_last;

  logic       waiting;
  logic       waiting_first;
  logic       waiting_last;

  logic       tag_first;
  logic       tag_last;
  logic [11:0] tag_index;
  logic [8:0] tag_fill;

  logic [5:0] tap_cycle;
  logic       result_busy;
  logic [5:0] result_cycle;
  logic       result_trigger;
  logic       result_first_held;
  logic       result_last_held;
  logic [11:0] result_index_held;
  logic [8:0] result_fill_held;
  logic       result_update;
  logic       result_first_next;
  logic       index_top_next;
  logic       index_stop;

  logic [7:0] read_address;
  logic [7:0] write_address;
  logic [3:0] write_field;
  logic [11:0] write_data;

  // unit clock
  // with no period, tap, result slot or coefficient write in flight no register
  // here changes, and only a close or a write from the front end restarts it
  assign unit_enable = period_close | waiting | busy | sample_hold | period_start | pair_load
                     | tap_valid | result_busy | coef_write | (ram_read != 2'b00) | (ram_write != 2'b00);

  ssp_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // period launch
  // samples wait from the close to the launch cycle, because a shift before the
  // pair register loads would move the closed period's history
  assign free = ~busy | (cycle == LAST_CYCLE);
  assign request = period_close | waiting;
  assign launch = request & free;
  assign launch_first = waiting ? waiting_first : period_first;
  assign launch_last = waiting ? waiting_last : period_last;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      cycle <= 6'd0;
      waiting <= 1'b0;
      sample_hold <= 1'b0;
      period_start <= 1'b0;
      pair_load <= 1'b0;
    end else begin
      if (launch) begin
        busy <= 1'b1;
        cycle <= 6'd0;
      end else if (busy) begin
        busy <= cycle != LAST_CYCLE;
        cycle <= cycle + 6'd1;
      end
      waiting <= request & ~free;
      sample_hold <= request;
      period_start <= launch;
      pair_load <= busy & (cycle == 6'd1);
    end
  end

  always_ff @(posedge unit_clk) begin
    if (period_close & ~free) begin
      waiting_first <= period_first;
      waiting_last <= period_last;
    end
  end

  // period tags
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_first <= 1'b0;
      tag_last <= 1'b0;
      tag_index <= 12'd0;
      tag_fill <= 9'd0;
    end else if (launch) begin
      tag_first <= launch_first;
      tag_last <= launch_last;
      if (launch_first) begin
        tag_index <= 12'd0;
        tag_fill <= 9'd1;
      end else begin
        tag_index <= tag_index + 12'd1;
        if (tag_fill != 9'd256) begin
          tag_fill <= tag_fill + 9'd1;
        end
      end
    end
  end

  // tap counter for the pair bus
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_cycle <= 6'd0;
    end else begin
      if (pair_load) begin
        tap_valid <= 1'b1;
        tap_cycle <= 6'd0;
      end else if (tap_valid) begin
        tap_valid <= tap_cycle != LAST_CYCLE;
        tap_cycle <= tap_cycle + 6'd1;
      end
    end
  end

  assign tap = tap_cycle[3:0];

  // result slots
  assign result_trigger = tap_valid & (tap_cycle == RESULT_TRIGGER);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_busy <= 1'b0;
      result_cycle <= 6'd0;
    end else begin
      if (result_trigger) begin
        result_busy <= 1'b1;
        result_cycle <= 6'd0;
      end else if (result_busy) begin
        result_busy <= result_cycle != LAST_CYCLE;
        result_cycle <= result_cycle + 6'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (result_trigger) begin
      result_first_held <= tag_first;
      result_last_held <= tag_last;
      result_index_held <= tag_index;
      result_fill_held <= tag_fill;
    end
  end

  assign result_update = result_busy & (result_cycle[3:0] == 4'd0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_group <= 2'd0;
      result_first <= 1'b0;
      result_last <= 1'b0;
      result_index <= 12'd0;
      result_fill <= 9'd0;
    end else if (result_update) begin
      result_group <= result_cycle[5:4];
      result_first <= result_first_held;
      result_last <= result_last_held;
      result_index <= result_index_held;
      result_fill <= result_fill_held;
    end
  end

  // output index stop
  // result_index counts periods modulo 4096 and its low byte is the level
  // units' slot pointer, so it keeps counting. The flag rises when the count
  // wraps inside an A-scan (bit 11 falls while the loaded period is not a
  // first one) and falls when a first period is loaded; while it is high the
  // index that the rank network carries to the host word is 4095. The flag is
  // written from the next values of result_first and result_index[11], so it
  // changes at the same edge as they do.
  assign result_first_next = result_update ? result_first_held : result_first;
  assign index_top_next = result_update ? result_index_held[11] : result_index[11];

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_stop <= 1'b0;
    end else begin
      index_stop <= ~result_first_next & (index_stop | (result_index[11] & ~index_top_next));
    end
  end

  assign result_word_index = result_index | {12{index_stop}};

  // coefficient port registers
  // lane 2s reads RAM s in even cycles and lane 2s+1 in odd cycles, two taps a word
  assign read_address = {config_page, cycle[5:4], cycle[0], cycle[3:1]};
  assign write_address = {coef_address[10:7], coef_address[5], coef_address[4:2]};

  genvar s;
  generate
    for (s = 0; s < 2; s = s + 1) begin : g_port
      logic [3:0] band;

      assign band = {cycle[5:4], 1'(s), cycle[0]};

      // the RAM enables take no reset, so that the macro only ever sees them
      // change just after a clock edge; the reset clears their sources instead
      always_ff @(posedge unit_clk) begin
        ram_read[s] <= busy & ~coef_write & config_enables[band];
        ram_write[s] <= coef_write & (coef_address[6] == 1'(s));
      end

      always_ff @(posedge unit_clk) begin
        ram_address[s] <= coef_write ? write_address : read_address;
      end
    end
  endgenerate

  always_ff @(posedge unit_clk) begin
    if (coef_write) begin
      write_data <= coef_data;
      write_field <= 4'b0001 << coef_address[1:0];
    end
  end

  assign ram_write_data = {4{write_data}};
  assign ram_write_mask = {{12{write_field[3]}}, {12{write_field[2]}}, {12{write_field[1]}}, {12{write_field[0]}}};

endmodule
