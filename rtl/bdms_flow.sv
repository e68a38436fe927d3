module bdms_flow
  import bdms_pkg::*;
#(
  parameter int ADVANCE_COPIES = 9
) (
  input  logic                      clk,
  input  logic                      rst,
  // only some fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t                 settings,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      m_axis_tready,

  input  logic                      in_valid_next,
  input  logic [11:0]               in_sample,
  input  logic                      frame_start,
  input  logic                      frame_end,
  input  logic                      last_pixel_loaded,

  output logic [ADVANCE_COPIES-1:0] advance,
  output logic                      flush,
  output logic                      flush_next,
  output position_t                 raw_pos,
  output logic [11:0]               raw_sample
);

  logic        advance_next;
  logic        advance_local;
  logic [7:0]  next_column;
  logic [15:0] next_row;

  // flush until the output loads the last pixel
  assign flush_next = frame_end | (flush & ~last_pixel_loaded);

  always_ff @(posedge clk) begin
    if (rst)
      flush <= 1'b0;
    else
      flush <= flush_next;
  end

  // Every unit has its own copy of the advance register to keep the enable
  // fanout local. The keep attribute stops synthesis from merging them.
  // frame_end is left out of the advance term, because it only comes with a
  // frame pixel, which raises in_valid_next as well. This keeps the width and
  // height compares of the input unit off the path to the copies.
  assign advance_next = m_axis_tready & (in_valid_next | (flush & ~last_pixel_loaded));

  (* keep *) always_ff @(posedge clk) begin
    if (rst)
      advance_local <= 1'b0;
    else
      advance_local <= advance_next;
  end

  for (genvar copy = 0; copy < ADVANCE_COPIES; copy++) begin : g_advance
    logic advance_copy;

    (* keep *) always_ff @(posedge clk) begin
      if (rst)
        advance_copy <= 1'b0;
      else
        advance_copy <= advance_next;
    end

    assign advance[copy] = advance_copy;
  end

  // raw stream position, continued through the flush
  // A frame start only sets restart, which reads the position as (0, 0) until
  // the next advance. This keeps the late frame_start off the counter flops.
  logic        restart;
  logic [7:0]  column;
  logic [15:0] row;

  always_ff @(posedge clk) begin
    if (rst)
      restart <= 1'b0;
    else if (frame_start)
      restart <= 1'b1;
    else if (advance_local)
      restart <= 1'b0;
  end

  assign column = restart ? 8'd0 : next_column;
  assign row = restart ? 16'd0 : next_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_column <= '0;
      next_row <= '0;
    end
    else if (advance_local) begin
      if ({1'b0, column} == settings.width - 9'd1) begin
        next_column <= '0;
        next_row <= row + 16'd1;
      end
      else begin
        next_column <= column + 8'd1;
        next_row <= row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      raw_pos.valid <= 1'b0;
    else if (advance_local)
      raw_pos.valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (advance_local) begin
      raw_pos.row <= row;
      raw_pos.col <= column;
      raw_sample <= in_sample;
    end
  end

endmodule
