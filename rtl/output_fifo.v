// Small FIFO whose head feeds an output register held by the downstream ready.
module output_fifo #(
    parameter WIDTH      = 39,
    parameter DEPTH_LOG2 = 3
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    output wire             pop,        // head moved into the output register
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]    storage [0:DEPTH-1];
    reg [DEPTH_LOG2:0] write_pointer;
    reg [DEPTH_LOG2:0] read_pointer;

    wire not_empty = (write_pointer != read_pointer);

    // The output register loads whenever it is empty or being taken. Its enables
    // are at most two gates from out_ready, because the ready acts in the cycle
    // in which it is sampled.
    wire load = out_ready | ~out_valid;

    assign pop = load & not_empty;

    // STORAGE
    always @(posedge clk) begin
        if (push)
            storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    end

    // POINTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= {(DEPTH_LOG2+1){1'b0}};
            read_pointer  <= {(DEPTH_LOG2+1){1'b0}};
        end else begin
            if (push)
                write_pointer <= write_pointer + 1'b1;
            if (pop)
                read_pointer <= read_pointer + 1'b1;
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data  <= {WIDTH{1'b0}};
        end else begin
            if (load)
                out_valid <= not_empty;
            if (pop)
                out_data <= storage[read_pointer[DEPTH_LOG2-1:0]];
        end
    end

endmodule
