// Read-data comparator beside one SRAM macro of the memory self-test.
module mbist_check #(
    parameter WIDTH = 32
) (
    input              compare,
    input  [WIDTH-1:0] expected,
    input  [WIDTH-1:0] read_data,
    output             fail
);

    assign fail = compare & |(read_data ^ expected);

endmodule
