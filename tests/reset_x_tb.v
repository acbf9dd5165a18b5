`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_NS = 0.88889;
    localparam integer CORE_RESET_MIN = 16;
    localparam integer CFG_RESET_MIN = 8;
    localparam integer SUB_RESET_MIN = 16;
    localparam integer TRAFFIC_CYCLES = 120;
    localparam integer AXI_TIMEOUT = 200;

    // clocks
    // The sub-converter clocks run a little apart in period and phase, so that their domains drift against clk_core.
    reg clk_core = 1'b0;
    reg clk_cfg = 1'b0;
    reg [3:0] clk_sub = 4'b0000;
    real sub_half [0:3];

    // clk_cfg toggles in the same step as the rising clk_core, ahead of any register update, as the edge-aligned divider does.
    always #(CORE_NS / 2) begin
        clk_core = ~clk_core;
        if (clk_core) clk_cfg = ~clk_cfg;
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : sub_clock
            initial begin
                sub_half[k] = CORE_NS / 2 * (1.0 + 0.003 * (k + 1));
                #(0.13 * (k + 1));
                forever #(sub_half[k]) clk_sub[k] = ~clk_sub[k];
            end
        end
    endgenerate

    reg rst_core_n = 1'b0;
    reg rst_cfg_n = 1'b0;
    reg [3:0] rst_sub_n = 4'b0000;

    // samples
    reg [23:0] sub_data [0:3];
    reg [3:0] sub_valid = 4'b0000;

    generate
        for (k = 0; k < 4; k = k + 1) begin : sub_source
            initial sub_data[k] = 24'd0;
            always @(posedge clk_sub[k]) begin
                sub_data[k] <= #0.1 $random;
                sub_valid[k] <= #0.1 1'b1;
            end
        end
    endgenerate

    // AXI4-Lite master
    reg [15:0] awaddr = 16'd0;
    reg awvalid = 1'b0;
    reg [31:0] wdata = 32'd0;
    reg [3:0] wstrb = 4'b1111;
    reg wvalid = 1'b0;
    reg bready = 1'b0;
    reg [15:0] araddr = 16'd0;
    reg arvalid = 1'b0;
    reg rready = 1'b0;

    wire [63:0] out_data;
    wire out_valid;
    wire awready;
    wire wready;
    wire [1:0] bresp;
    wire bvalid;
    wire arready;
    wire [31:0] rdata;
    wire [1:0] rresp;
    wire rvalid;
    wire [55:0] scan_out;

    fulda_ddc dut (
        .clk_sub0      (clk_sub[0]),
        .clk_sub1      (clk_sub[1]),
        .clk_sub2      (clk_sub[2]),
        .clk_sub3      (clk_sub[3]),
        .rst_sub0_n    (rst_sub_n[0]),
        .rst_sub1_n    (rst_sub_n[1]),
        .rst_sub2_n    (rst_sub_n[2]),
        .rst_sub3_n    (rst_sub_n[3]),
        .sub0_data     (sub_data[0]),
        .sub1_data     (sub_data[1]),
        .sub2_data     (sub_data[2]),
        .sub3_data     (sub_data[3]),
        .sub0_valid    (sub_valid[0]),
        .sub1_valid    (sub_valid[1]),
        .sub2_valid    (sub_valid[2]),
        .sub3_valid    (sub_valid[3]),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .clk_cfg       (clk_cfg),
        .rst_cfg_n     (rst_cfg_n),
        .out_data      (out_data),
        .out_valid     (out_valid),
        .s_axi_awaddr  (awaddr),
        .s_axi_awvalid (awvalid),
        .s_axi_awready (awready),
        .s_axi_wdata   (wdata),
        .s_axi_wstrb   (wstrb),
        .s_axi_wvalid  (wvalid),
        .s_axi_wready  (wready),
        .s_axi_bresp   (bresp),
        .s_axi_bvalid  (bvalid),
        .s_axi_bready  (bready),
        .s_axi_araddr  (araddr),
        .s_axi_arvalid (arvalid),
        .s_axi_arready (arready),
        .s_axi_rdata   (rdata),
        .s_axi_rresp   (rresp),
        .s_axi_rvalid  (rvalid),
        .s_axi_rready  (rready),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (56'd0),
        .scan_out      (scan_out)
    );

    // control outputs of the top and of each lane
    localparam integer GROUPS = 15;
    reg [8*40-1:0] group_name [0:GROUPS-1];
    reg [63:0] group_value [0:GROUPS-1];

    task sample_groups;
        begin
            group_value[0] = out_valid;
            group_value[1] = {awready, wready, bvalid, bresp, arready, rvalid, rresp};
            group_value[2] = scan_out;
            group_value[3] = {dut.u_lane0.sts_ready, dut.u_lane0.sts_error, dut.u_lane0.sts_gap,
                              dut.u_lane0.sts_wr_ptr, dut.u_lane0.sts_level};
            group_value[4] = {dut.u_lane1.sts_ready, dut.u_lane1.sts_error, dut.u_lane1.sts_gap,
                              dut.u_lane1.sts_wr_ptr, dut.u_lane1.sts_level};
            group_value[5] = {dut.u_lane2.sts_ready, dut.u_lane2.sts_error, dut.u_lane2.sts_gap,
                              dut.u_lane2.sts_wr_ptr, dut.u_lane2.sts_level};
            group_value[6] = {dut.u_lane3.sts_ready, dut.u_lane3.sts_error, dut.u_lane3.sts_gap,
                              dut.u_lane3.sts_wr_ptr, dut.u_lane3.sts_level};
            group_value[7] = {dut.u_lane0.ctl_rst, dut.u_lane0.ctl_enable, dut.u_lane0.ctl_start,
                              dut.u_lane0.ctl_load, dut.u_lane0.ctl_nco_load, dut.u_lane0.ctl_acc_run};
            group_value[8] = {dut.u_lane1.ctl_rst, dut.u_lane1.ctl_enable, dut.u_lane1.ctl_start,
                              dut.u_lane1.ctl_load, dut.u_lane1.ctl_nco_load, dut.u_lane1.ctl_acc_run};
            group_value[9] = {dut.u_lane2.ctl_rst, dut.u_lane2.ctl_enable, dut.u_lane2.ctl_start,
                              dut.u_lane2.ctl_load, dut.u_lane2.ctl_nco_load, dut.u_lane2.ctl_acc_run};
            group_value[10] = {dut.u_lane3.ctl_rst, dut.u_lane3.ctl_enable, dut.u_lane3.ctl_start,
                               dut.u_lane3.ctl_load, dut.u_lane3.ctl_nco_load, dut.u_lane3.ctl_acc_run};
            group_value[11] = dut.u_lane0.scan_out;
            group_value[12] = dut.u_lane1.scan_out;
            group_value[13] = dut.u_lane2.scan_out;
            group_value[14] = dut.u_lane3.scan_out;
        end
    endtask

    initial begin
        group_name[0] = "out_valid";
        group_name[1] = "s_axi ready, valid and resp";
        group_name[2] = "scan_out";
        group_name[3] = "u_lane0 sts_*";
        group_name[4] = "u_lane1 sts_*";
        group_name[5] = "u_lane2 sts_*";
        group_name[6] = "u_lane3 sts_*";
        group_name[7] = "u_lane0 ctl enables";
        group_name[8] = "u_lane1 ctl enables";
        group_name[9] = "u_lane2 ctl enables";
        group_name[10] = "u_lane3 ctl enables";
        group_name[11] = "u_lane0 scan_out";
        group_name[12] = "u_lane1 scan_out";
        group_name[13] = "u_lane2 scan_out";
        group_name[14] = "u_lane3 scan_out";
    end

    // checker
    // Outputs are sampled at every falling clk_core edge once checking is on, and stay on through later resets.
    reg checking = 1'b0;
    integer checks = 0;
    integer unknowns = 0;
    integer phase_unknowns = 0;
    integer group;
    integer axi_failures = 0;

    always @(negedge clk_core) begin
        if (checking) begin
            sample_groups;
            checks = checks + 1;
            for (group = 0; group < GROUPS; group = group + 1) begin
                if (^group_value[group] === 1'bx) begin
                    unknowns = unknowns + 1;
                    phase_unknowns = phase_unknowns + 1;
                    if (phase_unknowns <= 5) begin
                        $display("X or Z at %0.3f ns on %0s: %b", $realtime, group_name[group], group_value[group]);
                    end
                end
            end
        end
    end

    task automatic wait_core(input integer cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic axi_write(input [15:0] address, input [31:0] data);
        integer waited;
        begin
            @(posedge clk_cfg);
            #0.1;
            awaddr = address;
            wdata = data;
            awvalid = 1'b1;
            wvalid = 1'b1;
            bready = 1'b1;
            waited = 0;
            while ((awvalid || wvalid) && waited < AXI_TIMEOUT) begin
                @(posedge clk_cfg);
                if (awready === 1'b1) awvalid <= #0.1 1'b0;
                if (wready === 1'b1) wvalid <= #0.1 1'b0;
                #0.2;
                waited = waited + 1;
            end
            while (bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
                @(posedge clk_cfg);
                #0.2;
                waited = waited + 1;
            end
            @(posedge clk_cfg);
            #0.1;
            bready = 1'b0;
            awvalid = 1'b0;
            wvalid = 1'b0;
            if (waited >= AXI_TIMEOUT) begin
                axi_failures = axi_failures + 1;
                $display("AXI write to %h got no response in %0d clk_cfg cycles", address, AXI_TIMEOUT);
            end
        end
    endtask

    task automatic axi_read(input [15:0] address);
        integer waited;
        begin
            @(posedge clk_cfg);
            #0.1;
            araddr = address;
            arvalid = 1'b1;
            rready = 1'b1;
            waited = 0;
            while (arvalid && waited < AXI_TIMEOUT) begin
                @(posedge clk_cfg);
                if (arready === 1'b1) arvalid <= #0.1 1'b0;
                #0.2;
                waited = waited + 1;
            end
            while (rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
                @(posedge clk_cfg);
                #0.2;
                waited = waited + 1;
            end
            @(posedge clk_cfg);
            #0.1;
            rready = 1'b0;
            arvalid = 1'b0;
            if (waited >= AXI_TIMEOUT) begin
                axi_failures = axi_failures + 1;
                $display("AXI read of %h got no response in %0d clk_cfg cycles", address, AXI_TIMEOUT);
            end
        end
    endtask

    task traffic;
        begin
            axi_read(16'h0000);
            axi_write(16'h0004, 32'h0000003F);
            axi_read(16'h0008);
            wait_core(TRAFFIC_CYCLES);
        end
    endtask

    task end_phase(input [8*64-1:0] name);
        begin
            $display("%0s %0s: %0d unknowns", phase_unknowns == 0 ? "PASS" : "FAIL", name, phase_unknowns);
            phase_unknowns = 0;
        end
    endtask

    // Each reset is asserted between clock edges and held for its minimum length.
    task automatic reset_core;
        begin
            #0.31 rst_core_n = 1'b0;
            wait_core(CORE_RESET_MIN);
            #0.23 rst_core_n = 1'b1;
        end
    endtask

    task automatic reset_cfg;
        begin
            #0.37 rst_cfg_n = 1'b0;
            repeat (CFG_RESET_MIN) @(posedge clk_cfg);
            #0.29 rst_cfg_n = 1'b1;
        end
    endtask

    task automatic reset_sub(input integer lane);
        begin
            #0.41 rst_sub_n[lane] = 1'b0;
            repeat (SUB_RESET_MIN) @(posedge clk_sub[lane]);
            #0.17 rst_sub_n[lane] = 1'b1;
        end
    endtask

    initial begin
        // all resets together from an unknown start
        fork
            begin
                wait_core(CORE_RESET_MIN);
                #0.23 rst_core_n = 1'b1;
            end
            begin
                repeat (CFG_RESET_MIN) @(posedge clk_cfg);
                #0.29 rst_cfg_n = 1'b1;
            end
            begin
                repeat (SUB_RESET_MIN) @(posedge clk_sub[0]);
                #0.17 rst_sub_n[0] = 1'b1;
            end
            begin
                repeat (SUB_RESET_MIN) @(posedge clk_sub[1]);
                #0.17 rst_sub_n[1] = 1'b1;
            end
            begin
                repeat (SUB_RESET_MIN) @(posedge clk_sub[2]);
                #0.17 rst_sub_n[2] = 1'b1;
            end
            begin
                repeat (SUB_RESET_MIN) @(posedge clk_sub[3]);
                #0.17 rst_sub_n[3] = 1'b1;
            end
        join
        checking = 1'b1;
        traffic;
        end_phase("all resets together from an unknown start");

        reset_core;
        traffic;
        end_phase("rst_core_n alone");

        reset_cfg;
        traffic;
        end_phase("rst_cfg_n alone");

        reset_sub(0);
        traffic;
        end_phase("rst_sub0_n alone");
        reset_sub(1);
        traffic;
        end_phase("rst_sub1_n alone");
        reset_sub(2);
        traffic;
        end_phase("rst_sub2_n alone");
        reset_sub(3);
        traffic;
        end_phase("rst_sub3_n alone");

        fork
            reset_core;
            reset_cfg;
            reset_sub(0);
            reset_sub(1);
            reset_sub(2);
            reset_sub(3);
        join
        traffic;
        end_phase("all resets together in traffic");

        if (checks == 0) begin
            $display("RESET X FAIL: no output was sampled");
        end else if (unknowns != 0 || axi_failures != 0) begin
            $display("RESET X FAIL: %0d unknown samples, %0d AXI accesses without response, %0d clk_core cycles checked",
                     unknowns, axi_failures, checks);
        end else begin
            $display("RESET X PASS: %0d clk_core cycles checked on %0d output groups", checks, GROUPS);
        end
        $finish;
    end

    initial begin
        #20000;
        $display("RESET X FAIL: watchdog at %0.1f ns", $realtime);
        $finish;
    end

endmodule
