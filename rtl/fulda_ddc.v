module fulda_ddc (
    input  wire        clk_sub0,
    input  wire        clk_sub1,
    input  wire        clk_sub2,
    input  wire        clk_sub3,
    input  wire        rst_sub0_n,
    input  wire        rst_sub1_n,
    input  wire        rst_sub2_n,
    input  wire        rst_sub3_n,
    input  wire [23:0] sub0_data,
    input  wire [23:0] sub1_data,
    input  wire [23:0] sub2_data,
    input  wire [23:0] sub3_data,
    input  wire        sub0_valid,
    input  wire        sub1_valid,
    input  wire        sub2_valid,
    input  wire        sub3_valid,
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire        clk_cfg,
    input  wire        rst_cfg_n,
    output wire [63:0] out_data,
    output wire        out_valid,
    input  wire [15:0] s_axi_awaddr,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    output wire [1:0]  s_axi_bresp,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    input  wire [15:0] s_axi_araddr,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    input  wire        scan_en,
    input  wire        test_mode,
    // chains 40 to 55 of the top are stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [55:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [55:0] scan_out
);

    // core reset, one copy for each region
    localparam ALIGN = 0;
    localparam ESTIMATOR = 1;
    localparam OUTPUT = 2;
    localparam SNAPSHOT = 3;
    localparam REGISTERS = 4;
    localparam NCO = 5;

    wire       early_reset;
    wire       lane_reset_source;
    wire [5:0] unit_reset;
    wire       core_in_reset;

    ddc_core_reset #(
        .UNITS (6)
    ) u_core_reset (
        .clk         (clk_core),
        .rst_n       (rst_core_n),
        .early       (early_reset),
        .lane_source (lane_reset_source),
        .unit_reset  (unit_reset),
        .in_reset    (core_in_reset)
    );

    // AXI slave and the crossing to clk_core
    wire        cfg_in_reset;
    wire        request_toggle;
    wire        request_write;
    wire [15:0] request_address;
    wire [31:0] request_data;
    wire        ack_toggle;
    wire [31:0] response_data;
    wire        response_error;

    ddc_axi_slave u_axi (
        .clk             (clk_cfg),
        .rst_n           (rst_cfg_n),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .core_in_reset   (core_in_reset),
        .cfg_in_reset    (cfg_in_reset),
        .request_toggle  (request_toggle),
        .request_write   (request_write),
        .request_address (request_address),
        .request_data    (request_data),
        .ack_toggle      (ack_toggle),
        .response_data   (response_data),
        .response_error  (response_error)
    );

    // lane boundary
    wire [127:0] xo_data;
    wire [63:0]  xo_next;
    wire [383:0] xi_data;
    wire [127:0] yo_data;
    wire [63:0]  yo_next;
    wire [255:0] yi_data;
    wire [255:0] bb_data;
    wire [191:0] acc_data;
    wire [3:0]   sts_ready;
    wire [3:0]   sts_error;
    wire [3:0]   sts_gap;
    wire [15:0]  sts_wr_ptr;
    // the occupancy is for the testbench and the layout checks, the top does not use it
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0]  sts_level;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0]   clk_sub = {clk_sub3, clk_sub2, clk_sub1, clk_sub0};
    wire [3:0]   rst_sub_n = {rst_sub3_n, rst_sub2_n, rst_sub1_n, rst_sub0_n};
    wire [95:0]  sub_data = {sub3_data, sub2_data, sub1_data, sub0_data};
    wire [3:0]   sub_valid = {sub3_valid, sub2_valid, sub1_valid, sub0_valid};

    // register map and commands
    wire [3:0]   lane_enable;
    wire [3:0]   align_enable;
    wire         out_enable;
    wire         loop_run;
    wire [31:0]  nco_frequency;
    wire [4:0]   burst_log2;
    wire [15:0]  burst_gap;
    wire [11:0]  step_offset;
    wire [15:0]  step_gain;
    wire [15:0]  step_skew;
    wire         snapshot_mode;
    wire [47:0]  offset;
    wire [63:0]  gain;
    wire [63:0]  skew;
    wire         load;
    wire         nco_load_command;
    wire         arm_command;
    wire         trigger_command;
    wire         realign_command;
    wire [3:0]   clear_error;
    wire [3:0]   clear_gap;

    wire [3:0]   ready;
    wire         aligned;
    wire [3:0]   unaligned;
    wire [3:0]   error_sticky;
    wire [3:0]   gap_sticky;
    wire [1:0]   snapshot_state;
    wire         estimator_busy;
    wire         estimator_update;
    wire [47:0]  offset_new;
    wire [63:0]  gain_new;
    wire [63:0]  skew_new;
    wire         acc_request;
    wire [1:0]   acc_request_select;
    wire         acc_ready;
    wire [191:0] acc_value;
    wire         snapshot_request;
    wire [11:0]  snapshot_index;
    wire         snapshot_done;
    wire         snapshot_error;
    wire [31:0]  snapshot_data;

    ddc_registers u_registers (
        .clk                (clk_core),
        .rst                (unit_reset[REGISTERS]),
        .cfg_in_reset       (cfg_in_reset),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_address    (request_address),
        .request_data       (request_data),
        .ack_toggle         (ack_toggle),
        .response_data      (response_data),
        .response_error     (response_error),
        .ready              (ready),
        .aligned            (aligned),
        .unaligned          (unaligned),
        .out_valid          (out_valid),
        .error_sticky       (error_sticky),
        .gap_sticky         (gap_sticky),
        .snapshot_state     (snapshot_state),
        .estimator_busy     (estimator_busy),
        .estimator_update   (estimator_update),
        .offset_new         (offset_new),
        .gain_new           (gain_new),
        .skew_new           (skew_new),
        .acc_request        (acc_request),
        .acc_request_select (acc_request_select),
        .acc_ready          (acc_ready),
        .acc_value          (acc_value),
        .snapshot_request   (snapshot_request),
        .snapshot_index     (snapshot_index),
        .snapshot_done      (snapshot_done),
        .snapshot_error     (snapshot_error),
        .snapshot_data      (snapshot_data),
        .lane_enable        (lane_enable),
        .align_enable       (align_enable),
        .out_enable         (out_enable),
        .loop_run           (loop_run),
        .nco_frequency      (nco_frequency),
        .burst_log2         (burst_log2),
        .burst_gap          (burst_gap),
        .step_offset        (step_offset),
        .step_gain          (step_gain),
        .step_skew          (step_skew),
        .snapshot_mode      (snapshot_mode),
        .offset             (offset),
        .gain               (gain),
        .skew               (skew),
        .load               (load),
        .nco_load_command   (nco_load_command),
        .arm_command        (arm_command),
        .trigger_command    (trigger_command),
        .realign_command    (realign_command),
        .clear_error        (clear_error),
        .clear_gap          (clear_gap)
    );

    // alignment
    wire       start_strobe;
    wire       start;
    wire [3:0] read_address;
    wire       good;
    wire       error_event;
    wire       status_bad;

    ddc_align u_align (
        .clk          (clk_core),
        .rst          (unit_reset[ALIGN]),
        .lane_enable  (align_enable),
        .realign      (realign_command),
        .clear_error  (clear_error),
        .clear_gap    (clear_gap),
        .sts_ready    (sts_ready),
        .sts_error    (sts_error),
        .sts_gap      (sts_gap),
        .sts_wr_ptr   (sts_wr_ptr),
        .start_strobe (start_strobe),
        .start        (start),
        .read_address (read_address),
        .aligned      (aligned),
        .unaligned    (unaligned),
        .ready        (ready),
        .error_sticky (error_sticky),
        .gap_sticky   (gap_sticky),
        .good         (good),
        .error_event  (error_event),
        .status_bad   (status_bad)
    );

    // a lane that lost its tie runs as if disabled
    wire [3:0] lane_on = lane_enable & ~unaligned;

    // NCO start values
    wire [31:0] nco_frequency_stage;
    wire        nco_load;

    ddc_nco_control u_nco (
        .clk             (clk_core),
        .rst             (unit_reset[NCO]),
        .frequency       (nco_frequency),
        .command         (nco_load_command),
        .start           (start_strobe),
        .frequency_stage (nco_frequency_stage),
        .load            (nco_load)
    );

    // estimator
    wire       clk_estimator;
    wire       estimator_gate_enable;
    wire       acc_run;
    wire [7:0] acc_select;

    ddc_clock_gate u_estimator_gate (
        .clk       (clk_core),
        .rst       (unit_reset[ESTIMATOR]),
        .enable    (estimator_gate_enable),
        .test_mode (test_mode),
        .clk_gated (clk_estimator)
    );

    ddc_estimator u_estimator (
        .clk                (clk_core),
        .clk_gated          (clk_estimator),
        .rst                (unit_reset[ESTIMATOR]),
        .loop_run           (loop_run),
        .burst_log2         (burst_log2),
        .burst_gap          (burst_gap),
        .step_offset        (step_offset),
        .step_gain          (step_gain),
        .step_skew          (step_skew),
        .lane_enable        (lane_on),
        .status_bad         (status_bad),
        .acc_data           (acc_data),
        .acc_request        (acc_request),
        .acc_request_select (acc_request_select),
        .offset_now         (offset),
        .gain_now           (gain),
        .skew_now           (skew),
        .acc_run            (acc_run),
        .acc_select         (acc_select),
        .acc_ready          (acc_ready),
        .acc_value          (acc_value),
        .gate_enable        (estimator_gate_enable),
        .update             (estimator_update),
        .offset_new         (offset_new),
        .gain_new           (gain_new),
        .skew_new           (skew_new),
        .busy               (estimator_busy)
    );

    // exchange and corrected-vector networks, only the second feeds the snapshot
    wire [127:0] y_sent;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] x_sent;
    /* verilator lint_on UNUSEDSIGNAL */

    ddc_exchange #(
        .NEIGHBOURS_ONLY (0)
    ) u_x_exchange (
        .clk       (clk_core),
        .lane_out  (xo_data),
        .lane_next (xo_next),
        .lane_in   (xi_data),
        .sent      (x_sent)
    );

    ddc_exchange #(
        .NEIGHBOURS_ONLY (1)
    ) u_y_exchange (
        .clk       (clk_core),
        .lane_out  (yo_data),
        .lane_next (yo_next),
        .lane_in   (yi_data),
        .sent      (y_sent)
    );

    // decimator and output
    wire        clk_decimator;
    wire [63:0] decimated;

    ddc_clock_gate u_decimator_gate (
        .clk       (clk_core),
        .rst       (unit_reset[OUTPUT]),
        .enable    (out_enable),
        .test_mode (test_mode),
        .clk_gated (clk_decimator)
    );

    ddc_decimator u_decimator (
        .clk       (clk_core),
        .clk_gated (clk_decimator),
        .bb_data   (bb_data),
        .decimated (decimated)
    );

    ddc_output u_output (
        .clk        (clk_core),
        .clk_gated  (clk_decimator),
        .rst        (unit_reset[OUTPUT]),
        .rst_early  (early_reset),
        .out_enable (out_enable),
        .good       (good),
        .decimated  (decimated),
        .out_data   (out_data),
        .out_valid  (out_valid)
    );

    // snapshot
    wire         clk_snapshot;
    wire         snapshot_gate_enable;
    wire [3:0]   ram_enable;
    wire         ram_write;
    wire [7:0]   ram_address;
    wire [127:0] ram_write_data;
    wire [511:0] ram_read_data;

    ddc_clock_gate u_snapshot_gate (
        .clk       (clk_core),
        .rst       (unit_reset[SNAPSHOT]),
        .enable    (snapshot_gate_enable),
        .test_mode (test_mode),
        .clk_gated (clk_snapshot)
    );

    ddc_snapshot u_snapshot (
        .clk            (clk_core),
        .clk_gated      (clk_snapshot),
        .rst            (unit_reset[SNAPSHOT]),
        .mode           (snapshot_mode),
        .arm            (arm_command),
        .trigger        (trigger_command),
        .error_event    (error_event),
        .sent           (y_sent),
        .read_request   (snapshot_request),
        .read_index     (snapshot_index),
        .read_done      (snapshot_done),
        .read_error     (snapshot_error),
        .read_data      (snapshot_data),
        .state          (snapshot_state),
        .gate_enable    (snapshot_gate_enable),
        .ram_enable     (ram_enable),
        .ram_write      (ram_write),
        .ram_address    (ram_address),
        .ram_write_data (ram_write_data),
        .ram_read_data  (ram_read_data)
    );

    ddc_snapshot_ram u_snap_ram0 (
        .clk        (clk_snapshot),
        .enable     (ram_enable[0]),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data[127:0])
    );

    ddc_snapshot_ram u_snap_ram1 (
        .clk        (clk_snapshot),
        .enable     (ram_enable[1]),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data[255:128])
    );

    ddc_snapshot_ram u_snap_ram2 (
        .clk        (clk_snapshot),
        .enable     (ram_enable[2]),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data[383:256])
    );

    ddc_snapshot_ram u_snap_ram3 (
        .clk        (clk_snapshot),
        .enable     (ram_enable[3]),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_write_data),
        .read_data  (ram_read_data[511:384])
    );

    // lanes, each with its input registers placed below it
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : lane
            wire        ctl_rst;
            wire        ctl_enable;
            wire        ctl_start;
            wire [3:0]  ctl_rd_addr;
            wire        ctl_load;
            wire [11:0] ctl_offset;
            wire [15:0] ctl_gain;
            wire [15:0] ctl_skew;
            wire        ctl_nco_load;
            wire [31:0] ctl_nco_freq;
            wire [31:0] ctl_nco_phase;
            wire        ctl_acc_run;
            wire [1:0]  acc_sel;

            ddc_lane_control #(
                .LANE (k)
            ) u_control (
                .clk           (clk_core),
                .reset_source  (lane_reset_source),
                .enable        (lane_on[k]),
                .start         (start),
                .read_address  (read_address),
                .load          (load),
                .offset        (offset[12*k +: 12]),
                .gain          (gain[16*k +: 16]),
                .skew          (skew[16*k +: 16]),
                .nco_load      (nco_load),
                .nco_frequency (nco_frequency_stage),
                .acc_run       (acc_run),
                .acc_select    (acc_select[2*k +: 2]),
                .ctl_rst       (ctl_rst),
                .ctl_enable    (ctl_enable),
                .ctl_start     (ctl_start),
                .ctl_rd_addr   (ctl_rd_addr),
                .ctl_load      (ctl_load),
                .ctl_offset    (ctl_offset),
                .ctl_gain      (ctl_gain),
                .ctl_skew      (ctl_skew),
                .ctl_nco_load  (ctl_nco_load),
                .ctl_nco_freq  (ctl_nco_freq),
                .ctl_nco_phase (ctl_nco_phase),
                .ctl_acc_run   (ctl_acc_run),
                .acc_sel       (acc_sel)
            );
        end
    endgenerate

    ddc_lane u_lane0 (
        .clk_sub       (clk_sub[0]),
        .rst_sub_n     (rst_sub_n[0]),
        .sub_data      (sub_data[23:0]),
        .sub_valid     (sub_valid[0]),
        .clk_core      (clk_core),
        .ctl_rst       (lane[0].ctl_rst),
        .ctl_enable    (lane[0].ctl_enable),
        .ctl_start     (lane[0].ctl_start),
        .ctl_rd_addr   (lane[0].ctl_rd_addr),
        .ctl_load      (lane[0].ctl_load),
        .ctl_offset    (lane[0].ctl_offset),
        .ctl_gain      (lane[0].ctl_gain),
        .ctl_skew      (lane[0].ctl_skew),
        .ctl_nco_load  (lane[0].ctl_nco_load),
        .ctl_nco_freq  (lane[0].ctl_nco_freq),
        .ctl_nco_phase (lane[0].ctl_nco_phase),
        .ctl_acc_run   (lane[0].ctl_acc_run),
        .acc_sel       (lane[0].acc_sel),
        .acc_data      (acc_data[47:0]),
        .xo_data       (xo_data[31:0]),
        .xo_next       (xo_next[15:0]),
        .xi_data       (xi_data[95:0]),
        .yo_data       (yo_data[31:0]),
        .yo_next       (yo_next[15:0]),
        .yi_data       (yi_data[63:0]),
        .bb_data       (bb_data[63:0]),
        .sts_ready     (sts_ready[0]),
        .sts_error     (sts_error[0]),
        .sts_gap       (sts_gap[0]),
        .sts_wr_ptr    (sts_wr_ptr[3:0]),
        .sts_level     (sts_level[3:0]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[9:0]),
        .scan_out      (scan_out[9:0])
    );

    ddc_lane u_lane1 (
        .clk_sub       (clk_sub[1]),
        .rst_sub_n     (rst_sub_n[1]),
        .sub_data      (sub_data[47:24]),
        .sub_valid     (sub_valid[1]),
        .clk_core      (clk_core),
        .ctl_rst       (lane[1].ctl_rst),
        .ctl_enable    (lane[1].ctl_enable),
        .ctl_start     (lane[1].ctl_start),
        .ctl_rd_addr   (lane[1].ctl_rd_addr),
        .ctl_load      (lane[1].ctl_load),
        .ctl_offset    (lane[1].ctl_offset),
        .ctl_gain      (lane[1].ctl_gain),
        .ctl_skew      (lane[1].ctl_skew),
        .ctl_nco_load  (lane[1].ctl_nco_load),
        .ctl_nco_freq  (lane[1].ctl_nco_freq),
        .ctl_nco_phase (lane[1].ctl_nco_phase),
        .ctl_acc_run   (lane[1].ctl_acc_run),
        .acc_sel       (lane[1].acc_sel),
        .acc_data      (acc_data[95:48]),
        .xo_data       (xo_data[63:32]),
        .xo_next       (xo_next[31:16]),
        .xi_data       (xi_data[191:96]),
        .yo_data       (yo_data[63:32]),
        .yo_next       (yo_next[31:16]),
        .yi_data       (yi_data[127:64]),
        .bb_data       (bb_data[127:64]),
        .sts_ready     (sts_ready[1]),
        .sts_error     (sts_error[1]),
        .sts_gap       (sts_gap[1]),
        .sts_wr_ptr    (sts_wr_ptr[7:4]),
        .sts_level     (sts_level[7:4]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[19:10]),
        .scan_out      (scan_out[19:10])
    );

    ddc_lane u_lane2 (
        .clk_sub       (clk_sub[2]),
        .rst_sub_n     (rst_sub_n[2]),
        .sub_data      (sub_data[71:48]),
        .sub_valid     (sub_valid[2]),
        .clk_core      (clk_core),
        .ctl_rst       (lane[2].ctl_rst),
        .ctl_enable    (lane[2].ctl_enable),
        .ctl_start     (lane[2].ctl_start),
        .ctl_rd_addr   (lane[2].ctl_rd_addr),
        .ctl_load      (lane[2].ctl_load),
        .ctl_offset    (lane[2].ctl_offset),
        .ctl_gain      (lane[2].ctl_gain),
        .ctl_skew      (lane[2].ctl_skew),
        .ctl_nco_load  (lane[2].ctl_nco_load),
        .ctl_nco_freq  (lane[2].ctl_nco_freq),
        .ctl_nco_phase (lane[2].ctl_nco_phase),
        .ctl_acc_run   (lane[2].ctl_acc_run),
        .acc_sel       (lane[2].acc_sel),
        .acc_data      (acc_data[143:96]),
        .xo_data       (xo_data[95:64]),
        .xo_next       (xo_next[47:32]),
        .xi_data       (xi_data[287:192]),
        .yo_data       (yo_data[95:64]),
        .yo_next       (yo_next[47:32]),
        .yi_data       (yi_data[191:128]),
        .bb_data       (bb_data[191:128]),
        .sts_ready     (sts_ready[2]),
        .sts_error     (sts_error[2]),
        .sts_gap       (sts_gap[2]),
        .sts_wr_ptr    (sts_wr_ptr[11:8]),
        .sts_level     (sts_level[11:8]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[29:20]),
        .scan_out      (scan_out[29:20])
    );

    ddc_lane u_lane3 (
        .clk_sub       (clk_sub[3]),
        .rst_sub_n     (rst_sub_n[3]),
        .sub_data      (sub_data[95:72]),
        .sub_valid     (sub_valid[3]),
        .clk_core      (clk_core),
        .ctl_rst       (lane[3].ctl_rst),
        .ctl_enable    (lane[3].ctl_enable),
        .ctl_start     (lane[3].ctl_start),
        .ctl_rd_addr   (lane[3].ctl_rd_addr),
        .ctl_load      (lane[3].ctl_load),
        .ctl_offset    (lane[3].ctl_offset),
        .ctl_gain      (lane[3].ctl_gain),
        .ctl_skew      (lane[3].ctl_skew),
        .ctl_nco_load  (lane[3].ctl_nco_load),
        .ctl_nco_freq  (lane[3].ctl_nco_freq),
        .ctl_nco_phase (lane[3].ctl_nco_phase),
        .ctl_acc_run   (lane[3].ctl_acc_run),
        .acc_sel       (lane[3].acc_sel),
        .acc_data      (acc_data[191:144]),
        .xo_data       (xo_data[127:96]),
        .xo_next       (xo_next[63:48]),
        .xi_data       (xi_data[383:288]),
        .yo_data       (yo_data[127:96]),
        .yo_next       (yo_next[63:48]),
        .yi_data       (yi_data[255:192]),
        .bb_data       (bb_data[255:192]),
        .sts_ready     (sts_ready[3]),
        .sts_error     (sts_error[3]),
        .sts_gap       (sts_gap[3]),
        .sts_wr_ptr    (sts_wr_ptr[15:12]),
        .sts_level     (sts_level[15:12]),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in[39:30]),
        .scan_out      (scan_out[39:30])
    );

    assign scan_out[55:40] = 16'd0;

endmodule
