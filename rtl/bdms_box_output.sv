module bdms_box_output
  import bdms_pkg::*;
#(
  parameter int SA_BITS = 19,
  parameter int SB_BITS = 20,
  parameter int N = 15
) (
  input  logic                      clk,
  input  logic                      advance,
  input  logic signed [SA_BITS-1:0] sum_a,
  input  logic signed [SB_BITS-1:0] sum_b,
  input  logic [SAMPLE_BITS-1:0]    guide,
  output logic [SAMPLE_BITS-1:0]    q
);

  localparam int HALF_BITS = SAMPLE_BITS / 2;
  localparam int HALF_PRODUCT_BITS = SA_BITS + HALF_BITS + 1;
  localparam int TOTAL_BITS = SB_BITS + SAMPLE_BITS + 2;
  localparam int VALUE_BITS = SB_BITS + 2;

  // SA times I in two halves of I
  logic signed [HALF_PRODUCT_BITS-1:0] product_low;
  logic signed [HALF_PRODUCT_BITS-1:0] product_high;
  logic signed [SB_BITS-1:0]           sum_b_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_low <= sum_a * $signed({1'b0, guide[HALF_BITS-1:0]});
      product_high <= sum_a * $signed({1'b0, guide[SAMPLE_BITS-1:HALF_BITS]});
      sum_b_1 <= sum_b;
    end
  end

  // SB joins below the shift, which is exact because SB << 12 has no fraction
  logic signed [TOTAL_BITS-1:0] total;
  logic signed [VALUE_BITS-1:0] value_2;

  assign total = (TOTAL_BITS'(product_high) <<< HALF_BITS) + TOTAL_BITS'(product_low) + (TOTAL_BITS'(sum_b_1) <<< 12);

  always_ff @(posedge clk) begin
    if (advance) begin
      value_2 <= VALUE_BITS'(total >>> 12);
    end
  end

  // divN and clamp
  logic signed [VALUE_BITS-1:0] quotient;

  bdms_gf_divide #(
    .VALUE_BITS(VALUE_BITS),
    .N(N)
  ) u_divide (
    .value(value_2),
    .quotient(quotient)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      if (quotient < 0) begin
        q <= '0;
      end
      else if (quotient > VALUE_BITS'(SAMPLE_MAX)) begin
        q <= SAMPLE_BITS'(SAMPLE_MAX);
      end
      else begin
        q <= quotient[SAMPLE_BITS-1:0];
      end
    end
  end

endmodule
