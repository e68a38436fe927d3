module bdms_gf_position
  import bdms_pkg::*;
#(
  parameter int STAGES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  position_t              in_pos,
  output position_t [STAGES:1]   delayed
);

  logic [STAGES:1]        valid;
  logic [STAGES:1][15:0]  row;
  logic [STAGES:1][7:0]   col;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end
    else if (advance) begin
      valid <= {valid[STAGES-1:1], in_pos.valid};
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row <= {row[STAGES-1:1], in_pos.row};
      col <= {col[STAGES-1:1], in_pos.col};
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    assign delayed[stage] = {valid[stage], row[stage], col[stage]};
  end

endmodule
