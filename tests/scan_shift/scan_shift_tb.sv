// Shifts a walking one, a walking zero and 0x55 through every scan chain of the netlist.
`timescale 1ns/10ps
module scan_shift_tb;

    `include "scan_chains.svh"

    localparam real PERIOD_NS = 50.0;
    localparam int MARGIN = 64;
    localparam int MAX_LENGTH = max_length();
    localparam int PATTERN_LENGTH = MAX_LENGTH + MARGIN;
    localparam int REPORTED = 5;                // mismatches printed per chain

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    reg axi_aresetn = 1'b1;
    reg test_mode = 1'b1;
    reg scan_en = 1'b1;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    int errors [CHAINS];
    int checked [CHAINS];

    function automatic int max_length();
        int longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
        end
        return longest;
    endfunction

    // Walking one over 32 bits, walking zero over 32 bits, then 0x55 sent LSB first.
    function automatic bit pattern(int position);
        if (position < 32) return position == 0;
        if (position < 64) return position != 32;
        return (position - 64) % 2 == 0;
    endfunction

    // DUT
    // Functional inputs are left open: with scan_en high no flop takes its D input.
    outhaul_sync dut (
        .clk         (clk),
        .axi_clk     (clk),
        .rst_n       (rst_n),
        .axi_aresetn (axi_aresetn),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // CLOCK
    // Both clock ports take the one tester clock, as in shift mode.
    always #(PERIOD_NS / 2) clk = ~clk;

    // SHIFT AND COMPARE
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (CHAIN_LENGTH[chain] < 1) begin
                $display("SCAN SHIFT FAIL: chain %0d has no traced length", chain);
                $error("chain %0d untraced", chain);
                $finish;
            end
            scan_in[chain] = pattern(0);
            errors[chain] = 0;
            checked[chain] = 0;
        end

        for (int cycle = 1; cycle <= PATTERN_LENGTH + MAX_LENGTH; cycle++) begin
            @(posedge clk);
            @(negedge clk);
            // After edge number cycle, chain c shows the bit sent ahead of edge cycle - length + 1.
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int position = cycle - CHAIN_LENGTH[chain];
                if (position >= 0 && position < PATTERN_LENGTH) begin
                    automatic bit expected = pattern(position) ^ CHAIN_INVERTED[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] < REPORTED) begin
                            $display("chain %0d, cycle %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                                     chain, cycle, scan_out[chain], expected, position);
                        end
                        errors[chain]++;
                    end
                end
                scan_in[chain] = cycle < PATTERN_LENGTH ? pattern(cycle) : 1'b0;
            end
        end

        begin
            automatic int failed = 0;
            for (int chain = 0; chain < CHAINS; chain++) begin
                $display("chain %2d: length %4d, %4d bits checked, %4d wrong", chain, CHAIN_LENGTH[chain],
                         checked[chain], errors[chain]);
                if (errors[chain] != 0 || checked[chain] != PATTERN_LENGTH) failed++;
            end
            if (failed != 0) begin
                $error("%0d of %0d chains fail the shift", failed, CHAINS);
                $display("SCAN SHIFT FAIL");
            end else begin
                $display("SCAN SHIFT PASS");
            end
        end
        $finish;
    end

endmodule
