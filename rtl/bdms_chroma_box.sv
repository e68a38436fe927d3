module bdms_chroma_box #(
  parameter int BITS = 17
) (
  input  logic [4:0][BITS-1:0] taps,
  input  logic [3:0]           border,
  output logic [BITS-1:0]      sum
);

  logic [BITS-1:0] outer_right;
  logic [BITS-1:0] inner_right;
  logic [BITS-1:0] inner_left;
  logic [BITS-1:0] outer_left;

  // tap 0 is two columns right of the centre, tap 4 two columns left
  // frames are at least eight wide, so the flags are one-hot and each
  // select is a single and-or level ahead of the adder tree
  assign outer_right = ({BITS{~border[2] & ~border[3]}} & taps[0])
                     | ({BITS{border[2]}} & taps[2])
                     | ({BITS{border[3]}} & taps[4]);
  assign inner_right = ({BITS{~border[3]}} & taps[1])
                     | ({BITS{border[3]}} & taps[3]);
  assign inner_left = ({BITS{~border[0]}} & taps[3])
                    | ({BITS{border[0]}} & taps[1]);
  assign outer_left = ({BITS{~border[0] & ~border[1]}} & taps[4])
                    | ({BITS{border[1]}} & taps[2])
                    | ({BITS{border[0]}} & taps[0]);

  assign sum = outer_right + inner_right + taps[2] + inner_left + outer_left;

endmodule
