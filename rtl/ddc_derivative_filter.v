module ddc_derivative_filter #(
    parameter TAPS = 9
) (
    input  wire         clk,
    input  wire [31:0]  own,
    input  wire [95:0]  relative,
    output wire [31:0]  own_centre,
    output reg  [31:0]  derivative
);

    `include "ddc_derivative_taps.vh"

    localparam HALF = (TAPS - 1) / 2;
    localparam MAX_POSITION = 14;

    // canonical signed digit of a coefficient at one bit position
    function integer csd_digit;
        input integer value;
        input integer position;
        integer rest;
        integer step;
        integer digit;
        begin
            rest = value;
            csd_digit = 0;
            for (step = 0; step <= position; step = step + 1) begin
                if (rest[0])
                    digit = 2 - (rest & 3);
                else
                    digit = 0;
                csd_digit = digit;
                rest = (rest - digit) >>> 1;
            end
        end
    endfunction

    function integer rows_before;
        input integer index;
        input integer position;
        integer tap;
        integer bit_position;
        begin
            rows_before = 0;
            for (tap = 1; tap <= HALF; tap = tap + 1)
                for (bit_position = 0; bit_position <= MAX_POSITION; bit_position = bit_position + 1)
                    if ((tap < index || (tap == index && bit_position < position)) && csd_digit(derivative_tap(TAPS, tap), bit_position) != 0)
                        rows_before = rows_before + 1;
        end
    endfunction

    function integer magnitude_sum;
        input integer taps;
        integer tap;
        integer value;
        begin
            magnitude_sum = 0;
            for (tap = 1; tap <= (taps - 1) / 2; tap = tap + 1) begin
                value = derivative_tap(taps, tap);
                magnitude_sum = magnitude_sum + (value < 0 ? -value : value);
            end
        end
    endfunction

    // width that holds sum(|c|) * 2 * 32767 plus the rounding half, with sign
    function integer sum_width;
        input integer taps;
        integer limit;
        begin
            limit = magnitude_sum(taps) * 65534 + 8192;
            sum_width = 1;
            while (limit > 0) begin
                limit = limit >>> 1;
                sum_width = sum_width + 1;
            end
        end
    endfunction

    localparam WIDTH = sum_width(TAPS);
    localparam ROWS = rows_before(HALF + 1, 0) + 1;

    // sign-extension constants of all rows, the +1 of negative rows, and the rounding half
    function [WIDTH-1:0] row_constant;
        input integer taps;
        reg [63:0] total;
        integer tap;
        integer bit_position;
        integer digit;
        begin
            total = 64'd8192;
            for (tap = 1; tap <= (taps - 1) / 2; tap = tap + 1)
                for (bit_position = 0; bit_position <= MAX_POSITION; bit_position = bit_position + 1) begin
                    digit = csd_digit(derivative_tap(taps, tap), bit_position);
                    if (digit != 0)
                        total = total - (64'd1 << (16 + bit_position));
                    if (digit < 0)
                        total = total + (64'd1 << bit_position);
                end
            row_constant = total[WIDTH-1:0];
        end
    endfunction

    // window: next word at stage 8, centre word at 9, tail of the previous word at 10
    reg [127:0]        window_next;
    reg [127:0]        window_centre;
    reg [16*HALF-1:0]  window_previous;

    // eight samples of one word in stream order, own slot 0 first
    wire [127:0] arriving = {relative[95:80], relative[63:48], relative[31:16], own[31:16],
                             relative[79:64], relative[47:32], relative[15:0], own[15:0]};

    always @(posedge clk) begin
        window_next <= arriving;
        window_centre <= window_next;
        window_previous <= window_centre[127:128-16*HALF];
    end

    assign own_centre = {window_centre[79:64], window_centre[15:0]};

    // short filters never read the two centre samples
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16*(2*HALF+5)-1:0] span;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        if (HALF > 3) begin : reach_next
            assign span = {window_next[16*(HALF-3)-1:0], window_centre, window_previous};
        end else begin : centre_only
            assign span = {window_centre[16*(HALF+5)-1:0], window_previous};
        end
    endgenerate

    genvar slot;
    genvar tap;
    genvar bit_position;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : lane_slot
            localparam CENTRE = HALF + 4 * slot;

            // stage 10: x[n+i] - x[n-i]
            reg [17*HALF-1:0] differences;

            for (tap = 1; tap <= HALF; tap = tap + 1) begin : difference
                wire [15:0] ahead = span[16*(CENTRE+tap) +: 16];
                wire [15:0] behind = span[16*(CENTRE-tap) +: 16];
                wire [16:0] value;

                ddc_prefix_adder #(
                    .WIDTH    (17)
                ) u_subtract (
                    .a        ({ahead[15], ahead}),
                    .b        (~{behind[15], behind}),
                    .carry_in (1'b1),
                    .sum      (value)
                );

                always @(posedge clk) begin
                    differences[17*(tap-1) +: 17] <= value;
                end
            end

            // stage 11: one row per nonzero digit, reduced to three rows. Each row holds
            // its difference with the sign bit inverted, and the constant row takes
            // back 2^16 per row, so no row needs sign extension.
            wire [ROWS*WIDTH-1:0] rows;

            for (tap = 1; tap <= HALF; tap = tap + 1) begin : coefficient
                wire [16:0] value = differences[17*(tap-1) +: 17];

                for (bit_position = 0; bit_position <= MAX_POSITION; bit_position = bit_position + 1) begin : digit
                    localparam DIGIT = csd_digit(derivative_tap(TAPS, tap), bit_position);
                    localparam ROW = rows_before(tap, bit_position);

                    if (DIGIT > 0) begin : add
                        wire [16:0] flipped = {~value[16], value[15:0]};
                        assign rows[ROW*WIDTH +: WIDTH] = {{(WIDTH-17){1'b0}}, flipped} << bit_position;
                    end else if (DIGIT < 0) begin : subtract
                        wire [16:0] flipped = {value[16], ~value[15:0]};
                        assign rows[ROW*WIDTH +: WIDTH] = {{(WIDTH-17){1'b0}}, flipped} << bit_position;
                    end
                end
            end

            assign rows[(ROWS-1)*WIDTH +: WIDTH] = row_constant(TAPS);

            wire [3*WIDTH-1:0] reduced;

            ddc_csa_tree #(
                .WIDTH    (WIDTH),
                .ROWS     (ROWS),
                .OUT_ROWS (3)
            ) u_tree (
                .rows_in  (rows),
                .rows_out (reduced)
            );

            reg [3*WIDTH-1:0] partial;

            always @(posedge clk) begin
                partial <= reduced;
            end

            // stage 12: final add and round
            wire [WIDTH-1:0] sum_row;
            wire [WIDTH-1:0] carry_row;

            ddc_csa #(
                .WIDTH (WIDTH)
            ) u_last (
                .a     (partial[WIDTH-1:0]),
                .b     (partial[2*WIDTH-1:WIDTH]),
                .c     (partial[3*WIDTH-1:2*WIDTH]),
                .sum   (sum_row),
                .carry (carry_row)
            );

            // the low 14 bits only carry into the rounded result
            /* verilator lint_off UNUSEDSIGNAL */
            wire [WIDTH-1:0] total;
            /* verilator lint_on UNUSEDSIGNAL */

            ddc_prefix_adder #(
                .WIDTH    (WIDTH)
            ) u_adder (
                .a        (sum_row),
                .b        (carry_row),
                .carry_in (1'b0),
                .sum      (total)
            );

            // d keeps a quarter of the filter gain, so a full-scale tone never clips it
            wire [15:0] rounded;

            if (WIDTH - 14 >= 16) begin : clamp
                ddc_saturate #(
                    .IN_WIDTH  (WIDTH-14),
                    .OUT_WIDTH (16)
                ) u_saturate (
                    .value  (total[WIDTH-1:14]),
                    .result (rounded)
                );
            end else begin : extend
                assign rounded = {{(30-WIDTH){total[WIDTH-1]}}, total[WIDTH-1:14]};
            end

            always @(posedge clk) begin
                derivative[16*slot +: 16] <= rounded;
            end
        end
    endgenerate

endmodule
