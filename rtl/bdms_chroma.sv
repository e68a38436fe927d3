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
  logic [4:0][35:0] first_window;
  logic [4:0][11:0] guide_lines;
  logic [4:0][11:0] red_lines;
  logic [4:0][11:0] blue_lines;

  logic [3:0]       first_row_border;
  logic [3:0]       first_column_border;
  logic [3:0]       second_row_border;
  logic [3:0]       second_column_border;
  logic             residual_green;
  logic             residual_red_line;
  logic             residual_row_first;
  logic             residual_row_last;
  logic             output_column_first;
  logic             output_column_last;
  logic             output_green;
  logic             output_red_line;

  logic [4:0][23:0] squares;
  logic [14:0]      guide_column_new;
  logic [14:0]      guide_column [0:4];
  logic [26:0]      square_column [0:4];
  logic [4:0][16:0] guide_taps;
  logic [4:0][28:0] square_taps;
  logic [16:0]      guide_box;
  logic [28:0]      square_box;
  logic [16:0]      sum_guide_delay [8:12];
  logic [28:0]      sum_square;
  logic [25:0]      eps_term;
  logic [25:0]      square_low;
  logic [24:0]      square_high;
  logic [33:0]      scaled_square;
  logic [33:0]      variance;
  logic [33:0]      den;
  logic [13:0]      recip;
  logic [5:0]       shift;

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
      first_column_border <= column_border(column_delay[8], settings.width);
      second_row_border <= row_border(row_delay[22] - 16'd4, settings.height);
      second_column_border <= column_border(column_delay[26], settings.width);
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

  always_ff @(posedge clk) begin
    if (advance)
      first_window <= first_mirrored;
  end

  for (genvar line = 0; line < 5; line++) begin : g_split_lines
    assign guide_lines[line] = first_window[line][11:0];
    assign red_lines[line] = first_window[line][23:12];
    assign blue_lines[line] = first_window[line][35:24];
  end

  // guide terms
  for (genvar line = 0; line < 5; line++) begin : g_squares
    always_ff @(posedge clk) begin
      if (advance)
        squares[line] <= guide_lines[line] * guide_lines[line];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      guide_column_new <= 15'(guide_lines[0]) + 15'(guide_lines[1]) + 15'(guide_lines[2])
                        + 15'(guide_lines[3]) + 15'(guide_lines[4]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      guide_column[0] <= guide_column_new;
      square_column[0] <= 27'(squares[0]) + 27'(squares[1]) + 27'(squares[2])
                        + 27'(squares[3]) + 27'(squares[4]);
      for (int tap = 1; tap < 5; tap++) begin
        guide_column[tap] <= guide_column[tap - 1];
        square_column[tap] <= square_column[tap - 1];
      end
    end
  end

  for (genvar tap = 0; tap < 5; tap++) begin : g_taps
    assign guide_taps[tap] = 17'(guide_column[tap]);
    assign square_taps[tap] = 29'(square_column[tap]);
  end

  bdms_chroma_box #(
    .BITS (17)
  ) u_guide_box (
    .taps   (guide_taps),
    .border (first_column_border),
    .sum    (guide_box)
  );

  bdms_chroma_box #(
    .BITS (29)
  ) u_square_box (
    .taps   (square_taps),
    .border (first_column_border),
    .sum    (square_box)
  );

  // denominator, SI squared in two halves
  always_ff @(posedge clk) begin
    if (advance) begin
      eps_term <= 26'({settings.eps_chroma, 9'd0}) + 26'({settings.eps_chroma, 6'd0})
                + 26'({settings.eps_chroma, 5'd0}) + 26'({settings.eps_chroma, 4'd0})
                + 26'(settings.eps_chroma);
      sum_guide_delay[8] <= guide_box;
      sum_square <= square_box;
      square_low <= sum_guide_delay[8] * sum_guide_delay[8][8:0];
      square_high <= sum_guide_delay[8] * sum_guide_delay[8][16:9];
      scaled_square <= 34'({sum_square, 4'd0}) + 34'({sum_square, 3'd0}) + 34'(sum_square) + 34'(eps_term);
      den <= variance == '0 ? 34'd1 : variance;
      for (int stage = 9; stage <= 12; stage++)
        sum_guide_delay[stage] <= sum_guide_delay[stage - 1];
    end
  end

  assign variance = scaled_square - 34'(square_low) - {square_high, 9'd0};

  bdms_reciprocal #(
    .DEN_BITS (34)
  ) u_reciprocal (
    .clk     (clk),
    .advance (advance),
    .den     (den),
    .recip   (recip),
    .shift   (shift)
  );

  // red and blue filters
  bdms_chroma_filter u_gf_r (
    .clk                  (clk),
    .advance              (advance),
    .guide_lines          (guide_lines),
    .input_lines          (red_lines),
    .first_border         (first_column_border),
    .sum_guide            (sum_guide_delay[8]),
    .coef_sum_guide       (sum_guide_delay[12]),
    .recip                (recip),
    .shift                (shift),
    .store_write_data     (red_store_write),
    .store_read_data      (red_store_read),
    .second_row_border    (second_row_border),
    .second_column_border (second_column_border),
    .centre_guide         (centre_guide_delay[23]),
    .q                    (q_red)
  );

  bdms_chroma_filter u_gf_b (
    .clk                  (clk),
    .advance              (advance),
    .guide_lines          (guide_lines),
    .input_lines          (blue_lines),
    .first_border         (first_column_border),
    .sum_guide            (sum_guide_delay[8]),
    .coef_sum_guide       (sum_guide_delay[12]),
    .recip                (recip),
    .shift                (shift),
    .store_write_data     (blue_store_write),
    .store_read_data      (blue_store_read),
    .second_row_border    (second_row_border),
    .second_column_border (second_column_border),
    .centre_guide         (centre_guide_delay[23]),
    .q                    (q_blue)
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
      centre_mosaic_delay[1] <= line_is_red(line_4_centre, settings.cfa) ? red_lines[4] : blue_lines[4];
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
