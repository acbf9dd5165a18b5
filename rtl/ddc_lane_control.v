module ddc_lane_control #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        reset_source,
    input  wire        enable,
    input  wire        start,
    input  wire [3:0]  read_address,
    input  wire        load,
    input  wire [11:0] offset,
    input  wire [15:0] gain,
    input  wire [15:0] skew,
    input  wire        nco_load,
    input  wire [31:0] nco_frequency,
    input  wire        acc_run,
    input  wire [1:0]  acc_select,
    output wire        ctl_rst,
    output wire        ctl_enable,
    output wire        ctl_start,
    output wire [3:0]  ctl_rd_addr,
    output wire        ctl_load,
    output wire [11:0] ctl_offset,
    output wire [15:0] ctl_gain,
    output wire [15:0] ctl_skew,
    output wire        ctl_nco_load,
    output wire [31:0] ctl_nco_freq,
    output wire [31:0] ctl_nco_phase,
    output wire        ctl_acc_run,
    output wire [1:0]  acc_sel
);

    // every input of the lane starts at one of these flops, placed below the lane.
    // they are kept because the four lanes' copies are equal and would be merged.
    reg        reset_q;
    reg        enable_q;
    reg        start_q;
    reg [3:0]  read_address_q;
    reg        load_q;
    reg [11:0] offset_q;
    reg [15:0] gain_q;
    reg [15:0] skew_q;
    reg        nco_load_q;
    reg [31:0] frequency_q;
    reg        acc_run_q;
    reg [1:0]  acc_select_q;

    (* keep *)
    always @(posedge clk) begin
        reset_q <= reset_source;
        enable_q <= enable;
        start_q <= start;
        read_address_q <= read_address;
        load_q <= load;
        offset_q <= offset;
        gain_q <= gain;
        skew_q <= skew;
        nco_load_q <= nco_load;
        frequency_q <= nco_frequency;
        acc_run_q <= acc_run;
        acc_select_q <= acc_select;
    end

    assign ctl_rst = reset_q;
    assign ctl_enable = enable_q;
    assign ctl_start = start_q;
    assign ctl_rd_addr = read_address_q;
    assign ctl_load = load_q;
    assign ctl_offset = offset_q;
    assign ctl_gain = gain_q;
    assign ctl_skew = skew_q;
    assign ctl_nco_load = nco_load_q;
    assign ctl_nco_freq = frequency_q;
    assign ctl_acc_run = acc_run_q;
    assign acc_sel = acc_select_q;

    // starting phase of lane k is k times the frequency
    generate
        if (LANE == 0) begin : phase_zero
            assign ctl_nco_phase = 32'd0;
        end else begin : phase_copy
            wire [31:0] phase;
            reg  [31:0] phase_q;

            if (LANE == 3) begin : triple
                ddc_prefix_adder #(
                    .WIDTH (32)
                ) u_adder (
                    .a        (nco_frequency),
                    .b        ({nco_frequency[30:0], 1'b0}),
                    .carry_in (1'b0),
                    .sum      (phase)
                );
            end else begin : shifted
                assign phase = (LANE == 2) ? {nco_frequency[30:0], 1'b0} : nco_frequency;
            end

            (* keep *)
            always @(posedge clk) begin
                phase_q <= phase;
            end

            assign ctl_nco_phase = phase_q;
        end
    endgenerate

endmodule
