module ssp_top (
  input         clk_core,
  input         rst_core_n,
  input  [15:0] fe_tdata,
  input         fe_tuser,
  input         fe_tlast,
  input         fe_tvalid,
  output        fe_tready,
  input         clk_fab,
  input         rst_fab_n,
  output [31:0] host_tdata,
  output        host_tlast,
  output        host_tvalid,
  input         host_tready,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_core_in,
  output [7:0]  scan_core_out,
  input         scan_fab_in,
  output        scan_fab_out
);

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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_core_in  (scan_core_in),
    .scan_core_out (scan_core_out),
    .scan_fab_in   (scan_fab_in),
    .scan_fab_out  (scan_fab_out)
  );

endmodule
