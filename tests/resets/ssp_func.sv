module ssp_func (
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
  input  logic        host_tready
);

  logic [7:0] scan_core_out;
  logic       scan_fab_out;

  // functional mode: scan controls held low
  ssp u_ssp (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .fe_tdata      (fe_tdata),
    .fe_tuser      (fe_tuser),
    .fe_tlast      (fe_tlast),
    .fe_tvalid     (fe_tvalid),
    .fe_tready     (fe_tready),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .host_tdata    (host_tdata),
    .host_tlast    (host_tlast),
    .host_tvalid   (host_tvalid),
    .host_tready   (host_tready),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_core_in  (8'd0),
    .scan_core_out (scan_core_out),
    .scan_fab_in   (1'b0),
    .scan_fab_out  (scan_fab_out)
  );

endmodule
