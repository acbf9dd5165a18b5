module ddc_output (
    input  wire        clk,
    input  wire        clk_gated,
    input  wire        rst,
    input  wire        rst_early,
    input  wire        out_enable,
    input  wire        good,
    input  wire [63:0] decimated,
    output wire [63:0] out_data,
    output wire        out_valid
);

    // word r's good flag arrives in cycle r+2 and meets out_enable of cycle r+20.
    reg [17:0] good_pipe_q;
    reg [3:0]  run_length_q;
    reg [8:0]  valid_pipe_q;
    reg        enable_q;

    wire word_good = good_pipe_q[17] & out_enable;

    always @(posedge clk) begin
        if (rst) begin
            good_pipe_q <= 18'd0;
            run_length_q <= 4'd0;
            valid_pipe_q <= 9'd0;
            enable_q <= 1'b0;
        end else begin
            good_pipe_q <= {good_pipe_q[16:0], good};
            if (!word_good)
                run_length_q <= 4'd0;
            else if (run_length_q != 4'd12)
                run_length_q <= run_length_q + 4'd1;
            valid_pipe_q <= {valid_pipe_q[7:0], run_length_q == 4'd12};
            enable_q <= out_enable;
        end
    end

    // one stage that only sets the output latency to 36 cycles
    reg [63:0] delay_q;

    always @(posedge clk_gated) begin
        delay_q <= decimated;
    end

    reg [63:0] data_q;
    reg        valid_q;

    always @(posedge clk) begin
        data_q <= enable_q ? delay_q : 64'd0;
    end

    // out_valid falls at the first edge of a core reset, before the reset chain arrives
    always @(posedge clk) begin
        if (rst | rst_early)
            valid_q <= 1'b0;
        else
            valid_q <= enable_q & valid_pipe_q[8];
    end

    assign out_data = data_q;
    assign out_valid = valid_q;

endmodule
