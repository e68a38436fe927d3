module bdms_output
  import bdms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  // only some fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  position_t   pixel_pos,
  input  logic [11:0] pixel_red,
  input  logic [11:0] pixel_green,
  input  logic [11:0] pixel_blue,

  input  logic        status_pending,
  input  logic [47:0] status_word,
  output logic        status_sent,
  output logic        last_pixel_loaded,

  input  logic        m_axis_tready,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  output logic [47:0] m_axis_tdata
);

  logic ready_registered;
  logic sending;
  logic pixel_inside;
  logic first_pixel;
  logic line_end;
  logic last_pixel;
  logic pixel_load;

  always_ff @(posedge clk) begin
    if (rst)
      ready_registered <= 1'b0;
    else
      ready_registered <= m_axis_tready;
  end

  // pixel selection
  // Between frames the pipeline still carries positions of the previous flush,
  // which can lie inside a taller next frame. Pixels are therefore only taken
  // from pixel (0, 0) onwards.
  assign pixel_inside = pixel_pos.valid & row_inside(pixel_pos.row, settings.height);
  assign first_pixel = pixel_pos.row == 16'd0 && pixel_pos.col == 8'd0;
  assign line_end = {1'b0, pixel_pos.col} == settings.width - 9'd1;
  assign last_pixel = line_end && pixel_pos.row == {1'b0, settings.height - 15'd1};
  assign pixel_load = advance & pixel_inside & (sending | first_pixel);
  assign last_pixel_loaded = pixel_load & last_pixel;

  always_ff @(posedge clk) begin
    if (rst)
      sending <= 1'b0;
    else if (pixel_load)
      sending <= ~last_pixel;
  end

  // status beat when idle
  assign status_sent = ready_registered & status_pending & ~sending & ~pixel_load;

  // port registers
  always_ff @(posedge clk) begin
    if (rst)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= pixel_load | status_sent;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 2'b00;
    end
    else if (pixel_load) begin
      m_axis_tlast <= line_end;
      m_axis_tuser <= {1'b0, first_pixel};
    end
    else if (status_sent) begin
      m_axis_tlast <= 1'b1;
      m_axis_tuser <= 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_load)
      m_axis_tdata <= {4'd0, pixel_blue, 4'd0, pixel_green, 4'd0, pixel_red};
    else if (status_sent)
      m_axis_tdata <= status_word;
  end

endmodule
