module bdms_gf_divide #(
  parameter int VALUE_BITS = 20,
  parameter int QUOTIENT_BITS = VALUE_BITS,
  parameter int N = 15
) (
  input  logic signed [VALUE_BITS-1:0]    value,
  output logic signed [QUOTIENT_BITS-1:0] quotient
);

  localparam int SUM_BITS = VALUE_BITS + 18;
  localparam int SCALE = (N == 25) ? 20 : 19;

  logic signed [SUM_BITS-1:0] term;
  logic signed [SUM_BITS-1:0] sum;

  assign term = SUM_BITS'(value);

  // 41943 and 34953 written as signed digits
  if (N == 25) begin : g_div25
    assign sum = (term <<< 15) + (term <<< 13) + (term <<< 10) - (term <<< 5) - (term <<< 3) - term + (SUM_BITS'(1) <<< (SCALE - 1));
  end
  else begin : g_div15
    assign sum = (term <<< 15) + (term <<< 11) + (term <<< 7) + (term <<< 3) + term + (SUM_BITS'(1) <<< (SCALE - 1));
  end

  assign quotient = QUOTIENT_BITS'(sum >>> SCALE);

endmodule
