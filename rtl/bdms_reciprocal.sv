module bdms_reciprocal
  import bdms_pkg::*;
#(
  parameter int DEN_BITS = 32
) (
  input  logic                  clk,
  input  logic                  advance,
  input  logic [DEN_BITS-1:0]   den,
  output logic [RECIP_FRACTION_BITS-1:0] recip_fraction,
  output logic [5:0]            shift
);

  localparam int LEVELS = $clog2(DEN_BITS);

  function automatic logic [RECIP_BITS-1:0] recip_entry(int i);
    return RECIP_BITS'((65536 * RECIP_ENTRIES + 2 * RECIP_ENTRIES + 2 * i + 1) / (4 * RECIP_ENTRIES + 4 * i + 2));
  endfunction

  // one column of E bits for each bit of the entry, because synthesis takes a
  // whole table as a ROM and the flow stops on ROMs above 4096 bits
  function automatic logic [RECIP_ENTRIES-1:0] recip_column(int position);
    logic [RECIP_ENTRIES-1:0] column;
    logic [RECIP_BITS-1:0]    entry;
    for (int i = 0; i < RECIP_ENTRIES; i++) begin
      entry = recip_entry(i);
      column[i] = entry[position];
    end
    return column;
  endfunction

  // leading one and normalising shift
  // A zero den shifts like 1 and so gets the entry and shift of 1. The green
  // units rely on this for den = max(var + 225*eps, 1).
  logic [DEN_BITS-1:0] normal;
  logic [LEVELS-1:0]   zeros;

  always_comb begin
    normal = den;
    for (int level = LEVELS - 1; level >= 0; level--) begin
      zeros[level] = (normal >> (DEN_BITS - (1 << level))) == '0;
      if (zeros[level]) begin
        normal = normal << (1 << level);
      end
    end
  end

  logic [RECIP_INDEX_BITS-1:0] index;
  logic [5:0]                  shift_normal;

  always_ff @(posedge clk) begin
    if (advance) begin
      index <= normal[DEN_BITS-2 -: RECIP_INDEX_BITS];
      shift_normal <= 6'(DEN_BITS + 1) - 6'(zeros);
    end
  end

  // table look-up
  // Every entry lies in 8192..16383, so its top bit is 1 and only the
  // fraction below it is stored and passed on. The coefficient puts the one
  // back as a literal, to avoid a register and a tie net that fans out to
  // every product bit.
  for (genvar i = 0; i < RECIP_ENTRIES; i++) begin : g_entry_check
    if (recip_entry(i) < 8192) begin : g_entry_low
      $error("reciprocal entry %0d is below 8192", i);
    end
  end

  logic [RECIP_FRACTION_BITS-1:0] fraction;

  for (genvar position = 0; position < RECIP_FRACTION_BITS; position++) begin : g_column
    localparam logic [RECIP_ENTRIES-1:0] COLUMN = recip_column(position);

    assign fraction[position] = COLUMN[index];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      recip_fraction <= fraction;
      shift <= shift_normal;
    end
  end

endmodule
