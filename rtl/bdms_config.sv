module bdms_config
  import bdms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        frame_start,
  input  logic        frame_done,
  input  logic        status_sent,

  input  logic        error_frame_start,
  input  logic        error_orphan,
  input  logic        error_short_line,
  input  logic        error_long_line,
  input  logic        error_packet,

  output settings_t   settings,
  output logic        status_pending,
  output logic [47:0] status_word
);

  localparam logic [7:0] ADDRESS_WIDTH = 8'h00;
  localparam logic [7:0] ADDRESS_HEIGHT = 8'h01;
  localparam logic [7:0] ADDRESS_CFA = 8'h02;
  localparam logic [7:0] ADDRESS_EPS_GREEN = 8'h03;
  localparam logic [7:0] ADDRESS_EPS_CHROMA = 8'h04;
  localparam logic [7:0] ADDRESS_BLEND_ENABLE = 8'h05;
  localparam logic [7:0] ADDRESS_BLEND_LOW = 8'h06;
  localparam logic [7:0] ADDRESS_BLEND_HIGH = 8'h07;
  localparam logic [7:0] ADDRESS_IDENTIFICATION = 8'h08;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h09;
  localparam logic [7:0] ADDRESS_ERRORS = 8'h0A;

  localparam logic [15:0] IDENTIFICATION = 16'hD35A;

  function automatic settings_t settings_reset();
    settings_t value;
    value.width = 9'd256;
    value.height = 15'd64;
    value.cfa = 2'd0;
    value.eps_green = 16'd64;
    value.eps_chroma = 16'd64;
    value.blend_enable = 1'b0;
    value.blend_low = 16'h0000;
    value.blend_high = 16'hFFFF;
    return value;
  endfunction

  settings_t   shadow;
  logic        legal;
  logic        error_value;
  logic        error_overrun;
  logic [7:0]  errors;
  logic [7:0]  errors_raised;
  logic [15:0] frame_count;
  logic [7:0]  status_address;
  logic [15:0] status_value;

  // write legality
  always_comb begin
    case (write_address)
      ADDRESS_WIDTH:
        legal = write_data >= 16'd8 && write_data <= 16'd256 && !write_data[0];
      ADDRESS_HEIGHT:
        legal = write_data >= 16'd8 && !write_data[15];
      ADDRESS_CFA:
        legal = write_data <= 16'd3;
      ADDRESS_EPS_GREEN,
      ADDRESS_EPS_CHROMA,
      ADDRESS_BLEND_ENABLE,
      ADDRESS_BLEND_LOW,
      ADDRESS_BLEND_HIGH:
        legal = 1'b1;
      default:
        legal = 1'b0;
    endcase
  end

  assign error_value = write_enable & ~legal;

  // shadow registers
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow <= settings_reset();
    end
    else if (write_enable && legal) begin
      case (write_address)
        ADDRESS_WIDTH:
          shadow.width <= write_data[8:0];
        ADDRESS_HEIGHT:
          shadow.height <= write_data[14:0];
        ADDRESS_CFA:
          shadow.cfa <= write_data[1:0];
        ADDRESS_EPS_GREEN:
          shadow.eps_green <= write_data;
        ADDRESS_EPS_CHROMA:
          shadow.eps_chroma <= write_data;
        ADDRESS_BLEND_ENABLE:
          shadow.blend_enable <= write_data[0];
        ADDRESS_BLEND_LOW:
          shadow.blend_low <= write_data;
        default:
          shadow.blend_high <= write_data;
      endcase
    end
  end

  // active set
  always_ff @(posedge clk) begin
    if (rst)
      settings <= settings_reset();
    else if (frame_start)
      settings <= shadow;
  end

  // read request
  assign error_overrun = read_request & status_pending;

  always_ff @(posedge clk) begin
    if (rst)
      status_pending <= 1'b0;
    else if (status_sent)
      status_pending <= 1'b0;
    else if (read_request)
      status_pending <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      status_address <= '0;
    else if (read_request && !status_pending)
      status_address <= read_address;
  end

  // error flags
  assign errors_raised = {
    1'b0,
    error_overrun,
    error_value,
    error_packet,
    error_long_line,
    error_short_line,
    error_orphan,
    error_frame_start
  };

  always_ff @(posedge clk) begin
    if (rst)
      errors <= '0;
    else if (status_sent)
      errors <= errors_raised;
    else
      errors <= errors | errors_raised;
  end

  // frame count
  always_ff @(posedge clk) begin
    if (rst)
      frame_count <= '0;
    else if (frame_done)
      frame_count <= frame_count + 16'd1;
  end

  // status beat
  always_comb begin
    case (status_address)
      ADDRESS_WIDTH:
        status_value = {7'd0, shadow.width};
      ADDRESS_HEIGHT:
        status_value = {1'b0, shadow.height};
      ADDRESS_CFA:
        status_value = {14'd0, shadow.cfa};
      ADDRESS_EPS_GREEN:
        status_value = shadow.eps_green;
      ADDRESS_EPS_CHROMA:
        status_value = shadow.eps_chroma;
      ADDRESS_BLEND_ENABLE:
        status_value = {15'd0, shadow.blend_enable};
      ADDRESS_BLEND_LOW:
        status_value = shadow.blend_low;
      ADDRESS_BLEND_HIGH:
        status_value = shadow.blend_high;
      ADDRESS_IDENTIFICATION:
        status_value = IDENTIFICATION;
      ADDRESS_FRAME_COUNT:
        status_value = frame_count;
      ADDRESS_ERRORS:
        status_value = {8'd0, errors};
      default:
        status_value = 16'd0;
    endcase
  end

  assign status_word = {frame_count, errors, status_address, status_value};

endmodule
