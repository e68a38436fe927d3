module bdms_chroma
  import bdms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  // the green epsilon and the blend settings are not used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  position_t   in_pos,
  input  logic [11:0] in_guide,
  input  logic [11:0] in_red,
  input  logic [11:0] in_blue,

  output position_t   out_pos,
  output logic [11:0] out_red,
  output logic [11:0] out_green,
  output logic [11:0] out_blue
);

  localparam int LAST_STAGE = 37;

  // centre on the first, second, second last or last row or column
  function automatic logic [3:0] row_border(logic [15:0] row, logic [14:0] height);
    return {row == {1'b0, height} - 16'd1, row == {1'b0, height} - 16'd2, row == 16'd1, row == 16'd0};
  endfunction

  function automatic logic [3:0] column_border(logic [7:0] column, logic [8:0] width);
    return {{1'b0, column} == width - 9'd1, {1'b0, column} == width - 9'd2, column == 8'd1, column == 8'd0};
  endfunction

  logic             valid_delay [1:LAST_STAGE];
  logic [15:0]      row_delay [1:LAST_STAGE];
  logic [7:0]       column_delay [1:LAST_STAGE];
  position_t        residual_centre;
  position_t        output_centre;
  position_t        line_4_centre;

  // the spare bits are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]      first_read [0:2];
  logic [63:0]      residual_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0]      first_write [0:2];
  logic [63:0]      residual_write;
  logic [35:0]      stored_line [1:4];
  logic [35:0]      line_0_delay [1:4];
  logic [35:0]      line_1_delay [2:4];
  logic [35:0]      line_2_delay [3:4];
  logic [35:0]      line_3_delay;
  logic [4:0][35:0] first_lines;
  logic [4:0][35:0] first_mirrored;
  logic [4:0][11:0] mirrored_guide;
  logic [4:0][11:0] mirrored_red;
  logic [4:0][11:0] mirrored_blue;
  logic [4:0][11:0] guide_lines;
  logic [11:0]      red_line_4;
  logic [11:0]      blue_line_4;

  logic [3:0]       first_row_border;
  logic [3:0]       guide_border;
  logic [3:0]       square_border;
  logic [3:0]       second_row_border;
  logic [3:0]       coef_border;
  logic             residual_green;
  logic             residual_red_line;
  logic             residual_row_first;
  logic             residual_row_last;
  logic             output_column_first;
  logic             output_column_last;
  logic             output_green;
  logic             output_red_line;

  logic [4:0][16:0] guide_terms;
  logic [4:0][17:0] squares_low;
  logic [4:0][17:0] squares_high;
  logic [20:0]      square_column_low;
  logic [20:0]      square_column_high;
  logic [16:0]      guide_box;
  logic [28:0]      square_box;
  logic [16:0]      sum_guide;
  logic [28:0]      sum_square;
  logic [25:0]      eps_term;
  logic [33:0]      guide_square_outer;
  logic [16:0]      guide_square_middle;
  logic [33:0]      eps_less_square;
  logic [33:0]      den;
  logic [33:0]      den_red;
  logic [33:0]      den_blue;
  logic [12:0]      recip_red;
  logic [12:0]      recip_blue;
  logic [5:0]       shift_red;
  logic [5:0]       shift_blue;

  logic [7:0]       coef_address;
  logic [127:0]     red_store_write;
  logic [127:0]     red_store_read;
  logic [127:0]     blue_store_write;
  logic [127:0]     blue_store_read;
  logic [11:0]      centre_guide_delay [1:26];
  logic [11:0]      centre_mosaic_delay [1:26];
  logic [11:0]      q_red;
  logic [11:0]      q_blue;

  logic [12:0]      residual;
  logic [7:0]       residual_address;
  logic [11:0]      residual_q_red;
  logic [11:0]      residual_q_blue;
  logic [11:0]      residual_guide;
  logic [12:0]      stored_residual_1;
  logic [12:0]      stored_residual_2;
  logic [35:0]      stored_output;
  logic [12:0]      residual_line_0_delay [29:30];
  logic [12:0]      residual_line_1_delay;
  logic [2:0][12:0] residual_column_new;
  logic [2:0][12:0] residual_column_centre;
  logic [2:0][12:0] residual_column_old;
  logic [2:0][2:0][12:0] residual_window;
  logic [35:0]      output_delay [29:32];
  logic [12:0]      interpolated_red;
  logic [12:0]      interpolated_blue;
  logic [12:0]      residual_red;
  logic [12:0]      residual_blue;
  logic [13:0]      added_red;
  logic [13:0]      added_blue;

  // position pipeline, indexed by advances from the input stream
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= LAST_STAGE; stage++)
        valid_delay[stage] <= 1'b0;
    end
    else if (advance) begin
      valid_delay[1] <= in_pos.valid;
      for (int stage = 2; stage <= LAST_STAGE; stage++)
        valid_delay[stage] <= valid_delay[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_delay[1] <= in_pos.row;
      column_delay[1] <= in_pos.col;
      for (int stage = 2; stage <= LAST_STAGE; stage++) begin
        row_delay[stage] <= row_delay[stage - 1];
        column_delay[stage] <= column_delay[stage - 1];
      end
    end
  end

  // border and site flags, one stage ahead of use
  always_comb begin
    residual_centre.valid = valid_delay[30];
    residual_centre.row = row_delay[30] - 16'd4;
    residual_centre.col = column_delay[30];
    output_centre.valid = valid_delay[35];
    output_centre.row = row_delay[35] - 16'd5;
    output_centre.col = column_delay[35];
    line_4_centre.valid = valid_delay[5];
    line_4_centre.row = row_delay[5] - 16'd4;
    line_4_centre.col = column_delay[5];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first_row_border <= row_border(row_delay[3] - 16'd2, settings.height);
      second_row_border <= row_border(row_delay[22] - 16'd4, settings.height);
      guide_border <= column_border(column_delay[5], settings.width);
      square_border <= column_border(column_delay[7], settings.width);
      coef_border <= column_border(column_delay[24], settings.width);
      residual_green <= site_is_green(residual_centre, settings.cfa);
      residual_red_line <= line_is_red(residual_centre, settings.cfa);
      residual_row_first <= row_delay[33] - 16'd5 == 16'd0;
      residual_row_last <= row_delay[33] - 16'd5 == {1'b0, settings.height - 15'd1};
      output_column_first <= output_centre.col == 8'd0;
      output_column_last <= {1'b0, output_centre.col} == settings.width - 9'd1;
      output_green <= site_is_green(output_centre, settings.cfa);
      output_red_line <= line_is_red(output_centre, settings.cfa);
    end
  end

  // first pass store, {Bt, Rt, G} per line
  assign stored_line[1] = first_read[0][35:0];
  assign stored_line[2] = {first_read[1][23:0], first_read[0][47:36]};
  assign stored_line[3] = {first_read[2][11:0], first_read[1][47:24]};
  assign stored_line[4] = first_read[2][47:12];

  assign first_write[0] = {16'd0, stored_line[1][11:0], in_blue, in_red, in_guide};
  assign first_write[1] = {16'd0, stored_line[2][23:0], stored_line[1][35:12]};
  assign first_write[2] = {16'd0, stored_line[3], stored_line[2][35:24]};

  bdms_sram_256x64 u_mem_0 (
    .clk        (clk),
    .access     (advance),
    .address    (in_pos.col),
    .write_data (first_write[0]),
    .read_data  (first_read[0])
  );

  bdms_sram_256x64 u_mem_1 (
    .clk        (clk),
    .access     (advance),
    .address    (in_pos.col),
    .write_data (first_write[1]),
    .read_data  (first_read[1])
  );

  bdms_sram_256x64 u_mem_2 (
    .clk        (clk),
    .access     (advance),
    .address    (in_pos.col),
    .write_data (first_write[2]),
    .read_data  (first_read[2])
  );

  // realign and mirror the window column
  always_ff @(posedge clk) begin
    if (advance) begin
      line_0_delay[1] <= {in_blue, in_red, in_guide};
      line_1_delay[2] <= stored_line[1];
      line_2_delay[3] <= stored_line[2];
      line_3_delay <= stored_line[3];
      for (int stage = 2; stage <= 4; stage++)
        line_0_delay[stage] <= line_0_delay[stage - 1];
      for (int stage = 3; stage <= 4; stage++)
        line_1_delay[stage] <= line_1_delay[stage - 1];
      line_2_delay[4] <= line_2_delay[3];
    end
  end

  assign first_lines = {stored_line[4], line_3_delay, line_2_delay[4], line_1_delay[4], line_0_delay[4]};

  bdms_chroma_mirror #(
    .BITS (36)
  ) u_mirror (
    .lines    (first_lines),
    .border   (first_row_border),
    .mirrored (first_mirrored)
  );

  for (genvar line = 0; line < 5; line++) begin : g_split_lines
    assign mirrored_guide[line] = first_mirrored[line][11:0];
    assign mirrored_red[line] = first_mirrored[line][23:12];
    assign mirrored_blue[line] = first_mirrored[line][35:24];
  end

  // window of the guide terms, the filters load their own copies
  always_ff @(posedge clk) begin
    if (advance) begin
      guide_lines <= mirrored_guide;
      red_line_4 <= mirrored_red[4];
      blue_line_4 <= mirrored_blue[4];
    end
  end

  // guide terms, squares in halves of the guide
  for (genvar line = 0; line < 5; line++) begin : g_squares
    always_ff @(posedge clk) begin
      if (advance) begin
        squares_low[line] <= guide_lines[line] * guide_lines[line][5:0];
        squares_high[line] <= guide_lines[line] * guide_lines[line][11:6];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      square_column_low <= 21'(squares_low[0]) + 21'(squares_low[1]) + 21'(squares_low[2])
                         + 21'(squares_low[3]) + 21'(squares_low[4]);
      square_column_high <= 21'(squares_high[0]) + 21'(squares_high[1]) + 21'(squares_high[2])
                          + 21'(squares_high[3]) + 21'(squares_high[4]);
    end
  end

  for (genvar line = 0; line < 5; line++) begin : g_guide_terms
    assign guide_terms[line] = 17'(guide_lines[line]);
  end

  // SI is summed straight from the window, one stage ahead of the other sums
  bdms_chroma_box #(
    .BITS  (17),
    .TERMS (5)
  ) u_guide_box (
    .clk     (clk),
    .advance (advance),
    .terms   (guide_terms),
    .border  (guide_border),
    .sum     (guide_box)
  );

  // the halves join in the box
  bdms_chroma_box #(
    .BITS  (29),
    .TERMS (2)
  ) u_square_box (
    .clk     (clk),
    .advance (advance),
    .terms   ({29'({square_column_high, 6'd0}), 29'(square_column_low)}),
    .border  (square_border),
    .sum     (square_box)
  );

  // denominator, SI squared from an 8-bit high and a 9-bit low part, whose
  // squares do not overlap
  always_ff @(posedge clk) begin
    if (advance) begin
      eps_term <= 26'({settings.eps_chroma, 9'd0}) + 26'({settings.eps_chroma, 6'd0})
                + 26'({settings.eps_chroma, 5'd0}) + 26'({settings.eps_chroma, 4'd0})
                + 26'(settings.eps_chroma);
      sum_guide <= guide_box;
      sum_square <= square_box;
      guide_square_outer <= {16'(sum_guide[16:9] * sum_guide[16:9]), 18'(sum_guide[8:0] * sum_guide[8:0])};
      guide_square_middle <= sum_guide[16:9] * sum_guide[8:0];
      eps_less_square <= 34'(eps_term) - guide_square_outer - 34'({guide_square_middle, 10'd0});
    end
  end

  // The lower bound of 1 on den is left out. den is 0 only when eps is 0 and
  // every guide sample of the window is equal, and then cov is 0 too, so a is
  // 0 whatever the reciprocal gives.
  assign den = 34'({sum_square, 4'd0}) + 34'({sum_square, 3'd0}) + 34'(sum_square) + eps_less_square;

  // one reciprocal for each filter, the keep attribute holds the two copies
  (* keep *) always_ff @(posedge clk) begin
    if (advance) begin
      den_red <= den;
      den_blue <= den;
    end
  end

  bdms_reciprocal #(
    .DEN_BITS (34)
  ) u_reciprocal_r (
    .clk            (clk),
    .advance        (advance),
    .den            (den_red),
    .recip_fraction (recip_red),
    .shift          (shift_red)
  );

  bdms_reciprocal #(
    .DEN_BITS (34)
  ) u_reciprocal_b (
    .clk            (clk),
    .advance        (advance),
    .den            (den_blue),
    .recip_fraction (recip_blue),
    .shift          (shift_blue)
  );

  // red and blue filters
  bdms_chroma_filter u_gf_r (
    .clk               (clk),
    .advance           (advance),
    .guide_lines       (mirrored_guide),
    .input_lines       (mirrored_red),
    .guide_sum         (sum_guide),
    .input_border      (guide_border),
    .product_border    (square_border),
    .recip_fraction    (recip_red),
    .shift             (shift_red),
    .store_write_data  (red_store_write),
    .store_read_data   (red_store_read),
    .second_row_border (second_row_border),
    .coef_border       (coef_border),
    .centre_guide      (centre_guide_delay[23]),
    .q                 (q_red)
  );

  bdms_chroma_filter u_gf_b (
    .clk               (clk),
    .advance           (advance),
    .guide_lines       (mirrored_guide),
    .input_lines       (mirrored_blue),
    .guide_sum         (sum_guide),
    .input_border      (guide_border),
    .product_border    (square_border),
    .recip_fraction    (recip_blue),
    .shift             (shift_blue),
    .store_write_data  (blue_store_write),
    .store_read_data   (blue_store_read),
    .second_row_border (second_row_border),
    .coef_border       (coef_border),
    .centre_guide      (centre_guide_delay[23]),
    .q                 (q_blue)
  );

  // a and b stores
  assign coef_address = column_delay[19];

  bdms_sram_256x64 u_mem_3 (
    .clk        (clk),
    .access     (advance),
    .address    (coef_address),
    .write_data (red_store_write[63:0]),
    .read_data  (red_store_read[63:0])
  );

  bdms_sram_256x64 u_mem_4 (
    .clk        (clk),
    .access     (advance),
    .address    (coef_address),
    .write_data (red_store_write[127:64]),
    .read_data  (red_store_read[127:64])
  );

  bdms_sram_256x64 u_mem_5 (
    .clk        (clk),
    .access     (advance),
    .address    (coef_address),
    .write_data (blue_store_write[63:0]),
    .read_data  (blue_store_read[63:0])
  );

  bdms_sram_256x64 u_mem_6 (
    .clk        (clk),
    .access     (advance),
    .address    (coef_address),
    .write_data (blue_store_write[127:64]),
    .read_data  (blue_store_read[127:64])
  );

  // G and M of line 4 until the residual
  always_ff @(posedge clk) begin
    if (advance) begin
      centre_guide_delay[1] <= guide_lines[4];
      centre_mosaic_delay[1] <= line_is_red(line_4_centre, settings.cfa) ? red_line_4 : blue_line_4;
      for (int stage = 2; stage <= 26; stage++) begin
        centre_guide_delay[stage] <= centre_guide_delay[stage - 1];
        centre_mosaic_delay[stage] <= centre_mosaic_delay[stage - 1];
      end
    end
  end

  // chroma residual
  always_ff @(posedge clk) begin
    if (advance) begin
      if (residual_green)
        residual <= 13'd0;
      else if (residual_red_line)
        residual <= {1'b0, centre_mosaic_delay[26]} - {1'b0, q_red};
      else
        residual <= {1'b0, centre_mosaic_delay[26]} - {1'b0, q_blue};
      residual_q_red <= q_red;
      residual_q_blue <= q_blue;
      residual_guide <= centre_guide_delay[26];
    end
  end

  // residual store
  assign stored_residual_1 = residual_read[12:0];
  assign stored_residual_2 = residual_read[25:13];
  assign stored_output = residual_read[61:26];
  assign residual_address = column_delay[32];
  assign residual_write = {2'd0, residual_guide, residual_q_blue, residual_q_red, stored_residual_1, residual};

  bdms_sram_256x64 u_mem_7 (
    .clk        (clk),
    .access     (advance),
    .address    (residual_address),
    .write_data (residual_write),
    .read_data  (residual_read)
  );

  // realign and mirror the residual column
  always_ff @(posedge clk) begin
    if (advance) begin
      residual_line_0_delay[29] <= residual;
      residual_line_0_delay[30] <= residual_line_0_delay[29];
      residual_line_1_delay <= stored_residual_1;
      residual_column_new[0] <= residual_row_first ? residual_line_0_delay[30] : stored_residual_2;
      residual_column_new[1] <= residual_line_1_delay;
      residual_column_new[2] <= residual_row_last ? stored_residual_2 : residual_line_0_delay[30];
      residual_column_centre <= residual_column_new;
      residual_column_old <= residual_column_centre;
    end
  end

  // residual interpolation
  for (genvar row = 0; row < 3; row++) begin : g_residual_window
    assign residual_window[row][0] = output_column_first ? residual_column_new[row] : residual_column_old[row];
    assign residual_window[row][1] = residual_column_centre[row];
    assign residual_window[row][2] = output_column_last ? residual_column_old[row] : residual_column_new[row];
  end

  bdms_chroma_bilinear #(
    .BITS (13)
  ) u_bilinear (
    .window   (residual_window),
    .green    (output_green),
    .red_line (output_red_line),
    .red      (interpolated_red),
    .blue     (interpolated_blue)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      residual_red <= interpolated_red;
      residual_blue <= interpolated_blue;
      output_delay[29] <= stored_output;
      for (int stage = 30; stage <= 32; stage++)
        output_delay[stage] <= output_delay[stage - 1];
    end
  end

  // add-back and clamp
  assign added_red = {2'd0, output_delay[32][11:0]} + {residual_red[12], residual_red};
  assign added_blue = {2'd0, output_delay[32][23:12]} + {residual_blue[12], residual_blue};

  always_ff @(posedge clk) begin
    if (rst)
      out_pos.valid <= 1'b0;
    else if (advance)
      out_pos.valid <= valid_delay[LAST_STAGE];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      out_pos.row <= row_delay[LAST_STAGE] - 16'd5;
      out_pos.col <= column_delay[LAST_STAGE];
      out_green <= output_delay[32][35:24];
      if (added_red[13])
        out_red <= 12'd0;
      else if (added_red[12])
        out_red <= 12'd4095;
      else
        out_red <= added_red[11:0];
      if (added_blue[13])
        out_blue <= 12'd0;
      else if (added_blue[12])
        out_blue <= 12'd4095;
      else
        out_blue <= added_blue[11:0];
    end
  end

endmodule
