module bdms_raw
  import bdms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  // unused here, every unit has the same settings port
  /* verilator lint_off UNUSEDSIGNAL */
  input  settings_t   settings,
  /* verilator lint_on UNUSEDSIGNAL */

  input  position_t   raw_pos,
  input  logic [11:0] raw_sample,

  output position_t   column_pos,
  output logic [11:0] column [0:4],

  input  logic [7:0]  prep_address,
  input  logic [63:0] prep_write_data,
  output logic [63:0] prep_read_data
);

  // the spare bits are written 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lines_near_read;
  logic [31:0] lines_far_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] lines_near_write;
  logic [31:0] lines_far_write;

  logic [11:0] sample_delay [0:3];
  logic [11:0] line_1_delay [0:2];
  logic [11:0] line_2_delay [0:1];
  logic [11:0] line_3_delay;
  logic [3:0]  valid_delay;
  logic [15:0] row_delay [0:3];
  logic [7:0]  column_delay [0:3];

  // raw line chain, skewed by one access per line
  assign lines_near_write = {8'd0, lines_near_read[11:0], raw_sample};
  assign lines_far_write = {8'd0, lines_far_read[11:0], lines_near_read[23:12]};

  bdms_sram_256x32 u_mem_0 (
    .clk        (clk),
    .access     (advance),
    .address    (raw_pos.col),
    .write_data (lines_near_write),
    .read_data  (lines_near_read)
  );

  bdms_sram_256x32 u_mem_1 (
    .clk        (clk),
    .access     (advance),
    .address    (raw_pos.col),
    .write_data (lines_far_write),
    .read_data  (lines_far_read)
  );

  // realign the chain, field k is held 3 - k advances
  always_ff @(posedge clk) begin
    if (advance) begin
      sample_delay[0] <= raw_sample;
      for (int stage = 1; stage < 4; stage++)
        sample_delay[stage] <= sample_delay[stage - 1];

      line_1_delay[0] <= lines_near_read[11:0];
      for (int stage = 1; stage < 3; stage++)
        line_1_delay[stage] <= line_1_delay[stage - 1];

      line_2_delay[0] <= lines_near_read[23:12];
      line_2_delay[1] <= line_2_delay[0];

      line_3_delay <= lines_far_read[11:0];

      column[0] <= sample_delay[3];
      column[1] <= line_1_delay[2];
      column[2] <= line_2_delay[1];
      column[3] <= line_3_delay;
      column[4] <= lines_far_read[23:12];
    end
  end

  // position alongside
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
      column_pos.valid <= 1'b0;
    end
    else if (advance) begin
      valid_delay <= {valid_delay[2:0], raw_pos.valid};
      column_pos.valid <= valid_delay[3];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_delay[0] <= raw_pos.row;
      column_delay[0] <= raw_pos.col;
      for (int stage = 1; stage < 4; stage++) begin
        row_delay[stage] <= row_delay[stage - 1];
        column_delay[stage] <= column_delay[stage - 1];
      end
      column_pos.row <= row_delay[3];
      column_pos.col <= column_delay[3];
    end
  end

  // chroma prep store
  bdms_sram_256x32 u_mem_2 (
    .clk        (clk),
    .access     (advance),
    .address    (prep_address),
    .write_data (prep_write_data[31:0]),
    .read_data  (prep_read_data[31:0])
  );

  bdms_sram_256x32 u_mem_3 (
    .clk        (clk),
    .access     (advance),
    .address    (prep_address),
    .write_data (prep_write_data[63:32]),
    .read_data  (prep_read_data[63:32])
  );

endmodule
