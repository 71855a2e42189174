// Output FIFO and output register of a lane.
module lane_fifo (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push_valid,
    input  wire [39:0] push_data,

    output reg         out_valid,
    input  wire        out_ready,
    output wire [15:0] out_i,
    output wire [15:0] out_q,
    output wire [4:0]  out_tag,
    output wire        out_symbol,
    output wire        out_frame,
    output wire        out_null,

    output wire        taken
);

    reg [39:0] entries [0:15];
    reg [39:0] head;
    reg [3:0]  write_pointer;
    reg [3:0]  read_pointer;
    reg [4:0]  count;

    // HEAD REGISTER
    // The ready reaches the head register through the enable term alone.
    wire filled = count != 5'd0;
    wire head_load = ~out_valid | out_ready;
    wire pop = head_load & filled;
    wire bypass = head_load & ~filled;
    wire store = push_valid & ~bypass;

    // The head loads only a real entry and starts from reset, so the markers
    // are never unknown while out_valid is low.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 40'd0;
        end else if (head_load & (filled | push_valid)) begin
            head <= filled ? entries[read_pointer] : push_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (head_load) begin
            out_valid <= filled | push_valid;
        end
    end

    assign out_i = head[39:24];
    assign out_q = head[23:8];
    assign out_tag = head[7:3];
    assign out_symbol = head[2];
    assign out_frame = head[1];
    assign out_null = head[0];
    assign taken = out_valid & out_ready;

    // ENTRIES
    always @(posedge clk) begin
        if (store) begin
            entries[write_pointer] <= push_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer <= 4'd0;
            count <= 5'd0;
        end else begin
            write_pointer <= write_pointer + {3'd0, store};
            read_pointer <= read_pointer + {3'd0, pop};
            count <= count + {4'd0, store} - {4'd0, pop};
        end
    end

endmodule
