module fakeram_256x64 (
    output logic [63:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] words [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= words[addr_in];
            if (we_in)
                words[addr_in] <= wd_in;
        end
        else begin
            rd_out <= 'x;
        end
    end

endmodule
