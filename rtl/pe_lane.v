// One 32-bit lane of the PE datapath
//
// X1 computes every single-cycle result (adder, logic, shifter, zero counts and
// compares) and the first half of the 16x16 multiply, a carry-save pair. Both go
// into one X2 register: a multiply loads the carry-save sum there and its carry
// into a second register, and X2 adds the two. For that reason x2_early holds no
// defined value after a multiply, which is safe because a multiply is always late.
module pe_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        x1_valid,
    input  wire [5:0]  x1_opcode,
    input  wire [31:0] x1_a,
    input  wire [31:0] x1_b,
    output wire [31:0] x2_early,
    output wire [31:0] x2_result
);

    // opcode decode
    wire op_pass;
    wire op_add;
    wire op_sub;
    wire op_and;
    wire op_or;
    wire op_xor;
    wire op_sll;
    wire op_srl;
    wire op_sra;
    wire op_clz;
    wire op_ctz;
    wire op_eq;
    wire op_ne;
    wire op_ltu;
    wire op_lt;
    wire op_geu;
    wire op_ge;
    wire op_mul;
    wire op_mulh;
    wire op_muls;

    assign op_pass = x1_opcode == 6'h00;
    assign op_add = x1_opcode == 6'h01;
    assign op_sub = x1_opcode == 6'h02;
    assign op_and = x1_opcode == 6'h03;
    assign op_or = x1_opcode == 6'h04;
    assign op_xor = x1_opcode == 6'h05;
    assign op_sll = x1_opcode == 6'h08;
    assign op_srl = x1_opcode == 6'h09;
    assign op_sra = x1_opcode == 6'h0a;
    assign op_clz = x1_opcode == 6'h0c;
    assign op_ctz = x1_opcode == 6'h0d;
    assign op_eq = x1_opcode == 6'h10;
    assign op_ne = x1_opcode == 6'h11;
    assign op_ltu = x1_opcode == 6'h12;
    assign op_lt = x1_opcode == 6'h13;
    assign op_geu = x1_opcode == 6'h14;
    assign op_ge = x1_opcode == 6'h15;
    assign op_mul = x1_opcode == 6'h18;
    assign op_mulh = x1_opcode == 6'h19;
    assign op_muls = x1_opcode == 6'h1a;

    wire is_multiply;
    wire is_subtract;
    wire is_compare;

    assign is_multiply = op_mul | op_mulh | op_muls;
    assign is_subtract = op_sub | op_ltu | op_lt | op_geu | op_ge;
    assign is_compare = op_eq | op_ne | op_ltu | op_lt | op_geu | op_ge;

    // adder, also the magnitude compares
    wire [31:0] adder_sum;

    pe_adder u_adder (
        .in_a(x1_a),
        .in_b(x1_b ^ {32{is_subtract}}),
        .carry_in(is_subtract),
        .sum(adder_sum)
    );

    // compares
    wire equal;
    wire less_unsigned;
    wire less_signed;
    wire compare_bit;

    assign equal = x1_a == x1_b;

    // With equal sign bits the difference cannot overflow, so its sign bit decides.
    assign less_unsigned = (x1_a[31] ^ x1_b[31]) ? x1_b[31] : adder_sum[31];
    assign less_signed = (x1_a[31] ^ x1_b[31]) ? x1_a[31] : adder_sum[31];
    assign compare_bit = (op_eq & equal)
                       | (op_ne & ~equal)
                       | (op_ltu & less_unsigned)
                       | (op_lt & less_signed)
                       | (op_geu & ~less_unsigned)
                       | (op_ge & ~less_signed);

    // Left shifts and trailing-zero counts work on the bit-reversed operand, so one
    // right shifter and one leading-zero counter serve all five operations.
    wire        reverse_input;
    wire [31:0] a_reversed;
    wire [31:0] oriented;

    assign reverse_input = op_sll | op_ctz;

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_reverse_in
            assign a_reversed[bit_index] = x1_a[31 - bit_index];
        end
    endgenerate

    assign oriented = reverse_input ? a_reversed : x1_a;

    // right shifter
    wire        fill;
    wire [31:0] shift_1;
    wire [31:0] shift_2;
    wire [31:0] shift_4;
    wire [31:0] shift_8;
    wire [31:0] shift_16;
    wire [31:0] shift_reversed;
    wire [31:0] shift_result;

    assign fill = op_sra & x1_a[31];
    assign shift_1 = x1_b[0] ? {fill, oriented[31:1]} : oriented;
    assign shift_2 = x1_b[1] ? {{2{fill}}, shift_1[31:2]} : shift_1;
    assign shift_4 = x1_b[2] ? {{4{fill}}, shift_2[31:4]} : shift_2;
    assign shift_8 = x1_b[3] ? {{8{fill}}, shift_4[31:8]} : shift_4;
    assign shift_16 = x1_b[4] ? {{16{fill}}, shift_8[31:16]} : shift_8;

    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : g_reverse_out
            assign shift_reversed[bit_index] = shift_16[31 - bit_index];
        end
    endgenerate

    assign shift_result = op_sll ? shift_reversed : shift_16;

    // zero counts
    wire [5:0] zero_count;

    pe_zero_count u_zero_count (
        .value(oriented),
        .count(zero_count)
    );

    // multiply, first half
    wire [15:0] multiplicand;
    wire [15:0] multiplier;
    wire [31:0] product_sum;
    wire [31:0] product_carry;

    assign multiplicand = op_mulh ? x1_a[31:16] : x1_a[15:0];
    assign multiplier = op_mulh ? x1_b[31:16] : x1_b[15:0];

    pe_multiplier u_multiplier (
        .multiplicand(multiplicand),
        .multiplier(multiplier),
        .signed_mode(op_muls),
        .sum(product_sum),
        .carry(product_carry)
    );

    // result select; reserved opcodes, ld and st give zero
    wire [31:0] x1_result;

    assign x1_result = ({32{op_pass}} & x1_a)
                     | ({32{op_add | op_sub}} & adder_sum)
                     | ({32{op_and}} & (x1_a & x1_b))
                     | ({32{op_or}} & (x1_a | x1_b))
                     | ({32{op_xor}} & (x1_a ^ x1_b))
                     | ({32{op_sll | op_srl | op_sra}} & shift_result)
                     | ({32{op_clz | op_ctz}} & {26'b0, zero_count})
                     | ({32{is_compare}} & {31'b0, compare_bit})
                     | ({32{is_multiply}} & product_sum);

    // X2 registers, clocked only for an instruction in X1
    wire early_clk;
    wire carry_clk;

    clock_gate u_early_gate (
        .clk(clk),
        .enable(x1_valid),
        .test_enable(scan_en),
        .gated_clk(early_clk)
    );

    clock_gate u_carry_gate (
        .clk(clk),
        .enable(x1_valid & is_multiply),
        .test_enable(scan_en),
        .gated_clk(carry_clk)
    );

    reg [31:0] early_q;
    reg        multiply_q;
    reg [31:0] carry_q;

    always @(posedge early_clk) begin
        early_q <= x1_result;
        multiply_q <= is_multiply;
    end

    always @(posedge carry_clk) begin
        carry_q <= product_carry;
    end

    // multiply, final add
    wire [31:0] product;

    pe_adder u_final_adder (
        .in_a(early_q),
        .in_b(carry_q),
        .carry_in(1'b0),
        .sum(product)
    );

    assign x2_early = early_q;
    assign x2_result = multiply_q ? product : early_q;

endmodule
