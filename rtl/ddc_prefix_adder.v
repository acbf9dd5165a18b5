module ddc_prefix_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    function integer level_count;
        input integer width;
        integer span;
        begin
            level_count = 0;
            for (span = 1; span < width; span = span * 2)
                level_count = level_count + 1;
        end
    endfunction

    localparam LEVELS = level_count(WIDTH);

    wire [WIDTH-1:0] propagate = a ^ b;
    wire [WIDTH-1:0] carry_generate = a & b;

    // kogge-stone levels, carry_in merged into bit 0
    genvar level;
    genvar position;
    generate
        for (level = 0; level <= LEVELS; level = level + 1) begin : prefix
            localparam SPAN = 1 << (level - 1);

            // the last level's propagate terms and top generate bit are not needed
            /* verilator lint_off UNUSEDSIGNAL */
            wire [WIDTH-1:0] group_generate;
            wire [WIDTH-1:0] group_propagate;
            /* verilator lint_on UNUSEDSIGNAL */

            if (level == 0) begin : inputs
                assign group_generate = {carry_generate[WIDTH-1:1], carry_generate[0] | (propagate[0] & carry_in)};
                assign group_propagate = propagate;
            end else begin : combine
                for (position = 0; position < WIDTH; position = position + 1) begin : node
                    if (position >= SPAN) begin : merge
                        assign group_generate[position] = prefix[level-1].group_generate[position] | (prefix[level-1].group_propagate[position] & prefix[level-1].group_generate[position-SPAN]);
                        assign group_propagate[position] = prefix[level-1].group_propagate[position] & prefix[level-1].group_propagate[position-SPAN];
                    end else begin : hold
                        assign group_generate[position] = prefix[level-1].group_generate[position];
                        assign group_propagate[position] = prefix[level-1].group_propagate[position];
                    end
                end
            end
        end
    endgenerate

    assign sum = propagate ^ {prefix[LEVELS].group_generate[WIDTH-2:0], carry_in};

endmodule
