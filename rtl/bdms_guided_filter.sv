module bdms_guided_filter
  import bdms_pkg::*;
#(
  parameter bit VERTICAL = 1'b0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   advance,
  input  settings_t              settings,
  input  position_t              in_pos,
  input  logic [SAMPLE_BITS-1:0] in_guide,
  input  logic [SAMPLE_BITS-1:0] in_input,
  output position_t              out_pos,
  output logic [SAMPLE_BITS-1:0] out_green,
  output logic [12:0]            out_gradient,
  output logic [SAMPLE_BITS-1:0] out_mosaic
);

  // window shape, rows by columns
  localparam int ROWS = VERTICAL ? 5 : 3;
  localparam int ROW_STEP = VERTICAL ? 1 : 2;
  localparam int COLUMNS = VERTICAL ? 3 : 5;
  localparam int COLUMN_STEP = VERTICAL ? 2 : 1;
  localparam logic [4:0] ROW_TAPS = VERTICAL ? 5'b11111 : 5'b10101;
  localparam logic [4:0] COLUMN_TAPS = VERTICAL ? 5'b10101 : 5'b11111;

  localparam int PAIR_BITS = 2 * SAMPLE_BITS;
  localparam int COEF_BITS = 31;
  localparam int RESIDUAL_BITS = 13;
  localparam int STAGES = 35;

  // sum widths of one window column
  localparam int LINEAR_BITS = SAMPLE_BITS + $clog2(ROWS);
  localparam int PRODUCT_BITS = PAIR_BITS + $clog2(ROWS);
  localparam int COLUMN_BITS = 2 * LINEAR_BITS + 2 * PRODUCT_BITS;
  localparam int COLUMN_A_BITS = 15 + $clog2(ROWS);
  localparam int COLUMN_B_BITS = 16 + $clog2(ROWS);
  localparam int COLUMN_AB_BITS = COLUMN_A_BITS + COLUMN_B_BITS;

  function automatic logic [3:0] border(logic [15:0] place, logic [15:0] last);
    return {place == last, place == last - 16'd1, place == 16'd1, place == 16'd0};
  endfunction

  // symmetric partial products, about half the adders of a multiplier
  function automatic logic [PAIR_BITS-1:0] square(logic [SAMPLE_BITS-1:0] value);
    logic [PAIR_BITS-1:0] sum;
    sum = '0;
    for (int i = 0; i < SAMPLE_BITS; i++) begin
      sum = sum + ((PAIR_BITS'(value >> (i + 1)) << (2 * i + 2)) & {PAIR_BITS{value[i]}}) + (PAIR_BITS'(value[i]) << (2 * i));
    end
    return sum;
  endfunction

  logic [15:0] last_row;
  logic [15:0] last_col;

  assign last_row = 16'(settings.height) - 16'd1;
  assign last_col = 16'(settings.width) - 16'd1;

  // position of every stage, and a name ending in _n is a register of stage n
  position_t [STAGES:1] position;

  bdms_gf_position #(
    .STAGES(STAGES)
  ) u_position (
    .clk(clk),
    .rst(rst),
    .advance(advance),
    .in_pos(in_pos),
    .delayed(position)
  );

  // I and p store, with the vertical residual lines beside them
  logic [63:0]              line_read_0;
  logic [63:0]              line_read_1;
  logic [63:0]              line_write_0;
  logic [63:0]              line_write_1;
  logic [RESIDUAL_BITS-1:0] residual_write;
  logic [RESIDUAL_BITS-1:0] residual_chain;
  logic [RESIDUAL_BITS-1:0] residual_32;

  if (VERTICAL) begin : g_residual_store
    assign residual_write = residual_32;
    assign residual_chain = line_read_0[60:48];
  end
  else begin : g_weight_store
    assign residual_write = '0;
    assign residual_chain = '0;
  end

  assign line_write_0 = {3'b0, residual_write, line_read_0[23:0], in_input, in_guide};
  assign line_write_1 = {3'b0, residual_chain, line_read_1[23:0], line_read_0[47:24]};

  bdms_sram_256x64 u_mem_0 (
    .clk(clk),
    .access(advance),
    .address(in_pos.col),
    .write_data(line_write_0),
    .read_data(line_read_0)
  );

  bdms_sram_256x64 u_mem_1 (
    .clk(clk),
    .access(advance),
    .address(in_pos.col),
    .write_data(line_write_1),
    .read_data(line_read_1)
  );

  // first pass window rows
  logic [4:0][PAIR_BITS-1:0] sample_lines;
  logic [4:0][PAIR_BITS-1:0] sample_rows;
  logic [4:0][PAIR_BITS-1:0] sample_window;
  logic [3:0]                sample_edges_4;

  assign sample_lines = {line_read_1[47:24], line_read_1[23:0], line_read_0[47:24], line_read_0[23:0], in_input, in_guide};

  bdms_gf_align #(
    .WIDTH(PAIR_BITS),
    .LINES(4),
    .USED(ROW_TAPS)
  ) u_sample_align (
    .clk(clk),
    .advance(advance),
    .lines(sample_lines),
    .rows(sample_rows)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      sample_edges_4 <= border(position[3].row - 16'd2, last_row);
    end
  end

  bdms_gf_mirror #(
    .WIDTH(PAIR_BITS),
    .USED(ROW_TAPS)
  ) u_sample_mirror (
    .taps(sample_rows),
    .edges(sample_edges_4),
    .window(sample_window)
  );

  // products of each window row
  logic [ROWS-1:0][SAMPLE_BITS-1:0]  guide_6;
  logic [ROWS-1:0][SAMPLE_BITS-1:0]  input_6;
  logic [ROWS-1:0][PAIR_BITS-1:0]    square_6;
  logic [ROWS-1:0][PAIR_BITS-1:0]    cross_6;

  for (genvar row = 0; row < ROWS; row++) begin : g_product
    logic [SAMPLE_BITS-1:0] guide_5;
    logic [SAMPLE_BITS-1:0] input_5;

    always_ff @(posedge clk) begin
      if (advance) begin
        guide_5 <= sample_window[row*ROW_STEP][SAMPLE_BITS-1:0];
        input_5 <= sample_window[row*ROW_STEP][PAIR_BITS-1:SAMPLE_BITS];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        guide_6[row] <= guide_5;
        input_6[row] <= input_5;
        square_6[row] <= square(guide_5);
        cross_6[row] <= guide_5 * input_5;
      end
    end
  end

  // column sums
  logic [LINEAR_BITS-1:0]  column_guide;
  logic [LINEAR_BITS-1:0]  column_input;
  logic [PRODUCT_BITS-1:0] column_square;
  logic [PRODUCT_BITS-1:0] column_cross;
  logic [COLUMN_BITS-1:0]  column_7;

  always_comb begin
    column_guide = '0;
    column_input = '0;
    column_square = '0;
    column_cross = '0;
    for (int row = 0; row < ROWS; row++) begin
      column_guide = column_guide + LINEAR_BITS'(guide_6[row]);
      column_input = column_input + LINEAR_BITS'(input_6[row]);
      column_square = column_square + PRODUCT_BITS'(square_6[row]);
      column_cross = column_cross + PRODUCT_BITS'(cross_6[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      column_7 <= {column_cross, column_square, column_input, column_guide};
    end
  end

  // first pass box sums over mirrored columns
  logic [3:0][COLUMN_BITS-1:0] column_delay;
  logic [4:0][COLUMN_BITS-1:0] column_window;
  logic [3:0]                  column_edges_9;

  always_ff @(posedge clk) begin
    if (advance) begin
      column_delay <= {column_7, column_delay[3:1]};
      column_edges_9 <= border(16'(position[8].col), last_col);
    end
  end

  bdms_gf_mirror #(
    .WIDTH(COLUMN_BITS),
    .USED(COLUMN_TAPS)
  ) u_column_mirror (
    .taps({column_7, column_delay}),
    .edges(column_edges_9),
    .window(column_window)
  );

  logic [COLUMNS-1:0][LINEAR_BITS-1:0]  window_guide;
  logic [COLUMNS-1:0][LINEAR_BITS-1:0]  window_input;
  logic [COLUMNS-1:0][PRODUCT_BITS-1:0] window_square;
  logic [COLUMNS-1:0][PRODUCT_BITS-1:0] window_cross;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    assign {window_cross[column], window_square[column], window_input[column], window_guide[column]} = column_window[column*COLUMN_STEP];
  end

  logic [15:0] box_guide;
  logic [15:0] box_input;
  logic [27:0] box_square;
  logic [27:0] box_cross;
  logic [15:0] box_guide_10;
  logic [15:0] box_input_10;
  logic [27:0] box_square_10;
  logic [27:0] box_cross_10;

  always_comb begin
    box_guide = '0;
    box_input = '0;
    box_square = '0;
    box_cross = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      box_guide = box_guide + 16'(window_guide[column]);
      box_input = box_input + 16'(window_input[column]);
      box_square = box_square + 28'(window_square[column]);
      box_cross = box_cross + 28'(window_cross[column]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      box_guide_10 <= box_guide;
      box_input_10 <= box_input;
      box_square_10 <= box_square;
      box_cross_10 <= box_cross;
    end
  end

  // covariance and variance, SI*Sp and SI*SI in byte halves of SI
  logic [31:0] cross_11;
  logic [31:0] square_11;
  logic [23:0] guide_input_low_11;
  logic [23:0] guide_input_high_11;
  logic [23:0] guide_guide_low_11;
  logic [23:0] guide_guide_high_11;
  logic [23:0] epsilon_11;
  logic [15:0] guide_11;
  logic [15:0] input_11;

  always_ff @(posedge clk) begin
    if (advance) begin
      cross_11 <= (32'(box_cross_10) << 4) - 32'(box_cross_10);
      square_11 <= (32'(box_square_10) << 4) - 32'(box_square_10);
      guide_input_low_11 <= box_guide_10[7:0] * box_input_10;
      guide_input_high_11 <= box_guide_10[15:8] * box_input_10;
      guide_guide_low_11 <= box_guide_10[7:0] * box_guide_10;
      guide_guide_high_11 <= box_guide_10[15:8] * box_guide_10;
      epsilon_11 <= settings.eps_green * 8'd225;
      guide_11 <= box_guide_10;
      input_11 <= box_input_10;
    end
  end

  logic signed [32:0] cov;
  logic [32:0]        den_sum;
  logic signed [32:0] cov_12;
  logic [31:0]        den_12;
  logic [15:0]        guide_12;
  logic [15:0]        input_12;

  assign cov = $signed({1'b0, cross_11}) - $signed((33'(guide_input_high_11) << 8) + 33'(guide_input_low_11));
  assign den_sum = 33'(square_11) + 33'(epsilon_11) - (33'(guide_guide_high_11) << 8) - 33'(guide_guide_low_11);

  always_ff @(posedge clk) begin
    if (advance) begin
      cov_12 <= cov;
      den_12 <= {den_sum[31:1], den_sum[0] | (den_sum[31:0] == '0)};
      guide_12 <= guide_11;
      input_12 <= input_11;
    end
  end

  // reciprocal, with the other operands waiting beside it
  logic [RECIP_BITS-1:0] recip_14;
  logic [5:0]            shift_14;
  logic signed [32:0]    cov_13;
  logic signed [32:0]    cov_14;
  logic [15:0]           guide_13;
  logic [15:0]           guide_14;
  logic [15:0]           input_13;
  logic [15:0]           input_14;

  bdms_reciprocal #(
    .DEN_BITS(32)
  ) u_reciprocal (
    .clk(clk),
    .advance(advance),
    .den(den_12),
    .recip(recip_14),
    .shift(shift_14)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      cov_13 <= cov_12;
      cov_14 <= cov_13;
      guide_13 <= guide_12;
      guide_14 <= guide_13;
      input_13 <= input_12;
      input_14 <= input_13;
    end
  end

  // coefficients
  logic signed [14:0] a_19;
  logic signed [15:0] b_19;

  bdms_coefficient #(
    .COV_BITS(33),
    .SUM_BITS(16),
    .N(15)
  ) u_coefficient (
    .clk(clk),
    .advance(advance),
    .cov(cov_14),
    .recip(recip_14),
    .shift(shift_14),
    .sum_guide(guide_14),
    .sum_input(input_14),
    .a(a_19),
    .b(b_19)
  );

  // a and b store, addressed by the column of the coefficient stream
  logic [63:0] coef_read_2;
  logic [63:0] coef_read_3;
  logic [63:0] coef_write_2;
  logic [63:0] coef_write_3;

  assign coef_write_2 = {2'b0, coef_read_2[30:0], b_19, a_19};
  assign coef_write_3 = {2'b0, coef_read_3[30:0], coef_read_2[61:31]};

  bdms_sram_256x64 u_mem_2 (
    .clk(clk),
    .access(advance),
    .address(position[19].col),
    .write_data(coef_write_2),
    .read_data(coef_read_2)
  );

  bdms_sram_256x64 u_mem_3 (
    .clk(clk),
    .access(advance),
    .address(position[19].col),
    .write_data(coef_write_3),
    .read_data(coef_read_3)
  );

  // second pass window rows
  logic [4:0][COEF_BITS-1:0] coef_lines;
  logic [4:0][COEF_BITS-1:0] coef_rows;
  logic [4:0][COEF_BITS-1:0] coef_window;
  logic [3:0]                coef_edges_23;

  assign coef_lines = {coef_read_3[61:31], coef_read_3[30:0], coef_read_2[61:31], coef_read_2[30:0], b_19, a_19};

  bdms_gf_align #(
    .WIDTH(COEF_BITS),
    .LINES(4),
    .USED(ROW_TAPS)
  ) u_coef_align (
    .clk(clk),
    .advance(advance),
    .lines(coef_lines),
    .rows(coef_rows)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      coef_edges_23 <= border(position[22].row - 16'd4, last_row);
    end
  end

  bdms_gf_mirror #(
    .WIDTH(COEF_BITS),
    .USED(ROW_TAPS)
  ) u_coef_mirror (
    .taps(coef_rows),
    .edges(coef_edges_23),
    .window(coef_window)
  );

  logic [ROWS-1:0][14:0] a_24;
  logic [ROWS-1:0][15:0] b_24;

  for (genvar row = 0; row < ROWS; row++) begin : g_coef_row
    always_ff @(posedge clk) begin
      if (advance) begin
        {b_24[row], a_24[row]} <= coef_window[row*ROW_STEP];
      end
    end
  end

  // second pass column sums
  logic signed [COLUMN_A_BITS-1:0] column_a;
  logic signed [COLUMN_B_BITS-1:0] column_b;
  logic [COLUMN_AB_BITS-1:0]       column_ab_25;

  always_comb begin
    column_a = '0;
    column_b = '0;
    for (int row = 0; row < ROWS; row++) begin
      column_a = column_a + COLUMN_A_BITS'($signed(a_24[row]));
      column_b = column_b + COLUMN_B_BITS'($signed(b_24[row]));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      column_ab_25 <= {column_b, column_a};
    end
  end

  // second pass box sums over mirrored columns
  logic [3:0][COLUMN_AB_BITS-1:0] column_ab_delay;
  logic [4:0][COLUMN_AB_BITS-1:0] column_ab_window;
  logic [3:0]                     column_ab_edges_27;

  always_ff @(posedge clk) begin
    if (advance) begin
      column_ab_delay <= {column_ab_25, column_ab_delay[3:1]};
      column_ab_edges_27 <= border(16'(position[26].col), last_col);
    end
  end

  bdms_gf_mirror #(
    .WIDTH(COLUMN_AB_BITS),
    .USED(COLUMN_TAPS)
  ) u_column_ab_mirror (
    .taps({column_ab_25, column_ab_delay}),
    .edges(column_ab_edges_27),
    .window(column_ab_window)
  );

  logic [COLUMNS-1:0][COLUMN_A_BITS-1:0] window_a;
  logic [COLUMNS-1:0][COLUMN_B_BITS-1:0] window_b;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column_ab
    assign {window_b[column], window_a[column]} = column_ab_window[column*COLUMN_STEP];
  end

  logic signed [18:0] box_a;
  logic signed [19:0] box_b;
  logic signed [18:0] box_a_28;
  logic signed [19:0] box_b_28;

  always_comb begin
    box_a = '0;
    box_b = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      box_a = box_a + 19'($signed(window_a[column]));
      box_b = box_b + 20'($signed(window_b[column]));
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      box_a_28 <= box_a;
      box_b_28 <= box_b;
    end
  end

  // guide and mosaic at the centre, from line 4 of the first pass
  logic [SAMPLE_BITS-1:0]          centre_mosaic;
  logic [28:5][PAIR_BITS-1:0]      centre;

  assign centre_mosaic = site_is_green(position[4], settings.cfa) ? sample_rows[0][PAIR_BITS-1:SAMPLE_BITS] : sample_rows[0][SAMPLE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (advance) begin
      centre <= {centre[27:5], centre_mosaic, sample_rows[0][SAMPLE_BITS-1:0]};
    end
  end

  // filter output
  logic [SAMPLE_BITS-1:0]          q_31;
  logic [31:29][SAMPLE_BITS-1:0]   mosaic;

  bdms_box_output #(
    .SA_BITS(19),
    .SB_BITS(20),
    .N(15)
  ) u_box_output (
    .clk(clk),
    .advance(advance),
    .sum_a(box_a_28),
    .sum_b(box_b_28),
    .guide(centre[28][SAMPLE_BITS-1:0]),
    .q(q_31)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      mosaic <= {mosaic[30:29], centre[28][PAIR_BITS-1:SAMPLE_BITS]};
    end
  end

  // residual at green sites, filter output elsewhere
  always_ff @(posedge clk) begin
    if (advance) begin
      if (site_is_green(position[31], settings.cfa)) begin
        residual_32 <= RESIDUAL_BITS'(mosaic[31]) - RESIDUAL_BITS'(q_31);
      end
      else begin
        residual_32 <= RESIDUAL_BITS'(q_31);
      end
    end
  end

  // neighbours along the direction
  logic [4:0][RESIDUAL_BITS-1:0] neighbour_taps;
  logic [4:0][RESIDUAL_BITS-1:0] neighbour_window;
  logic [3:0]                    neighbour_edges_34;
  logic signed [RESIDUAL_BITS-1:0] minus_35;
  logic signed [RESIDUAL_BITS-1:0] centre_35;
  logic signed [RESIDUAL_BITS-1:0] plus_35;

  if (VERTICAL) begin : g_vertical
    logic [2:0][RESIDUAL_BITS-1:0] residual_lines;
    logic [2:0][RESIDUAL_BITS-1:0] residual_rows;

    assign residual_lines = {line_read_1[60:48], line_read_0[60:48], residual_32};

    bdms_gf_align #(
      .WIDTH(RESIDUAL_BITS),
      .LINES(2)
    ) u_residual_align (
      .clk(clk),
      .advance(advance),
      .lines(residual_lines),
      .rows(residual_rows)
    );

    assign neighbour_taps = {RESIDUAL_BITS'(0), residual_rows, RESIDUAL_BITS'(0)};

    always_ff @(posedge clk) begin
      if (advance) begin
        neighbour_edges_34 <= border(position[33].row - 16'd5, last_row);
      end
    end

    assign out_mosaic = '0;
  end
  else begin : g_horizontal
    logic [RESIDUAL_BITS-1:0]      residual_33;
    logic [RESIDUAL_BITS-1:0]      residual_34;
    logic [35:32][SAMPLE_BITS-1:0] mosaic_delay;

    // two registers match the vertical residual store, and the left
    // neighbour is the centre of the advance before
    always_ff @(posedge clk) begin
      if (advance) begin
        residual_33 <= residual_32;
        residual_34 <= residual_33;
        mosaic_delay <= {mosaic_delay[34:32], mosaic[31]};
        neighbour_edges_34 <= border(16'(position[33].col), last_col);
        out_mosaic <= mosaic_delay[35];
      end
    end

    assign neighbour_taps = {RESIDUAL_BITS'(0), residual_33, residual_34, centre_35, RESIDUAL_BITS'(0)};
  end

  bdms_gf_mirror #(
    .WIDTH(RESIDUAL_BITS),
    .USED(5'b01110)
  ) u_neighbour_mirror (
    .taps(neighbour_taps),
    .edges(neighbour_edges_34),
    .window(neighbour_window)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      minus_35 <= neighbour_window[1];
      centre_35 <= neighbour_window[2];
      plus_35 <= neighbour_window[3];
    end
  end

  // green estimate and gradient
  logic signed [RESIDUAL_BITS:0]   pair_sum;
  logic signed [RESIDUAL_BITS:0]   pair_difference;
  logic signed [RESIDUAL_BITS+1:0] estimate;
  logic                            out_valid;
  logic [15:0]                     out_row;
  logic [7:0]                      out_col;

  always_comb begin
    pair_sum = 14'(minus_35) + 14'(plus_35);
    pair_difference = 14'(plus_35) - 14'(minus_35);
    estimate = 15'(centre_35) + 15'(pair_sum >>> 1);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (estimate < 0) begin
        out_green <= '0;
      end
      else if (estimate > 15'(SAMPLE_MAX)) begin
        out_green <= SAMPLE_BITS'(SAMPLE_MAX);
      end
      else begin
        out_green <= estimate[SAMPLE_BITS-1:0];
      end
      if (pair_difference < 0) begin
        out_gradient <= 13'(-pair_difference);
      end
      else begin
        out_gradient <= 13'(pair_difference);
      end
      out_row <= position[STAGES].row - 16'(4 + VERTICAL);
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
