package bdms_pkg;

  // sizing parameter of the three reciprocal tables
  localparam int RECIP_ENTRIES = 256;
  localparam int RECIP_INDEX_BITS = $clog2(RECIP_ENTRIES);
  localparam int RECIP_BITS = 14;
  localparam int RECIP_FRACTION_BITS = RECIP_BITS - 1;

  // advances through the shared arithmetic units
  localparam int RECIP_LATENCY = 2;
  localparam int COEF_LATENCY = 5;
  localparam int OUTPUT_LATENCY = 3;

  localparam int SAMPLE_BITS = 12;
  localparam int SAMPLE_MAX = 4095;

  // stream position of one plane
  typedef struct packed {
    logic        valid;
    logic [15:0] row;
    logic [7:0]  col;
  } position_t;

  // active settings, constant from frame start to the end of its flush
  typedef struct packed {
    logic [8:0]  width;
    logic [14:0] height;
    logic [1:0]  cfa;
    logic [15:0] eps_green;
    logic [15:0] eps_chroma;
    logic        blend_enable;
    logic [15:0] blend_low;
    logic [15:0] blend_high;
  } settings_t;

  function automatic logic site_is_green(position_t position, logic [1:0] cfa);
    return position.col[0] ^ position.row[0] ^ (cfa == 2'd1 || cfa == 2'd2);
  endfunction

  function automatic logic line_is_red(position_t position, logic [1:0] cfa);
    return ~(position.row[0] ^ cfa[1]);
  endfunction

  // row inside the frame, rows are two's complement
  function automatic logic row_inside(logic [15:0] row, logic [14:0] height);
    return ~row[15] && (row[14:0] < height);
  endfunction

endpackage
