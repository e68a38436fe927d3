module bdms_chroma_filter (
  input  logic              clk,
  input  logic              advance,

  input  logic [4:0][11:0]  guide_lines,
  input  logic [4:0][11:0]  input_lines,
  input  logic [3:0]        first_border,
  input  logic [16:0]       sum_guide,
  input  logic [16:0]       coef_sum_guide,
  input  logic [13:0]       recip,
  input  logic [5:0]        shift,

  output logic [127:0]      store_write_data,
  input  logic [127:0]      store_read_data,
  input  logic [3:0]        second_row_border,
  input  logic [3:0]        second_column_border,
  input  logic [11:0]       centre_guide,

  output logic [11:0]       q
);

  logic [4:0][23:0] products;
  logic [14:0]      input_column_new;
  logic [14:0]      input_column [0:4];
  logic [26:0]      product_column [0:4];
  logic [4:0][16:0] input_taps;
  logic [4:0][28:0] product_taps;
  logic [16:0]      input_box;
  logic [28:0]      product_box;

  logic [16:0]      sum_input_delay [8:12];
  logic [28:0]      sum_product;
  logic [25:0]      cross_low;
  logic [24:0]      cross_high;
  logic [33:0]      scaled_product;
  logic [34:0]      covariance_delay [10:12];

  logic [14:0]      a;
  logic [15:0]      b;

  // the spare bits are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]     store_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [30:0]      stored_line [1:4];
  logic [30:0]      line_0_delay [18:21];
  logic [30:0]      line_1_delay [19:21];
  logic [30:0]      line_2_delay [20:21];
  logic [30:0]      line_3_delay;
  logic [4:0][30:0] coef_lines;
  logic [4:0][30:0] coef_mirrored;
  logic [4:0][30:0] coef_window;
  logic [17:0]      a_column [0:4];
  logic [18:0]      b_column [0:4];
  logic [4:0][17:0] a_lines;
  logic [4:0][18:0] b_lines;
  logic [17:0]      a_column_new;
  logic [18:0]      b_column_new;
  logic [4:0][19:0] a_taps;
  logic [4:0][20:0] b_taps;
  logic [19:0]      a_box;
  logic [20:0]      b_box;
  logic [19:0]      sum_a;
  logic [20:0]      sum_b;

  // products of guide and input
  for (genvar line = 0; line < 5; line++) begin : g_products
    always_ff @(posedge clk) begin
      if (advance)
        products[line] <= guide_lines[line] * input_lines[line];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      input_column_new <= 15'(input_lines[0]) + 15'(input_lines[1]) + 15'(input_lines[2])
                        + 15'(input_lines[3]) + 15'(input_lines[4]);
    end
  end

  // column sums and taps
  always_ff @(posedge clk) begin
    if (advance) begin
      input_column[0] <= input_column_new;
      product_column[0] <= 27'(products[0]) + 27'(products[1]) + 27'(products[2])
                         + 27'(products[3]) + 27'(products[4]);
      for (int tap = 1; tap < 5; tap++) begin
        input_column[tap] <= input_column[tap - 1];
        product_column[tap] <= product_column[tap - 1];
      end
    end
  end

  for (genvar tap = 0; tap < 5; tap++) begin : g_taps
    assign input_taps[tap] = 17'(input_column[tap]);
    assign product_taps[tap] = 29'(product_column[tap]);
  end

  bdms_chroma_box #(
    .BITS (17)
  ) u_input_box (
    .taps   (input_taps),
    .border (first_border),
    .sum    (input_box)
  );

  bdms_chroma_box #(
    .BITS (29)
  ) u_product_box (
    .taps   (product_taps),
    .border (first_border),
    .sum    (product_box)
  );

  // covariance, SI times Sp in two halves
  always_ff @(posedge clk) begin
    if (advance) begin
      sum_input_delay[8] <= input_box;
      sum_product <= product_box;
      cross_low <= sum_guide * sum_input_delay[8][8:0];
      cross_high <= sum_guide * sum_input_delay[8][16:9];
      scaled_product <= 34'({sum_product, 4'd0}) + 34'({sum_product, 3'd0}) + 34'(sum_product);
      covariance_delay[10] <= {1'b0, scaled_product} - 35'(cross_low) - {1'b0, cross_high, 9'd0};
      covariance_delay[11] <= covariance_delay[10];
      covariance_delay[12] <= covariance_delay[11];
      for (int stage = 9; stage <= 12; stage++)
        sum_input_delay[stage] <= sum_input_delay[stage - 1];
    end
  end

  bdms_coefficient #(
    .COV_BITS (35),
    .SUM_BITS (17),
    .N        (25)
  ) u_coefficient (
    .clk       (clk),
    .advance   (advance),
    .cov       (covariance_delay[12]),
    .recip     (recip),
    .shift     (shift),
    .sum_guide (coef_sum_guide),
    .sum_input (sum_input_delay[12]),
    .a         (a),
    .b         (b)
  );

  // a and b store
  assign store_read = store_read_data;
  assign stored_line[1] = store_read[30:0];
  assign stored_line[2] = store_read[61:31];
  assign stored_line[3] = store_read[94:64];
  assign stored_line[4] = store_read[125:95];

  assign store_write_data = {2'd0, stored_line[3], stored_line[2], 2'd0, stored_line[1], b, a};

  // realign and mirror the window column
  always_ff @(posedge clk) begin
    if (advance) begin
      line_0_delay[18] <= {b, a};
      line_1_delay[19] <= stored_line[1];
      line_2_delay[20] <= stored_line[2];
      line_3_delay <= stored_line[3];
      for (int stage = 19; stage <= 21; stage++)
        line_0_delay[stage] <= line_0_delay[stage - 1];
      for (int stage = 20; stage <= 21; stage++)
        line_1_delay[stage] <= line_1_delay[stage - 1];
      line_2_delay[21] <= line_2_delay[20];
    end
  end

  assign coef_lines = {stored_line[4], line_3_delay, line_2_delay[21], line_1_delay[21], line_0_delay[21]};

  bdms_chroma_mirror #(
    .BITS (31)
  ) u_mirror (
    .lines    (coef_lines),
    .border   (second_row_border),
    .mirrored (coef_mirrored)
  );

  // column sums of a and b
  for (genvar line = 0; line < 5; line++) begin : g_extend_lines
    assign a_lines[line] = {{3{coef_window[line][14]}}, coef_window[line][14:0]};
    assign b_lines[line] = {{3{coef_window[line][30]}}, coef_window[line][30:15]};
  end

  assign a_column_new = a_lines[0] + a_lines[1] + a_lines[2] + a_lines[3] + a_lines[4];
  assign b_column_new = b_lines[0] + b_lines[1] + b_lines[2] + b_lines[3] + b_lines[4];

  always_ff @(posedge clk) begin
    if (advance) begin
      coef_window <= coef_mirrored;
      a_column[0] <= a_column_new;
      b_column[0] <= b_column_new;
      for (int tap = 1; tap < 5; tap++) begin
        a_column[tap] <= a_column[tap - 1];
        b_column[tap] <= b_column[tap - 1];
      end
    end
  end

  for (genvar tap = 0; tap < 5; tap++) begin : g_extend_taps
    assign a_taps[tap] = {{2{a_column[tap][17]}}, a_column[tap]};
    assign b_taps[tap] = {{2{b_column[tap][18]}}, b_column[tap]};
  end

  bdms_chroma_box #(
    .BITS (20)
  ) u_a_box (
    .taps   (a_taps),
    .border (second_column_border),
    .sum    (a_box)
  );

  bdms_chroma_box #(
    .BITS (21)
  ) u_b_box (
    .taps   (b_taps),
    .border (second_column_border),
    .sum    (b_box)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_a <= a_box;
      sum_b <= b_box;
    end
  end

  bdms_box_output #(
    .SA_BITS (20),
    .SB_BITS (21),
    .N       (25)
  ) u_box_output (
    .clk     (clk),
    .advance (advance),
    .sum_a   (sum_a),
    .sum_b   (sum_b),
    .guide   (centre_guide),
    .q       (q)
  );

endmodule
