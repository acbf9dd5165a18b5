`timescale 1ns/1ps

module acc_gate_tb;

  localparam integer GATE_DELAY = 3;
  localparam integer SETTLE_CYCLES = 32;

  fulda_ddc_tb bench ();

  reg [3:0] gated = 4'b0000;
  reg [3:0] gated_before = 4'b0000;
  reg [3:0] run = 4'b0000;
  reg [3:0] run_before = 4'b0000;
  integer run_rise [0:3];
  integer opened [0:3];
  integer quiet = 0;
  integer bursts = 0;
  integer failures = 0;
  integer k;
  integer cycle;
  reg all_open;

  // the gate passes an edge when its gated clock is high just after the clk_core edge
  always @(posedge bench.clk_core) begin
    #0.2;
    cycle = bench.core_cycle;
`ifdef ACC_GATE_NETLIST
    // the routed lane keeps the clock gate cell under its RTL path, flattened with slashes
    gated = {bench.dut.u_lane3.\u_accumulator_gate/u_icg .GCLK,
             bench.dut.u_lane2.\u_accumulator_gate/u_icg .GCLK,
             bench.dut.u_lane1.\u_accumulator_gate/u_icg .GCLK,
             bench.dut.u_lane0.\u_accumulator_gate/u_icg .GCLK};
`else
    gated = {bench.dut.u_lane3.u_accumulator_gate.clk_gated,
             bench.dut.u_lane2.u_accumulator_gate.clk_gated,
             bench.dut.u_lane1.u_accumulator_gate.clk_gated,
             bench.dut.u_lane0.u_accumulator_gate.clk_gated};
`endif
    run = {bench.dut.u_lane3.ctl_acc_run,
           bench.dut.u_lane2.ctl_acc_run,
           bench.dut.u_lane1.ctl_acc_run,
           bench.dut.u_lane0.ctl_acc_run};

    // the gates are open during reset and close after it
    if (!bench.rst_core_n) quiet = 0;
    else if (quiet < SETTLE_CYCLES) quiet = quiet + 1;

    if (quiet >= SETTLE_CYCLES) begin
      for (k = 0; k < 4; k = k + 1) begin
        if (run[k] && !run_before[k]) run_rise[k] = cycle;
        if (gated[k] && !gated_before[k]) opened[k] = cycle;
      end
      if (gated != 4'b0000 && gated_before == 4'b0000) begin
        all_open = 1'b1;
        for (k = 0; k < 4; k = k + 1)
          if (opened[k] != cycle) all_open = 1'b0;
        $display("acc gate burst %0d: first gated edge in cycle %0d in lanes %b, ctl_acc_run rose in cycle %0d %0d %0d %0d",
                 bursts, cycle, gated, run_rise[0], run_rise[1], run_rise[2], run_rise[3]);
        if (!all_open) begin
          $display("ACC GATE FAIL: the four accumulator gates did not open on one edge");
          failures = failures + 1;
        end
        for (k = 0; k < 4; k = k + 1) begin
          if (run_rise[k] + GATE_DELAY != cycle) begin
            $display("ACC GATE FAIL: lane %0d gate opened %0d cycles after ctl_acc_run rose, expected %0d",
                     k, cycle - run_rise[k], GATE_DELAY);
            failures = failures + 1;
          end
        end
        bursts = bursts + 1;
      end
      if (gated != 4'b0000 && gated != 4'b1111) begin
        $display("ACC GATE FAIL: gates %b open in cycle %0d while others are closed", gated, cycle);
        failures = failures + 1;
      end
    end
    gated_before = gated;
    run_before = run;
  end

  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      run_rise[k] = -1;
      opened[k] = -1;
    end
  end

  final begin
    if (bursts < 2) $display("ACC GATE FAIL: only %0d bursts were seen", bursts);
    else if (failures == 0) $display("ACC GATE PASS %0d bursts", bursts);
    else $display("ACC GATE FAIL %0d faults in %0d bursts", failures, bursts);
  end

endmodule
