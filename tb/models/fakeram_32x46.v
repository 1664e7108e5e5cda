// Simulation model of the 32x46 SRAM macro with a plain overwrite.
// The kit's own model ORs the write data into the old word, which breaks
// March C- and reloads, so every simulation of this project uses this one.
module fakeram_32x46 (
    output reg  [45:0] rd_out,
    input  wire [4:0]  addr_in,
    input  wire        we_in,
    input  wire [45:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    reg [45:0] mem [0:31];

    // Stuck bit for the MBIST fault run
    //
    // +mbist_fault=NAME,ADDRESS,BIT[,VALUE] makes one bit of one word read as VALUE (0 if
    // not given) in every macro whose hierarchical name ends in the levels of NAME, for example
    // +mbist_fault=u_pe0.u_field1.u_macro,19,37. Without the plusarg no bit is stuck.
    reg       fault_on = 1'b0;
    reg [4:0] fault_address = 5'd0;
    reg [5:0] fault_bit = 6'd0;
    reg       fault_value = 1'b0;

    string    fault_text;
    string    own_name;
    integer   fault_number [0:2];
    integer   name_length;
    integer   field;
    integer   position;
    integer   other;
    reg       malformed;
    reg       name_match;
    reg       level_start;
    reg [7:0] character;
    reg [7:0] next_character;
    string    plain;
    string    own_plain;
    string    pattern_plain;

    initial begin
        if ($value$plusargs("mbist_fault=%s", fault_text)) begin
            // NAME up to the first comma, then up to three decimal numbers
            fault_number[0] = 0;
            fault_number[1] = 0;
            fault_number[2] = 0;
            name_length = fault_text.len();
            field = 0;
            malformed = 1'b0;
            for (position = 0; position < fault_text.len(); position = position + 1) begin
                character = fault_text[position];
                if (character == ",") begin
                    if (field == 0)
                        name_length = position;
                    field = field + 1;
                end else if (field > 3 || (field > 0 && (character < "0" || character > "9"))) begin
                    malformed = 1'b1;
                end else if (field > 0) begin
                    fault_number[field - 1] = fault_number[field - 1] * 10 + (character - "0");
                end
            end

            // Names compare without escapes and without the u_ prefixes of their
            // levels, which netlist simulations may double (u_u_pe0 for u_pe0)
            $sformat(own_name, "%m");
            own_plain = "";
            pattern_plain = "";
            for (field = 0; field < 2; field = field + 1) begin
                plain = "";
                level_start = 1'b1;
                position = 0;
                other = field == 0 ? own_name.len() : name_length;
                while (position < other) begin
                    character = field == 0 ? own_name[position] : fault_text[position];
                    next_character = position + 1 < other ? (field == 0 ? own_name[position + 1] : fault_text[position + 1]) : 8'd0;
                    if (character == "\\" || character == " ") begin
                        position = position + 1;
                    end else if (level_start && character == "u" && next_character == "_") begin
                        position = position + 2;
                    end else begin
                        if (field == 0)
                            plain = {plain, own_name.substr(position, position)};
                        else
                            plain = {plain, fault_text.substr(position, position)};
                        level_start = character == ".";
                        position = position + 1;
                    end
                end
                if (field == 0)
                    own_plain = plain;
                else
                    pattern_plain = plain;
            end
            name_match = pattern_plain.len() > 0
                && (own_plain == pattern_plain
                    || (own_plain.len() > pattern_plain.len()
                        && own_plain.substr(own_plain.len() - pattern_plain.len() - 1, own_plain.len() - 1)
                           == {".", pattern_plain}));

            if (name_match) begin
                if (malformed || field < 2 || fault_number[0] > 31 || fault_number[1] > 45 || fault_number[2] > 1) begin
                    $display("BENCH FAIL +mbist_fault=%0s gives no word and bit of %0s", fault_text, own_name);
                end else begin
                    fault_on = 1'b1;
                    fault_address = fault_number[0];
                    fault_bit = fault_number[1];
                    fault_value = fault_number[2];
                    $display("%0s: bit %0d of word %0d stuck at %0d", own_name, fault_bit, fault_address, fault_value);
                end
            end
        end
    end

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                mem[addr_in] <= wd_in;
            rd_out <= mem[addr_in];
            if (fault_on && addr_in == fault_address)
                rd_out[fault_bit] <= fault_value;
        end
    end

endmodule
