// Function of the kit multiplexer that the reset synchronizers instantiate.
module sg13g2_mux2_1 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

// The units' clock gates are cut out of the proof, so this cell needs its pins alone.
(* blackbox *)
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);
endmodule
