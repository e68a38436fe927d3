module bdms_gf_mirror #(
  parameter int         WIDTH = 24,
  parameter logic [4:0] USED = 5'b11111
) (
  input  logic [4:0][WIDTH-1:0] taps,
  input  logic [3:0]            edges,
  output logic [4:0][WIDTH-1:0] window
);

  // taps run from offset -2 to +2 about the centre, and edges flags a centre
  // on the first, second, second last and last row or column
  logic [4:0][WIDTH-1:0] mirrored;

  always_comb begin
    mirrored = taps;
    if (edges[0]) begin
      mirrored[0] = taps[4];
      mirrored[1] = taps[3];
    end
    if (edges[1]) begin
      mirrored[0] = taps[2];
    end
    if (edges[2]) begin
      mirrored[4] = taps[2];
    end
    if (edges[3]) begin
      mirrored[4] = taps[0];
      mirrored[3] = taps[1];
    end
  end

  // taps outside USED are tied off, so that a kept hierarchy carries no unused muxes
  for (genvar tap = 0; tap < 5; tap++) begin : g_tap
    if (USED[tap]) begin : g_used
      assign window[tap] = mirrored[tap];
    end
    else begin : g_unused
      assign window[tap] = '0;
    end
  end

endmodule
