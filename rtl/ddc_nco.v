module ddc_nco (
    input  wire        clk,
    input  wire        rst,
    input  wire        restart,
    input  wire [31:0] start_phase,
    input  wire [29:0] start_frequency,
    output reg  [15:0] sine_index,
    output reg  [15:0] cosine_index,
    output reg  [1:0]  sine_negative,
    output reg  [1:0]  cosine_negative
);

    reg [31:0] phase_slot0;
    reg [31:0] phase_slot1;
    reg [28:0] frequency;

    wire [31:0] slot0_next;
    wire [31:0] slot1_next;

    // a restart adds 0 and 4f to the start phase, otherwise both slots step by 8f
    ddc_prefix_adder #(
        .WIDTH    (32)
    ) u_slot0 (
        .a        (restart ? start_phase : phase_slot0),
        .b        (restart ? 32'd0 : {frequency, 3'd0}),
        .carry_in (1'b0),
        .sum      (slot0_next)
    );

    ddc_prefix_adder #(
        .WIDTH    (32)
    ) u_slot1 (
        .a        (restart ? start_phase : phase_slot1),
        .b        (restart ? {start_frequency, 2'd0} : {frequency, 3'd0}),
        .carry_in (1'b0),
        .sum      (slot1_next)
    );

    always @(posedge clk) begin
        if (rst) begin
            frequency <= 29'd0;
            phase_slot0 <= 32'd0;
            phase_slot1 <= 32'd0;
        end else begin
            if (restart)
                frequency <= start_frequency[28:0];
            phase_slot0 <= slot0_next;
            phase_slot1 <= slot1_next;
        end
    end

    // table indexes and signs are registered beside the phase, which gives the
    // table lookup a whole cycle and drivers of its own. They follow the reset phase
    // one cycle later, so they need no reset of their own.
    wire [7:0] slot0_index = slot0_next[29:22];
    wire [7:0] slot1_index = slot1_next[29:22];
    wire [1:0] slot0_quadrant = slot0_next[31:30];
    wire [1:0] slot1_quadrant = slot1_next[31:30];

    always @(posedge clk) begin
        sine_index <= {slot1_index ^ {8{slot1_quadrant[0]}}, slot0_index ^ {8{slot0_quadrant[0]}}};
        cosine_index <= {slot1_index ^ {8{~slot1_quadrant[0]}}, slot0_index ^ {8{~slot0_quadrant[0]}}};
        sine_negative <= {slot1_quadrant[1], slot0_quadrant[1]};
        cosine_negative <= {slot1_quadrant[1] ^ slot1_quadrant[0], slot0_quadrant[1] ^ slot0_quadrant[0]};
    end

endmodule
