module ddc_nco_control (
    input  wire        clk,
    input  wire        rst,
    input  wire [31:0] frequency,
    input  wire        command,
    input  wire        start,
    output wire [31:0] frequency_stage,
    output wire        load
);

    localparam [4:0] RELOAD = 5'd31;

    reg [31:0] frequency_q;
    reg        pending_q;
    reg        load_q;
    reg [4:0]  wait_q;

    always @(posedge clk) begin
        frequency_q <= frequency;
    end

    // a load waits until 32 cycles have passed since the last ctl_nco_load or
    // ctl_start, and never shares a cycle with a start. commands that arrive while
    // one waits merge with it.
    wire requested = command | pending_q;
    wire issue = requested & ~start & (wait_q == 5'd0) & ~load_q;

    always @(posedge clk) begin
        if (rst) begin
            pending_q <= 1'b0;
            load_q <= 1'b0;
            wait_q <= 5'd0;
        end else begin
            pending_q <= requested & ~issue;
            load_q <= issue;
            if (issue | start)
                wait_q <= RELOAD;
            else if (wait_q != 5'd0)
                wait_q <= wait_q - 5'd1;
        end
    end

    assign frequency_stage = frequency_q;
    assign load = load_q;

endmodule
