module bdms_sram_256x32 (
  input  logic        clk,
  input  logic        access,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;
  logic        access_delayed;
  logic [31:0] captured;

  // The base revision reads no field of some macros. They are kept so that
  // both revisions have the same macros.
  (* keep *) fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (address),
    .we_in   (access),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (access)
  );

  // The macro output is valid only in the cycle after an access. The capture
  // register holds it through stalls and is enabled by the delayed chip enable,
  // not by the advance enable.
  always_ff @(posedge clk) begin
    access_delayed <= access;
  end

  always_ff @(posedge clk) begin
    if (access_delayed)
      captured <= macro_data;
  end

  assign read_data = access_delayed ? macro_data : captured;

endmodule
