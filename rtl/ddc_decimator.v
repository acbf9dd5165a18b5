module ddc_decimator (
    input  wire         clk,
    input  wire         clk_gated,
    input  wire [255:0] bb_data,
    output wire [63:0]  decimated
);

    // HB1 window slot of stream sample 8m+i, with the word of cycle m in the middle
    function integer first_slot;
        input integer index;
        begin
            if (index >= 8)
                first_slot = index - 8;
            else if (index >= 0)
                first_slot = 8 + index;
            else
                first_slot = 16 + (index + 5) / 2;
        end
    endfunction

    // HB2 window slot of u[4m+i], with cycle m three cycles behind the newest
    function integer second_slot;
        input integer index;
        integer cycle;
        integer phase;
        begin
            cycle = (index + 16) / 4 - 4;
            phase = (index + 16) % 4;
            if (cycle >= 0)
                second_slot = (3 - cycle) * 4 + phase;
            else if (cycle == -4)
                second_slot = 22;
            else
                second_slot = 16 + 2 * (-1 - cycle) + ((phase == 3) ? 1 : 0);
        end
    endfunction

    // lane outputs land below each lane, on the ungated clock so that the first word
    // after the gate opens is not lost
    reg [255:0] newest_q;

    always @(posedge clk) begin
        newest_q <= bb_data;
    end

    wire [127:0] first_result;

    genvar stream;
    genvar output_index;
    genvar pair;
    genvar sample;
    generate
        for (stream = 0; stream < 2; stream = stream + 1) begin : part
            // HB1 window: newest word, the word before, and three odd samples of the
            // word before that
            wire [16*19-1:0] window;
            reg  [127:0]     previous_q;
            reg  [47:0]      oldest_q;

            for (sample = 0; sample < 8; sample = sample + 1) begin : unpack
                assign window[16*sample +: 16] = newest_q[64*(sample % 4) + 32*(sample / 4) + 16*stream +: 16];
            end

            always @(posedge clk_gated) begin
                previous_q <= window[127:0];
                oldest_q <= {previous_q[16*7 +: 16], previous_q[16*5 +: 16], previous_q[16*3 +: 16]};
            end

            assign window[16*8 +: 128] = previous_q;
            assign window[16*16 +: 48] = oldest_q;

            // HB1 outputs at 8m, 8m+2, 8m+4 and 8m+6
            for (output_index = 0; output_index < 4; output_index = output_index + 1) begin : hb1
                wire [47:0] early;
                wire [47:0] late;

                for (pair = 0; pair < 3; pair = pair + 1) begin : tap
                    assign early[16*pair +: 16] = window[16*first_slot(2*output_index - 2*pair - 1) +: 16];
                    assign late[16*pair +: 16] = window[16*first_slot(2*output_index + 2*pair + 1) +: 16];
                end

                ddc_halfband_sum #(
                    .STAGE          (1),
                    .PAIRS          (3),
                    .MIDDLE_ROWS    (4),
                    .FINAL_REGISTER (1)
                ) u_sum (
                    .clk    (clk_gated),
                    .early  (early),
                    .late   (late),
                    .centre (window[16*first_slot(2*output_index) +: 16]),
                    .result (first_result[64*stream + 16*output_index +: 16])
                );
            end

            // HB2 window: four HB1 results a cycle, the odd ones kept for four cycles more
            reg [16*23-1:0] held_q;

            always @(posedge clk_gated) begin
                held_q[63:0] <= first_result[64*stream +: 64];
                held_q[255:64] <= held_q[191:0];
                held_q[16*16 +: 32] <= {held_q[16*15 +: 16], held_q[16*13 +: 16]};
                held_q[16*18 +: 64] <= held_q[16*16 +: 64];
                held_q[16*22 +: 16] <= held_q[16*21 +: 16];
            end

            // HB2 outputs at u indices 4m and 4m+2
            for (output_index = 0; output_index < 2; output_index = output_index + 1) begin : hb2
                wire [111:0] early;
                wire [111:0] late;

                for (pair = 0; pair < 7; pair = pair + 1) begin : tap
                    assign early[16*pair +: 16] = held_q[16*second_slot(2*output_index - 2*pair - 1) +: 16];
                    assign late[16*pair +: 16] = held_q[16*second_slot(2*output_index + 2*pair + 1) +: 16];
                end

                ddc_halfband_sum #(
                    .STAGE          (2),
                    .PAIRS          (7),
                    .MIDDLE_ROWS    (7),
                    .FINAL_REGISTER (1)
                ) u_sum (
                    .clk    (clk_gated),
                    .early  (early),
                    .late   (late),
                    .centre (held_q[16*second_slot(2*output_index) +: 16]),
                    .result (decimated[32*output_index + 16*stream +: 16])
                );
            end
        end
    endgenerate

endmodule
