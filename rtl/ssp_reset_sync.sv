module ssp_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic release_n;

  // assertion is sampled as well as release, so the domain's reset changes only
  // just after a clock edge and never reaches a RAM enable or clock gate enable
  // mid-cycle
  always_ff @(posedge clk) begin
    stage <= rst_in_n;
    release_n <= stage;
  end

  // scan mode hands the raw reset to the flops so that the tester controls it
  assign rst_out_n = scan_mode ? rst_in_n : release_n;

endmodule
