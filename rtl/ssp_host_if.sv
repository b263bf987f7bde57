module ssp_host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_take,
  output logic [31:0] host_tdata,
  output logic        host_tlast,
  output logic        host_tvalid,
  input  logic        host_tready
);

  logic data_clk;

  // host_tready moves the output register in the cycle of its handshake
  assign word_take = (host_tready || !host_tvalid) && word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_tvalid <= 1'b0;
    end else if (host_tready || !host_tvalid) begin
      host_tvalid <= word_valid;
    end
  end

  ssp_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (word_take),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_tdata <= 32'd0;
    end else begin
      host_tdata <= word_data;
    end
  end

  assign host_tlast = host_tdata[31];

endmodule
