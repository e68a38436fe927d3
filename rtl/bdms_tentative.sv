module bdms_tentative
  import bdms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  // only some fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  position_t   column_pos,
  input  logic [11:0] column [0:4],

  output position_t   v_pos,
  output logic [11:0] v_guide,
  output logic [11:0] v_input,
  output position_t   h_pos,
  output logic [11:0] h_guide,
  output logic [11:0] h_input
);

  position_t   centre_pos;
  logic [11:0] centre_below;
  logic [11:0] centre_middle;
  logic [11:0] centre_above;
  logic [11:0] left_above;

  position_t   v_centre;
  position_t   h_centre;
  logic        v_top;
  logic        v_bottom;
  logic        h_first;
  logic        h_last;
  logic [11:0] v_up;
  logic [11:0] v_down;
  logic [11:0] h_left;
  logic [11:0] h_right;
  logic [11:0] v_mean;
  logic [11:0] h_mean;
  logic        v_green;
  logic        h_green;

  // centre column and its left neighbour, the stream itself is the right one
  always_ff @(posedge clk) begin
    if (rst)
      centre_pos.valid <= 1'b0;
    else if (advance)
      centre_pos.valid <= column_pos.valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      centre_pos.row <= column_pos.row;
      centre_pos.col <= column_pos.col;
      centre_below <= column[0];
      centre_middle <= column[1];
      centre_above <= column[2];
      left_above <= centre_above;
    end
  end

  // vertical estimate on row y-1, horizontal on row y-2
  always_comb begin
    v_centre = centre_pos;
    v_centre.row = centre_pos.row - 16'd1;
    h_centre = centre_pos;
    h_centre.row = centre_pos.row - 16'd2;
  end

  // mirror about the edge pixel
  assign v_top = v_centre.row == 16'd0;
  assign v_bottom = v_centre.row == {1'b0, settings.height - 15'd1};
  assign h_first = h_centre.col == 8'd0;
  assign h_last = {1'b0, h_centre.col} == settings.width - 9'd1;

  assign v_up = v_top ? centre_below : centre_above;
  assign v_down = v_bottom ? centre_above : centre_below;
  assign h_left = h_first ? column[2] : left_above;
  assign h_right = h_last ? left_above : column[2];

  assign v_mean = 12'(({1'b0, v_up} + {1'b0, v_down}) >> 1);
  assign h_mean = 12'(({1'b0, h_left} + {1'b0, h_right}) >> 1);

  assign v_green = site_is_green(v_centre, settings.cfa);
  assign h_green = site_is_green(h_centre, settings.cfa);

  always_ff @(posedge clk) begin
    if (rst) begin
      v_pos.valid <= 1'b0;
      h_pos.valid <= 1'b0;
    end
    else if (advance) begin
      v_pos.valid <= v_centre.valid;
      h_pos.valid <= h_centre.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      v_pos.row <= v_centre.row;
      v_pos.col <= v_centre.col;
      h_pos.row <= h_centre.row;
      h_pos.col <= h_centre.col;
      v_guide <= v_green ? v_mean : centre_middle;
      v_input <= v_green ? centre_middle : v_mean;
      h_guide <= h_green ? h_mean : centre_above;
      h_input <= h_green ? centre_above : h_mean;
    end
  end

endmodule
