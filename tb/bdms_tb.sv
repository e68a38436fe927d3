`timescale 1ns/1ps

module bdms_tb;

  localparam int CASE_WORDS = 1 << 16;
  localparam int MAX_FRAMES = 64;
  localparam int REGISTERS = 11;
  localparam int STATUS_WAIT = 8;
  localparam int PRINT_LIMIT = 12;
  localparam int LATENCY = 92;

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;

  localparam int FLAG_FRAME_START = 1 << 0;
  localparam int FLAG_ORPHAN = 1 << 1;
  localparam int FLAG_SHORT_LINE = 1 << 2;
  localparam int FLAG_LONG_LINE = 1 << 3;
  localparam int FLAG_PACKET = 1 << 4;
  localparam int FLAG_VALUE = 1 << 5;
  localparam int FLAG_OVERRUN = 1 << 6;

  localparam int ADDR_WIDTH = 'h00;
  localparam int ADDR_HEIGHT = 'h01;
  localparam int ADDR_CFA = 'h02;
  localparam int ADDR_EPS_GREEN = 'h03;
  localparam int ADDR_EPS_CHROMA = 'h04;
  localparam int ADDR_BLEND_ENABLE = 'h05;
  localparam int ADDR_BLEND_LOW = 'h06;
  localparam int ADDR_BLEND_HIGH = 'h07;
  localparam int ADDR_IDENT = 'h08;
  localparam int ADDR_FRAME_COUNT = 'h09;
  localparam int ADDR_FLAGS = 'h0A;

  localparam int RESET_VALUE [REGISTERS] = '{256, 64, 0, 64, 64, 0, 'h0000, 'hFFFF, 'hD35A, 0, 0};

  // clock
  real period_ns = 0.889;
  realtime high_time;
  realtime low_time;
  realtime quarter_time;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // ports
  logic [15:0] s_axis_tdata = '0;
  logic [1:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic m_axis_tready = 1'b0;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic [47:0] m_axis_tdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  bergelmir_dms dut (
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tlast (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .clk (clk),
    .m_axis_tready (m_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tdata (m_axis_tdata),
    .rst_n (rst_n),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;

  // random streams of the test, the source and the sink
  int unsigned random_state [3];

  function automatic int unsigned random_draw(int stream);
    int unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random_draw(stream) % unsigned'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // case data
  logic [63:0] case_words [CASE_WORDS];
  logic [63:0] expect_words [CASE_WORDS];
  string case_name = "";
  int frames = 0;
  int frame_offset [MAX_FRAMES];
  int expect_offset [MAX_FRAMES];
  int frame_width [MAX_FRAMES];
  int frame_height [MAX_FRAMES];
  int frame_cfa [MAX_FRAMES];
  int frame_eps_green [MAX_FRAMES];
  int frame_eps_chroma [MAX_FRAMES];
  bit frame_blend_written [MAX_FRAMES];
  int frame_blend_enable [MAX_FRAMES];
  int frame_blend_low [MAX_FRAMES];
  int frame_blend_high [MAX_FRAMES];

  // source
  typedef struct packed {
    logic [15:0] data;
    logic [1:0] user;
    logic last;
    logic [7:0] gap;
  } beat_t;

  beat_t source_queue [$];
  bit source_armed = 1'b0;
  bit source_ready_seen = 1'b0;
  bit source_restart = 1'b0;
  bit source_junk = 1'b0;
  int source_wait = 0;
  int source_gap_percent = 0;
  int source_gap_max = 1;

  // sink
  int sink_drop_percent = 0;
  bit sink_hold_low = 1'b0;
  bit sink_status_stall = 1'b0;
  bit sink_line_end_stall = 1'b0;
  int sink_alternate_period = 0;
  int sink_alternate_phase = 0;
  bit sink_toggle = 1'b0;

  // scoreboard
  typedef struct {
    int frame;
    int width;
    int height;
    int expect_base;
    bit column_stall;
  } frame_t;

  typedef struct {
    int address;
    int value;
    int value_mask;
    int flags;
    int flags_mask;
    bit optional;
    bit after_frame;
    int begun_limit;
  } status_t;

  frame_t expected_frames [$];
  frame_t input_frames [$];
  status_t status_expected [$];
  logic [47:0] status_log [$];

  frame_t out_frame;
  bit out_have_frame = 1'b0;
  int out_index = 0;
  int out_mismatches = 0;
  longint out_first_cycle = 0;
  longint frame_first_cycle [$];
  longint frame_last_cycle [$];
  int frame_pixels [$];
  int frames_begun = 0;
  int frames_since_reset = 0;
  bit after_frame_pending = 1'b0;
  bit out_frame_completed = 1'b0;
  longint after_frame_cycle = 0;

  typedef enum int {IN_IDLE, IN_FRAME, IN_FLUSH} input_state_t;
  input_state_t in_state = IN_IDLE;
  bit in_full = 1'b0;
  int in_remaining = 0;
  int in_pixels = 0;
  frame_t in_frame;
  int in_position = 0;
  bit pixel_due = 1'b0;

  bit checks_on = 1'b0;
  bit rst_seen_high = 1'b0;
  int low_edges = 0;
  int high_edges = 0;
  bit expect_release_transfer = 1'b0;
  bit ready_d1 = 1'b0;
  bit ready_d2 = 1'b0;
  bit hold_ok = 1'b0;
  logic [50:0] held = '0;

  // test state
  int shadow [REGISTERS];
  int pending_flags = 0;

  // clock generation
  initial begin
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_time = (period_ps / 2) / 1000.0;
    low_time = (period_ps - period_ps / 2) / 1000.0;
    quarter_time = (period_ps / 4) / 1000.0;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // source and sink, driven at the falling edge
  always @(negedge clk) begin
    bit ready;
    int column;
    int line;
    int width;
    bit column_stall;
    bit in_line;

    if (source_restart) begin
      source_restart = 1'b0;
      s_axis_tvalid = 1'b0;
      source_armed = 1'b1;
      source_wait = 0;
    end else if (s_axis_tvalid && source_ready_seen) begin
      void'(source_queue.pop_front());
      s_axis_tvalid = 1'b0;
      source_armed = 1'b0;
    end
    if (!s_axis_tvalid && source_queue.size() > 0) begin
      if (!source_armed) begin
        source_armed = 1'b1;
        source_wait = int'(source_queue[0].gap);
        if (source_gap_percent > 0 && random_range(1, 0, 99) < source_gap_percent)
          source_wait += random_range(1, 1, source_gap_max);
      end
      if (source_wait > 0)
        source_wait--;
      else begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = source_queue[0].data;
        s_axis_tuser = source_queue[0].user;
        s_axis_tlast = source_queue[0].last;

        // bits 15:12 of a pixel beat must be ignored
        if (source_junk && !source_queue[0].user[1])
          s_axis_tdata[15:12] = 4'(random_draw(1));
      end
    end
    if (!s_axis_tvalid && source_junk) begin
      s_axis_tdata = 16'(random_draw(1));
      s_axis_tuser = 2'(random_draw(1));
      s_axis_tlast = random_draw(1) % 2 == 0;
    end
    source_ready_seen = s_axis_tready;

    column = 0;
    line = 0;
    width = 1;
    column_stall = 1'b0;
    in_line = 1'b0;
    if (out_have_frame) begin
      width = out_frame.width;
      column = out_index % width;
      line = out_index / width;
      column_stall = out_frame.column_stall;
      in_line = 1'b1;
    end else if (expected_frames.size() > 0) begin
      width = expected_frames[0].width;
      column_stall = expected_frames[0].column_stall;
    end

    ready = 1'b1;
    if (sink_drop_percent > 0 && random_range(2, 0, 99) < sink_drop_percent)
      ready = 1'b0;
    if (m_axis_tvalid && !m_axis_tuser[1]) begin
      if (sink_line_end_stall && m_axis_tlast)
        ready = 1'b0;
      if (column_stall && (column == 0 || column == width - 1))
        ready = 1'b0;
    end
    if (sink_alternate_period > 0 && in_line && line % sink_alternate_period == sink_alternate_phase) begin
      ready = sink_toggle;
      sink_toggle = !sink_toggle;
    end
    if (sink_status_stall && m_axis_tvalid && m_axis_tuser[1])
      ready = 1'b0;
    if (sink_hold_low)
      ready = 1'b0;
    m_axis_tready = ready;
  end

  // monitor, sampled at the rising edge
  task automatic clear_monitor();
    expected_frames.delete();
    input_frames.delete();
    status_expected.delete();
    out_have_frame = 1'b0;
    out_index = 0;
    in_state = IN_IDLE;
    in_full = 1'b0;
    in_pixels = 0;
    in_position = 0;
    pixel_due = 1'b0;
    frames_since_reset = 0;
    after_frame_pending = 1'b0;
  endtask

  task automatic take_pixel();
    logic [63:0] word;
    logic [1:0] user;
    logic last;
    int x;
    int y;

    if (!out_have_frame) begin
      if (expected_frames.size() == 0) begin
        fail($sformatf("pixel beat %012h with no frame expected", m_axis_tdata));
        return;
      end
      out_frame = expected_frames.pop_front();
      out_have_frame = 1'b1;
      out_index = 0;
      out_mismatches = 0;
      out_first_cycle = cycle;
      frames_begun++;
    end

    x = out_index % out_frame.width;
    y = out_index / out_frame.width;
    word = expect_words[out_frame.expect_base + out_index];
    user = (out_index == 0) ? 2'b01 : 2'b00;
    last = (x == out_frame.width - 1);
    if (m_axis_tdata !== word[47:0] || m_axis_tuser !== user || m_axis_tlast !== last) begin
      out_mismatches++;
      fail($sformatf("%s frame %0d pixel (%0d, %0d) expected %012h tuser %b tlast %b, received %012h tuser %b tlast %b",
                     case_name, out_frame.frame, x, y, word[47:0], user, last, m_axis_tdata, m_axis_tuser, m_axis_tlast));
    end

    out_index++;
    if (out_index == out_frame.width * out_frame.height) begin
      out_have_frame = 1'b0;
      frame_first_cycle.push_back(out_first_cycle);
      frame_last_cycle.push_back(cycle);
      frame_pixels.push_back(out_index);
      frames_since_reset++;
      after_frame_pending = 1'b1;
      after_frame_cycle = cycle;
      $display("frame %s %0d %0dx%0d sent in %0d cycles, %0d mismatches", case_name, out_frame.frame,
               out_frame.width, out_frame.height, cycle - out_first_cycle + 1, out_mismatches);
      out_frame_completed = 1'b1;
    end
  endtask

  task automatic take_status();
    status_t entry;
    int address;
    int value;
    int flags;
    int count;

    address = int'(m_axis_tdata[23:16]);
    value = int'(m_axis_tdata[15:0]);
    flags = int'(m_axis_tdata[31:24]);
    count = int'(m_axis_tdata[47:32]);
    status_log.push_back(m_axis_tdata);
    if (m_axis_tlast !== 1'b1 || m_axis_tuser !== 2'b10)
      fail($sformatf("status beat with tuser %b tlast %b", m_axis_tuser, m_axis_tlast));

    while (status_expected.size() > 0 && status_expected[0].optional && status_expected[0].address != address)
      void'(status_expected.pop_front());
    if (status_expected.size() == 0) begin
      fail($sformatf("status beat %012h with no read request pending", m_axis_tdata));
      return;
    end
    entry = status_expected.pop_front();

    if (address != entry.address)
      fail($sformatf("status beat address %02h, expected %02h", address, entry.address));
    if ((value & entry.value_mask) != (entry.value & entry.value_mask))
      fail($sformatf("status beat of register %02h value %04h, expected %04h", address, value, entry.value));
    if ((flags & entry.flags_mask) != (entry.flags & entry.flags_mask) || flags[7])
      fail($sformatf("status beat of register %02h flags %02h, expected %02h", address, flags, entry.flags));
    if (count != frames_since_reset % 65536)
      fail($sformatf("status beat of register %02h frame count %0d, expected %0d", address, count, frames_since_reset));
    if (entry.after_frame && out_have_frame)
      fail($sformatf("status beat of register %02h inside frame, at pixel %0d", address, out_index));
    if (entry.begun_limit >= 0 && frames_begun > entry.begun_limit)
      fail($sformatf("status beat of register %02h after the first pixel of the next frame", address));
  endtask

  always @(posedge clk) begin
    bit window;
    bit transfer;
    bit pixel;
    bit taken;
    bit advance;

    cycle++;
    out_frame_completed = 1'b0;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog expired after %0d cycles", cycle);
      $finish;
    end

    // reset edges, counted in functional mode only
    if (test_mode) begin
      low_edges = 0;
      high_edges = 5;
      rst_seen_high = 1'b1;
    end else if (!rst_n) begin
      if (rst_seen_high) begin
        low_edges = 0;
        rst_seen_high = 1'b0;
      end
      low_edges++;
      high_edges = 0;
    end else begin
      if (!rst_seen_high && low_edges < 4)
        fail($sformatf("reset pulse of %0d edges", low_edges));
      rst_seen_high = 1'b1;
      high_edges++;
    end
    window = !test_mode && ((!rst_n && low_edges >= 4) || (rst_n && high_edges <= 3));
    if (!rst_n && low_edges == 4)
      clear_monitor();

    // handshake outputs during and after reset
    if (window && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail($sformatf("s_axis_tready %b m_axis_tvalid %b in reset, %0d edges after rst_n %s",
                     s_axis_tready, m_axis_tvalid, rst_n ? high_edges - 1 : low_edges - 1, rst_n ? "rose" : "fell"));
    if (rst_n && high_edges == 4) begin
      if (s_axis_tready !== 1'b1)
        fail("s_axis_tready not high on the third rising edge after reset");
      if (expect_release_transfer && s_axis_tvalid !== 1'b1)
        fail("first beat after reset not presented");
      expect_release_transfer = 1'b0;
      checks_on = 1'b1;
    end

    if (checks_on && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tdata, scan_out}))
      fail("output is X or Z");

    if (checks_on && !window) begin

      // ready latency of two cycles
      if (m_axis_tvalid && !ready_d2)
        fail("m_axis_tvalid high without m_axis_tready two cycles before");

      // output held while not valid
      if (!m_axis_tvalid && hold_ok && {m_axis_tdata, m_axis_tuser, m_axis_tlast} !== held)
        fail("m_axis_tdata, tuser or tlast changed while m_axis_tvalid was low");

      // status slot after a frame
      if (after_frame_pending && cycle > after_frame_cycle && ready_d2) begin
        after_frame_pending = 1'b0;
        if (status_expected.size() > 0 && status_expected[0].after_frame && !(m_axis_tvalid && m_axis_tuser[1]))
          fail("status beat not sent in the first free cycle after the last pixel");
      end

      // a pixel follows the advance that takes input position P + 12*W + LATENCY
      if (pixel_due && !(m_axis_tvalid && !m_axis_tuser[1]))
        fail("pixel not sent in the cycle after the advance that loads it");
      if (!pixel_due && m_axis_tvalid && !m_axis_tuser[1])
        fail("pixel sent with no advance that loads it");

      if (m_axis_tvalid) begin
        if (m_axis_tuser[1])
          take_status();
        else
          take_pixel();
      end

      // input register and s_axis_tready
      taken = in_full && ready_d1;
      case (in_state)
        IN_IDLE:
          if (s_axis_tready !== 1'b1)
            fail("s_axis_tready low while idle");
        IN_FRAME:
          if (s_axis_tready !== (!in_full || ready_d1))
            fail($sformatf("s_axis_tready %b in a frame with input register %s and registered ready %b",
                           s_axis_tready, in_full ? "full" : "empty", ready_d1));
        IN_FLUSH:
          if (s_axis_tready !== 1'b0)
            fail("s_axis_tready high in the flush");
      endcase
      transfer = s_axis_tvalid && s_axis_tready;
      pixel = transfer && !s_axis_tuser[1];
      advance = (in_state == IN_FRAME && taken) || (in_state == IN_FLUSH && ready_d1);
      pixel_due = advance && in_position >= 12 * in_frame.width + LATENCY &&
                  in_position < (12 + in_frame.height) * in_frame.width + LATENCY;
      if (advance)
        in_position++;
      case (in_state)
        IN_IDLE:
          if (pixel && s_axis_tuser[0]) begin
            if (input_frames.size() == 0) begin
              fail("frame start not expected");
              in_frame.width = 1;
              in_frame.height = 1;
            end else
              in_frame = input_frames.pop_front();
            in_remaining = in_frame.width * in_frame.height - 1;
            in_pixels = 1;
            in_position = 0;
            in_full = 1'b1;
            in_state = (in_remaining == 0) ? IN_FLUSH : IN_FRAME;
          end
        IN_FLUSH:
          if (out_frame_completed)
            in_state = IN_IDLE;
        IN_FRAME: begin
          in_full = pixel || (in_full && !taken);
          if (pixel) begin
            in_pixels++;
            in_remaining--;
            if (in_remaining == 0)
              in_state = IN_FLUSH;
          end
        end
      endcase
      if (out_frame_completed && in_state != IN_IDLE)
        fail("last pixel of a frame sent before its input ended");
    end

    if (!checks_on || window)
      pixel_due = 1'b0;
    hold_ok = checks_on && !window;
    held = {m_axis_tdata, m_axis_tuser, m_axis_tlast};
    ready_d2 = ready_d1;
    ready_d1 = m_axis_tready;
  end

  // test helpers
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(quarter_time);
    end
  endtask

  // handshake outputs change only after a rising edge of clk, S2
  realtime last_rise = 0.0;

  always @(posedge clk)
    last_rise = $realtime;

  always @(s_axis_tready or m_axis_tvalid) begin
    if (rst_seen_high && $realtime != last_rise)
      fail($sformatf("s_axis_tready %b or m_axis_tvalid %b changed at %0t, between clock edges",
                     s_axis_tready, m_axis_tvalid, $realtime));
  end

  task automatic finish_run();
    if (expected_frames.size() > 0 || out_have_frame)
      fail("frames left unsent at the end of the run");
    foreach (status_expected[i])
      if (!status_expected[i].optional)
        fail($sformatf("status beat of register %02h never sent", status_expected[i].address));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic abort(string message);
    fail(message);
    $display("state: source queue %0d, input %s pixel %0d, output frame %0d pixel %0d, frames expected %0d, status expected %0d",
             source_queue.size(), in_state.name(), in_pixels, out_have_frame ? out_frame.frame : -1, out_index,
             expected_frames.size(), status_expected.size());
    finish_run();
    forever
      tick();
  endtask

  task automatic load_case(string name);
    string path;
    string expect_path;
    int handle;
    int offset;
    int expect_index;

    case_name = name;
    path = {"tests/cases/", name, ".hex"};
    expect_path = {"tests/cases/", name, ".expect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0)
      abort({"case file ", path, " missing"});
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0)
      abort({"case file ", expect_path, " missing"});
    $fclose(handle);

    // all ones marks words that the files did not reach
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = '1;
      expect_words[i] = '1;
    end
    $readmemh(path, case_words);
    $readmemh(expect_path, expect_words);

    frames = int'(case_words[0][15:0]);
    if (case_words[0][63:16] != 0 || frames < 1 || frames > MAX_FRAMES)
      abort($sformatf("%s holds %0d frames", path, frames));
    offset = 1;
    expect_index = 0;
    for (int f = 0; f < frames; f++) begin
      frame_width[f] = int'(case_words[offset][63:48]);
      frame_height[f] = int'(case_words[offset][47:32]);
      frame_eps_green[f] = int'(case_words[offset][31:16]);
      frame_eps_chroma[f] = int'(case_words[offset][15:0]);
      frame_cfa[f] = int'(case_words[offset + 1][1:0]);
      frame_blend_written[f] = case_words[offset + 1][2];
      frame_blend_enable[f] = int'(case_words[offset + 1][3]);
      frame_blend_low[f] = int'(case_words[offset + 1][31:16]);
      frame_blend_high[f] = int'(case_words[offset + 1][47:32]);
      if (frame_width[f] < 8 || frame_width[f] > 256 || frame_width[f] % 2 != 0 || frame_height[f] < 8 ||
          frame_height[f] > 32767 || case_words[offset + 1][63:48] != 0 || case_words[offset + 1][15:4] != 0 ||
          (!frame_blend_written[f] && case_words[offset + 1][47:3] != 0) ||
          (frame_blend_written[f] && (frame_blend_low[f] > 'h8000 || frame_blend_high[f] < 'h8000)))
        abort($sformatf("%s frame %0d header %016h %016h", path, f, case_words[offset], case_words[offset + 1]));
      if (offset + 2 + frame_width[f] * frame_height[f] > CASE_WORDS)
        abort($sformatf("%s frame %0d does not fit the bench arrays", path, f));
      frame_offset[f] = offset + 2;
      expect_offset[f] = expect_index;
      for (int i = 0; i < frame_width[f] * frame_height[f]; i++) begin
        if (case_words[offset + 2 + i][63:12] != 0)
          abort($sformatf("%s frame %0d sample %0d is %016h", path, f, i, case_words[offset + 2 + i]));
        if ((expect_words[expect_index + i] & 64'hFFFF_F000_F000_F000) != 0)
          abort($sformatf("%s frame %0d pixel %0d is %016h", expect_path, f, i, expect_words[expect_index + i]));
      end
      offset += 2 + frame_width[f] * frame_height[f];
      expect_index += frame_width[f] * frame_height[f];
    end
    if (case_words[offset] !== '1 || expect_words[expect_index] !== '1)
      abort($sformatf("%s or its expected pixels hold more words than its headers give", path));
    $display("case %s: %0d frames", name, frames);
  endtask

  task automatic push_beat(logic [15:0] data, logic [1:0] user, logic last, int gap = 0);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    beat.gap = 8'(gap);
    source_queue.push_back(beat);
  endtask

  task automatic push_write(int address, int values[$], logic [1:0] user = 2'b10);
    push_beat({OP_WRITE, 4'h0, 8'(address)}, user, 1'b0);
    foreach (values[i])
      push_beat(16'(values[i]), user, i == values.size() - 1);
  endtask

  task automatic expect_status(int address, int value, int value_mask = 'hFFFF, int flags = 0,
                               int flags_mask = 'hFF, bit optional = 1'b0, bit after_frame = 1'b0,
                               int begun_limit = -1);
    status_t entry;
    entry.address = address;
    entry.value = value;
    entry.value_mask = value_mask;
    entry.flags = flags;
    entry.flags_mask = flags_mask;
    entry.optional = optional;
    entry.after_frame = after_frame;
    entry.begun_limit = begun_limit;
    status_expected.push_back(entry);
  endtask

  // a read whose status beat carries the flags raised since the last one
  task automatic push_read(int address, int value, bit after_frame = 1'b0, int begun_limit = -1,
                           logic [1:0] user = 2'b10);
    push_beat({OP_READ, 4'h0, 8'(address)}, user, 1'b1);
    expect_status(address, value, 'hFFFF, pending_flags, 'hFF, 1'b0, after_frame, begun_limit);
    pending_flags = 0;
  endtask

  function automatic int required_status();
    int count = 0;
    foreach (status_expected[i])
      if (!status_expected[i].optional)
        count++;
    return count;
  endfunction

  task automatic wait_source(int limit = 100000);
    int waited = 0;
    while (source_queue.size() > 0) begin
      tick();
      if (++waited > limit)
        abort("source queue not drained");
    end
  endtask

  task automatic wait_status(int limit = STATUS_WAIT);
    int waited = 0;
    wait_source();
    while (required_status() > 0) begin
      tick();
      if (++waited > limit)
        abort($sformatf("no status beat for register %02h within %0d cycles", status_expected[0].address, limit));
    end
    while (status_expected.size() > 0)
      void'(status_expected.pop_front());
  endtask

  task automatic wait_all_done(int limit);
    int waited = 0;
    while (source_queue.size() > 0 || expected_frames.size() > 0 || out_have_frame || required_status() > 0 ||
           in_state != IN_IDLE) begin
      tick();
      if (++waited > limit)
        abort("frames not completed in time");
    end
  endtask

  task automatic read_check(int address, int value, logic [1:0] user = 2'b10);
    push_read(address, value, 1'b0, -1, user);
    wait_status();
  endtask

  task automatic read_all_registers();
    for (int address = 0; address < REGISTERS; address++) begin
      if (address == ADDR_FRAME_COUNT)
        read_check(address, frames_since_reset % 65536);
      else if (address == ADDR_FLAGS)
        read_check(address, pending_flags);
      else
        read_check(address, shadow[address]);
    end
  endtask

  function automatic int frame_budget(int first, int last);
    int budget = 0;
    for (int f = first; f <= last; f++)
      budget += 4 * frame_width[f] * frame_height[f] + 20 * frame_width[f] + 2000;
    return budget;
  endfunction

  // the blend registers follow in the same packet only where the case sets them
  task automatic push_settings(int f);
    if (frame_blend_written[f]) begin
      push_write(ADDR_WIDTH, '{frame_width[f], frame_height[f], frame_cfa[f], frame_eps_green[f], frame_eps_chroma[f],
                               frame_blend_enable[f], frame_blend_low[f], frame_blend_high[f]});
      shadow[ADDR_BLEND_ENABLE] = frame_blend_enable[f];
      shadow[ADDR_BLEND_LOW] = frame_blend_low[f];
      shadow[ADDR_BLEND_HIGH] = frame_blend_high[f];
    end else
      push_write(ADDR_WIDTH, '{frame_width[f], frame_height[f], frame_cfa[f], frame_eps_green[f], frame_eps_chroma[f]});
    shadow[ADDR_WIDTH] = frame_width[f];
    shadow[ADDR_HEIGHT] = frame_height[f];
    shadow[ADDR_CFA] = frame_cfa[f];
    shadow[ADDR_EPS_GREEN] = frame_eps_green[f];
    shadow[ADDR_EPS_CHROMA] = frame_eps_chroma[f];
  endtask

  task automatic announce_frame(int f, bit column_stall = 1'b0);
    frame_t entry;
    entry.frame = f;
    entry.width = frame_width[f];
    entry.height = frame_height[f];
    entry.expect_base = expect_offset[f];
    entry.column_stall = column_stall;
    expected_frames.push_back(entry);
    input_frames.push_back(entry);
  endtask

  function automatic logic [15:0] sample(int f, int index);
    return {4'h0, case_words[frame_offset[f] + index][11:0]};
  endfunction

  task automatic push_pixel(int f, int index, int gap = 0);
    if (index == 0)
      announce_frame(f);
    push_beat(sample(f, index), {1'b0, index == 0}, index % frame_width[f] == frame_width[f] - 1, gap);
  endtask

  task automatic push_pixels(int f, int first, int last);
    for (int i = first; i < last; i++)
      push_pixel(f, i);
  endtask

  task automatic push_frame(int f);
    push_pixels(f, 0, frame_width[f] * frame_height[f]);
  endtask

  // rst_n low for exactly four rising edges, then the first beat in the first cycle after it
  task automatic apply_reset(logic [15:0] data, logic [1:0] user, logic last);
    rst_n = 1'b0;
    tick(4);
    rst_n = 1'b1;
    source_queue.delete();
    push_beat(data, user, last);
    source_restart = 1'b1;
    expect_release_transfer = 1'b1;
    pending_flags = 0;
    for (int i = 0; i < REGISTERS; i++)
      shadow[i] = RESET_VALUE[i];
  endtask

  // workload, covers R11
  task automatic test_workload();
    int rate;
    int lowest_rate;
    int gap;

    load_case("workload");
    push_settings(0);
    for (int f = 0; f < frames; f++) begin
      push_pixel(f, 0);
      if (f + 1 < frames)
        push_settings(f + 1);
      push_pixels(f, 1, frame_width[f] * frame_height[f]);
    end
    wait_all_done(frame_budget(0, frames - 1));

    lowest_rate = 1000;
    foreach (frame_pixels[i]) begin
      rate = int'(1000 * longint'(frame_pixels[i]) / (frame_last_cycle[i] - frame_first_cycle[i] + 1));
      if (rate < lowest_rate)
        lowest_rate = rate;
      if (rate != 1000)
        fail($sformatf("frame %0d returned %0d pixels per 1000 cycles", i, rate));
    end
    $display("FIGURE pixels_per_kcycle %0d", lowest_rate);
    if (frame_pixels.size() > 1) begin
      gap = int'(frame_first_cycle[1] - frame_last_cycle[0]);
      $display("FIGURE frame_gap_cycles %0d", gap);
      if (gap != 12 * frame_width[1] + LATENCY + 3)
        fail($sformatf("frame gap of %0d cycles, expected %0d", gap, 12 * frame_width[1] + LATENCY + 3));
    end else
      fail("workload has a single frame, no frame gap");
  endtask

  // stalls on both streams, covers R2, R3 and R4
  task automatic test_stalls();
    int points [3];
    int pixels;
    int address;

    load_case("stalls");
    source_gap_percent = 25;
    source_gap_max = 3;
    source_junk = 1'b1;
    sink_drop_percent = 15 + 10 * (seed % 3);
    sink_line_end_stall = 1'b1;
    sink_alternate_period = 3;
    sink_alternate_phase = seed % 3;
    sink_status_stall = 1'b1;

    push_settings(0);
    for (int f = 0; f < frames; f++) begin
      pixels = frame_width[f] * frame_height[f];
      for (int k = 0; k < 3; k++)
        points[k] = random_range(0, 1 + k * (frame_height[f] / 3), (k + 1) * (frame_height[f] / 3) - 1) * frame_width[f] +
                    random_range(0, 1, frame_width[f] - 1);
      push_pixels(f, 0, points[0]);
      if (f + 1 < frames)
        push_settings(f + 1);
      else
        push_settings(f);
      push_pixels(f, points[0], points[1]);
      address = random_range(0, ADDR_WIDTH, ADDR_IDENT);
      push_read(address, shadow[address]);
      push_pixels(f, points[1], points[2]);
      push_write(ADDR_BLEND_LOW, '{'h0000, 'hFFFF});
      push_pixels(f, points[2], pixels);
    end
    wait_all_done(frame_budget(0, frames - 1));
    read_check(ADDR_FLAGS, 0);
    read_check(ADDR_FRAME_COUNT, frames);
  endtask

  // back-to-back frames of changing width, CFA and epsilon, covers R1, R5, R7 and R12
  task automatic test_sequence();
    int pixels;
    int width;
    int gap;
    bit narrow;

    load_case("sequence");
    sink_status_stall = 1'b1;
    push_settings(0);
    for (int f = 0; f < frames; f++) begin
      width = frame_width[f];
      pixels = width * frame_height[f];
      narrow = width <= 16;
      announce_frame(f, narrow);
      for (int i = 0; i < pixels; i++) begin
        gap = 0;
        if (narrow && (i % width == 0 || i % width == width - 1))
          gap = random_range(0, 1, 2);

        // next geometry while this frame is still in its last line
        if (f + 1 < frames && i == pixels - width / 2) begin
          push_write(ADDR_WIDTH, '{frame_width[f + 1], frame_height[f + 1], frame_cfa[f + 1]});
          shadow[ADDR_WIDTH] = frame_width[f + 1];
          shadow[ADDR_HEIGHT] = frame_height[f + 1];
          shadow[ADDR_CFA] = frame_cfa[f + 1];
        end
        push_beat(sample(f, i), {1'b0, i == 0}, i % width == width - 1, gap);
      end

      // next epsilons held through the flush
      if (f + 1 < frames) begin
        push_write(ADDR_EPS_GREEN, '{frame_eps_green[f + 1], frame_eps_chroma[f + 1]});
        shadow[ADDR_EPS_GREEN] = frame_eps_green[f + 1];
        shadow[ADDR_EPS_CHROMA] = frame_eps_chroma[f + 1];
      end
    end
    wait_all_done(frame_budget(0, frames - 1));
    read_check(ADDR_WIDTH, shadow[ADDR_WIDTH]);
    read_check(ADDR_FRAME_COUNT, frames);
  endtask

  task automatic run_case(string name);
    load_case(name);
    for (int f = 0; f < frames; f++) begin
      push_settings(f);
      push_frame(f);
    end
    wait_all_done(frame_budget(0, frames - 1));
  endtask

  // coefficient limits and epsilon 65535, covers R10
  task automatic test_extremes();
    run_case("extremes");
  endtask

  // image content, covers R1 and R12
  task automatic test_images();
    run_case("zoneplate");
    run_case("edges");
    run_case("flat");
    run_case("noise");
    run_case("colour");
    read_check(ADDR_FRAME_COUNT, frames_since_reset);
  endtask

  task automatic settle();
    wait_source();
    tick(4);
  endtask

  task automatic write_check(int address, int value, bit legal);
    push_write(address, '{value});
    if (legal)
      shadow[address] = value;
    else
      pending_flags |= FLAG_VALUE;
    settle();
    read_check(address, shadow[address]);
  endtask

  // configuration, status and error rules, and status beats under stalls for R4
  task automatic test_config();
    int bad_widths [] = '{0, 6, 7, 9, 258, 512, 'h8100};
    int bad_heights [] = '{0, 7, 'h8000, 'h8008, 'hFFFF};
    int closed [] = '{ADDR_IDENT, ADDR_FRAME_COUNT, ADDR_FLAGS, 'h0B, 'h80, 'hFF};
    int index;
    int width;
    int pixels;
    int begun;
    int seen_before;
    bit packet_seen;
    logic [1:0] user;
    logic last;

    sink_status_stall = 1'b1;

    // reset values
    read_all_registers();

    // legal values read back
    push_write(ADDR_WIDTH, '{256, 32767, 3, 'hFFFF, 0, 1, 'h1234, 'hD678});
    shadow[ADDR_WIDTH] = 256;
    shadow[ADDR_HEIGHT] = 32767;
    shadow[ADDR_CFA] = 3;
    shadow[ADDR_EPS_GREEN] = 'hFFFF;
    shadow[ADDR_EPS_CHROMA] = 0;
    shadow[ADDR_BLEND_ENABLE] = 1;
    shadow[ADDR_BLEND_LOW] = 'h1234;
    shadow[ADDR_BLEND_HIGH] = 'hD678;
    read_all_registers();
    write_check(ADDR_WIDTH, 8, 1'b1);
    write_check(ADDR_HEIGHT, 8, 1'b1);
    push_write(ADDR_BLEND_ENABLE, '{0, 'h0000, 'hFFFF});
    shadow[ADDR_BLEND_ENABLE] = 0;
    shadow[ADDR_BLEND_LOW] = 0;
    shadow[ADDR_BLEND_HIGH] = 'hFFFF;
    read_check(ADDR_BLEND_ENABLE, 0);
    read_check(ADDR_BLEND_LOW, 0);
    read_check(ADDR_BLEND_HIGH, 'hFFFF);

    // illegal values are kept out
    foreach (bad_widths[i])
      write_check(ADDR_WIDTH, bad_widths[i], 1'b0);
    foreach (bad_heights[i])
      write_check(ADDR_HEIGHT, bad_heights[i], 1'b0);
    write_check(ADDR_CFA, 2, 1'b1);
    write_check(ADDR_CFA, 4, 1'b0);
    write_check(ADDR_CFA, 'h0101, 1'b0);
    read_check(ADDR_FLAGS, 0);

    // an illegal beat inside a packet leaves its neighbours written
    push_write(ADDR_WIDTH, '{10, 7, 1});
    shadow[ADDR_WIDTH] = 10;
    shadow[ADDR_CFA] = 1;
    pending_flags |= FLAG_VALUE;
    settle();
    read_check(ADDR_WIDTH, 10);
    read_check(ADDR_HEIGHT, 8);
    read_check(ADDR_CFA, 1);

    // read-only and unmapped addresses
    foreach (closed[i]) begin
      push_write(closed[i], '{'h1234});
      pending_flags |= FLAG_VALUE;
      settle();
      read_check(ADDR_IDENT, 'hD35A);
    end
    push_write(ADDR_BLEND_HIGH, '{'hABCD, 'h0001});
    shadow[ADDR_BLEND_HIGH] = 'hABCD;
    pending_flags |= FLAG_VALUE;
    settle();
    read_check(ADDR_BLEND_HIGH, 'hABCD);
    read_check(ADDR_FRAME_COUNT, 0);
    read_check(ADDR_FLAGS, 0);
    write_check(ADDR_BLEND_HIGH, 'hFFFF, 1'b1);

    // unknown opcodes and a write header with tlast
    push_beat({4'h3, 4'h0, 8'(ADDR_CFA)}, 2'b10, 1'b0);
    push_beat(16'h0003, 2'b10, 1'b1);
    pending_flags |= FLAG_PACKET;
    settle();
    read_check(ADDR_CFA, 1);
    push_beat({4'h0, 4'h0, 8'(ADDR_CFA)}, 2'b10, 1'b1);
    pending_flags |= FLAG_PACKET;
    settle();
    read_check(ADDR_CFA, 1);
    push_beat({4'hF, 4'h0, 8'(ADDR_WIDTH)}, 2'b10, 1'b0);
    push_beat(16'h0020, 2'b10, 1'b0);
    push_beat(16'h0020, 2'b10, 1'b1);
    pending_flags |= FLAG_PACKET;
    settle();
    read_check(ADDR_WIDTH, 10);
    push_beat({OP_WRITE, 4'h0, 8'(ADDR_WIDTH)}, 2'b10, 1'b1);
    pending_flags |= FLAG_PACKET;
    settle();
    read_check(ADDR_WIDTH, 10);
    read_check(ADDR_FLAGS, 0);

    // a read request with a second beat, which may be answered or not
    seen_before = status_log.size();
    push_beat({OP_READ, 4'h0, 8'(ADDR_IDENT)}, 2'b10, 1'b0);
    push_beat(16'h0000, 2'b10, 1'b1);
    expect_status(ADDR_IDENT, 'hD35A, 'hFFFF, 0, 'hFF & ~FLAG_PACKET, 1'b1);
    wait_source();
    tick(STATUS_WAIT);
    push_beat({OP_READ, 4'h0, 8'(ADDR_FLAGS)}, 2'b10, 1'b1);
    expect_status(ADDR_FLAGS, 0, 'hFFFF & ~FLAG_PACKET, 0, 'hFF & ~FLAG_PACKET);
    wait_status();
    packet_seen = 1'b0;
    for (int i = seen_before; i < status_log.size(); i++)
      if (status_log[i][24 + 4])
        packet_seen = 1'b1;
    if (!packet_seen)
      fail("read request with a second beat raised no packet flag");
    read_check(ADDR_FLAGS, 0);

    // configuration beats that carry tuser bit 0 while idle
    push_write(ADDR_CFA, '{3}, 2'b11);
    shadow[ADDR_CFA] = 3;
    settle();
    read_check(ADDR_CFA, 3, 2'b11);
    read_check(ADDR_FLAGS, 0);

    // orphan pixels while idle
    push_beat(16'h0123, 2'b00, 1'b0);
    pending_flags |= FLAG_ORPHAN;
    settle();
    read_check(ADDR_FLAGS, FLAG_ORPHAN);
    push_beat(16'h0456, 2'b00, 1'b1);
    pending_flags |= FLAG_ORPHAN;
    settle();
    read_check(ADDR_FLAGS, FLAG_ORPHAN);
    read_check(ADDR_FLAGS, 0);

    // overrun while the sink holds ready low, then a stall on the status beat
    sink_hold_low = 1'b1;
    tick(3);
    pending_flags |= FLAG_OVERRUN;
    push_read(ADDR_CFA, 3);
    push_beat({OP_READ, 4'h0, 8'(ADDR_EPS_GREEN)}, 2'b10, 1'b1);
    settle();
    sink_hold_low = 1'b0;
    wait_status(STATUS_WAIT + 4);
    tick(20);
    read_check(ADDR_FLAGS, 0);

    // errors frame 0, each frame error raised between reads
    load_case("errors");
    width = frame_width[0];
    pixels = width * frame_height[0];
    push_write(ADDR_WIDTH, '{frame_width[0], frame_height[0], frame_cfa[0]});
    shadow[ADDR_WIDTH] = frame_width[0];
    shadow[ADDR_HEIGHT] = frame_height[0];
    shadow[ADDR_CFA] = frame_cfa[0];

    // a packet cut by the frame start keeps the beats it took
    push_beat({OP_WRITE, 4'h0, 8'(ADDR_EPS_GREEN)}, 2'b10, 1'b0);
    push_beat(16'(frame_eps_green[0]), 2'b10, 1'b0);
    push_beat(16'(frame_eps_chroma[0]), 2'b10, 1'b0);
    shadow[ADDR_EPS_GREEN] = frame_eps_green[0];
    shadow[ADDR_EPS_CHROMA] = frame_eps_chroma[0];
    pending_flags |= FLAG_PACKET;
    announce_frame(0);
    for (index = 0; index < pixels; index++) begin
      user = {1'b0, index == 0};
      last = index % width == width - 1;
      if (index == 1 * width + 5) begin
        last = 1'b1;
        pending_flags |= FLAG_SHORT_LINE;
      end
      if (index == 2 * width + width - 1) begin
        last = 1'b0;
        pending_flags |= FLAG_LONG_LINE;
      end
      if (index == 3 * width + 7) begin
        user = 2'b01;
        pending_flags |= FLAG_FRAME_START;
      end
      push_beat(sample(0, index), user, last);

      // the output is idle during the input of a frame this short
      if (index == 0 * width + 4 || index == 1 * width + 8 || index == 3 * width + 2 || index == 3 * width + 9) begin
        settle();
        push_read(ADDR_FLAGS, pending_flags, 1'b0, frames_begun);
        wait_status();
      end
      if (index == 4 * width + 3) begin
        push_write(ADDR_WIDTH, '{frame_width[0] + 2, frame_height[0] + 1, frame_cfa[0] ^ 1});
        shadow[ADDR_WIDTH] = frame_width[0] + 2;
        shadow[ADDR_HEIGHT] = frame_height[0] + 1;
        shadow[ADDR_CFA] = frame_cfa[0] ^ 1;
      end
      if (index == 4 * width + 6) begin
        read_check(ADDR_WIDTH, shadow[ADDR_WIDTH]);
        read_check(ADDR_CFA, shadow[ADDR_CFA]);
      end
      if (index == 5 * width + 8)
        read_check(ADDR_FLAGS, 0, 2'b11);
      if (index == 6 * width + 4) begin
        push_beat({OP_WRITE, 4'h0, 8'(ADDR_BLEND_LOW)}, 2'b10, 1'b0);
        push_beat(16'h0042, 2'b10, 1'b0);
        shadow[ADDR_BLEND_LOW] = 'h0042;
        pending_flags |= FLAG_PACKET;
      end
      if (index == 6 * width + 6) begin
        settle();
        read_check(ADDR_BLEND_LOW, 'h0042);
      end
      if (index == 7 * width + 2) begin
        push_write(ADDR_WIDTH, '{5});
        pending_flags |= FLAG_VALUE;
      end
      if (index == 7 * width + 5) begin
        settle();
        read_check(ADDR_WIDTH, shadow[ADDR_WIDTH]);
      end
    end
    wait_all_done(frame_budget(0, 0));
    read_check(ADDR_FRAME_COUNT, 1);

    // errors frame 1, whose last setting is written in the beat before its frame start
    push_write(ADDR_BLEND_LOW, '{0});
    shadow[ADDR_BLEND_LOW] = 0;
    push_write(ADDR_WIDTH, '{frame_width[1], frame_height[1], frame_cfa[1], frame_eps_green[1]});
    shadow[ADDR_WIDTH] = frame_width[1];
    shadow[ADDR_HEIGHT] = frame_height[1];
    shadow[ADDR_CFA] = frame_cfa[1];
    shadow[ADDR_EPS_GREEN] = frame_eps_green[1];
    push_write(ADDR_WIDTH, '{frame_width[1] - 1});
    pending_flags |= FLAG_VALUE;
    push_write(ADDR_EPS_CHROMA, '{frame_eps_chroma[1]});
    shadow[ADDR_EPS_CHROMA] = frame_eps_chroma[1];
    push_pixels(1, 0, 2 * frame_width[1] + 3);
    push_read(ADDR_FLAGS, pending_flags, 1'b0, frames_begun);
    push_pixels(1, 2 * frame_width[1] + 3, frame_width[1] * frame_height[1]);
    wait_all_done(frame_budget(1, 1));
    read_check(ADDR_FRAME_COUNT, 2);

    // zoneplate, whose reads during its output wait for its last pixel
    load_case("zoneplate");
    width = frame_width[0];
    pixels = width * frame_height[0];
    push_settings(0);
    source_gap_percent = 20;
    source_gap_max = 2;
    begun = frames_begun;
    index = 0;
    while (frames_begun == begun) begin
      if (index + width >= pixels)
        abort("zoneplate frame too short to read during its output");
      push_pixels(0, index, index + width);
      index += width;
      wait_source();
    end
    pending_flags |= FLAG_OVERRUN;
    push_read(ADDR_WIDTH, shadow[ADDR_WIDTH], 1'b1);
    push_beat({OP_READ, 4'h0, 8'(ADDR_HEIGHT)}, 2'b10, 1'b1);
    push_pixels(0, index, pixels);
    wait_all_done(frame_budget(0, 0));
    source_gap_percent = 0;
    read_check(ADDR_FLAGS, 0);

    // final register values
    read_all_registers();
  endtask

  // reset in mid-frame, covers R6
  task automatic test_reset();
    int pixels;
    int trigger;
    int waited;
    int next;

    load_case("reset");
    source_gap_percent = 20;
    source_gap_max = 3;
    source_junk = 1'b1;
    sink_drop_percent = 20;

    // a pending read request is dropped by reset
    sink_hold_low = 1'b1;
    tick(3);
    push_beat({OP_READ, 4'h0, 8'(ADDR_WIDTH)}, 2'b10, 1'b1);
    wait_source();
    tick(random_range(0, 2, 6));
    apply_reset({OP_READ, 4'h0, 8'(ADDR_IDENT)}, 2'b10, 1'b1);
    expect_status(ADDR_IDENT, 'hD35A);
    sink_hold_low = 1'b0;
    wait_status(STATUS_WAIT + 40);
    tick(30);

    // reset at a random cycle of frame 0
    pixels = frame_width[0] * frame_height[0];
    next = (frames > 1) ? 1 : 0;
    push_settings(0);
    push_frame(0);
    push_settings(next);
    push_pixel(next, 0);
    if (seed % 2 == 1)
      trigger = random_range(0, 1, pixels - 1);
    else
      trigger = pixels + random_range(0, 1, pixels - 2);
    if (trigger < pixels)
      $display("reset after %0d input pixels", trigger);
    else
      $display("reset after %0d output pixels", trigger - pixels);
    waited = 0;
    while (trigger < pixels ? (in_state == IN_IDLE || in_pixels < trigger) : (!out_have_frame || out_index < trigger - pixels)) begin
      tick();
      if (++waited > frame_budget(0, 0))
        abort("reset trigger not reached");
    end
    tick(random_range(0, 0, 3));
    apply_reset({OP_READ, 4'h0, 8'(ADDR_WIDTH)}, 2'b10, 1'b1);
    expect_status(ADDR_WIDTH, RESET_VALUE[ADDR_WIDTH]);
    wait_status(STATUS_WAIT + 40);

    // reset values, then a full frame
    read_all_registers();
    push_settings(next);
    push_frame(next);
    wait_all_done(frame_budget(next, next));
    read_check(ADDR_FRAME_COUNT, 1);
    read_check(ADDR_FLAGS, 0);

    // the sweep has no random part and runs with one seed
    if (seed % 2 == 1)
      reset_sweep(frames - 1);
    test_mode_reset();
  endtask

  // A reset after each advance from input position 12*W to the one that
  // loads output pixel (0, 0), each followed by the same frame. Stalls are
  // off, since they would move the advance at which the reset acts.
  task automatic reset_sweep(int f);
    int first;
    int waited;

    source_gap_percent = 0;
    sink_drop_percent = 0;
    first = 12 * frame_width[f];
    push_settings(f);
    push_frame(f);
    for (int count = first; count <= first + LATENCY; count++) begin
      waited = 0;
      while (in_state == IN_IDLE || in_position < count) begin
        tick();
        if (++waited > frame_budget(f, f))
          abort($sformatf("reset sweep did not reach advance %0d", count));
      end
      apply_reset({OP_READ, 4'h0, 8'(ADDR_FRAME_COUNT)}, 2'b10, 1'b1);
      expect_status(ADDR_FRAME_COUNT, 0);
      push_settings(f);
      push_frame(f);
    end
    wait_all_done(frame_budget(f, f));
    read_check(ADDR_FRAME_COUNT, 1);
  endtask

  // final revision cases, covers F2 and F4
  task automatic test_final();
    string only = "";
    string plain [] = '{"flat", "edges", "extremes", "zero_sum", "thresholds", "half"};

    void'($value$plusargs("case=%s", only));
    foreach (plain[i])
      if (only == "" || only == plain[i])
        run_case({"final/", plain[i]});
    if (only == "" || only == "illegal")
      final_illegal();
    if (only == "" || only == "switch")
      final_switch();
    if (only == "" || only == "widths")
      final_widths();
    if (only == "" || only == "midframe")
      final_midframe();
    if (only == "" || only == "reset")
      final_reset();
    read_check(ADDR_FLAGS, pending_flags);
  endtask

  // thresholds on the wrong side of one half are refused, before and inside a frame
  task automatic final_illegal();
    int pixels;

    load_case("final/illegal");
    pixels = frame_width[0] * frame_height[0];
    push_settings(0);
    settle();
    write_check(ADDR_BLEND_LOW, 'h8001, 1'b0);
    write_check(ADDR_BLEND_HIGH, 'h7FFF, 1'b0);
    write_check(ADDR_BLEND_LOW, 'hFFFF, 1'b0);
    write_check(ADDR_BLEND_HIGH, 'h0000, 1'b0);
    push_write(ADDR_BLEND_LOW, '{'h8001, 'h7FFF});
    pending_flags |= FLAG_VALUE;
    settle();
    read_check(ADDR_BLEND_LOW, shadow[ADDR_BLEND_LOW]);
    read_check(ADDR_BLEND_HIGH, shadow[ADDR_BLEND_HIGH]);

    // one half is legal on both sides
    write_check(ADDR_BLEND_LOW, 'h8000, 1'b1);
    write_check(ADDR_BLEND_HIGH, 'h8000, 1'b1);
    push_write(ADDR_BLEND_LOW, '{frame_blend_low[0], frame_blend_high[0]});
    shadow[ADDR_BLEND_LOW] = frame_blend_low[0];
    shadow[ADDR_BLEND_HIGH] = frame_blend_high[0];

    push_pixels(0, 0, pixels / 2);
    push_write(ADDR_BLEND_HIGH, '{'h7FFF});
    pending_flags |= FLAG_VALUE;
    push_pixels(0, pixels / 2, pixels);
    wait_all_done(frame_budget(0, 0));
    read_check(ADDR_BLEND_HIGH, frame_blend_high[0]);
    read_check(ADDR_BLEND_LOW, frame_blend_low[0]);
  endtask

  // back-to-back frames, each with the next frame's settings sent after its first pixel
  task automatic final_switch();
    load_case("final/switch");
    push_settings(0);
    for (int f = 0; f < frames; f++) begin
      push_pixel(f, 0);
      if (f + 1 < frames)
        push_settings(f + 1);
      push_pixels(f, 1, frame_width[f] * frame_height[f]);
    end
    wait_all_done(frame_budget(0, frames - 1));
  endtask

  // W = 8 and W = 256 under stalls on both streams
  task automatic final_widths();
    source_gap_percent = 20;
    source_gap_max = 2;
    sink_drop_percent = 20;
    run_case("final/widths");
    source_gap_percent = 0;
    sink_drop_percent = 0;
  endtask

  // A decoy blend setting in the middle of each frame, then the next frame's
  // settings in its last line. Neither may reach the frame that carries them.
  task automatic final_midframe();
    int width;
    int pixels;
    int decoy;
    int last_line;

    load_case("final/midframe");
    push_settings(0);
    for (int f = 0; f < frames; f++) begin
      width = frame_width[f];
      pixels = width * frame_height[f];
      decoy = (frame_height[f] / 2) * width + random_range(0, 1, width - 2);
      last_line = pixels - width + random_range(0, 1, width - 2);
      push_pixels(f, 0, decoy);
      push_write(ADDR_BLEND_ENABLE, '{1 - frame_blend_enable[f], 'h8000, 'h8000});
      push_pixels(f, decoy, last_line);
      if (f + 1 < frames)
        push_settings(f + 1);
      else
        push_settings(f);
      push_pixels(f, last_line, pixels);
    end
    wait_all_done(frame_budget(0, frames - 1));
    read_check(ADDR_BLEND_ENABLE, frame_blend_enable[frames - 1]);
  endtask

  // Resets in the input and in the output of a blended frame. The same samples
  // then go without a blend packet and must give the base revision's output.
  task automatic final_reset();
    int pixels;
    int trigger;
    int waited;

    load_case("final/reset");
    pixels = frame_width[0] * frame_height[0];
    for (int phase = 0; phase < 2; phase++) begin
      push_settings(0);
      push_frame(0);
      trigger = (phase == 0) ? random_range(0, pixels / 4, 3 * pixels / 4) : random_range(0, 1, pixels - 2);
      if (phase == 0)
        $display("reset after %0d input pixels of a blended frame", trigger);
      else
        $display("reset after %0d output pixels of a blended frame", trigger);
      waited = 0;
      while (phase == 0 ? (in_state == IN_IDLE || in_pixels < trigger) : (!out_have_frame || out_index < trigger)) begin
        tick();
        if (++waited > frame_budget(0, 0))
          abort("reset trigger not reached");
      end
      tick(random_range(0, 0, 3));
      apply_reset({OP_READ, 4'h0, 8'(ADDR_BLEND_ENABLE)}, 2'b10, 1'b1);
      expect_status(ADDR_BLEND_ENABLE, 0);
      wait_status(STATUS_WAIT + 40);
      read_check(ADDR_BLEND_LOW, 'h0000);
      read_check(ADDR_BLEND_HIGH, 'hFFFF);
    end
    for (int f = 1; f < frames; f++) begin
      push_settings(f);
      push_frame(f);
    end
    wait_all_done(frame_budget(1, frames - 1));
    read_check(ADDR_FRAME_COUNT, frames - 1);
  endtask

  // in test mode reset bypasses the synchronizer and acts on the next edge, R14
  task automatic test_mode_reset();
    checks_on = 1'b0;
    test_mode = 1'b1;
    rst_n = 1'b0;
    tick();
    if (s_axis_tready !== 1'b0)
      fail("s_axis_tready high after the first edge of a reset in test mode");
    rst_n = 1'b1;
    tick();
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low after the first edge of a release in test mode");
    tick(4);
    test_mode = 1'b0;
    tick(4);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low after leaving test mode");
    checks_on = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state[0] = 32'h9E37_79B9 ^ unsigned'(seed);
    random_state[1] = 32'h85EB_CA6B ^ (unsigned'(seed) << 8);
    random_state[2] = 32'hC2B2_AE35 ^ (unsigned'(seed) << 16);
    for (int i = 0; i < 3; i++)
      repeat (4) void'(random_draw(i));
    for (int i = 0; i < REGISTERS; i++)
      shadow[i] = RESET_VALUE[i];
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    // first reset
    rst_n = 1'b0;
    tick(8);
    rst_n = 1'b1;
    tick(4);
    if (!checks_on)
      abort("reset did not end");

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "sequence": test_sequence();
      "extremes": test_extremes();
      "images": test_images();
      "config": test_config();
      "reset": test_reset();
      "final": test_final();
      default: abort({"unknown test ", test_name});
    endcase
    tick(20);
    finish_run();
  end

endmodule
