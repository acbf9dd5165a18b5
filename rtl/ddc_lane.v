`include "ddc_config.vh"

module ddc_lane (
    input  wire        clk_sub,
    input  wire        rst_sub_n,
    input  wire [23:0] sub_data,
    input  wire        sub_valid,
    input  wire        clk_core,
    input  wire        ctl_rst,
    input  wire        ctl_enable,
    input  wire        ctl_start,
    input  wire [3:0]  ctl_rd_addr,
    input  wire        ctl_load,
    input  wire [11:0] ctl_offset,
    input  wire [15:0] ctl_gain,
    input  wire [15:0] ctl_skew,
    input  wire        ctl_nco_load,
    // f only enters as 4f and 8f modulo 2^32, so its top two bits are not used
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] ctl_nco_freq,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [31:0] ctl_nco_phase,
    input  wire        ctl_acc_run,
    input  wire [1:0]  acc_sel,
    output wire [47:0] acc_data,
    output reg  [31:0] xo_data,
    output wire [15:0] xo_next,
    input  wire [95:0] xi_data,
    output reg  [31:0] yo_data,
    output wire [15:0] yo_next,
    input  wire [63:0] yi_data,
    output wire [63:0] bb_data,
    output wire        sts_ready,
    output wire        sts_error,
    output wire        sts_gap,
    output wire [3:0]  sts_wr_ptr,
    output wire [3:0]  sts_level,
    input  wire        test_mode,
    // scan is stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire [9:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [9:0]  scan_out
);

    localparam TAPS = `DDC_TAPS;

    assign scan_out = 10'd0;

    // resets
    wire rst_sub;

    ddc_reset_sync u_sub_reset (
        .clk   (clk_sub),
        .rst_n (rst_sub_n),
        .rst   (rst_sub)
    );

    reg rst_core;

    always @(posedge clk_core) begin
        rst_core <= ctl_rst;
    end

    // control inputs, corrections loaded straight from the pins so that a load in
    // cycle c is in force from cycle c+1
    reg        start_q;
    reg [3:0]  start_address_q;
    reg        nco_load_q;
    reg [31:0] nco_phase_q;
    reg [29:0] nco_frequency_q;
    reg        acc_run_q;
    reg [1:0]  acc_select_q;
    reg [11:0] offset;
    reg [15:0] gain;
    reg [15:0] skew;

    always @(posedge clk_core) begin
        if (rst_core) begin
            start_q <= 1'b0;
            start_address_q <= 4'd0;
            nco_load_q <= 1'b0;
            nco_phase_q <= 32'd0;
            nco_frequency_q <= 30'd0;
            acc_run_q <= 1'b0;
            acc_select_q <= 2'd0;
            offset <= 12'd0;
            gain <= 16'h8000;
            skew <= 16'd0;
        end else begin
            start_q <= ctl_start;
            start_address_q <= ctl_rd_addr;
            nco_load_q <= ctl_nco_load;
            if (ctl_start | ctl_nco_load) begin
                nco_phase_q <= ctl_nco_phase;
                nco_frequency_q <= ctl_nco_freq[29:0];
            end
            acc_run_q <= ctl_acc_run;
            acc_select_q <= acc_sel;
            if (ctl_load) begin
                offset <= ctl_offset;
                gain <= ctl_gain;
                skew <= ctl_skew;
            end
        end
    end

    // enable sequence and datapath gate
    wire enabled;
    wire datapath_enable;
    wire clk_datapath;

    ddc_enable_sequence u_enable (
        .clk         (clk_core),
        .rst         (rst_core),
        .enable      (ctl_enable),
        .enabled     (enabled),
        .gate_enable (datapath_enable)
    );

    ddc_clock_gate u_datapath_gate (
        .clk       (clk_core),
        .rst       (rst_core),
        .enable    (datapath_enable),
        .test_mode (test_mode),
        .clk_gated (clk_datapath)
    );

    // accumulator gate opens two cycles after ctl_acc_run rises at the pins, and
    // burst_first marks its first edge
    reg  burst_running;
    reg  burst_first;
    wire clk_accumulate;

    always @(posedge clk_core) begin
        if (rst_core) begin
            burst_running <= 1'b0;
            burst_first <= 1'b0;
        end else begin
            burst_running <= acc_run_q;
            burst_first <= acc_run_q & ~burst_running;
        end
    end

    ddc_clock_gate u_accumulator_gate (
        .clk       (clk_core),
        .rst       (rst_core),
        .enable    (acc_run_q),
        .test_mode (test_mode),
        .clk_gated (clk_accumulate)
    );

    // stage 1: elastic buffer
    wire [23:0] read_data;

    ddc_elastic_buffer u_buffer (
        .clk_sub       (clk_sub),
        .rst_sub       (rst_sub),
        .sub_data      (sub_data),
        .sub_valid     (sub_valid),
        .clk_core      (clk_core),
        .rst_core      (rst_core),
        .enabled       (enabled),
        .start         (start_q),
        .start_address (start_address_q),
        .read_data     (read_data),
        .sts_ready     (sts_ready),
        .sts_wr_ptr    (sts_wr_ptr),
        .sts_level     (sts_level),
        .sts_error     (sts_error),
        .sts_gap       (sts_gap)
    );

    // lane enable of each word, taken in its read cycle and carried along the stages
    reg        word_on_1;
    reg [18:2] word_on;

    always @(posedge clk_core) begin
        if (rst_core)
            word_on_1 <= 1'b0;
        else
            word_on_1 <= enabled;
    end

    always @(posedge clk_datapath) begin
        if (rst_core)
            word_on <= 17'd0;
        else
            word_on <= {word_on[17:2], word_on_1};
    end

    // stages 2 to 4: offset and gain
    wire [31:0] x;

    ddc_offset_gain u_offset_gain (
        .clk       (clk_datapath),
        .samples   (read_data),
        .offset    (offset),
        .gain      (gain),
        .corrected (x)
    );

    // stages 5 to 7: exchange out, own x kept to meet xi_data
    wire [31:0] x_out = word_on[4] ? x : 32'd0;
    reg  [31:0] own_6;
    reg  [31:0] own_7;

    // xo_next is the next cycle's slot 0 of xo_data, for the wrapped exchange slot.
    // The product register has no clear, so the port shares the word_on gate of xo_data.
    assign xo_next = x_out[15:0];

    always @(posedge clk_datapath) begin
        xo_data <= x_out;
        own_6 <= xo_data;
        own_7 <= own_6;
    end

    // stages 8 to 12: window and derivative filter
    wire [31:0] centre;
    wire [31:0] derivative;

    ddc_derivative_filter #(
        .TAPS (TAPS)
    ) u_derivative (
        .clk        (clk_datapath),
        .own        (own_7),
        .relative   (xi_data),
        .own_centre (centre),
        .derivative (derivative)
    );

    // stages 13 to 15: skew correction
    wire [31:0] y;

    ddc_skew_correction u_skew (
        .clk        (clk_datapath),
        .word_on    (word_on[14]),
        .centre     (centre),
        .derivative (derivative),
        .skew       (skew),
        .corrected  (y)
    );

    assign yo_next = y[15:0];

    always @(posedge clk_datapath) begin
        yo_data <= y;
    end

    // stages 15 to 20: NCO on the ungated clock, mixer
    // a start restarts the phase when the first word read reaches stage 15
    reg [13:0] start_delay;

    always @(posedge clk_core) begin
        if (rst_core)
            start_delay <= 14'd0;
        else
            start_delay <= {start_delay[12:0], start_q};
    end

    wire [15:0] sine_index;
    wire [15:0] cosine_index;
    wire [1:0]  sine_negative;
    wire [1:0]  cosine_negative;

    ddc_nco u_nco (
        .clk             (clk_core),
        .rst             (rst_core),
        .restart         (nco_load_q | start_delay[13]),
        .start_phase     (nco_phase_q),
        .start_frequency (nco_frequency_q),
        .sine_index      (sine_index),
        .cosine_index    (cosine_index),
        .sine_negative   (sine_negative),
        .cosine_negative (cosine_negative)
    );

    wire [31:0] corrected_16;

    ddc_mixer u_mixer (
        .clk             (clk_datapath),
        .word_on         (word_on[18]),
        .corrected       (y),
        .sine_index      (sine_index),
        .cosine_index    (cosine_index),
        .sine_negative   (sine_negative),
        .cosine_negative (cosine_negative),
        .corrected_16    (corrected_16),
        .baseband        (bb_data)
    );

    // stages 19 to 22: power and neighbour correlations
    ddc_accumulators u_accumulators (
        .clk            (clk_datapath),
        .clk_accumulate (clk_accumulate),
        .clk_core       (clk_core),
        .rst            (rst_core),
        .first          (burst_first),
        .corrected_16   (corrected_16),
        .yi_data        (yi_data),
        .select         (acc_select_q),
        .acc_data       (acc_data)
    );

endmodule
