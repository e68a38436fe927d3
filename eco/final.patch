diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
   "rtl/bdms_gf_divide.sv",
   "rtl/bdms_gf_mirror.sv",
   "rtl/bdms_gf_position.sv",
+  "rtl/bdms_gradient.sv",
   "rtl/bdms_green.sv",
   "rtl/bdms_guided_filter.sv",
   "rtl/bdms_input.sv",
@@ -60,7 +61,8 @@
    "+test=images",
    "+test=config",
    "+test=reset +seed=1",
-   "+test=reset +seed=2"
+   "+test=reset +seed=2",
+   "+test=final"
   ]
  },
  "spec": "doc/spec.rst",
diff -ruN a/rtl/bdms_config.sv b/rtl/bdms_config.sv
--- a/rtl/bdms_config.sv
+++ b/rtl/bdms_config.sv
@@ -72,10 +72,12 @@
         legal = write_data <= 16'd3;
       ADDRESS_EPS_GREEN,
       ADDRESS_EPS_CHROMA,
-      ADDRESS_BLEND_ENABLE,
-      ADDRESS_BLEND_LOW,
-      ADDRESS_BLEND_HIGH:
+      ADDRESS_BLEND_ENABLE:
         legal = 1'b1;
+      ADDRESS_BLEND_LOW:
+        legal = write_data <= 16'h8000;
+      ADDRESS_BLEND_HIGH:
+        legal = write_data >= 16'h8000;
       default:
         legal = 1'b0;
     endcase
