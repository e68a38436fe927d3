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
  localparam logic [4:0] ROW_TAPS = VERTICAL ? 5'b11111 : 5'b10101;
  localparam logic [4:0] COLUMN_TAPS = VERTICAL ? 5'b10101 : 5'b11111;

  localparam int PAIR_BITS = 2 * SAMPLE_BITS;
  localparam int COEF_BITS = 31;
  localparam int RESIDUAL_BITS = 13;
  localparam int STAGES = 35;

  // sum widths of one window column
  localparam int LINEAR_BITS = SAMPLE_BITS + $clog2(ROWS);
  localparam int PRODUCT_BITS = PAIR_BITS + $clog2(ROWS);
  localparam int COLUMN_A_BITS = 15 + $clog2(ROWS);
  localparam int COLUMN_B_BITS = 16 + $clog2(ROWS);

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

  // weight of a column in the box sum, the number of used window taps that
  // the mirror maps onto it. A legal width of 8 or more raises at most one
  // edge flag, so the weight is 0, 1 or 2.
  function automatic logic [1:0] column_weight(logic [3:0] edges, int tap);
    int source;
    int weight;
    weight = 0;
    for (int window = 0; window < 5; window++) begin
      source = window;
      if (edges[0] && window == 0) source = 4;
      if (edges[0] && window == 1) source = 3;
      if (edges[1] && window == 0) source = 2;
      if (edges[2] && window == 4) source = 2;
      if (edges[3] && window == 4) source = 0;
      if (edges[3] && window == 3) source = 1;
      if (COLUMN_TAPS[window] && source == tap) weight++;
    end
    return 2'(weight);
  endfunction

  function automatic logic [27:0] weighted(logic [27:0] value, logic [1:0] weight);
    return ({28{weight[0]}} & value) | ({28{weight[1]}} & (value << 1));
  endfunction

  // frame limits, registered because the settings come from across the die
  logic [15:0] last_row;
  logic [15:0] last_col;

  always_ff @(posedge clk) begin
    if (advance) begin
      last_row <= 16'(settings.height) - 16'd1;
      last_col <= 16'(settings.width) - 16'd1;
    end
  end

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

  // products of each window row, the cross product in two halves of p
  localparam int HALF_BITS = SAMPLE_BITS / 2;
  localparam int HALF_PRODUCT_BITS = SAMPLE_BITS + HALF_BITS;
  localparam int HALF_COLUMN_BITS = HALF_PRODUCT_BITS + $clog2(ROWS);

  logic [ROWS-1:0][SAMPLE_BITS-1:0]       guide_6;
  logic [ROWS-1:0][SAMPLE_BITS-1:0]       input_6;
  logic [ROWS-1:0][PAIR_BITS-1:0]         square_6;
  logic [ROWS-1:0][HALF_PRODUCT_BITS-1:0] cross_low_6;
  logic [ROWS-1:0][HALF_PRODUCT_BITS-1:0] cross_high_6;

  for (genvar row = 0; row < ROWS; row++) begin : g_product
    logic [SAMPLE_BITS-1:0] guide_5;
    logic [SAMPLE_BITS-1:0] guide_cross_5;
    logic [SAMPLE_BITS-1:0] input_5;

    (* keep *) always_ff @(posedge clk) begin
      if (advance) begin
        guide_5 <= sample_window[row*ROW_STEP][SAMPLE_BITS-1:0];
        input_5 <= sample_window[row*ROW_STEP][PAIR_BITS-1:SAMPLE_BITS];
      end
    end

    // a second copy of I feeds the cross products
    (* keep *) always_ff @(posedge clk) begin
      if (advance) begin
        guide_cross_5 <= sample_window[row*ROW_STEP][SAMPLE_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (advance) begin
        guide_6[row] <= guide_5;
        input_6[row] <= input_5;
        square_6[row] <= square(guide_5);
        cross_low_6[row] <= guide_cross_5 * input_5[HALF_BITS-1:0];
        cross_high_6[row] <= guide_cross_5 * input_5[SAMPLE_BITS-1:HALF_BITS];
      end
    end
  end

  // column sums
  logic [LINEAR_BITS-1:0]      column_guide;
  logic [LINEAR_BITS-1:0]      column_input;
  logic [PRODUCT_BITS-1:0]     column_square;
  logic [HALF_COLUMN_BITS-1:0] column_cross_low;
  logic [HALF_COLUMN_BITS-1:0] column_cross_high;
  logic [LINEAR_BITS-1:0]      column_guide_7;
  logic [LINEAR_BITS-1:0]      column_input_7;
  logic [PRODUCT_BITS-1:0]     column_square_7;
  logic [HALF_COLUMN_BITS-1:0] column_cross_low_7;
  logic [HALF_COLUMN_BITS-1:0] column_cross_high_7;

  always_comb begin
    column_guide = '0;
    column_input = '0;
    column_square = '0;
    column_cross_low = '0;
    column_cross_high = '0;
    for (int row = 0; row < ROWS; row++) begin
      column_guide = column_guide + LINEAR_BITS'(guide_6[row]);
      column_input = column_input + LINEAR_BITS'(input_6[row]);
      column_square = column_square + PRODUCT_BITS'(square_6[row]);
      column_cross_low = column_cross_low + HALF_COLUMN_BITS'(cross_low_6[row]);
      column_cross_high = column_cross_high + HALF_COLUMN_BITS'(cross_high_6[row]);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      column_guide_7 <= column_guide;
      column_input_7 <= column_input;
      column_square_7 <= column_square;
      column_cross_low_7 <= column_cross_low;
      column_cross_high_7 <= column_cross_high;
    end
  end

  // 15 eps enters the square sum at its first stage, so that the variance
  // term 15 * (SII + 15 eps) carries the 225 eps of the denominator. The sum
  // stays within 28 bits, since 15 * 4095^2 + 15 * 65535 is below 2^28.
  logic [15:0] eps_green;
  logic [19:0] epsilon_scaled;

  always_ff @(posedge clk) begin
    if (advance) begin
      eps_green <= settings.eps_green;
      epsilon_scaled <= (20'(eps_green) << 4) - 20'(eps_green);
    end
  end

  // first pass box sums
  // The columns of a window pass column_7 on five consecutive advances, from
  // the left tap to the right, while its centre moves from stage 5 to stage 9.
  // Each stage adds the column weighted for its own centre, so the mirror
  // costs no multiplexer after the newest column.
  logic [10:6][15:0] box_guide;
  logic [10:6][15:0] box_input;
  logic [10:6][27:0] box_square;
  logic [10:6][27:0] box_cross;
  logic [15:0]       box_guide_square_10;

  for (genvar stage = 5; stage <= 9; stage++) begin : g_box
    logic [4:0][1:0] weight;
    logic [15:0]     guide_term;
    logic [15:0]     input_term;
    logic [27:0]     square_term;
    logic [27:0]     cross_term;

    if (COLUMN_TAPS[stage-5]) begin : g_used
      logic [1:0] weight_next;

      assign weight_next = column_weight(border(16'(position[stage-1].col), last_col), stage - 5);

      // one copy for each sum and two for SIp, which keeps the select fanout
      // local
      for (genvar group = 0; group < 5; group++) begin : g_copy
        (* keep *) always_ff @(posedge clk) begin
          if (advance) begin
            weight[group] <= weight_next;
          end
        end
      end
    end
    else begin : g_unused
      assign weight = '0;
    end

    assign guide_term = 16'(weighted(28'(column_guide_7), weight[0]));
    assign input_term = 16'(weighted(28'(column_input_7), weight[1]));
    assign square_term = weighted(28'(column_square_7), weight[2]);
    assign cross_term = weighted(28'(column_cross_low_7), weight[3]) + (weighted(28'(column_cross_high_7), weight[4]) << HALF_BITS);

    if (stage == 5) begin : g_first
      always_ff @(posedge clk) begin
        if (advance) begin
          box_guide[6] <= guide_term;
          box_input[6] <= input_term;
          box_square[6] <= square_term + 28'(epsilon_scaled);
          box_cross[6] <= cross_term;
        end
      end
    end
    else begin : g_add
      (* keep *) always_ff @(posedge clk) begin
        if (advance) begin
          box_guide[stage+1] <= box_guide[stage] + guide_term;
          box_input[stage+1] <= box_input[stage] + input_term;
          box_square[stage+1] <= box_square[stage] + square_term;
          box_cross[stage+1] <= box_cross[stage] + cross_term;
        end
      end
    end

    // a second copy of SI feeds the SI*SI products
    if (stage == 9) begin : g_last
      (* keep *) always_ff @(posedge clk) begin
        if (advance) begin
          box_guide_square_10 <= box_guide[stage] + guide_term;
        end
      end
    end
  end

  // covariance and variance terms, SI*Sp in nibbles of Sp and
  // SI*SI = {SIh*SIh, SIl*SIl} + (SIh*SIl << 9) in bytes of SI
  logic [31:0]      cross_11;
  logic [31:0]      square_11;
  logic [3:0][19:0] guide_input_11;
  logic [31:0]      guide_square_outer_11;
  logic [15:0]      guide_square_inner_11;
  logic [15:0]      guide_11;
  logic [15:0]      input_11;

  always_ff @(posedge clk) begin
    if (advance) begin
      cross_11 <= (32'(box_cross[10]) << 4) - 32'(box_cross[10]);
      square_11 <= (32'(box_square[10]) << 4) - 32'(box_square[10]);
      for (int nibble = 0; nibble < 4; nibble++) begin
        guide_input_11[nibble] <= box_guide[10] * box_input[10][4*nibble +: 4];
      end
      guide_square_outer_11 <= {16'(square(12'(box_guide_square_10[15:8]))), 16'(square(12'(box_guide_square_10[7:0])))};
      guide_square_inner_11 <= box_guide_square_10[15:8] * box_guide_square_10[7:0];
      guide_11 <= box_guide[10];
      input_11 <= box_input[10];
    end
  end

  // A zero den is left as it is, because the reciprocal gives 0 the entry and
  // shift of 1. The covariance takes two more stages, which the reciprocal
  // takes anyway.
  logic [31:0]        cross_12;
  logic [23:0]        guide_input_low_12;
  logic [23:0]        guide_input_high_12;
  logic [31:0]        den_12;
  logic [15:0]        guide_12;
  logic [15:0]        input_12;

  always_ff @(posedge clk) begin
    if (advance) begin
      cross_12 <= cross_11;
      guide_input_low_12 <= 24'(guide_input_11[0]) + (24'(guide_input_11[1]) << 4);
      guide_input_high_12 <= 24'(guide_input_11[2]) + (24'(guide_input_11[3]) << 4);
      den_12 <= square_11 - guide_square_outer_11 - (32'(guide_square_inner_11) << 9);
      guide_12 <= guide_11;
      input_12 <= input_11;
    end
  end

  // reciprocal, with the other operands waiting beside it
  logic [RECIP_FRACTION_BITS-1:0] recip_14;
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
    .recip_fraction(recip_14),
    .shift(shift_14)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      cov_13 <= 33'(cross_12) - 33'(guide_input_low_12) - (33'(guide_input_high_12) << 8);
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
    .recip_fraction(recip_14),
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
  logic signed [COLUMN_A_BITS-1:0] column_a_25;
  logic signed [COLUMN_B_BITS-1:0] column_b_25;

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
      column_a_25 <= column_a;
      column_b_25 <= column_b;
    end
  end

  // second pass box sums, built like the first pass while the centre moves
  // from stage 23 to stage 27
  logic [28:24][18:0] box_a;
  logic [28:24][19:0] box_b;

  for (genvar stage = 23; stage <= 27; stage++) begin : g_box_ab
    logic [1:0][1:0] weight;
    logic [18:0]     a_term;
    logic [19:0]     b_term;

    if (COLUMN_TAPS[stage-23]) begin : g_used
      logic [1:0] weight_next;

      assign weight_next = column_weight(border(16'(position[stage-1].col), last_col), stage - 23);

      for (genvar group = 0; group < 2; group++) begin : g_copy
        (* keep *) always_ff @(posedge clk) begin
          if (advance) begin
            weight[group] <= weight_next;
          end
        end
      end
    end
    else begin : g_unused
      assign weight = '0;
    end

    assign a_term = 19'(weighted(28'(column_a_25), weight[0]));
    assign b_term = 20'(weighted(28'(column_b_25), weight[1]));

    if (stage == 23) begin : g_first
      always_ff @(posedge clk) begin
        if (advance) begin
          box_a[24] <= a_term;
          box_b[24] <= b_term;
        end
      end
    end
    else begin : g_add
      always_ff @(posedge clk) begin
        if (advance) begin
          box_a[stage+1] <= box_a[stage] + a_term;
          box_b[stage+1] <= box_b[stage] + b_term;
        end
      end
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
    .sum_a(box_a[28]),
    .sum_b(box_b[28]),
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
