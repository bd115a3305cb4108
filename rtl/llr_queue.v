// Output queue of eight soft bits against the registered stall.
module llr_queue (
    input         clk,
    input         rst_n,
    input         push,
    input  [11:0] push_llr,
    input         push_last,
    input         stall,
    output        pop,
    output reg    bit_valid,
    output reg [11:0] bit_llr,
    output reg    bit_last
);

    reg [12:0] entry [0:7];
    reg [2:0]  write_pointer;
    reg [2:0]  read_pointer;
    reg [3:0]  count;

    assign pop = (count != 4'd0) & ~stall;

    // STORAGE
    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : slot
            always @(posedge clk) begin
                if (push && write_pointer == index) begin
                    entry[index] <= {push_last, push_llr};
                end
            end
        end
    endgenerate

    // POINTERS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (push && !pop) begin
                count <= count + 4'd1;
            end else if (pop && !push) begin
                count <= count - 4'd1;
            end
        end
    end

    // OUTPUT REGISTER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_valid <= 1'b0;
            bit_last <= 1'b0;
        end else begin
            bit_valid <= pop;
            if (pop) begin
                bit_last <= entry[read_pointer][12];
            end
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            bit_llr <= entry[read_pointer][11:0];
        end
    end

endmodule
