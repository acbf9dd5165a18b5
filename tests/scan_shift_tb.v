`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
    localparam integer CHAINS = 56;
`else
    localparam integer CHAINS = 10;
`endif
    localparam integer MAX_CYCLES = 2048;
    localparam integer CHECKED_BITS = 128;
    localparam real PERIOD_NS = 5.0;

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    // Functional inputs are left open because scan_en selects SI at every flop and test_mode opens every gate.
`ifdef SCAN_TOP
    fulda_ddc dut (
        .clk_sub0   (clock),
        .clk_sub1   (clock),
        .clk_sub2   (clock),
        .clk_sub3   (clock),
        .rst_sub0_n (1'b1),
        .rst_sub1_n (1'b1),
        .rst_sub2_n (1'b1),
        .rst_sub3_n (1'b1),
        .clk_core   (clock),
        .rst_core_n (1'b1),
        .clk_cfg    (clock),
        .rst_cfg_n  (1'b1),
        .scan_en    (1'b1),
        .test_mode  (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );
`else
    ddc_lane dut (
        .clk_sub   (clock),
        .rst_sub_n (1'b1),
        .clk_core  (clock),
        .ctl_rst   (1'b0),
        .scan_en   (1'b1),
        .test_mode (1'b1),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );
`endif

    integer length [0:CHAINS-1];
    integer parity [0:CHAINS-1];
    integer checked [0:CHAINS-1];
    integer mismatches [0:CHAINS-1];
    integer first_mismatch [0:CHAINS-1];
    reg sent [0:CHAINS*MAX_CYCLES-1];

    reg [8*256-1:0] table_name;
    reg [8*256-1:0] line;
    integer file;
    integer status;
    integer chain;
    integer flops;
    integer inversions;
    integer rows;
    integer longest;
    integer cycles;
    integer cycle;
    integer source_cycle;
    integer failed;
    reg expected;

    // chain table
    initial begin
        failed = 0;
        longest = 0;
        rows = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            checked[chain] = 0;
            mismatches[chain] = 0;
            first_mismatch[chain] = -1;
        end
        if (!$value$plusargs("chains=%s", table_name)) begin
            $display("SCAN FAIL: no +chains=FILE");
            $finish;
        end
        file = $fopen(table_name, "r");
        if (file == 0) begin
            $display("SCAN FAIL: cannot open %0s", table_name);
            $finish;
        end
        while (!$feof(file)) begin
            line = 0;
            status = $fgets(line, file);
            if (status > 0 && line[8*status-1 -: 8] != "#") begin
                // %d also reads x and z, so an unknown field counts as an unparsed line
                status = $sscanf(line, "%d %d %d", chain, flops, inversions);
                if (status != 3 || ^{chain, flops, inversions} === 1'bx || chain < 0 || chain >= CHAINS) begin
                    $display("SCAN FAIL: unparsed line in the chain table: %0s", line);
                    $finish;
                end
                length[chain] = flops;
                parity[chain] = inversions % 2;
                rows = rows + 1;
                if (flops > longest) longest = flops;
            end
        end
        $fclose(file);
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 1) begin
                $display("SCAN FAIL: chain %0d is missing from the chain table", chain);
                $finish;
            end
        end
        cycles = longest + CHECKED_BITS;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN FAIL: a chain of %0d flops is longer than the bench allows", longest);
            $finish;
        end

        // shift
        // Bit b(n) is set up before rising edge n, so scan_out shows b(n - L) ahead of edge n on a chain of L flops.
        for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                source_cycle = cycle - length[chain];
                if (source_cycle >= 1) begin
                    expected = sent[chain * MAX_CYCLES + source_cycle] ^ parity[chain];
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain] = mismatches[chain] + 1;
                        if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
                    end
                end
            end
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                sent[chain * MAX_CYCLES + cycle] = $random;
                scan_in[chain] = sent[chain * MAX_CYCLES + cycle];
            end
            #(PERIOD_NS / 2 - 1);
            clock = 1'b1;
            #(PERIOD_NS / 2);
            clock = 1'b0;
        end

        // verdict by chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (mismatches[chain] == 0 && checked[chain] >= CHECKED_BITS) begin
                $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain], checked[chain]);
            end else begin
                failed = failed + 1;
                $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d", chain, length[chain],
                         mismatches[chain], checked[chain], first_mismatch[chain]);
            end
        end
        if (failed == 0) $display("SCAN PASS: %0d chains", CHAINS);
        else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
        $finish;
    end

endmodule
