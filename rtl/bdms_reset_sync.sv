module bdms_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic stage_first;
  logic stage_second;

  // assertion and release both pass the two flops
  always_ff @(posedge clk) begin
    stage_first <= ~rst_n;
    stage_second <= stage_first;
  end

  // the tester drives reset directly in test mode
  assign rst = test_mode ? ~rst_n : stage_second;

endmodule
