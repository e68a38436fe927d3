module bdms_chroma_mirror #(
  parameter int BITS = 12
) (
  input  logic [4:0][BITS-1:0] lines,
  input  logic [3:0]           border,
  output logic [4:0][BITS-1:0] mirrored
);

  // line 0 is two rows below the centre, line 4 two rows above it, and border
  // flags the centre as the first, second, second last or last row
  assign mirrored[0] = border[3] ? lines[4] : border[2] ? lines[2] : lines[0];
  assign mirrored[1] = border[3] ? lines[3] : lines[1];
  assign mirrored[2] = lines[2];
  assign mirrored[3] = border[0] ? lines[1] : lines[3];
  assign mirrored[4] = border[0] ? lines[0] : border[1] ? lines[2] : lines[4];

endmodule
