module ddc_halfband_sum #(
    parameter STAGE = 1,
    parameter PAIRS = 3,
    parameter MIDDLE_ROWS = 4,
    parameter FINAL_REGISTER = 0
) (
    input  wire                clk,
    input  wire [16*PAIRS-1:0] early,
    input  wire [16*PAIRS-1:0] late,
    input  wire [15:0]         centre,
    output wire [15:0]         result
);

    `include "ddc_halfband_taps.vh"

    localparam SOURCE_WIDTH = 17;
    localparam MAX_SHIFT = 17;
    localparam MAX_ROWS = (PAIRS + 1) * (MAX_SHIFT + 1);

    function integer tap_value;
        input integer source;
        begin
            if (source == PAIRS)
                tap_value = (STAGE == 1) ? hb1_tap(0) : hb2_tap(0);
            else
                tap_value = (STAGE == 1) ? hb1_tap(2*source + 1) : hb2_tap(2*source + 1);
        end
    endfunction

    // non-adjacent form, two bits a position: 01 adds, 11 subtracts
    function [2*MAX_SHIFT+1:0] csd_code;
        input integer value;
        integer magnitude;
        integer digit;
        integer position;
        begin
            magnitude = (value < 0) ? -value : value;
            csd_code = {(2*MAX_SHIFT+2){1'b0}};
            for (position = 0; position <= MAX_SHIFT; position = position + 1) begin
                if (magnitude % 2 != 0)
                    digit = 2 - (magnitude % 4);
                else
                    digit = 0;
                magnitude = (magnitude - digit) / 2;
                if (digit != 0)
                    csd_code[2*position +: 2] = ((digit < 0) != (value < 0)) ? 2'b11 : 2'b01;
            end
        end
    endfunction

    function integer product_rows;
        input integer base;
        reg [2*MAX_SHIFT+1:0] code;
        integer source;
        integer position;
        begin
            product_rows = base;
            for (source = 0; source <= PAIRS; source = source + 1) begin
                code = csd_code(tap_value(source));
                for (position = 0; position <= MAX_SHIFT; position = position + 1)
                    if (code[2*position])
                        product_rows = product_rows + 1;
            end
        end
    endfunction

    // source, shift and sign of every product row, packed as source*256 + shift*2 + negative
    function [16*MAX_ROWS-1:0] row_table;
        input integer first_row;
        reg [2*MAX_SHIFT+1:0] code;
        integer source;
        integer position;
        integer count;
        begin
            row_table = {(16*MAX_ROWS){1'b0}};
            count = first_row;
            for (source = 0; source <= PAIRS; source = source + 1) begin
                code = csd_code(tap_value(source));
                for (position = 0; position <= MAX_SHIFT; position = position + 1)
                    if (code[2*position]) begin
                        row_table[16*count +: 16] = {source[7:0], position[6:0], code[2*position+1]};
                        count = count + 1;
                    end
            end
        end
    endfunction

    function integer sum_width;
        input [63:0] rounding;
        reg [63:0] bound;
        integer source;
        integer magnitude;
        integer width;
        begin
            bound = rounding;
            for (source = 0; source <= PAIRS; source = source + 1) begin
                magnitude = tap_value(source);
                if (magnitude < 0)
                    magnitude = -magnitude;
                bound = bound + magnitude * ((source == PAIRS) ? 64'd32768 : 64'd65536);
            end
            width = 1;
            while ((64'd1 << (width - 1)) <= bound)
                width = width + 1;
            sum_width = width;
        end
    endfunction

    localparam PRODUCT_ROWS = product_rows(0);
    localparam [16*MAX_ROWS-1:0] ROW_TABLE = row_table(0);
    localparam ROWS = PRODUCT_ROWS + 1;
    localparam WIDTH = sum_width(64'd32768);
    localparam HIGH_WIDTH = WIDTH - 16;

    // each row adds its source with the sign bit inverted, which is the source plus
    // 2^16. the constant row takes those offsets back, adds one for every negated row
    // and carries the rounding half.
    function [WIDTH-1:0] constant_row;
        input [63:0] rounding;
        reg [63:0] total;
        integer row;
        integer code;
        integer shift;
        begin
            total = rounding;
            for (row = 0; row < PRODUCT_ROWS; row = row + 1) begin
                code = {16'd0, ROW_TABLE[16*row +: 16]};
                shift = (code % 256) / 2;
                total = total - (64'd1 << (shift + SOURCE_WIDTH - 1));
                if (code % 2 != 0)
                    total = total + (64'd1 << shift);
            end
            constant_row = total[WIDTH-1:0];
        end
    endfunction

    // pre-add
    reg [SOURCE_WIDTH*PAIRS-1:0] pair_sum_q;
    reg [SOURCE_WIDTH-1:0]       centre_q;

    genvar pair;
    generate
        for (pair = 0; pair < PAIRS; pair = pair + 1) begin : pre_add
            wire [SOURCE_WIDTH-1:0] early_wide = {early[16*pair+15], early[16*pair +: 16]};
            wire [SOURCE_WIDTH-1:0] late_wide = {late[16*pair+15], late[16*pair +: 16]};
            wire [SOURCE_WIDTH-1:0] sum;

            ddc_prefix_adder #(
                .WIDTH (SOURCE_WIDTH)
            ) u_adder (
                .a        (early_wide),
                .b        (late_wide),
                .carry_in (1'b0),
                .sum      (sum)
            );

            always @(posedge clk) begin
                pair_sum_q[SOURCE_WIDTH*pair +: SOURCE_WIDTH] <= sum;
            end
        end
    endgenerate

    always @(posedge clk) begin
        centre_q <= {centre[15], centre};
    end

    // product rows
    wire [ROWS*WIDTH-1:0] rows;

    genvar row;
    generate
        for (row = 0; row < PRODUCT_ROWS; row = row + 1) begin : product
            localparam CODE = ROW_TABLE[16*row +: 16];
            localparam SOURCE = CODE / 256;
            localparam SHIFT = (CODE % 256) / 2;
            localparam NEGATIVE = CODE % 2;

            wire [SOURCE_WIDTH-1:0] value = (SOURCE == PAIRS) ? centre_q : pair_sum_q[SOURCE_WIDTH*((SOURCE == PAIRS) ? 0 : SOURCE) +: SOURCE_WIDTH];
            wire [SOURCE_WIDTH-1:0] coded = (NEGATIVE != 0) ? {value[SOURCE_WIDTH-1], ~value[SOURCE_WIDTH-2:0]} : {~value[SOURCE_WIDTH-1], value[SOURCE_WIDTH-2:0]};
            wire [WIDTH-1:0] placed = {{(WIDTH-SOURCE_WIDTH){1'b0}}, coded} << SHIFT;

            assign rows[WIDTH*row +: WIDTH] = placed;
        end
    endgenerate

    assign rows[WIDTH*PRODUCT_ROWS +: WIDTH] = constant_row(64'd32768);

    // carry-save reduction in two registered parts
    wire [MIDDLE_ROWS*WIDTH-1:0] middle;
    reg  [MIDDLE_ROWS*WIDTH-1:0] middle_q;
    wire [2*WIDTH-1:0]           reduced;
    wire [2*WIDTH-1:0]           final_rows;

    ddc_csa_tree #(
        .WIDTH    (WIDTH),
        .ROWS     (ROWS),
        .OUT_ROWS (MIDDLE_ROWS)
    ) u_first (
        .rows_in  (rows),
        .rows_out (middle)
    );

    always @(posedge clk) begin
        middle_q <= middle;
    end

    ddc_csa_tree #(
        .WIDTH    (WIDTH),
        .ROWS     (MIDDLE_ROWS),
        .OUT_ROWS (2)
    ) u_second (
        .rows_in  (middle_q),
        .rows_out (reduced)
    );

    generate
        if (FINAL_REGISTER != 0) begin : final_stage
            reg [2*WIDTH-1:0] final_q;

            always @(posedge clk) begin
                final_q <= reduced;
            end

            assign final_rows = final_q;
        end else begin : final_direct
            assign final_rows = reduced;
        end
    endgenerate

    // final add, round and saturate, the low half only carries into the result
    /* verilator lint_off UNUSEDSIGNAL */
    wire [WIDTH-1:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [HIGH_WIDTH-1:0] high_q;

    ddc_prefix_adder #(
        .WIDTH (WIDTH)
    ) u_final (
        .a        (final_rows[WIDTH-1:0]),
        .b        (final_rows[2*WIDTH-1:WIDTH]),
        .carry_in (1'b0),
        .sum      (total)
    );

    always @(posedge clk) begin
        high_q <= total[WIDTH-1:16];
    end

    ddc_saturate #(
        .IN_WIDTH  (HIGH_WIDTH),
        .OUT_WIDTH (16)
    ) u_saturate (
        .value  (high_q),
        .result (result)
    );

endmodule
