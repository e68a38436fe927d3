module bdms_input
  import bdms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  // only some fields are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [15:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        m_axis_tready,

  input  logic        flush,
  input  logic        flush_next,

  output logic        in_valid_next,
  output logic [11:0] in_sample,
  output logic        frame_start,
  output logic        frame_end,

  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic        read_request,
  output logic [7:0]  read_address,

  output logic        error_frame_start,
  output logic        error_orphan,
  output logic        error_short_line,
  output logic        error_long_line,
  output logic        error_packet
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_READ = 4'd2;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_WRITE,
    PARSE_SKIP
  } parse_state_t;

  logic         in_valid;
  logic         frame_active;
  logic         frame_active_next;
  logic [7:0]   take_column;
  logic [14:0]  take_row;
  parse_state_t parse_state;
  parse_state_t parse_state_next;
  logic [7:0]   parse_address;

  logic         take;
  logic         config_beat;
  logic         pixel_beat;
  logic         frame_pixel;
  logic [7:0]   pixel_column;
  logic [14:0]  pixel_row;
  logic         line_end;

  logic [3:0]   opcode;
  logic         header_clean;
  logic         packet_open;
  logic         header_error;

  // beat decode
  assign take = s_axis_tvalid & s_axis_tready;
  assign config_beat = take & s_axis_tuser[1];
  assign pixel_beat = take & ~s_axis_tuser[1];

  assign frame_start = pixel_beat & ~frame_active & s_axis_tuser[0];
  assign frame_pixel = pixel_beat & (frame_active | s_axis_tuser[0]);

  // pixel position by count
  assign pixel_column = frame_active ? take_column : 8'd0;
  assign pixel_row = frame_active ? take_row : 15'd0;
  assign line_end = {1'b0, pixel_column} == settings.width - 9'd1;
  assign frame_end = frame_pixel & line_end & (pixel_row == settings.height - 15'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      take_column <= '0;
      take_row <= '0;
    end
    else if (frame_pixel) begin
      if (line_end) begin
        take_column <= '0;
        take_row <= pixel_row + 15'd1;
      end
      else begin
        take_column <= pixel_column + 8'd1;
        take_row <= pixel_row;
      end
    end
  end

  assign frame_active_next = (frame_active | frame_start) & ~frame_end;

  always_ff @(posedge clk) begin
    if (rst)
      frame_active <= 1'b0;
    else
      frame_active <= frame_active_next;
  end

  // input register
  assign in_valid_next = frame_pixel | (in_valid & ~advance);

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= in_valid_next;
  end

  always_ff @(posedge clk) begin
    if (frame_pixel)
      in_sample <= s_axis_tdata[11:0];
  end

  // Ready is computed for the next cycle. After a flush it rises one cycle
  // after the engine has become idle.
  always_ff @(posedge clk) begin
    if (rst)
      s_axis_tready <= 1'b0;
    else if (frame_active_next)
      s_axis_tready <= ~in_valid_next | m_axis_tready;
    else
      s_axis_tready <= ~flush & ~flush_next;
  end

  // line and frame checks
  assign error_frame_start = pixel_beat & frame_active & s_axis_tuser[0];
  assign error_orphan = pixel_beat & ~frame_active & ~s_axis_tuser[0];
  assign error_short_line = frame_pixel & s_axis_tlast & ~line_end;
  assign error_long_line = frame_pixel & ~s_axis_tlast & line_end;

  // packet parser
  assign opcode = s_axis_tdata[15:12];
  assign header_clean = s_axis_tdata[11:8] == 4'd0;
  assign packet_open = parse_state != PARSE_HEADER;

  always_comb begin
    parse_state_next = parse_state;
    header_error = 1'b0;
    read_request = 1'b0;
    write_enable = 1'b0;
    if (pixel_beat) begin
      parse_state_next = PARSE_HEADER;
    end
    else if (config_beat) begin
      case (parse_state)
        PARSE_HEADER: begin
          if (header_clean && opcode == OPCODE_WRITE && !s_axis_tlast) begin
            parse_state_next = PARSE_WRITE;
          end
          else if (header_clean && opcode == OPCODE_READ && s_axis_tlast) begin
            read_request = 1'b1;
          end
          else begin
            header_error = 1'b1;
            if (!s_axis_tlast)
              parse_state_next = PARSE_SKIP;
          end
        end
        PARSE_WRITE: begin
          write_enable = 1'b1;
          if (s_axis_tlast)
            parse_state_next = PARSE_HEADER;
        end
        default: begin
          if (s_axis_tlast)
            parse_state_next = PARSE_HEADER;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      parse_state <= PARSE_HEADER;
    else
      parse_state <= parse_state_next;
  end

  // the header address, then one up for every data beat
  always_ff @(posedge clk) begin
    if (rst)
      parse_address <= '0;
    else if (config_beat && parse_state == PARSE_HEADER)
      parse_address <= s_axis_tdata[7:0];
    else if (write_enable)
      parse_address <= parse_address + 8'd1;
  end

  assign write_address = parse_address;
  assign write_data = s_axis_tdata;
  assign read_address = s_axis_tdata[7:0];

  // a pixel beat cuts any open packet
  assign error_packet = header_error | (pixel_beat & packet_open);

endmodule
