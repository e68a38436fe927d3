module bdms_gf_mirror #(
  parameter int WIDTH = 24
) (
  input  logic [4:0][WIDTH-1:0] taps,
  input  logic [3:0]            edges,
  output logic [4:0][WIDTH-1:0] window
);

  // taps run from offset -2 to +2 about the centre, and edges flags a centre
  // on the first, second, second last and last row or column
  always_comb begin
    window = taps;
    if (edges[0]) begin
      window[0] = taps[4];
      window[1] = taps[3];
    end
    if (edges[1]) begin
      window[0] = taps[2];
    end
    if (edges[2]) begin
      window[4] = taps[2];
    end
    if (edges[3]) begin
      window[4] = taps[0];
      window[3] = taps[1];
    end
  end

endmodule
