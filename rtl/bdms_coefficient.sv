module bdms_coefficient
  import bdms_pkg::*;
#(
  parameter int COV_BITS = 33,
  parameter int SUM_BITS = 16,
  parameter int N = 15
) (
  input  logic                       clk,
  input  logic                       advance,
  input  logic signed [COV_BITS-1:0] cov,
  input  logic [RECIP_FRACTION_BITS-1:0] recip_fraction,
  input  logic [5:0]                 shift,
  input  logic [SUM_BITS-1:0]        sum_guide,
  input  logic [SUM_BITS-1:0]        sum_input,
  output logic signed [14:0]         a,
  output logic signed [15:0]         b
);

  localparam int HALF_BITS = RECIP_BITS / 2;
  localparam int HALF_PRODUCT_BITS = COV_BITS + HALF_BITS + 1;
  localparam int PRODUCT_BITS = COV_BITS + RECIP_BITS + 1;
  localparam int PIECE_BITS = 6;
  localparam int TOP_BITS = SUM_BITS - 2 * PIECE_BITS;
  localparam int GUIDE_PRODUCT_BITS = SUM_BITS + 16;
  localparam int VALUE_BITS = SUM_BITS + 4;

  // cov times recip in two halves of recip, whose top bit is always 1
  logic signed [HALF_PRODUCT_BITS-1:0] product_low;
  logic signed [HALF_PRODUCT_BITS-1:0] product_high;
  logic [5:0]                          shift_1;
  logic [SUM_BITS-1:0]                 guide_1;
  logic [SUM_BITS-1:0]                 input_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_low <= cov * $signed({1'b0, recip_fraction[HALF_BITS-1:0]});
      product_high <= cov * $signed({2'b01, recip_fraction[RECIP_FRACTION_BITS-1:HALF_BITS]});
      shift_1 <= shift;
      guide_1 <= sum_guide;
      input_1 <= sum_input;
    end
  end

  // full product and scaling shift
  logic signed [PRODUCT_BITS-1:0] product;
  logic signed [PRODUCT_BITS-1:0] scaled;
  logic [SUM_BITS-1:0]            guide_2;
  logic [SUM_BITS-1:0]            input_2;

  assign product = (PRODUCT_BITS'(product_high) <<< HALF_BITS) + PRODUCT_BITS'(product_low);

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled <= product >>> shift_1;
      guide_2 <= guide_1;
      input_2 <= input_1;
    end
  end

  // clamp to -4..4, and a times SI in parallel from the unclamped low bits
  logic                 above;
  logic                 below;
  logic signed [14:0]   a_3;
  logic                 above_3;
  logic                 below_3;
  logic signed [PIECE_BITS+15:0] guide_low_3;
  logic signed [PIECE_BITS+15:0] guide_middle_3;
  logic signed [TOP_BITS+15:0]   guide_top_3;
  logic [SUM_BITS-1:0]  guide_3;
  logic [SUM_BITS-1:0]  input_3;

  assign above = !scaled[PRODUCT_BITS-1] && (scaled[PRODUCT_BITS-2:14] != '0);
  assign below = scaled[PRODUCT_BITS-1] && (scaled[PRODUCT_BITS-2:14] != '1);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (above) begin
        a_3 <= 15'sd16383;
      end
      else if (below) begin
        a_3 <= -15'sd16384;
      end
      else begin
        a_3 <= scaled[14:0];
      end
      above_3 <= above;
      below_3 <= below;
      guide_low_3 <= $signed(scaled[14:0]) * $signed({1'b0, guide_2[PIECE_BITS-1:0]});
      guide_middle_3 <= $signed(scaled[14:0]) * $signed({1'b0, guide_2[2*PIECE_BITS-1:PIECE_BITS]});
      guide_top_3 <= $signed(scaled[14:0]) * $signed({1'b0, guide_2[SUM_BITS-1:2*PIECE_BITS]});
      guide_3 <= guide_2;
      input_3 <= input_2;
    end
  end

  // v = Sp - ((a*SI) >>> 12), as Sp - floor(a*SI / 4096) =
  // floor((4096 Sp + 4095 - a*SI) / 4096), which puts the three pieces of
  // a*SI and Sp into one carry-save sum. A clamped a gives a*SI directly.
  localparam int WIDE_BITS = GUIDE_PRODUCT_BITS + 2;

  logic signed [WIDE_BITS-1:0] input_wide;
  logic signed [WIDE_BITS-1:0] guide_wide;
  logic signed [WIDE_BITS-1:0] value_wide;
  logic signed [WIDE_BITS-1:0] value_above;
  logic signed [VALUE_BITS-1:0] value_below;
  logic signed [VALUE_BITS-1:0] value_4;
  logic signed [14:0]           a_4;

  assign input_wide = WIDE_BITS'({1'b0, input_3, 12'hfff});
  assign guide_wide = WIDE_BITS'({1'b0, guide_3});
  assign value_wide = input_wide
                    - (WIDE_BITS'(guide_top_3) <<< (2 * PIECE_BITS))
                    - (WIDE_BITS'(guide_middle_3) <<< PIECE_BITS)
                    - WIDE_BITS'(guide_low_3);
  assign value_above = input_wide - (guide_wide <<< 14) + guide_wide;
  assign value_below = VALUE_BITS'($signed({1'b0, input_3})) + (VALUE_BITS'(guide_3) <<< 2);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (above_3) begin
        value_4 <= VALUE_BITS'(value_above >>> 12);
      end
      else if (below_3) begin
        value_4 <= value_below;
      end
      else begin
        value_4 <= VALUE_BITS'(value_wide >>> 12);
      end
      a_4 <= a_3;
    end
  end

  // b = divN(v)
  logic signed [15:0] quotient;

  bdms_gf_divide #(
    .VALUE_BITS(VALUE_BITS),
    .QUOTIENT_BITS(16),
    .N(N)
  ) u_divide (
    .value(value_4),
    .quotient(quotient)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      a <= a_4;
      b <= quotient;
    end
  end

endmodule
