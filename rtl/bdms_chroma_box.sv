module bdms_chroma_box #(
  parameter int BITS = 17,
  parameter int TERMS = 1
) (
  input  logic                        clk,
  input  logic                        advance,
  input  logic [TERMS-1:0][BITS-1:0]  terms,
  input  logic [3:0]                  border,
  output logic [BITS-1:0]             sum
);

  logic [BITS-1:0] column;
  logic [BITS-1:0] taps [0:3];
  logic [3:0]      border_copy;
  logic [BITS-1:0] outer_right;
  logic [BITS-1:0] inner_right;
  logic [BITS-1:0] inner_left;
  logic [BITS-1:0] outer_left;

  // the new column is summed here, so that synthesis sees the whole path
  // into the operand registers in one module
  always_comb begin
    column = '0;
    for (int term = 0; term < TERMS; term++)
      column = column + terms[term];
  end

  // The mirror selects are made on the way into the operand registers, so the
  // sum is a bare adder and the fanout of the flags sits in the column stage.
  // Each box registers its own flags, so border is given one advance early,
  // for the column one behind the new column.
  (* keep *) always_ff @(posedge clk) begin
    if (advance)
      border_copy <= border;
  end

  // after the advance taps[0] holds the new column and the sum is centred on
  // taps[2]. frames are at least eight wide, so at most one flag is set.
  always_ff @(posedge clk) begin
    if (advance) begin
      taps[0] <= column;
      for (int tap = 1; tap < 4; tap++)
        taps[tap] <= taps[tap - 1];
      outer_right <= ({BITS{~border_copy[2] & ~border_copy[3]}} & column)
                   | ({BITS{border_copy[2]}} & taps[1])
                   | ({BITS{border_copy[3]}} & taps[3]);
      inner_right <= ({BITS{~border_copy[3]}} & taps[0])
                   | ({BITS{border_copy[3]}} & taps[2]);
      inner_left <= ({BITS{~border_copy[0]}} & taps[2])
                  | ({BITS{border_copy[0]}} & taps[0]);
      outer_left <= ({BITS{~border_copy[0] & ~border_copy[1]}} & taps[3])
                  | ({BITS{border_copy[1]}} & taps[1])
                  | ({BITS{border_copy[0]}} & column);
    end
  end

  assign sum = outer_right + inner_right + taps[2] + inner_left + outer_left;

endmodule
