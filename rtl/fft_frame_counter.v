// Value counter that splits an FFT link stream into frames of 2048.
module fft_frame_counter (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        take,          // a value is consumed this cycle
    input  wire        last,
    output wire        expect_start,  // the next value taken opens a frame
    output wire        value_used,    // value is one of the first 2048 of a frame
    output wire        frame_start,
    output wire        frame_end,
    output wire        frame_good,    // last came with the 2048th value
    output wire [10:0] value_index
);

    reg        synced;   // a last has been seen since reset
    reg [10:0] index;
    reg        overrun;  // 2048 values have passed without last

    // STROBES
    assign expect_start = synced & ~overrun & (index == 11'd0);
    assign value_used   = take & synced & ~overrun;
    assign frame_start  = take & expect_start;
    assign frame_end    = take & synced & last;
    assign frame_good   = frame_end & ~overrun & (index == 11'd2047);
    assign value_index  = index;

    // COUNTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            synced  <= 1'b0;
            index   <= 11'd0;
            overrun <= 1'b0;
        end else if (take) begin
            if (last) begin
                synced  <= 1'b1;
                index   <= 11'd0;
                overrun <= 1'b0;
            end else if (synced) begin
                if (index == 11'd2047)
                    overrun <= 1'b1;
                index <= index + 11'd1;
            end
        end
    end

endmodule