diff -ruN a/rtl/bdms_gradient.sv b/rtl/bdms_gradient.sv
--- a/rtl/bdms_gradient.sv
+++ b/rtl/bdms_gradient.sv
@@ -0,0 +1,274 @@
+module bdms_gradient
+  import bdms_pkg::*;
+(
+  input  logic        clk,
+  input  logic        advance,
+  // only some fields are used here
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  settings_t   settings,
+  input  position_t   column_pos,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic [11:0] column [0:4],
+  output logic [7:0]  out_weight
+);
+
+  localparam int SUM_BITS = 16;
+  localparam int HALF_BITS = RECIP_BITS / 2;
+
+  function automatic logic [3:0] border(logic [15:0] place, logic [15:0] last);
+    return {place == last, place == last - 16'd1, place == 16'd1, place == 16'd0};
+  endfunction
+
+  function automatic logic [SAMPLE_BITS-1:0] distance(logic [SAMPLE_BITS-1:0] first, logic [SAMPLE_BITS-1:0] second);
+    logic [SAMPLE_BITS:0]   forward;
+    logic [SAMPLE_BITS-1:0] backward;
+    forward = {1'b0, first} - {1'b0, second};
+    backward = second - first;
+    return forward[SAMPLE_BITS] ? backward[SAMPLE_BITS-1:0] : forward[SAMPLE_BITS-1:0];
+  endfunction
+
+  // mirror weight of a column term of DV, taps at offsets -2 to +2
+  function automatic logic [1:0] column_weight(logic [3:0] edges, int tap);
+    logic [4:0][1:0] weights;
+    weights = {5{2'd1}};
+    if (edges[0])
+      weights = {2'd2, 2'd2, 2'd1, 2'd0, 2'd0};
+    if (edges[1])
+      weights = {2'd1, 2'd1, 2'd2, 2'd1, 2'd0};
+    if (edges[2])
+      weights = {2'd0, 2'd1, 2'd2, 2'd1, 2'd1};
+    if (edges[3])
+      weights = {2'd0, 2'd0, 2'd1, 2'd2, 2'd2};
+    return weights[tap];
+  endfunction
+
+  // mirror weight of a pair term of DH, taps at the pairs that start at
+  // offsets -2 to 0. The pair about an edge column mirrors onto itself and
+  // adds nothing.
+  function automatic logic [1:0] pair_weight(logic [3:0] edges, int tap);
+    logic [2:0][1:0] weights;
+    weights = {3{2'd1}};
+    if (edges[0])
+      weights = {2'd2, 2'd0, 2'd0};
+    if (edges[1])
+      weights = {2'd1, 2'd1, 2'd0};
+    if (edges[2])
+      weights = {2'd0, 2'd1, 2'd1};
+    if (edges[3])
+      weights = {2'd0, 2'd0, 2'd2};
+    return weights[tap];
+  endfunction
+
+  function automatic logic [SUM_BITS-1:0] weighted(logic [SUM_BITS-1:0] value, logic [1:0] weight);
+    return ({SUM_BITS{weight[0]}} & value) | ({SUM_BITS{weight[1]}} & (value << 1));
+  endfunction
+
+  // no clock while the blend is disabled
+  logic enable;
+
+  assign enable = advance & settings.blend_enable;
+
+  // local copies of the settings, which come from across the die
+  logic [15:0] last_row;
+  logic [15:0] last_col;
+  logic [15:0] low;
+  logic [15:0] high;
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      last_row <= 16'(settings.height) - 16'd1;
+      last_col <= 16'(settings.width) - 16'd1;
+      low <= settings.blend_low;
+      high <= settings.blend_high;
+    end
+  end
+
+  // raw column and the flags of its centre row y-2, and a name ending in _n
+  // is a register of stage n
+  logic [4:0][SAMPLE_BITS-1:0] raw_1;
+  logic [3:0]                  row_edges_1;
+  logic [5:1][3:0]             column_edges;
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      for (int tap = 0; tap < 5; tap++) begin
+        raw_1[tap] <= column[4 - tap];
+      end
+      row_edges_1 <= border(column_pos.row - 16'd2, last_row);
+      column_edges <= {column_edges[4:1], border(16'(column_pos.col), last_col)};
+    end
+  end
+
+  // column mirrored about row y-2, and the two columns before it
+  logic [4:0][SAMPLE_BITS-1:0]      mirrored;
+  logic [2:0][4:0][SAMPLE_BITS-1:0] columns_2;
+
+  bdms_gf_mirror #(
+    .WIDTH(SAMPLE_BITS)
+  ) u_row_mirror (
+    .taps(raw_1),
+    .edges(row_edges_1),
+    .window(mirrored)
+  );
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      columns_2 <= {columns_2[1:0], mirrored};
+    end
+  end
+
+  // differences of samples two apart, down the newest column and along the
+  // rows to the column two before it
+  logic [2:0][SAMPLE_BITS-1:0] vertical_3;
+  logic [4:0][SAMPLE_BITS-1:0] horizontal_3;
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      for (int tap = 0; tap < 3; tap++) begin
+        vertical_3[tap] <= distance(columns_2[0][tap + 2], columns_2[0][tap]);
+      end
+      for (int tap = 0; tap < 5; tap++) begin
+        horizontal_3[tap] <= distance(columns_2[0][tap], columns_2[2][tap]);
+      end
+    end
+  end
+
+  // column term and pair term
+  logic [13:0] column_term_4;
+  logic [14:0] pair_term_4;
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      column_term_4 <= 14'(vertical_3[0]) + 14'(vertical_3[1]) + 14'(vertical_3[2]);
+      pair_term_4 <= 15'(horizontal_3[0]) + 15'(horizontal_3[1]) + 15'(horizontal_3[2]) + 15'(horizontal_3[3]) + 15'(horizontal_3[4]);
+    end
+  end
+
+  // box sums
+  // The terms of a window pass stage 4 on consecutive advances, the column
+  // terms from offset -2 to +2 and the pair terms from -2 to 0. Each partial
+  // sum adds the term weighted for its own centre, so the horizontal mirror
+  // costs no multiplexer and DV and DH are complete at stage 5.
+  logic [4:0][1:0]          column_weights;
+  logic [2:0][1:0]          pair_weights;
+  logic [3:0][SUM_BITS-1:0] vertical_partial;
+  logic [1:0][SUM_BITS-1:0] horizontal_partial;
+  logic [SUM_BITS-1:0]      vertical_5;
+  logic [SUM_BITS-1:0]      horizontal_5;
+
+  // weights one advance ahead of their terms, from the flags of each centre
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      for (int tap = 0; tap < 5; tap++) begin
+        column_weights[tap] <= column_weight(column_edges[tap + 1], tap);
+      end
+      for (int tap = 0; tap < 3; tap++) begin
+        pair_weights[tap] <= pair_weight(column_edges[tap + 3], tap);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      vertical_partial[0] <= weighted(SUM_BITS'(column_term_4), column_weights[0]);
+      for (int tap = 1; tap < 4; tap++) begin
+        vertical_partial[tap] <= vertical_partial[tap - 1] + weighted(SUM_BITS'(column_term_4), column_weights[tap]);
+      end
+      vertical_5 <= vertical_partial[3] + weighted(SUM_BITS'(column_term_4), column_weights[4]);
+
+      horizontal_partial[0] <= weighted(SUM_BITS'(pair_term_4), pair_weights[0]);
+      horizontal_partial[1] <= horizontal_partial[0] + weighted(SUM_BITS'(pair_term_4), pair_weights[1]);
+      horizontal_5 <= horizontal_partial[1] + weighted(SUM_BITS'(pair_term_4), pair_weights[2]);
+    end
+  end
+
+  // S = DH + DV
+  logic [SUM_BITS:0]   sum_6;
+  logic                flat_6;
+  logic [SUM_BITS-1:0] vertical_6;
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      sum_6 <= (SUM_BITS + 1)'(horizontal_5) + (SUM_BITS + 1)'(vertical_5);
+      flat_6 <= horizontal_5 == '0 && vertical_5 == '0;
+      vertical_6 <= vertical_5;
+    end
+  end
+
+  // reciprocal of S, the shift is k + 2
+  logic [RECIP_FRACTION_BITS-1:0] recip_8;
+  logic [5:0]                     shift_8;
+  logic [8:7][SUM_BITS-1:0]       vertical_delay;
+  logic [8:7]                     flat_delay;
+
+  bdms_reciprocal #(
+    .DEN_BITS(SUM_BITS + 1)
+  ) u_reciprocal (
+    .clk(clk),
+    .advance(enable),
+    .den(sum_6),
+    .recip_fraction(recip_8),
+    .shift(shift_8)
+  );
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      vertical_delay <= {vertical_delay[7], vertical_6};
+      flat_delay <= {flat_delay[7], flat_6};
+    end
+  end
+
+  // DV times each half of the entry, whose top bit is always 1
+  logic [SUM_BITS+HALF_BITS-1:0] product_low_9;
+  logic [SUM_BITS+HALF_BITS-1:0] product_high_9;
+  logic [5:0]                    shift_9;
+  logic                          flat_9;
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      product_low_9 <= vertical_delay[8] * recip_8[HALF_BITS-1:0];
+      product_high_9 <= vertical_delay[8] * {1'b1, recip_8[RECIP_FRACTION_BITS-1:HALF_BITS]};
+      shift_9 <= shift_8 + 6'd4;
+      flat_9 <= flat_delay[8];
+    end
+  end
+
+  // product shifted right by k + 6
+  localparam int PRODUCT_BITS = SUM_BITS + RECIP_BITS;
+
+  logic [PRODUCT_BITS-1:0] product;
+  logic [8:0]              scaled_10;
+  logic                    flat_10;
+
+  assign product = (PRODUCT_BITS'(product_high_9) << HALF_BITS) + PRODUCT_BITS'(product_low_9);
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      scaled_10 <= 9'(product >> shift_9);
+      flat_10 <= flat_9;
+    end
+  end
+
+  // rounding, and the thresholds against 512 w. The weight never exceeds
+  // 128, so it is kept in 8 bits.
+  logic [7:0]  weight;
+  logic [16:0] weight_scaled;
+
+  assign weight = flat_10 ? 8'd64 : 8'((10'(scaled_10) + 10'd1) >> 1);
+  assign weight_scaled = {weight, 9'd0};
+
+  always_ff @(posedge clk) begin
+    if (enable) begin
+      if (weight_scaled < 17'(low)) begin
+        out_weight <= 8'd0;
+      end
+      else if (weight_scaled > 17'(high)) begin
+        out_weight <= 8'd128;
+      end
+      else begin
+        out_weight <= weight;
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/bdms_green.sv b/rtl/bdms_green.sv
--- a/rtl/bdms_green.sv
+++ b/rtl/bdms_green.sv
@@ -12,6 +12,7 @@
   input  position_t              v_pos,
   input  logic [SAMPLE_BITS-1:0] v_green,
   input  logic [12:0]            v_gradient,
+  input  logic [7:0]             h_weight,
   output position_t              out_pos,
   output logic [SAMPLE_BITS-1:0] out_green,
   output logic [SAMPLE_BITS-1:0] out_mosaic
@@ -87,6 +88,28 @@
     end
   end
 
+  // blend, with 128 Ev + 64 in the sum of the product
+  logic                      blend_advance;
+  logic [7:0]                weight_1;
+  logic [7:0]                weight_2;
+  logic [7:0]                weight_3;
+  logic signed [12:0]        difference_3;
+  logic signed [21:0]        blend_sum;
+  logic [SAMPLE_BITS-1:0]    blend_4;
+
+  assign blend_advance = advance & settings.blend_enable;
+  assign blend_sum = $signed({1'b0, weight_3}) * difference_3 + $signed({3'b0, estimates[3][2*SAMPLE_BITS-1:SAMPLE_BITS], 7'd64});
+
+  always_ff @(posedge clk) begin
+    if (blend_advance) begin
+      weight_1 <= h_weight;
+      weight_2 <= weight_1;
+      weight_3 <= weight_2;
+      difference_3 <= 13'(estimates[2][SAMPLE_BITS-1:0]) - 13'(estimates[2][2*SAMPLE_BITS-1:SAMPLE_BITS]);
+      blend_4 <= SAMPLE_BITS'(blend_sum >>> 7);
+    end
+  end
+
   // direction choice
   logic       out_valid;
   logic [15:0] out_row;
@@ -97,6 +120,9 @@
       if (site_green_4) begin
         out_green <= mosaic_4;
       end
+      else if (settings.blend_enable) begin
+        out_green <= blend_4;
+      end
       else if (sum_h_4 < sum_v_4) begin
         out_green <= green_h_4;
       end
diff -ruN a/rtl/bdms_guided_filter.sv b/rtl/bdms_guided_filter.sv
--- a/rtl/bdms_guided_filter.sv
+++ b/rtl/bdms_guided_filter.sv
@@ -13,7 +13,12 @@
   output position_t              out_pos,
   output logic [SAMPLE_BITS-1:0] out_green,
   output logic [12:0]            out_gradient,
-  output logic [SAMPLE_BITS-1:0] out_mosaic
+  output logic [SAMPLE_BITS-1:0] out_mosaic,
+  // the vertical unit stores no weight
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [7:0]             in_weight,
+  /* verilator lint_on UNUSEDSIGNAL */
+  output logic [7:0]             out_weight
 );
 
   // window shape, rows by columns
@@ -95,26 +100,46 @@
     .delayed(position)
   );
 
-  // I and p store, with the vertical residual lines beside them
+  // I and p store, with the vertical residual lines or the horizontal weight
+  // lines beside them
   logic [63:0]              line_read_0;
   logic [63:0]              line_read_1;
   logic [63:0]              line_write_0;
   logic [63:0]              line_write_1;
-  logic [RESIDUAL_BITS-1:0] residual_write;
-  logic [RESIDUAL_BITS-1:0] residual_chain;
+  logic [15:0]              upper_write_0;
+  logic [15:0]              upper_write_1;
   logic [RESIDUAL_BITS-1:0] residual_32;
 
   if (VERTICAL) begin : g_residual_store
-    assign residual_write = residual_32;
-    assign residual_chain = line_read_0[60:48];
+    assign upper_write_0 = {3'b0, residual_32};
+    assign upper_write_1 = {3'b0, line_read_0[60:48]};
+    assign out_weight = '0;
   end
   else begin : g_weight_store
-    assign residual_write = '0;
-    assign residual_chain = '0;
+    logic             weight_advance;
+    logic [7:0]       weight_read;
+    logic [19:0][7:0] weight_delay;
+
+    assign upper_write_0 = {line_read_0[55:48], in_weight};
+    assign upper_write_1 = {line_read_1[55:48], line_read_0[63:56]};
+
+    // Line 4 is read 18 advances behind the raw column stream and waits 20
+    // more to meet the green estimate at the outputs. Lines 1 to 3 are not
+    // realigned, since the weight is only used four lines after it is formed.
+    assign weight_advance = advance & settings.blend_enable;
+
+    always_ff @(posedge clk) begin
+      if (weight_advance) begin
+        weight_read <= line_read_1[63:56];
+        weight_delay <= {weight_delay[18:0], weight_read};
+      end
+    end
+
+    assign out_weight = weight_delay[19];
   end
 
-  assign line_write_0 = {3'b0, residual_write, line_read_0[23:0], in_input, in_guide};
-  assign line_write_1 = {3'b0, residual_chain, line_read_1[23:0], line_read_0[47:24]};
+  assign line_write_0 = {upper_write_0, line_read_0[23:0], in_input, in_guide};
+  assign line_write_1 = {upper_write_1, line_read_1[23:0], line_read_0[47:24]};
 
   bdms_sram_256x64 u_mem_0 (
     .clk(clk),
diff -ruN a/rtl/bergelmir_dms.sv b/rtl/bergelmir_dms.sv
--- a/rtl/bergelmir_dms.sv
+++ b/rtl/bergelmir_dms.sv
@@ -32,7 +32,8 @@
   localparam int ADVANCE_CHROMA_PREP = 6;
   localparam int ADVANCE_CHROMA = 7;
   localparam int ADVANCE_OUTPUT = 8;
-  localparam int ADVANCE_COPIES = 9;
+  localparam int ADVANCE_GRADIENT = 9;
+  localparam int ADVANCE_COPIES = 10;
 
   logic                      rst;
   logic [ADVANCE_COPIES-1:0] advance;
@@ -75,15 +76,19 @@
   logic [11:0] h_guide;
   logic [11:0] h_input;
 
+  logic [7:0]  gradient_weight;
+
   position_t   gf_h_pos;
   logic [11:0] gf_h_green;
   logic [12:0] gf_h_gradient;
   logic [11:0] gf_h_mosaic;
+  logic [7:0]  gf_h_weight;
   position_t   gf_v_pos;
   logic [11:0] gf_v_green;
   logic [12:0] gf_v_gradient;
   /* verilator lint_off UNUSEDSIGNAL */
   logic [11:0] gf_v_mosaic;
+  logic [7:0]  gf_v_weight;
   /* verilator lint_on UNUSEDSIGNAL */
 
   position_t   green_pos;
@@ -207,6 +212,15 @@
     .h_input    (h_input)
   );
 
+  bdms_gradient u_gradient (
+    .clk        (clk),
+    .advance    (advance[ADVANCE_GRADIENT]),
+    .settings   (settings),
+    .column_pos (column_pos),
+    .column     (column),
+    .out_weight (gradient_weight)
+  );
+
   bdms_guided_filter #(
     .VERTICAL (1'b0)
   ) u_gf_h (
@@ -220,7 +234,9 @@
     .out_pos      (gf_h_pos),
     .out_green    (gf_h_green),
     .out_gradient (gf_h_gradient),
-    .out_mosaic   (gf_h_mosaic)
+    .out_mosaic   (gf_h_mosaic),
+    .in_weight    (gradient_weight),
+    .out_weight   (gf_h_weight)
   );
 
   bdms_guided_filter #(
@@ -236,7 +252,9 @@
     .out_pos      (gf_v_pos),
     .out_green    (gf_v_green),
     .out_gradient (gf_v_gradient),
-    .out_mosaic   (gf_v_mosaic)
+    .out_mosaic   (gf_v_mosaic),
+    .in_weight    (8'd0),
+    .out_weight   (gf_v_weight)
   );
 
   bdms_green u_green (
@@ -251,6 +269,7 @@
     .v_pos      (gf_v_pos),
     .v_green    (gf_v_green),
     .v_gradient (gf_v_gradient),
+    .h_weight   (gf_h_weight),
     .out_pos    (green_pos),
     .out_green  (green_green),
     .out_mosaic (green_mosaic)
