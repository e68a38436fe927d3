module bdms_chroma_prep
  import bdms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  // only the frame size and the CFA phase are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  position_t   in_pos,
  input  logic [11:0] in_green,
  input  logic [11:0] in_mosaic,

  output position_t   out_pos,
  output logic [11:0] out_guide,
  output logic [11:0] out_red,
  output logic [11:0] out_blue,

  output logic [7:0]  prep_address,
  output logic [63:0] prep_write_data,
  input  logic [63:0] prep_read_data
);

  // the spare bits are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] store_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] stored_mosaic_1;
  logic [11:0] stored_mosaic_2;
  logic [11:0] stored_green_1;

  logic        valid_delay [1:4];
  logic [15:0] row_delay [1:4];
  logic [7:0]  column_delay [1:4];
  logic [15:0] column_centre_row;
  position_t   window_centre;
  logic        row_first;
  logic        row_last;
  logic        column_first;
  logic        column_last;
  logic        centre_green;
  logic        centre_red_line;

  logic [11:0] bottom_delay [1:2];
  logic [11:0] middle_delay;
  logic [11:0] guide_delay [1:3];
  logic [2:0][11:0] column_new;
  logic [2:0][11:0] column_centre_data;
  logic [2:0][11:0] column_old;
  logic [2:0][2:0][12:0] window;
  // the means of unsigned samples keep the sign bit 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] red;
  logic [12:0] blue;
  /* verilator lint_on UNUSEDSIGNAL */

  // prep store
  assign store_read = prep_read_data;
  assign stored_mosaic_1 = store_read[11:0];
  assign stored_mosaic_2 = store_read[23:12];
  assign stored_green_1 = store_read[43:32];

  // the final revision's weight line in bits 51:44 is written 0 here
  assign prep_address = in_pos.col;
  assign prep_write_data = {12'd0, 8'd0, in_green, 8'd0, stored_mosaic_1, in_mosaic};

  // position pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= 4; stage++)
        valid_delay[stage] <= 1'b0;
    end
    else if (advance) begin
      valid_delay[1] <= in_pos.valid;
      for (int stage = 2; stage <= 4; stage++)
        valid_delay[stage] <= valid_delay[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_delay[1] <= in_pos.row;
      column_delay[1] <= in_pos.col;
      for (int stage = 2; stage <= 4; stage++) begin
        row_delay[stage] <= row_delay[stage - 1];
        column_delay[stage] <= column_delay[stage - 1];
      end
    end
  end

  // border and site flags
  always_comb begin
    column_centre_row = row_delay[1] - 16'd1;
    window_centre.valid = valid_delay[3];
    window_centre.row = row_delay[3] - 16'd1;
    window_centre.col = column_delay[3];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_first <= column_centre_row == 16'd0;
      row_last <= column_centre_row == {1'b0, settings.height - 15'd1};
      column_first <= window_centre.col == 8'd0;
      column_last <= {1'b0, window_centre.col} == settings.width - 9'd1;
      centre_green <= site_is_green(window_centre, settings.cfa);
      centre_red_line <= line_is_red(window_centre, settings.cfa);
    end
  end

  // realign and mirror the window column
  always_ff @(posedge clk) begin
    if (advance) begin
      bottom_delay[1] <= in_mosaic;
      bottom_delay[2] <= bottom_delay[1];
      middle_delay <= stored_mosaic_1;
      column_new[0] <= row_first ? bottom_delay[2] : stored_mosaic_2;
      column_new[1] <= middle_delay;
      column_new[2] <= row_last ? stored_mosaic_2 : bottom_delay[2];
      column_centre_data <= column_new;
      column_old <= column_centre_data;
    end
  end

  // 3x3 window
  for (genvar row = 0; row < 3; row++) begin : g_window
    assign window[row][0] = {1'b0, column_first ? column_new[row] : column_old[row]};
    assign window[row][1] = {1'b0, column_centre_data[row]};
    assign window[row][2] = {1'b0, column_last ? column_old[row] : column_new[row]};
  end

  bdms_chroma_bilinear #(
    .BITS (13)
  ) u_bilinear (
    .window   (window),
    .green    (centre_green),
    .red_line (centre_red_line),
    .red      (red),
    .blue     (blue)
  );

  // guide of the centre, one access ahead
  always_ff @(posedge clk) begin
    if (advance) begin
      guide_delay[1] <= stored_green_1;
      guide_delay[2] <= guide_delay[1];
      guide_delay[3] <= guide_delay[2];
    end
  end

  // output stream
  always_ff @(posedge clk) begin
    if (rst)
      out_pos.valid <= 1'b0;
    else if (advance)
      out_pos.valid <= valid_delay[4];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_pos.row <= row_delay[4] - 16'd1;
      out_pos.col <= column_delay[4];
      out_guide <= guide_delay[3];
      out_red <= red[11:0];
      out_blue <= blue[11:0];
    end
  end

endmodule
