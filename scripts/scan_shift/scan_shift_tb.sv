`timescale 1ns / 1ps

module scan_shift_tb;

    `include "chain_table.svh"

    localparam int MARGIN = 64;

    function automatic int longest_chain();
        int longest = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            if (CHAIN_LENGTH[chain] > longest)
                longest = CHAIN_LENGTH[chain];
        return longest;
    endfunction

    localparam int CYCLES = 2 * longest_chain() + MARGIN;

    logic                   clk = 1'b0;
    logic [CHAIN_COUNT-1:0] scan_in = '0;
    logic [CHAIN_COUNT-1:0] scan_out;
    logic [CHAIN_COUNT-1:0] applied [CYCLES];
    int                     checked [CHAIN_COUNT] = '{default: 0};
    int                     mismatches [CHAIN_COUNT] = '{default: 0};
    int unsigned            state = 32'h1f2e3d4c;

    bergelmir_dms dut (
        .clk,
        .rst_n         (1'b1),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in,
        .scan_out,
        .s_axis_tvalid (1'b0),
        .s_axis_tready (),
        .s_axis_tdata  ('0),
        .s_axis_tuser  ('0),
        .s_axis_tlast  (1'b0),
        .m_axis_tvalid (),
        .m_axis_tready (1'b0),
        .m_axis_tdata  (),
        .m_axis_tuser  (),
        .m_axis_tlast  ()
    );

    always #5 clk = ~clk;

    // xorshift keeps the pattern the same on every simulator
    function automatic int unsigned next_random(int unsigned value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // scan_out is sampled on the falling edge, ahead of the next input
    initial begin
        int total;
        int unchecked;

        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                int   source;
                logic expected;
                source = cycle - CHAIN_LENGTH[chain];
                if (source < 0)
                    continue;
                expected = applied[source][chain] ^ CHAIN_INVERTED[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (mismatches[chain] < 4)
                        $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
                    mismatches[chain]++;
                end
            end

            state = next_random(state);
            applied[cycle] = state[CHAIN_COUNT-1:0];
            scan_in = applied[cycle];
        end

        total = 0;
        unchecked = 0;
        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            $display("chain %2d  length %5d  %s  checked %5d  mismatches %0d", chain, CHAIN_LENGTH[chain],
                     CHAIN_INVERTED[chain] ? "inverting" : "direct   ", checked[chain], mismatches[chain]);
            total += mismatches[chain];
            if (checked[chain] == 0)
                unchecked++;
        end
        $display("shift done: %0d cycles, %0d mismatches, %0d chains unchecked", CYCLES, total, unchecked);
        $finish;
    end

endmodule
