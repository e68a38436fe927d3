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

  localparam int NIBBLES = SAMPLE_BITS / 4;
  localparam int NIBBLE_PRODUCT_BITS = SA_BITS + 5;
  localparam int TOTAL_BITS = SB_BITS + SAMPLE_BITS + 2;
  localparam int VALUE_BITS = SB_BITS + 2;

  // bounds of v for a quotient below 0 and above 4095, from the divisor of
  // bdms_gf_divide
  localparam int     SCALE = (N == 25) ? 20 : 19;
  localparam longint FACTOR = (N == 25) ? 41943 : 34953;
  localparam longint LOW_LIMIT = -((longint'(1) << (SCALE - 1)) / FACTOR);
  localparam longint HIGH_LIMIT = ((longint'(SAMPLE_MAX + 1) << SCALE) - (longint'(1) << (SCALE - 1)) + FACTOR - 1) / FACTOR;

  // SA times I in nibbles of I
  logic signed [NIBBLE_PRODUCT_BITS-1:0] product_1 [NIBBLES];
  logic signed [SB_BITS-1:0]             sum_b_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int nibble = 0; nibble < NIBBLES; nibble++) begin
        product_1[nibble] <= sum_a * $signed({1'b0, guide[4*nibble +: 4]});
      end
      sum_b_1 <= sum_b;
    end
  end

  // SB joins below the shift, which is exact because SB << 12 has no fraction
  logic signed [TOTAL_BITS-1:0] total;
  logic signed [VALUE_BITS-1:0] value_2;

  always_comb begin
    total = TOTAL_BITS'(sum_b_1) <<< 12;
    for (int nibble = 0; nibble < NIBBLES; nibble++) begin
      total = total + (TOTAL_BITS'(product_1[nibble]) <<< (4 * nibble));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      value_2 <= VALUE_BITS'(total >>> 12);
    end
  end

  // divN and clamp, with the clamp decided on v beside the division so that
  // only the low 12 bits of the quotient are formed
  logic [SAMPLE_BITS-1:0] quotient;

  bdms_gf_divide #(
    .VALUE_BITS(VALUE_BITS),
    .QUOTIENT_BITS(SAMPLE_BITS),
    .N(N)
  ) u_divide (
    .value(value_2),
    .quotient(quotient)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      if (value_2 < $signed(VALUE_BITS'(LOW_LIMIT))) begin
        q <= '0;
      end
      else if (value_2 >= $signed(VALUE_BITS'(HIGH_LIMIT))) begin
        q <= SAMPLE_BITS'(SAMPLE_MAX);
      end
      else begin
        q <= quotient;
      end
    end
  end

endmodule
