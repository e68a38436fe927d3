module bdms_chroma_filter (
  input  logic              clk,
  input  logic              advance,

  input  logic [4:0][11:0]  guide_lines,
  input  logic [4:0][11:0]  input_lines,
  input  logic [16:0]       guide_sum,
  input  logic [3:0]        input_border,
  input  logic [3:0]        product_border,
  input  logic [12:0]       recip_fraction,
  input  logic [5:0]        shift,

  output logic [127:0]      store_write_data,
  input  logic [127:0]      store_read_data,
  input  logic [3:0]        second_row_border,
  input  logic [3:0]        coef_border,
  input  logic [11:0]       centre_guide,

  output logic [11:0]       q
);

  logic [4:0][11:0] window_guide;
  logic [4:0][11:0] window_input;
  logic [4:0][15:0] products_low;
  logic [4:0][15:0] products_middle;
  logic [4:0][15:0] products_high;
  logic [4:0][16:0] input_terms;
  logic [18:0]      product_column_low;
  logic [18:0]      product_column_middle;
  logic [18:0]      product_column_high;
  logic [16:0]      input_box;
  logic [28:0]      product_box;

  logic [16:0]      sum_input_delay [7:12];
  logic [16:0]      sum_guide;
  logic [16:0]      sum_guide_delay [9:12];
  logic [28:0]      sum_product;
  logic [33:0]      cross_outer;
  logic [16:0]      cross_middle_low;
  logic [16:0]      cross_middle_high;
  logic [33:0]      scaled_product;
  logic [33:0]      cross_product;
  logic [34:0]      covariance_delay [11:12];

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
  logic [4:0][19:0] a_lines;
  logic [4:0][20:0] b_lines;
  logic [19:0]      a_box;
  logic [20:0]      b_box;
  logic [19:0]      sum_a;
  logic [20:0]      sum_b;

  // Each filter loads its own copy of the window and of SI, so that the
  // multipliers see no fanout from the other filter. The keep attribute stops
  // synthesis from merging the copies.
  (* keep *) always_ff @(posedge clk) begin
    if (advance) begin
      window_guide <= guide_lines;
      window_input <= input_lines;
      sum_guide <= guide_sum;
    end
  end

  // products of guide and input, in thirds of the input
  for (genvar line = 0; line < 5; line++) begin : g_products
    always_ff @(posedge clk) begin
      if (advance) begin
        products_low[line] <= window_guide[line] * window_input[line][3:0];
        products_middle[line] <= window_guide[line] * window_input[line][7:4];
        products_high[line] <= window_guide[line] * window_input[line][11:8];
      end
    end
  end

  // column sums, the thirds join in the box
  always_ff @(posedge clk) begin
    if (advance) begin
      product_column_low <= 19'(products_low[0]) + 19'(products_low[1]) + 19'(products_low[2])
                          + 19'(products_low[3]) + 19'(products_low[4]);
      product_column_middle <= 19'(products_middle[0]) + 19'(products_middle[1]) + 19'(products_middle[2])
                             + 19'(products_middle[3]) + 19'(products_middle[4]);
      product_column_high <= 19'(products_high[0]) + 19'(products_high[1]) + 19'(products_high[2])
                           + 19'(products_high[3]) + 19'(products_high[4]);
    end
  end

  for (genvar line = 0; line < 5; line++) begin : g_input_terms
    assign input_terms[line] = 17'(window_input[line]);
  end

  bdms_chroma_box #(
    .BITS  (17),
    .TERMS (5)
  ) u_input_box (
    .clk     (clk),
    .advance (advance),
    .terms   (input_terms),
    .border  (input_border),
    .sum     (input_box)
  );

  bdms_chroma_box #(
    .BITS  (29),
    .TERMS (3)
  ) u_product_box (
    .clk     (clk),
    .advance (advance),
    .terms   ({29'({product_column_high, 8'd0}), 29'({product_column_middle, 4'd0}), 29'(product_column_low)}),
    .border  (product_border),
    .sum     (product_box)
  );

  // covariance, SI times Sp from 8-bit high and 9-bit low parts, whose high
  // and low products do not overlap
  always_ff @(posedge clk) begin
    if (advance) begin
      sum_input_delay[7] <= input_box;
      sum_product <= product_box;
      cross_outer <= {16'(sum_guide[16:9] * sum_input_delay[8][16:9]), 18'(sum_guide[8:0] * sum_input_delay[8][8:0])};
      cross_middle_low <= sum_guide[8:0] * sum_input_delay[8][16:9];
      cross_middle_high <= sum_guide[16:9] * sum_input_delay[8][8:0];
      scaled_product <= 34'({sum_product, 4'd0}) + 34'({sum_product, 3'd0}) + 34'(sum_product);
      cross_product <= cross_outer + 34'({cross_middle_low, 9'd0}) + 34'({cross_middle_high, 9'd0});
      covariance_delay[11] <= {1'b0, scaled_product} - {1'b0, cross_product};
      covariance_delay[12] <= covariance_delay[11];
      sum_guide_delay[9] <= sum_guide;
      for (int stage = 8; stage <= 12; stage++)
        sum_input_delay[stage] <= sum_input_delay[stage - 1];
      for (int stage = 10; stage <= 12; stage++)
        sum_guide_delay[stage] <= sum_guide_delay[stage - 1];
    end
  end

  bdms_coefficient #(
    .COV_BITS (35),
    .SUM_BITS (17),
    .N        (25)
  ) u_coefficient (
    .clk            (clk),
    .advance        (advance),
    .cov            (covariance_delay[12]),
    .recip_fraction (recip_fraction),
    .shift          (shift),
    .sum_guide      (sum_guide_delay[12]),
    .sum_input      (sum_input_delay[12]),
    .a              (a),
    .b              (b)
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

  // sums of a and b, sign extended
  for (genvar line = 0; line < 5; line++) begin : g_extend_lines
    assign a_lines[line] = {{5{coef_window[line][14]}}, coef_window[line][14:0]};
    assign b_lines[line] = {{5{coef_window[line][30]}}, coef_window[line][30:15]};
  end

  always_ff @(posedge clk) begin
    if (advance)
      coef_window <= coef_mirrored;
  end

  bdms_chroma_box #(
    .BITS  (20),
    .TERMS (5)
  ) u_a_box (
    .clk     (clk),
    .advance (advance),
    .terms   (a_lines),
    .border  (coef_border),
    .sum     (a_box)
  );

  bdms_chroma_box #(
    .BITS  (21),
    .TERMS (5)
  ) u_b_box (
    .clk     (clk),
    .advance (advance),
    .terms   (b_lines),
    .border  (coef_border),
    .sum     (b_box)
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
