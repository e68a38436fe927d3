module bdms_chroma_bilinear #(
  parameter int BITS = 13
) (
  input  logic [2:0][2:0][BITS-1:0] window,
  input  logic                      green,
  input  logic                      red_line,
  output logic [BITS-1:0]           red,
  output logic [BITS-1:0]           blue
);

  // the low bits drop out of the means
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BITS:0]   horizontal_sum;
  logic [BITS:0]   vertical_sum;
  logic [BITS+1:0] diagonal_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BITS-1:0] centre;
  logic [BITS-1:0] horizontal;
  logic [BITS-1:0] vertical;
  logic [BITS-1:0] diagonal;

  // window[row][column] in two's complement, row 0 above the centre and
  // column 0 left of it, already mirrored
  assign horizontal_sum = {window[1][0][BITS-1], window[1][0]}
                        + {window[1][2][BITS-1], window[1][2]};
  assign vertical_sum = {window[0][1][BITS-1], window[0][1]}
                      + {window[2][1][BITS-1], window[2][1]};
  assign diagonal_sum = {{2{window[0][0][BITS-1]}}, window[0][0]}
                      + {{2{window[0][2][BITS-1]}}, window[0][2]}
                      + {{2{window[2][0][BITS-1]}}, window[2][0]}
                      + {{2{window[2][2][BITS-1]}}, window[2][2]};

  // means round towards minus infinity
  assign centre = window[1][1];
  assign horizontal = horizontal_sum[BITS:1];
  assign vertical = vertical_sum[BITS:1];
  assign diagonal = diagonal_sum[BITS+1:2];

  always_comb begin
    case ({green, red_line})
      2'b01: begin
        red = centre;
        blue = diagonal;
      end
      2'b00: begin
        red = diagonal;
        blue = centre;
      end
      2'b11: begin
        red = horizontal;
        blue = vertical;
      end
      default: begin
        red = vertical;
        blue = horizontal;
      end
    endcase
  end

endmodule
