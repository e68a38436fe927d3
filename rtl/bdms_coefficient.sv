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
  input  logic [RECIP_BITS-1:0]      recip,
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

  // cov times recip in two halves of recip
  logic signed [HALF_PRODUCT_BITS-1:0] product_low;
  logic signed [HALF_PRODUCT_BITS-1:0] product_high;
  logic [5:0]                          shift_1;
  logic [SUM_BITS-1:0]                 guide_1;
  logic [SUM_BITS-1:0]                 input_1;

  always_ff @(posedge clk) begin
    if (advance) begin
      product_low <= cov * $signed({1'b0, recip[HALF_BITS-1:0]});
      product_high <= cov * $signed({1'b0, recip[RECIP_BITS-1:HALF_BITS]});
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

  // (a*SI) >>> 12, subtracted from Sp in the divide stage
  logic signed [GUIDE_PRODUCT_BITS-1:0] guide_product;
  logic signed [GUIDE_PRODUCT_BITS-1:0] guide_saturated;
  logic signed [VALUE_BITS-1:0]         guide_term_4;
  logic [SUM_BITS-1:0]                  input_4;
  logic signed [14:0]                   a_4;

  always_comb begin
    guide_product = (GUIDE_PRODUCT_BITS'(guide_top_3) <<< (2 * PIECE_BITS))
                  + (GUIDE_PRODUCT_BITS'(guide_middle_3) <<< PIECE_BITS)
                  + GUIDE_PRODUCT_BITS'(guide_low_3);
    if (above_3) begin
      guide_saturated = (GUIDE_PRODUCT_BITS'(guide_3) <<< 14) - GUIDE_PRODUCT_BITS'(guide_3);
    end
    else if (below_3) begin
      guide_saturated = -(GUIDE_PRODUCT_BITS'(guide_3) <<< 14);
    end
    else begin
      guide_saturated = guide_product;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      guide_term_4 <= VALUE_BITS'(guide_saturated >>> 12);
      input_4 <= input_3;
      a_4 <= a_3;
    end
  end

  // b = divN(Sp - a*SI)
  logic signed [VALUE_BITS-1:0] value;
  logic signed [15:0]           quotient;

  assign value = VALUE_BITS'($signed({1'b0, input_4})) - guide_term_4;

  bdms_gf_divide #(
    .VALUE_BITS(VALUE_BITS),
    .QUOTIENT_BITS(16),
    .N(N)
  ) u_divide (
    .value(value),
    .quotient(quotient)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      a <= a_4;
      b <= quotient;
    end
  end

endmodule
