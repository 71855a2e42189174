// The request gate of mutant 93's proof (tests/cases/mutant_axi_reset_cluster.v), which the
// proof of its condition on the top (tests/formal/request_gate_harness.sv) reads as well.
// Passes the request from the second clk edge after a core reset ends, and holds it low before.
module mutant_request_gate (
    input  wire clk,
    input  wire core_rst_n,
    input  wire request,
    output wire gated
);

    reg armed;
    reg open;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            armed <= 1'b0;
            open  <= 1'b0;
        end else begin
            armed <= 1'b1;
            open  <= armed;
        end
    end

    assign gated = request & open;

endmodule
