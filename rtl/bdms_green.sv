module bdms_green
  import bdms_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  settings_t              settings,
  input  position_t              h_pos,
  input  logic [SAMPLE_BITS-1:0] h_green,
  input  logic [12:0]            h_gradient,
  input  logic [SAMPLE_BITS-1:0] h_mosaic,
  input  position_t              v_pos,
  input  logic [SAMPLE_BITS-1:0] v_green,
  input  logic [12:0]            v_gradient,
  output position_t              out_pos,
  output logic [SAMPLE_BITS-1:0] out_green,
  output logic [SAMPLE_BITS-1:0] out_mosaic
);

  localparam int STAGES = 4;
  localparam int SUM_BITS = 15;

  function automatic logic [3:0] border(logic [15:0] place, logic [15:0] last);
    return {place == last, place == last - 16'd1, place == 16'd1, place == 16'd0};
  endfunction

  // both streams carry the same position, so only the horizontal one is followed
  position_t [STAGES:1] position;

  bdms_gf_position #(
    .STAGES(STAGES)
  ) u_position (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .in_pos(h_pos),
    .delayed(position)
  );

  // gradients of the row, and the estimates waiting for the centre
  logic [25:0]                        gradient_1;
  logic [3:0][25:0]                   gradient_delay;
  logic [3:1][3*SAMPLE_BITS-1:0]      estimates;
  logic [3:0]                         edges_3;
  logic [15:0]                        last_col;

  assign last_col = 16'(settings.width) - 16'd1;

  always_ff @(posedge clk) begin
    if (advance) begin
      gradient_1 <= {v_gradient, h_gradient};
      gradient_delay <= {gradient_1, gradient_delay[3:1]};
      estimates <= {estimates[2:1], h_mosaic, v_green, h_green};
      edges_3 <= border(16'(position[2].col), last_col);
    end
  end

  logic [4:0][25:0] gradient_window;

  bdms_gf_mirror #(
    .WIDTH(26),
    .USED(5'b10101)
  ) u_gradient_mirror (
    .taps({gradient_1, gradient_delay}),
    .edges(edges_3),
    .window(gradient_window)
  );

  // gradient sums over the three sites of the centre's colour
  logic [SUM_BITS-1:0]    sum_h_4;
  logic [SUM_BITS-1:0]    sum_v_4;
  logic [SAMPLE_BITS-1:0] green_h_4;
  logic [SAMPLE_BITS-1:0] green_v_4;
  logic [SAMPLE_BITS-1:0] tie_4;
  logic [SAMPLE_BITS-1:0] mosaic_4;
  logic                   site_green_4;

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_h_4 <= SUM_BITS'(gradient_window[0][12:0]) + SUM_BITS'(gradient_window[2][12:0]) + SUM_BITS'(gradient_window[4][12:0]);
      sum_v_4 <= SUM_BITS'(gradient_window[0][25:13]) + SUM_BITS'(gradient_window[2][25:13]) + SUM_BITS'(gradient_window[4][25:13]);
      green_h_4 <= estimates[3][SAMPLE_BITS-1:0];
      green_v_4 <= estimates[3][2*SAMPLE_BITS-1:SAMPLE_BITS];
      tie_4 <= SAMPLE_BITS'((13'(estimates[3][SAMPLE_BITS-1:0]) + 13'(estimates[3][2*SAMPLE_BITS-1:SAMPLE_BITS]) + 13'd1) >> 1);
      mosaic_4 <= estimates[3][3*SAMPLE_BITS-1:2*SAMPLE_BITS];
      site_green_4 <= site_is_green(position[3], settings.cfa);
    end
  end

  // direction choice
  logic       out_valid;
  logic [15:0] out_row;
  logic [7:0]  out_col;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (site_green_4) begin
        out_green <= mosaic_4;
      end
      else if (sum_h_4 < sum_v_4) begin
        out_green <= green_h_4;
      end
      else if (sum_v_4 < sum_h_4) begin
        out_green <= green_v_4;
      end
      else begin
        out_green <= tie_4;
      end
      out_mosaic <= mosaic_4;
      out_row <= position[STAGES].row;
      out_col <= position[STAGES].col;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end
    else if (advance) begin
      out_valid <= position[STAGES].valid;
    end
  end

  assign out_pos = {out_valid, out_row, out_col};

endmodule
