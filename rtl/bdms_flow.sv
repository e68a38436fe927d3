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
  assign advance_next = m_axis_tready & (in_valid_next | flush_next);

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
  always_ff @(posedge clk) begin
    if (rst) begin
      next_column <= '0;
      next_row <= '0;
    end
    else if (frame_start) begin
      next_column <= '0;
      next_row <= '0;
    end
    else if (advance_local) begin
      if ({1'b0, next_column} == settings.width - 9'd1) begin
        next_column <= '0;
        next_row <= next_row + 16'd1;
      end
      else begin
        next_column <= next_column + 8'd1;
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
      raw_pos.row <= next_row;
      raw_pos.col <= next_column;
      raw_sample <= in_sample;
    end
  end

endmodule
