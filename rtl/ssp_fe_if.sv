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

  localparam int PERIOD_SAMPLES = B / 2;
  localparam logic [3:0] TYPE_HEADER = 4'd1;
  localparam logic [3:0] TYPE_COEF = 4'd2;

  logic        accept;
  logic        take;

  logic        main_valid;
  logic [15:0] main_data;
  logic        main_user;
  logic        main_last;
  logic        skid_valid;
  logic [15:0] skid_data;
  logic        skid_user;
  logic        skid_last;
  logic        skid_valid_next;

  logic        draining;
  logic        draining_next;

  logic        take_sample;
  logic        take_config;
  logic        closes;
  logic        in_ascan;
  logic        later_period;
  logic        later_now;
  logic [3:0]  period_count;

  logic [1:0]  word_index;
  logic        packet_header;
  logic        packet_coef;
  logic        packet_discard;
  logic        config_discard;
  logic [1:0]  header_page;
  logic        header_rule;
  logic [3:0]  header_rank;
  logic [10:0] load_address;
  logic        band_in_range;

  logic        unit_enable;
  logic        unit_clk;

  logic [1:0]   pending_page;
  logic [B-1:0] pending_enables;
  logic         pending_rule;
  logic [3:0]   pending_rank;

  // unit clock
  // the unit moves only on a port word, a word in its registers, a strobe to
  // clear, or a ready to raise, so the clock stops between A-scans
  assign unit_enable = fe_tvalid | main_valid | skid_valid | sample_shift | period_close | coef_write | ~fe_tready;

  ssp_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (unit_enable),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  // input stage
  assign accept = fe_tvalid & fe_tready;
  assign take = main_valid & (main_user | (~period_close & ~sample_hold));

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (take) begin
          skid_valid <= 1'b0;
        end
      end else if (accept) begin
        main_valid <= 1'b1;
        if (main_valid & ~take) begin
          skid_valid <= 1'b1;
        end
      end else if (take) begin
        main_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (skid_valid) begin
      if (take) begin
        main_data <= skid_data;
        main_user <= skid_user;
        main_last <= skid_last;
      end
    end else if (accept) begin
      if (~main_valid | take) begin
        main_data <= fe_tdata;
        main_user <= fe_tuser;
        main_last <= fe_tlast;
      end else begin
        skid_data <= fe_tdata;
        skid_user <= fe_tuser;
        skid_last <= fe_tlast;
      end
    end
  end

  // ready and drain
  // the drain starts on the port handshake of the last sample, so that no
  // word behind it is accepted before the A-scan's last word is written
  assign skid_valid_next = skid_valid ? ~take : (accept & main_valid & ~take);
  assign draining_next = (draining & ~(word_done & word_done_last)) | (accept & ~fe_tuser & fe_tlast);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      fe_tready <= 1'b0;
    end else begin
      draining <= draining_next;
      fe_tready <= ~skid_valid_next & ~draining_next;
    end
  end

  // samples and periods
  assign take_sample = take & ~main_user;
  assign take_config = take & main_user;
  assign closes = main_last | (period_count == 4'(PERIOD_SAMPLES - 1));
  assign later_now = in_ascan & later_period;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_shift <= 1'b0;
      period_close <= 1'b0;
      in_ascan <= 1'b0;
      later_period <= 1'b0;
      period_count <= 4'd0;
    end else begin
      sample_shift <= take_sample;
      period_close <= take_sample & closes;
      if (take_sample) begin
        in_ascan <= ~main_last;
        if (closes) begin
          later_period <= ~main_last;
          period_count <= 4'd0;
        end else begin
          later_period <= later_now;
          period_count <= period_count + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take_sample) begin
      sample_data <= main_data[11:0];
      sample_first <= ~in_ascan;
      period_first <= ~later_now;
      period_last <= main_last;
    end
  end

  // configuration packets
  assign config_discard = packet_discard | in_ascan;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 2'd0;
      packet_header <= 1'b0;
      packet_coef <= 1'b0;
      packet_discard <= 1'b0;
    end else if (take_config) begin
      if (main_last) begin
        word_index <= 2'd0;
      end else if (word_index != 2'd2) begin
        word_index <= word_index + 2'd1;
      end
      if (word_index == 2'd0) begin
        packet_header <= main_data[15:12] == TYPE_HEADER;
        packet_coef <= main_data[15:12] == TYPE_COEF;
        packet_discard <= in_ascan;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take_config & (word_index == 2'd0)) begin
      header_page <= main_data[9:8];
      header_rule <= main_data[4];
      header_rank <= main_data[3:0];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take_config) begin
      if (word_index == 2'd0) begin
        load_address <= main_data[10:0];
      end else if (packet_coef) begin
        load_address <= load_address + 11'd1;
      end
    end
  end

  // coefficient writes
  assign band_in_range = 32'(load_address[8:5]) < B;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= take_config & (word_index != 2'd0) & packet_coef & ~config_discard & band_in_range;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (take_config) begin
      coef_address <= load_address;
      coef_data <= main_data[11:0];
    end
  end

  // pending and active configuration
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_page <= 2'd0;
      pending_rule <= 1'b0;
      pending_rank <= 4'd0;
      pending_enables <= '1;
    end else if (take_config & (word_index == 2'd1) & packet_header & ~config_discard) begin
      pending_page <= header_page;
      pending_rule <= header_rule;
      pending_rank <= header_rank;
      pending_enables <= main_data[B-1:0];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_page <= 2'd0;
      config_rule <= 1'b0;
      config_rank <= 4'd0;
      config_enables <= '1;
    end else if (take_sample & ~in_ascan) begin
      config_page <= pending_page;
      config_rule <= pending_rule;
      config_rank <= pending_rank;
      config_enables <= pending_enables;
    end
  end

endmodule
