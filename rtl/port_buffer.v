// Input port register with a four-entry buffer behind a registered ready.
module port_buffer #(
    parameter WIDTH = 40
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             enable,     // low keeps the port closed
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_take,
    output wire [WIDTH-1:0] out_data
);

    // PIN REGISTER
    reg             pin_valid;
    reg [WIDTH-1:0] pin_data;

    wire accept = in_valid & in_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            pin_valid <= 1'b0;
        else
            pin_valid <= accept;
    end

    always @(posedge clk) begin
        pin_data <= in_data;
    end

    // BUFFER
    reg [WIDTH-1:0] storage [0:3];
    reg [2:0]       write_pointer;
    reg [2:0]       read_pointer;

    wire [2:0] count = write_pointer - read_pointer;
    wire       take  = out_take & out_valid;

    assign out_valid = (count != 3'd0);
    assign out_data  = storage[read_pointer[1:0]];

    always @(posedge clk) begin
        if (pin_valid)
            storage[write_pointer[1:0]] <= pin_data;
    end

    // The ready is a register, so it is lowered while the value in the pin
    // register and one more accepted behind it would still fit.
    wire [2:0] count_next = count + {2'd0, pin_valid} - {2'd0, take};
    wire [2:0] committed  = count_next + {2'd0, accept};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            in_ready      <= 1'b0;
        end else begin
            if (pin_valid)
                write_pointer <= write_pointer + 3'd1;
            if (take)
                read_pointer <= read_pointer + 3'd1;
            in_ready <= enable & (committed < 3'd4);
        end
    end

endmodule
