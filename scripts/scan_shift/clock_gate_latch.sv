module clock_gate_latch (
    input  logic CLK,
    input  logic ENA,
    input  logic SE,
    output logic GCLK
);

    logic enable;

    // the ICG cells of the Liberty files leave this latch out, so every ICG
    // master of the netlist is mapped onto this module
    always_latch
        if (!CLK)
            enable <= ENA | SE;

    assign GCLK = CLK & enable;

endmodule
