module bergelmir_dms
  import bdms_pkg::*;
(
  input  logic [15:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        clk,
  input  logic        m_axis_tready,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [1:0]  m_axis_tuser,
  output logic [47:0] m_axis_tdata,
  input  logic        rst_n,
  input  logic        test_mode,
  // scan is inserted after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // advance copies, one for every unit
  localparam int ADVANCE_INPUT = 0;
  localparam int ADVANCE_RAW = 1;
  localparam int ADVANCE_TENTATIVE = 2;
  localparam int ADVANCE_GF_H = 3;
  localparam int ADVANCE_GF_V = 4;
  localparam int ADVANCE_GREEN = 5;
  localparam int ADVANCE_CHROMA_PREP = 6;
  localparam int ADVANCE_CHROMA = 7;
  localparam int ADVANCE_OUTPUT = 8;
  localparam int ADVANCE_COPIES = 9;

  logic                      rst;
  logic [ADVANCE_COPIES-1:0] advance;
  settings_t                 settings;

  logic        flush;
  logic        flush_next;
  logic        in_valid_next;
  logic [11:0] in_sample;
  logic        frame_start;
  logic        frame_end;
  logic        last_pixel_loaded;

  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        read_request;
  logic [7:0]  read_address;
  logic        error_frame_start;
  logic        error_orphan;
  logic        error_short_line;
  logic        error_long_line;
  logic        error_packet;
  logic        status_pending;
  logic [47:0] status_word;
  logic        status_sent;

  position_t   raw_pos;
  logic [11:0] raw_sample;
  position_t   column_pos;
  logic [11:0] column [0:4];
  logic [7:0]  prep_address;
  logic [63:0] prep_write_data;
  logic [63:0] prep_read_data;

  position_t   v_pos;
  logic [11:0] v_guide;
  logic [11:0] v_input;
  position_t   h_pos;
  logic [11:0] h_guide;
  logic [11:0] h_input;

  position_t   gf_h_pos;
  logic [11:0] gf_h_green;
  logic [12:0] gf_h_gradient;
  logic [11:0] gf_h_mosaic;
  position_t   gf_v_pos;
  logic [11:0] gf_v_green;
  logic [12:0] gf_v_gradient;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] gf_v_mosaic;
  /* verilator lint_on UNUSEDSIGNAL */

  position_t   green_pos;
  logic [11:0] green_green;
  logic [11:0] green_mosaic;

  position_t   prep_pos;
  logic [11:0] prep_guide;
  logic [11:0] prep_red;
  logic [11:0] prep_blue;

  position_t   pixel_pos;
  logic [11:0] pixel_red;
  logic [11:0] pixel_green;
  logic [11:0] pixel_blue;

  assign scan_out = '0;

  bdms_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  bdms_input u_input (
    .clk               (clk),
    .rst               (rst),
    .advance           (advance[ADVANCE_INPUT]),
    .settings          (settings),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .m_axis_tready     (m_axis_tready),
    .flush             (flush),
    .flush_next        (flush_next),
    .in_valid_next     (in_valid_next),
    .in_sample         (in_sample),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_request      (read_request),
    .read_address      (read_address),
    .error_frame_start (error_frame_start),
    .error_orphan      (error_orphan),
    .error_short_line  (error_short_line),
    .error_long_line   (error_long_line),
    .error_packet      (error_packet)
  );

  bdms_config u_config (
    .clk               (clk),
    .rst               (rst),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .read_request      (read_request),
    .read_address      (read_address),
    .frame_start       (frame_start),
    .frame_done        (last_pixel_loaded),
    .status_sent       (status_sent),
    .error_frame_start (error_frame_start),
    .error_orphan      (error_orphan),
    .error_short_line  (error_short_line),
    .error_long_line   (error_long_line),
    .error_packet      (error_packet),
    .settings          (settings),
    .status_pending    (status_pending),
    .status_word       (status_word)
  );

  bdms_flow #(
    .ADVANCE_COPIES (ADVANCE_COPIES)
  ) u_flow (
    .clk               (clk),
    .rst               (rst),
    .settings          (settings),
    .m_axis_tready     (m_axis_tready),
    .in_valid_next     (in_valid_next),
    .in_sample         (in_sample),
    .frame_start       (frame_start),
    .frame_end         (frame_end),
    .last_pixel_loaded (last_pixel_loaded),
    .advance           (advance),
    .flush             (flush),
    .flush_next        (flush_next),
    .raw_pos           (raw_pos),
    .raw_sample        (raw_sample)
  );

  bdms_raw u_raw (
    .clk             (clk),
    .rst             (rst),
    .advance         (advance[ADVANCE_RAW]),
    .settings        (settings),
    .raw_pos         (raw_pos),
    .raw_sample      (raw_sample),
    .column_pos      (column_pos),
    .column          (column),
    .prep_address    (prep_address),
    .prep_write_data (prep_write_data),
    .prep_read_data  (prep_read_data)
  );

  bdms_tentative u_tentative (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance[ADVANCE_TENTATIVE]),
    .settings   (settings),
    .column_pos (column_pos),
    .column     (column),
    .v_pos      (v_pos),
    .v_guide    (v_guide),
    .v_input    (v_input),
    .h_pos      (h_pos),
    .h_guide    (h_guide),
    .h_input    (h_input)
  );

  bdms_guided_filter #(
    .VERTICAL (1'b0)
  ) u_gf_h (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance[ADVANCE_GF_H]),
    .settings     (settings),
    .in_pos       (h_pos),
    .in_guide     (h_guide),
    .in_input     (h_input),
    .out_pos      (gf_h_pos),
    .out_green    (gf_h_green),
    .out_gradient (gf_h_gradient),
    .out_mosaic   (gf_h_mosaic)
  );

  bdms_guided_filter #(
    .VERTICAL (1'b1)
  ) u_gf_v (
    .clk          (clk),
    .rst          (rst),
    .advance      (advance[ADVANCE_GF_V]),
    .settings     (settings),
    .in_pos       (v_pos),
    .in_guide     (v_guide),
    .in_input     (v_input),
    .out_pos      (gf_v_pos),
    .out_green    (gf_v_green),
    .out_gradient (gf_v_gradient),
    .out_mosaic   (gf_v_mosaic)
  );

  bdms_green u_green (
    .clk        (clk),
    .rst        (rst),
    .advance    (advance[ADVANCE_GREEN]),
    .settings   (settings),
    .h_pos      (gf_h_pos),
    .h_green    (gf_h_green),
    .h_gradient (gf_h_gradient),
    .h_mosaic   (gf_h_mosaic),
    .v_pos      (gf_v_pos),
    .v_green    (gf_v_green),
    .v_gradient (gf_v_gradient),
    .out_pos    (green_pos),
    .out_green  (green_green),
    .out_mosaic (green_mosaic)
  );

  bdms_chroma_prep u_chroma_prep (
    .clk             (clk),
    .rst             (rst),
    .advance         (advance[ADVANCE_CHROMA_PREP]),
    .settings        (settings),
    .in_pos          (green_pos),
    .in_green        (green_green),
    .in_mosaic       (green_mosaic),
    .out_pos         (prep_pos),
    .out_guide       (prep_guide),
    .out_red         (prep_red),
    .out_blue        (prep_blue),
    .prep_address    (prep_address),
    .prep_write_data (prep_write_data),
    .prep_read_data  (prep_read_data)
  );

  bdms_chroma u_chroma (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance[ADVANCE_CHROMA]),
    .settings  (settings),
    .in_pos    (prep_pos),
    .in_guide  (prep_guide),
    .in_red    (prep_red),
    .in_blue   (prep_blue),
    .out_pos   (pixel_pos),
    .out_red   (pixel_red),
    .out_green (pixel_green),
    .out_blue  (pixel_blue)
  );

  bdms_output u_output (
    .clk               (clk),
    .rst               (rst),
    .advance           (advance[ADVANCE_OUTPUT]),
    .settings          (settings),
    .pixel_pos         (pixel_pos),
    .pixel_red         (pixel_red),
    .pixel_green       (pixel_green),
    .pixel_blue        (pixel_blue),
    .status_pending    (status_pending),
    .status_word       (status_word),
    .status_sent       (status_sent),
    .last_pixel_loaded (last_pixel_loaded),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .m_axis_tdata      (m_axis_tdata)
  );

endmodule
