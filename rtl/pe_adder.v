// 32-bit Kogge-Stone adder, written out so that its depth does not depend on the adder mapping in synthesis
module pe_adder (
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire        carry_in,
    output wire [31:0] sum
);

    wire [31:0] propagate;
    wire [31:0] generate_bit;

    assign propagate = in_a ^ in_b;
    assign generate_bit = in_a & in_b;

    // level 0 folds the carry in into bit 0
    wire [31:0] group_generate [0:5];
    wire [31:0] group_propagate [0:5];

    assign group_generate[0] = {generate_bit[31:1], generate_bit[0] | (propagate[0] & carry_in)};
    assign group_propagate[0] = propagate;

    // prefix levels with spans 1, 2, 4, 8 and 16
    genvar level;
    genvar position;

    generate
        for (level = 0; level < 5; level = level + 1) begin : g_level
            for (position = 0; position < 32; position = position + 1) begin : g_position
                if (position < (1 << level)) begin : g_pass
                    assign group_generate[level + 1][position] = group_generate[level][position];
                    assign group_propagate[level + 1][position] = group_propagate[level][position];
                end else begin : g_merge
                    assign group_generate[level + 1][position] = group_generate[level][position]
                                                               | (group_propagate[level][position] & group_generate[level][position - (1 << level)]);
                    assign group_propagate[level + 1][position] = group_propagate[level][position] & group_propagate[level][position - (1 << level)];
                end
            end
        end
    endgenerate

    // bit i takes the group carry of bits i-1 to 0
    assign sum = propagate ^ {group_generate[5][30:0], carry_in};

endmodule
