`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int WIDTH = 8;
  localparam int HEIGHT = 8;
  localparam int PULSE_EDGES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int CUT_INPUT_PIXELS = 30;
  localparam int CUT_OUTPUT_PIXELS = 32;
  localparam int LATENCY = 92;
  localparam int FRAME_TIMEOUT = 4 * (12 * WIDTH + LATENCY + WIDTH * HEIGHT);
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int PRINT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // payload is left unknown while no beat is presented
  logic [15:0] s_axis_tdata = 'x;
  logic [1:0] s_axis_tuser = 'x;
  logic s_axis_tlast = 1'bx;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic m_axis_tready = 1'b1;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic [47:0] m_axis_tdata;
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

  always begin
    #0.445 clk = 1'b1;
    #0.444 clk = 1'b0;
  end

  // state shared by stimulus and monitor
  int cycle = 0;
  int pulses = 0;
  int low_edges = 0;
  int high_edges = 0;
  bit armed = 1'b0;
  int pixel_beats = 0;
  int unknown_data_beats = 0;
  int valid_beats = 0;
  int status_beats = 0;

  int window_errors = 0;
  int release_errors = 0;
  int unknown_errors = 0;
  int frame_errors = 0;
  int printed = 0;

  // Icarus 13 gives $isunknown of a concatenation as 1 even when every bit is
  // known, so the checks test the reduction XOR instead.
  function automatic bit unknown(logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic void complain(string message);
    if (printed < PRINT_LIMIT)
      $display("  cycle %0d: %s", cycle, message);
    printed++;
  endfunction

  // sink ready, low in every fifth cycle
  always @(negedge clk)
    m_axis_tready = cycle % 5 != 4;

  // monitor, sampled after each rising edge has settled
  always @(posedge clk) begin
    bit window;

    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("watchdog expired after %0d cycles", cycle);
      $display("checks failed");
      $finish;
    end
    if (!rst_n)
      low_edges++;
    else if (pulses > 0)
      high_edges++;

    #0.2;

    window = !rst_n && low_edges >= 3 || rst_n && pulses > 0 && high_edges <= 2;
    if (window) begin
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
        window_errors++;
        complain($sformatf("reset %0d: s_axis_tready %b m_axis_tvalid %b, edge %0d after rst_n %s", pulses,
                           s_axis_tready, m_axis_tvalid, rst_n ? high_edges : low_edges, rst_n ? "rose" : "fell"));
      end
    end

    if (rst_n && pulses > 0 && high_edges == 3) begin
      armed = 1'b1;
      if (s_axis_tready !== 1'b1) begin
        release_errors++;
        complain($sformatf("reset %0d: s_axis_tready %b on edge 3 after rst_n rose", pulses, s_axis_tready));
      end
    end

    if (armed && !window) begin
      if (unknown({s_axis_tready, m_axis_tvalid}) || scan_out !== 16'd0) begin
        unknown_errors++;
        complain($sformatf("s_axis_tready %b m_axis_tvalid %b scan_out %h", s_axis_tready, m_axis_tvalid, scan_out));
      end
      if (m_axis_tvalid === 1'b1) begin
        valid_beats++;
        if (unknown({m_axis_tuser, m_axis_tlast})) begin
          unknown_errors++;
          complain($sformatf("valid beat with m_axis_tuser %b m_axis_tlast %b", m_axis_tuser, m_axis_tlast));
        end
        if (unknown(m_axis_tdata))
          unknown_data_beats++;
        if (m_axis_tuser[1] === 1'b0)
          pixel_beats++;
        else
          status_beats++;
      end
    end
  end

  // results
  int window_seen = 0;
  int release_seen = 0;
  int unknown_seen = 0;
  int frame_seen = 0;

  function automatic string verdict(int count);
    if (count == 0)
      return "pass";
    return $sformatf("FAIL (%0d)", count);
  endfunction

  task automatic report_reset();
    $display("reset %0d: s_axis_tready and m_axis_tvalid 0 from edge 3 of the pulse to edge 2 after release: %s",
             pulses, verdict(window_errors - window_seen));
    $display("reset %0d: s_axis_tready 1 on edge 3 after release: %s", pulses, verdict(release_errors - release_seen));
    window_seen = window_errors;
    release_seen = release_errors;
  endtask

  task automatic report_known(string phase);
    $display("%s: control outputs known: %s", phase, verdict(unknown_errors - unknown_seen));
    unknown_seen = unknown_errors;
  endtask

  // stimulus, driven at the falling edge
  task automatic idle(int cycles);
    repeat (cycles)
      @(negedge clk);
  endtask

  task automatic reset_pulse();
    @(negedge clk);
    rst_n = 1'b0;
    low_edges = 0;
    pulses++;
    repeat (PULSE_EDGES)
      @(negedge clk);
    rst_n = 1'b1;
    high_edges = 0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
    repeat (3)
      @(negedge clk);
    report_reset();
  endtask

  // a beat is taken at the first rising edge that sees ready high
  task automatic send_beat(logic [15:0] data, logic [1:0] user, logic last);
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    do
      @(posedge clk);
    while (s_axis_tready !== 1'b1);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
  endtask

  // width and height, then a read of the frame count
  task automatic configure();
    send_beat(16'h1000, 2'b10, 1'b0);
    send_beat(16'(WIDTH), 2'b10, 1'b0);
    send_beat(16'(HEIGHT), 2'b10, 1'b1);
    send_beat(16'h2009, 2'b10, 1'b1);
  endtask

  // a cut frame leaves its next beat presented into the reset
  task automatic send_pixels(int count);
    for (int index = 0; index < count; index++)
      send_beat(16'((index * 37 + index / WIDTH * 91 + 100) % 4096), {1'b0, index == 0},
                index % WIDTH == WIDTH - 1);
    if (count < WIDTH * HEIGHT) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = 16'd0;
      s_axis_tuser = 2'b00;
      s_axis_tlast = 1'b0;
    end
  endtask

  task automatic wait_pixels(int count);
    int waited = 0;
    while (pixel_beats < count && waited < FRAME_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic full_frame(string phase);
    pixel_beats = 0;
    status_beats = 0;
    configure();
    send_pixels(WIDTH * HEIGHT);
    wait_pixels(WIDTH * HEIGHT);
    idle(20);
    if (pixel_beats != WIDTH * HEIGHT || status_beats != 1)
      frame_errors++;
    $display("%s, %0dx%0d: %0d of %0d pixel beats, %0d of 1 status beat: %s", phase, WIDTH, HEIGHT, pixel_beats,
             WIDTH * HEIGHT, status_beats, verdict(frame_errors - frame_seen));
    frame_seen = frame_errors;
    report_known(phase);
  endtask

  initial begin
    int errors;

    // power up without reset, everything unknown
    idle(3);
    $display("before reset 1: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid);

    reset_pulse();
    idle(IDLE_CYCLES);
    report_known($sformatf("idle after reset 1, %0d cycles", IDLE_CYCLES));
    full_frame("frame 1");

    // reset while the input side takes the frame
    pixel_beats = 0;
    configure();
    send_pixels(CUT_INPUT_PIXELS);
    report_known($sformatf("frame 2, %0d input pixels", CUT_INPUT_PIXELS));
    reset_pulse();
    idle(IDLE_CYCLES);
    report_known($sformatf("idle after reset 2, %0d cycles", IDLE_CYCLES));
    full_frame("frame 3");

    // reset while the output side sends the frame
    pixel_beats = 0;
    configure();
    send_pixels(WIDTH * HEIGHT);
    wait_pixels(CUT_OUTPUT_PIXELS);
    report_known($sformatf("frame 4, %0d output pixels", pixel_beats));
    reset_pulse();
    idle(IDLE_CYCLES);
    report_known($sformatf("idle after reset 3, %0d cycles", IDLE_CYCLES));
    full_frame("frame 5");

    $display("note: m_axis_tdata unknown on %0d of %0d valid beats (not a control output)", unknown_data_beats,
             valid_beats);
    errors = window_errors + release_errors + unknown_errors + frame_errors;
    $display("%0d cycles, %0d errors", cycle, errors);
    if (errors == 0)
      $display("checks passed");
    else
      $display("checks failed");
    $finish;
  end

endmodule
