module bdms_gf_align #(
  parameter int         WIDTH = 24,
  parameter int         LINES = 4,
  parameter logic [4:0] USED = 5'b11111
) (
  input  logic                      clk,
  input  logic                      advance,
  input  logic [LINES:0][WIDTH-1:0] lines,
  output logic [LINES:0][WIDTH-1:0] rows
);

  // line k of a chained store is read k accesses late, so it waits LINES-k
  // advances, and the live line (index 0) waits LINES
  for (genvar row = 0; row <= LINES; row++) begin : g_row
    if (!USED[row]) begin : g_unused
      assign rows[row] = '0;
    end
    else if (row == 0) begin : g_direct
      assign rows[row] = lines[LINES];
    end
    else begin : g_delay
      logic [row-1:0][WIDTH-1:0] delay;

      always_ff @(posedge clk) begin
        if (advance) begin
          delay[0] <= lines[LINES-row];
          for (int stage = 1; stage < row; stage++) begin
            delay[stage] <= delay[stage-1];
          end
        end
      end

      assign rows[row] = delay[row-1];
    end
  end

endmodule
