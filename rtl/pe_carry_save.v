// 32-bit 3:2 carry-save adder; the carry out of bit 31 is dropped
module pe_carry_save (
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire [31:0] in_c,
    output wire [31:0] sum,
    output wire [31:0] carry
);

    wire [30:0] majority;

    assign sum = in_a ^ in_b ^ in_c;
    assign majority = (in_a[30:0] & in_b[30:0]) | (in_a[30:0] & in_c[30:0]) | (in_b[30:0] & in_c[30:0]);
    assign carry = {majority, 1'b0};

endmodule
