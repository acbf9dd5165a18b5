module ddc_estimator (
    input  wire         clk,
    input  wire         clk_gated,
    input  wire         rst,
    input  wire         loop_run,
    input  wire [4:0]   burst_log2,
    input  wire [15:0]  burst_gap,
    input  wire [11:0]  step_offset,
    input  wire [15:0]  step_gain,
    input  wire [15:0]  step_skew,
    input  wire [3:0]   lane_enable,
    input  wire         status_bad,
    input  wire [191:0] acc_data,
    input  wire         acc_request,
    input  wire [1:0]   acc_request_select,
    input  wire [47:0]  offset_now,
    input  wire [63:0]  gain_now,
    input  wire [63:0]  skew_now,
    output wire         acc_run,
    output wire [7:0]   acc_select,
    output wire         acc_ready,
    output wire [191:0] acc_value,
    output wire         gate_enable,
    output wire         update,
    output wire [47:0]  offset_new,
    output wire [63:0]  gain_new,
    output wire [63:0]  skew_new,
    output wire         busy
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] GAP = 2'd1;
    localparam [1:0] BURST = 2'd2;
    localparam [1:0] DECIDE = 2'd3;

    localparam [5:0] LAST_STEP = 6'd62;

    // accumulator capture below each lane, shared with the AXI reads
    reg [191:0] acc_q;

    always @(posedge clk) begin
        acc_q <= acc_data;
    end

    // sequencer on the ungated clock
    reg [1:0]  state_q;
    reg [16:0] count_q;
    reg [5:0]  step_q;
    reg        acc_run_q;
    reg        release_q;
    reg        spoiled_q;
    reg        busy_q;

    wire [4:0]  length_log2 = (burst_log2 < 5'd4) ? 5'd4 : (burst_log2 > 5'd16) ? 5'd16 : burst_log2;
    wire [16:0] burst_last = (17'd1 << length_log2) - 17'd1;
    wire        deciding = (state_q == DECIDE);
    wire        last_step = deciding & (step_q == LAST_STEP);
    wire        burst_end = (state_q == BURST) & (count_q == 17'd0);

    // bursts follow the gap directly from idle and after a decision. a gap of one
    // cycle or less from idle starts the burst at once.
    wire idle_start = (state_q == IDLE) & loop_run & (burst_gap <= 16'd1);
    wire gap_start = (state_q == GAP) & loop_run & (count_q == 17'd0);
    wire decide_start = last_step & loop_run & (burst_gap == 16'd0);
    wire start_burst = idle_start | gap_start | decide_start;

    always @(posedge clk) begin
        if (rst) begin
            state_q <= IDLE;
            count_q <= 17'd0;
            step_q <= 6'd0;
            acc_run_q <= 1'b0;
        end else begin
            if (start_burst) begin
                state_q <= BURST;
                count_q <= burst_last;
                acc_run_q <= 1'b1;
            end else begin
                case (state_q)
                    IDLE: begin
                        if (loop_run) begin
                            state_q <= GAP;
                            count_q <= {1'b0, burst_gap} - 17'd2;
                        end
                    end
                    GAP: begin
                        if (!loop_run)
                            state_q <= IDLE;
                        else
                            count_q <= count_q - 17'd1;
                    end
                    BURST: begin
                        if (count_q == 17'd0) begin
                            state_q <= DECIDE;
                            acc_run_q <= 1'b0;
                            step_q <= 6'd0;
                        end else begin
                            count_q <= count_q - 17'd1;
                        end
                    end
                    default: begin
                        if (step_q == LAST_STEP) begin
                            if (loop_run) begin
                                state_q <= GAP;
                                count_q <= {1'b0, burst_gap} - 17'd1;
                            end else begin
                                state_q <= IDLE;
                            end
                        end else begin
                            step_q <= step_q + 6'd1;
                        end
                    end
                endcase
            end
        end
    end

    // a gap, an error or a lost alignment from the burst to the update skips the decision
    always @(posedge clk) begin
        if (rst) begin
            release_q <= 1'b0;
            spoiled_q <= 1'b0;
            busy_q <= 1'b0;
        end else begin
            release_q <= last_step;
            if (start_burst)
                spoiled_q <= 1'b0;
            else if (status_bad & (acc_run_q | deciding))
                spoiled_q <= 1'b1;
            busy_q <= acc_run_q | deciding | release_q;
        end
    end

    // select schedule, by the step in which the central select register holds it
    function [1:0] scheduled_select;
        input [5:0] step;
        input [1:0] lane;
        begin
            if (step <= 6'd6)
                scheduled_select = 2'd0;
            else if (step <= 6'd12)
                scheduled_select = 2'd1;
            else if (step == 6'd13)
                scheduled_select = 2'd2;
            else if (step == 6'd14)
                scheduled_select = 2'd3;
            else if (step <= 6'd16 + {3'd0, lane, 1'b0})
                scheduled_select = 2'd2;
            else
                scheduled_select = 2'd3;
        end
    endfunction

    // AXI reads take the select only while the estimator leaves it. the select is
    // needed in one cycle only, and the value shows in acc_q four cycles later.
    wire       owner_next = burst_end | deciding;
    wire [5:0] step_next = burst_end ? 6'd0 : step_q + 6'd1;
    reg  [7:0] select_q;
    reg  [4:0] read_pipe_q;

    wire read_grant = acc_request & ~owner_next & ~(|read_pipe_q);

    integer lane;

    always @(posedge clk) begin
        if (rst) begin
            select_q <= 8'd0;
            read_pipe_q <= 5'd0;
        end else begin
            if (owner_next) begin
                for (lane = 0; lane < 4; lane = lane + 1)
                    select_q[2*lane +: 2] <= scheduled_select(step_next, lane[1:0]);
            end else if (read_grant) begin
                select_q <= {4{acc_request_select}};
            end
            read_pipe_q <= {read_pipe_q[3:0], read_grant};
        end
    end

    assign acc_ready = read_pipe_q[4];

    // datapath control by step
    reg       total_load;
    reg       total_accumulate;
    reg       total_invert;
    reg       total_add;
    reg       diff_first;
    reg       diff_second;
    reg       diff_add;
    reg [1:0] diff_lane;
    reg       skew_pass;
    reg       direction_write;
    reg [1:0] direction_kind;
    reg [1:0] direction_lane;
    reg       direction_sum;
    reg       magnitude_write;
    reg [1:0] magnitude_lane;

    always @(*) begin
        total_load = 1'b0;
        total_accumulate = 1'b0;
        total_invert = 1'b0;
        total_add = 1'b0;
        diff_first = 1'b0;
        diff_second = 1'b0;
        diff_add = 1'b0;
        diff_lane = 2'd0;
        skew_pass = 1'b0;
        direction_write = 1'b0;
        direction_kind = 2'd0;
        direction_lane = 2'd0;
        direction_sum = 1'b0;
        magnitude_write = 1'b0;
        magnitude_lane = 2'd0;
        if (deciding) begin
            case (step_q)
                6'd5, 6'd11, 6'd17: total_load = 1'b1;
                6'd18: begin
                    total_load = 1'b1;
                    total_accumulate = 1'b1;
                    total_invert = 1'b1;
                end
                6'd6, 6'd12, 6'd19: total_add = 1'b1;
                default: ;
            endcase

            // mean and power: one lane a cycle
            if (step_q >= 6'd7 && step_q <= 6'd10) begin
                diff_first = 1'b1;
                diff_lane = step_q[1:0] - 2'd3;
            end
            if (step_q >= 6'd13 && step_q <= 6'd16) begin
                diff_first = 1'b1;
                diff_lane = step_q[1:0] - 2'd1;
            end

            // skew: left, then right of the same lane
            if (step_q >= 6'd20 && step_q <= 6'd27) begin
                skew_pass = 1'b1;
                diff_first = ~step_q[0];
                diff_second = step_q[0];
                diff_lane = step_q[2:1] - 2'd2;
            end

            diff_add = (step_q >= 6'd8 && step_q <= 6'd11) || (step_q >= 6'd14 && step_q <= 6'd17) ||
                       (step_q >= 6'd22 && step_q <= 6'd28 && !step_q[0]);

            if (step_q >= 6'd9 && step_q <= 6'd12) begin
                direction_write = 1'b1;
                direction_kind = 2'd0;
                direction_lane = step_q[1:0] - 2'd1;
            end
            if (step_q >= 6'd15 && step_q <= 6'd18) begin
                direction_write = 1'b1;
                direction_kind = 2'd1;
                direction_lane = step_q[1:0] - 2'd3;
            end
            if (step_q >= 6'd23 && step_q <= 6'd29 && step_q[0]) begin
                direction_write = 1'b1;
                direction_kind = 2'd2;
                direction_lane = step_q[2:1] - 2'd3;
            end

            direction_sum = (step_q == 6'd30);

            if (step_q >= 6'd31 && step_q <= 6'd34) begin
                magnitude_write = 1'b1;
                magnitude_lane = step_q[1:0] - 2'd3;
            end
        end
    end

    // lane sets of the decision, taken when the gate has opened
    reg [3:0] enabled_q;
    reg [2:0] enabled_count_q;
    reg [3:0] balanced_q;
    reg [2:0] balanced_count_q;

    wire [3:0] balanced = lane_enable & {lane_enable[2:0], lane_enable[3]} & {lane_enable[0], lane_enable[3:1]};

    function [2:0] ones;
        input [3:0] bits;
        begin
            ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    always @(posedge clk_gated) begin
        if (deciding && step_q == 6'd1) begin
            enabled_q <= lane_enable;
            enabled_count_q <= ones(lane_enable);
            balanced_q <= balanced;
            balanced_count_q <= ones(balanced);
        end
    end

    // sum over the lane set, in two carry-save rows
    reg  [103:0] total_rows_q;
    reg  [51:0]  total_q;
    wire [3:0]   total_mask = (step_q >= 6'd17) ? balanced_q : enabled_q;
    wire [363:0] total_in;
    wire [103:0] total_out;
    wire [51:0]  total_sum;

    genvar source;
    generate
        for (source = 0; source < 4; source = source + 1) begin : total_row
            wire [51:0] value = {{4{acc_q[48*source+47]}}, acc_q[48*source +: 48]};

            assign total_in[52*source +: 52] = (total_mask[source] ? value : 52'd0) ^ {52{total_invert}};
        end
    endgenerate

    assign total_in[311:208] = total_accumulate ? total_rows_q : 104'd0;
    assign total_in[363:312] = total_invert ? 52'd4 : 52'd0;

    ddc_csa_tree #(
        .WIDTH    (52),
        .ROWS     (7),
        .OUT_ROWS (2)
    ) u_total_tree (
        .rows_in  (total_in),
        .rows_out (total_out)
    );

    ddc_prefix_adder #(
        .WIDTH (52)
    ) u_total_adder (
        .a        (total_rows_q[51:0]),
        .b        (total_rows_q[103:52]),
        .carry_in (1'b0),
        .sum      (total_sum)
    );

    always @(posedge clk_gated) begin
        if (total_load)
            total_rows_q <= total_out;
        if (total_add)
            total_q <= total_sum;
    end

    // n times one lane's sum minus the total, n = 1 to 4 as two rows
    wire [51:0]  lane_value = {{4{acc_q[48*diff_lane+47]}}, acc_q[48*diff_lane +: 48]};
    wire [2:0]   multiple = skew_pass ? balanced_count_q : enabled_count_q;
    wire [51:0]  first_row = multiple[0] ? lane_value :
                             multiple[1] ? {lane_value[50:0], 1'b0} :
                             multiple[2] ? {lane_value[49:0], 2'b00} : 52'd0;
    wire [51:0]  second_row = (multiple == 3'd3) ? {lane_value[50:0], 1'b0} : 52'd0;
    reg  [103:0] diff_rows_q;
    reg  [51:0]  diff_q;
    wire [259:0] diff_in;
    wire [103:0] diff_out;
    wire [51:0]  diff_sum;

    assign diff_in[51:0] = diff_second ? ~first_row : first_row;
    assign diff_in[103:52] = diff_second ? ~second_row : second_row;
    assign diff_in[155:104] = diff_second ? diff_rows_q[51:0] : ~total_q;
    assign diff_in[207:156] = diff_second ? diff_rows_q[103:52] : 52'd0;
    assign diff_in[259:208] = diff_second ? 52'd2 : 52'd1;

    ddc_csa_tree #(
        .WIDTH    (52),
        .ROWS     (5),
        .OUT_ROWS (2)
    ) u_diff_tree (
        .rows_in  (diff_in),
        .rows_out (diff_out)
    );

    ddc_prefix_adder #(
        .WIDTH (52)
    ) u_diff_adder (
        .a        (diff_rows_q[51:0]),
        .b        (diff_rows_q[103:52]),
        .carry_in (1'b0),
        .sum      (diff_sum)
    );

    always @(posedge clk_gated) begin
        if (diff_first | diff_second)
            diff_rows_q <= diff_out;
        if (diff_add)
            diff_q <= diff_sum;
    end

    // directions: 01 is +1, 11 is -1, 00 is 0
    reg [7:0] offset_direction_q;
    reg [7:0] gain_direction_q;
    reg [7:0] skew_direction_q;

    wire       diff_zero = ~(|diff_q);
    wire [1:0] diff_sign = diff_zero ? 2'b00 : (diff_q[51] ? 2'b11 : 2'b01);
    wire [1:0] diff_opposite = diff_zero ? 2'b00 : (diff_q[51] ? 2'b01 : 2'b11);

    always @(posedge clk_gated) begin
        if (direction_write) begin
            case (direction_kind)
                2'd0: offset_direction_q[2*direction_lane +: 2] <= enabled_q[direction_lane] ? diff_sign : 2'b00;
                2'd1: gain_direction_q[2*direction_lane +: 2] <= enabled_q[direction_lane] ? diff_sign : 2'b00;
                default: skew_direction_q[2*direction_lane +: 2] <= balanced_q[direction_lane] ? diff_opposite : 2'b00;
            endcase
        end
    end

    // skew steps with their mean removed: (|U|*dir_k - sum of dir) * STEP_SKEW
    reg  [3:0]  direction_total_q;
    reg  [79:0] magnitude_q;
    reg  [3:0]  negative_q;

    wire [3:0] skew_direction_0 = {{2{skew_direction_q[1]}}, skew_direction_q[1:0]};
    wire [3:0] skew_direction_1 = {{2{skew_direction_q[3]}}, skew_direction_q[3:2]};
    wire [3:0] skew_direction_2 = {{2{skew_direction_q[5]}}, skew_direction_q[5:4]};
    wire [3:0] skew_direction_3 = {{2{skew_direction_q[7]}}, skew_direction_q[7:6]};

    always @(posedge clk_gated) begin
        if (direction_sum)
            direction_total_q <= skew_direction_0 + skew_direction_1 + skew_direction_2 + skew_direction_3;
    end

    wire [1:0] own_direction = skew_direction_q[2*magnitude_lane +: 2];
    wire [4:0] scaled_direction = (own_direction == 2'b01) ? {2'b00, balanced_count_q} :
                                  (own_direction == 2'b11) ? 5'd0 - {2'b00, balanced_count_q} : 5'd0;
    wire [4:0] coefficient = scaled_direction - {direction_total_q[3], direction_total_q};
    wire [3:0] coefficient_size = coefficient[4] ? 4'd0 - coefficient[3:0] : coefficient[3:0];
    wire [79:0] step_rows;
    wire [39:0] step_pair;
    wire [19:0] magnitude;

    genvar weight;
    generate
        for (weight = 0; weight < 4; weight = weight + 1) begin : step_row
            assign step_rows[20*weight +: 20] = coefficient_size[weight] ? ({4'd0, step_skew} << weight) : 20'd0;
        end
    endgenerate

    ddc_csa_tree #(
        .WIDTH    (20),
        .ROWS     (4),
        .OUT_ROWS (2)
    ) u_step_tree (
        .rows_in  (step_rows),
        .rows_out (step_pair)
    );

    ddc_prefix_adder #(
        .WIDTH (20)
    ) u_step_adder (
        .a        (step_pair[19:0]),
        .b        (step_pair[39:20]),
        .carry_in (1'b0),
        .sum      (magnitude)
    );

    always @(posedge clk_gated) begin
        if (magnitude_write) begin
            magnitude_q[20*magnitude_lane +: 20] <= magnitude;
            negative_q[magnitude_lane] <= coefficient[4];
        end
    end

    // each correction is read, stepped and saturated in the update cycle itself, so a
    // firmware write in that cycle simply wins and no stale value is written back.
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : correction
            wire [1:0]  offset_direction = offset_direction_q[2*k +: 2];
            wire [1:0]  gain_direction = gain_direction_q[2*k +: 2];
            wire [13:0] offset_step = (offset_direction == 2'b00) ? 14'd0 : {2'd0, step_offset} ^ {14{offset_direction[1]}};
            wire [17:0] gain_step = (gain_direction == 2'b00) ? 18'd0 : {2'd0, step_gain} ^ {18{~gain_direction[1]}};
            wire [20:0] skew_step = {1'b0, magnitude_q[20*k +: 20]} ^ {21{negative_q[k]}};
            wire [13:0] offset_sum;
            wire [17:0] gain_sum;
            wire [20:0] skew_sum;
            wire [11:0] offset_clamped;
            wire [15:0] skew_clamped;

            ddc_prefix_adder #(
                .WIDTH (14)
            ) u_offset_adder (
                .a        ({{2{offset_now[12*k+11]}}, offset_now[12*k +: 12]}),
                .b        (offset_step),
                .carry_in (offset_direction == 2'b11),
                .sum      (offset_sum)
            );

            ddc_saturate #(
                .IN_WIDTH  (14),
                .OUT_WIDTH (12)
            ) u_offset_saturate (
                .value  (offset_sum),
                .result (offset_clamped)
            );

            // the gain moves against the power difference
            ddc_prefix_adder #(
                .WIDTH (18)
            ) u_gain_adder (
                .a        ({2'd0, gain_now[16*k +: 16]}),
                .b        (gain_step),
                .carry_in (gain_direction == 2'b01),
                .sum      (gain_sum)
            );

            ddc_prefix_adder #(
                .WIDTH (21)
            ) u_skew_adder (
                .a        ({{5{skew_now[16*k+15]}}, skew_now[16*k +: 16]}),
                .b        (skew_step),
                .carry_in (negative_q[k]),
                .sum      (skew_sum)
            );

            ddc_saturate #(
                .IN_WIDTH  (21),
                .OUT_WIDTH (16)
            ) u_skew_saturate (
                .value  (skew_sum),
                .result (skew_clamped)
            );

            assign offset_new[12*k +: 12] = enabled_q[k] ? offset_clamped : offset_now[12*k +: 12];
            assign gain_new[16*k +: 16] = gain_sum[17] ? 16'd0 : gain_sum[16] ? 16'hFFFF : gain_sum[15:0];
            assign skew_new[16*k +: 16] = balanced_q[k] ? skew_clamped : skew_now[16*k +: 16];
        end
    endgenerate

    assign acc_run = acc_run_q;
    assign acc_select = select_q;
    assign acc_value = acc_q;
    assign gate_enable = deciding;
    assign update = last_step & ~spoiled_q & ~(status_bad);
    assign busy = busy_q;

endmodule
