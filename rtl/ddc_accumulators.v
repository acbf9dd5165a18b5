module ddc_accumulators (
    input  wire        clk,
    input  wire        clk_accumulate,
    input  wire        clk_core,
    input  wire        rst,
    input  wire        first,
    input  wire [31:0] corrected_16,
    input  wire [63:0] yi_data,
    input  wire [1:0]  select,
    output reg  [47:0] acc_data
);

    // own y from stage 16 to the yi input register at stage 19
    reg [31:0] own_17;
    reg [31:0] own_18;
    reg [31:0] own_19;
    reg [63:0] neighbours;
    reg [15:0] left_previous;

    always @(posedge clk) begin
        own_17 <= corrected_16;
        own_18 <= own_17;
        own_19 <= own_18;
        neighbours <= yi_data;
        left_previous <= neighbours[63:48];
    end

    // y[n0-1] is rel 3 slot 1 of the word before
    wire [15:0] own_slot0 = own_19[15:0];
    wire [15:0] own_slot1 = own_19[31:16];
    wire [15:0] right_slot0 = neighbours[15:0];
    wire [15:0] right_slot1 = neighbours[31:16];
    wire [15:0] left_slot1 = neighbours[47:32];
    wire [15:0] left_slot0 = left_previous;

    // stages 20 and 21: products, slot 0 in the low half
    wire [63:0] power;
    wire [63:0] left;
    wire [63:0] right;

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : lane_slot
            wire [15:0] own = slot ? own_slot1 : own_slot0;

            ddc_multiplier #(
                .A_WIDTH   (16),
                .B_WIDTH   (16),
                .OUT_WIDTH (32)
            ) u_power (
                .clk     (clk),
                .a       (own),
                .b       (own),
                .negate  (1'b0),
                .product (power[32*slot +: 32])
            );

            ddc_multiplier #(
                .A_WIDTH   (16),
                .B_WIDTH   (16),
                .OUT_WIDTH (32)
            ) u_left (
                .clk     (clk),
                .a       (slot ? left_slot1 : left_slot0),
                .b       (own),
                .negate  (1'b0),
                .product (left[32*slot +: 32])
            );

            ddc_multiplier #(
                .A_WIDTH   (16),
                .B_WIDTH   (16),
                .OUT_WIDTH (32)
            ) u_right (
                .clk     (clk),
                .a       (slot ? right_slot1 : right_slot0),
                .b       (own),
                .negate  (1'b0),
                .product (right[32*slot +: 32])
            );
        end
    endgenerate

    wire [16:0] mean_sum;

    ddc_prefix_adder #(
        .WIDTH    (17)
    ) u_mean_pair (
        .a        ({own_slot0[15], own_slot0}),
        .b        ({own_slot1[15], own_slot1}),
        .carry_in (1'b0),
        .sum      (mean_sum)
    );

    reg [16:0] mean_20;
    reg [16:0] mean_21;

    always @(posedge clk) begin
        mean_20 <= mean_sum;
        mean_21 <= mean_20;
    end

    // stage 22: the sums are kept in carry-save form so that a 48-bit carry chain
    // never follows the products. The first gated edge of a burst loads, later edges add.
    reg [95:0] mean_total;
    reg [95:0] power_total;
    reg [95:0] left_total;
    reg [95:0] right_total;

    wire [95:0] mean_next;
    wire [95:0] power_next;
    wire [95:0] left_next;
    wire [95:0] right_next;

    ddc_csa_tree #(
        .WIDTH    (48),
        .ROWS     (3),
        .OUT_ROWS (2)
    ) u_mean (
        .rows_in  ({{31{mean_21[16]}}, mean_21, first ? 96'd0 : mean_total}),
        .rows_out (mean_next)
    );

    ddc_csa_tree #(
        .WIDTH    (48),
        .ROWS     (4),
        .OUT_ROWS (2)
    ) u_power (
        .rows_in  ({{16{power[63]}}, power[63:32], {16{power[31]}}, power[31:0], first ? 96'd0 : power_total}),
        .rows_out (power_next)
    );

    ddc_csa_tree #(
        .WIDTH    (48),
        .ROWS     (4),
        .OUT_ROWS (2)
    ) u_left (
        .rows_in  ({{16{left[63]}}, left[63:32], {16{left[31]}}, left[31:0], first ? 96'd0 : left_total}),
        .rows_out (left_next)
    );

    ddc_csa_tree #(
        .WIDTH    (48),
        .ROWS     (4),
        .OUT_ROWS (2)
    ) u_right (
        .rows_in  ({{16{right[63]}}, right[63:32], {16{right[31]}}, right[31:0], first ? 96'd0 : right_total}),
        .rows_out (right_next)
    );

    always @(posedge clk_accumulate) begin
        if (rst) begin
            mean_total <= 96'd0;
            power_total <= 96'd0;
            left_total <= 96'd0;
            right_total <= 96'd0;
        end else begin
            mean_total <= mean_next;
            power_total <= power_next;
            left_total <= left_next;
            right_total <= right_next;
        end
    end

    // read back on the ungated clock, the two rows added here
    reg [95:0] selected;

    always @(*) begin
        case (select)
            2'd0: selected = mean_total;
            2'd1: selected = power_total;
            2'd2: selected = left_total;
            default: selected = right_total;
        endcase
    end

    wire [47:0] resolved;

    ddc_prefix_adder #(
        .WIDTH    (48)
    ) u_resolve (
        .a        (selected[47:0]),
        .b        (selected[95:48]),
        .carry_in (1'b0),
        .sum      (resolved)
    );

    always @(posedge clk_core) begin
        acc_data <= resolved;
    end

endmodule
