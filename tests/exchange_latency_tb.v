`timescale 1ns/1ps

module exchange_latency_tb;

  localparam integer LIMIT = 3;
  localparam integer LAGS = 7;
  localparam integer DEPTH = 8;
  localparam integer PINS = 24;
  localparam integer SLOTS = 40;
  localparam integer MIN_CYCLES = 1000;

  fulda_ddc_tb bench ();

  // source pins and receiving registers of the four lanes
  wire [127:0] xo_data = {bench.dut.u_lane3.xo_data, bench.dut.u_lane2.xo_data,
                          bench.dut.u_lane1.xo_data, bench.dut.u_lane0.xo_data};
  wire [63:0] xo_next = {bench.dut.u_lane3.xo_next, bench.dut.u_lane2.xo_next,
                         bench.dut.u_lane1.xo_next, bench.dut.u_lane0.xo_next};
  wire [127:0] yo_data = {bench.dut.u_lane3.yo_data, bench.dut.u_lane2.yo_data,
                          bench.dut.u_lane1.yo_data, bench.dut.u_lane0.yo_data};
  wire [63:0] yo_next = {bench.dut.u_lane3.yo_next, bench.dut.u_lane2.yo_next,
                         bench.dut.u_lane1.yo_next, bench.dut.u_lane0.yo_next};
  wire [511:0] window = {bench.dut.u_lane3.u_derivative.window_next, bench.dut.u_lane2.u_derivative.window_next,
                         bench.dut.u_lane1.u_derivative.window_next, bench.dut.u_lane0.u_derivative.window_next};
  wire [255:0] neighbours = {bench.dut.u_lane3.u_accumulators.neighbours, bench.dut.u_lane2.u_accumulators.neighbours,
                             bench.dut.u_lane1.u_accumulators.neighbours, bench.dut.u_lane0.u_accumulators.neighbours};

  // Pin p is lane p / 6, and p % 6 selects xo_data slot 0, slot 1, xo_next, then
  // the same three of y.
  function automatic [15:0] pin_value(input integer pin);
    integer lane;
    integer kind;
    begin
      lane = pin / 6;
      kind = pin % 6;
      case (kind)
        0, 1: pin_value = xo_data[32*lane + 16*kind +: 16];
        2: pin_value = xo_next[16*lane +: 16];
        3, 4: pin_value = yo_data[32*lane + 16*(kind - 3) +: 16];
        default: pin_value = yo_next[16*lane +: 16];
      endcase
    end
  endfunction

  function automatic string pin_name(input integer pin);
    string name;
    begin
      case (pin % 6)
        0: name = "xo_data[15:0]";
        1: name = "xo_data[31:16]";
        2: name = "xo_next";
        3: name = "yo_data[15:0]";
        4: name = "yo_data[31:16]";
        default: name = "yo_next";
      endcase
      pin_name = $sformatf("lane %0d %s", pin / 6, name);
    end
  endfunction

  // receiving slots, x first
  integer receiver [0:SLOTS-1];
  integer relative [0:SLOTS-1];
  integer slot [0:SLOTS-1];
  integer source_pin [0:SLOTS-1];
  integer field [0:SLOTS-1];
  reg y_network [0:SLOTS-1];

  function automatic [15:0] field_value(input integer index);
    begin
      if (y_network[index]) field_value = neighbours[field[index] +: 16];
      else field_value = window[field[index] +: 16];
    end
  endfunction

  // Stream order gives each slot its source. Lane k, relative r, slot s takes
  // sample k + r + 4s of the word, and a sample past the word's eight is slot 0
  // of the next word, which leaves the source one cycle earlier on its next port.
  integer lane_index;
  integer relative_index;
  integer slot_index;
  integer network;
  integer count;
  integer sample;

  initial begin
    count = 0;
    for (network = 0; network < 2; network = network + 1)
      for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1)
        for (relative_index = 1; relative_index < 4; relative_index = relative_index + 1)
          if (network == 0 || relative_index != 2)
            for (slot_index = 0; slot_index < 2; slot_index = slot_index + 1) begin
              sample = lane_index + relative_index + 4 * slot_index;
              receiver[count] = lane_index;
              relative[count] = relative_index;
              slot[count] = slot_index;
              y_network[count] = network;
              if (sample >= 8)
                source_pin[count] = 6 * (sample - 8) + 3 * network + 2;
              else
                source_pin[count] = 6 * (sample % 4) + 3 * network + sample / 4;
              if (network == 0)
                field[count] = 128 * lane_index + 64 * slot_index + 16 * relative_index;
              else
                field[count] = 64 * lane_index + 32 * (relative_index / 2) + 16 * slot_index;
              count = count + 1;
            end
  end

  // history of every pin, one row a cycle
  reg [15:0] history [0:DEPTH*PINS-1];
  integer misses [0:SLOTS*LAGS-1];
  integer changes [0:SLOTS-1];
  integer measured = 0;
  integer cycle = 0;
  integer pin;
  integer index;
  integer lag;
  integer row;
  reg [15:0] value;

  // next ports against the next cycle's slot 0, from the end of the first core reset
  reg reset_seen = 1'b0;
  reg armed = 1'b0;
  integer next_checked = 0;
  integer next_misses = 0;
  reg [63:0] xo_next_before;
  reg [63:0] yo_next_before;

  initial begin
    for (index = 0; index < SLOTS * LAGS; index = index + 1) misses[index] = 0;
    for (index = 0; index < SLOTS; index = index + 1) changes[index] = 0;
  end

  always @(posedge bench.clk_core) begin
    #0.2;
    row = cycle % DEPTH;
    for (pin = 0; pin < PINS; pin = pin + 1)
      history[row * PINS + pin] = pin_value(pin);

    if (bench.measure_on && cycle >= DEPTH) begin
      measured = measured + 1;
      for (index = 0; index < SLOTS; index = index + 1) begin
        value = field_value(index);
        for (lag = 0; lag < LAGS; lag = lag + 1)
          if (value !== history[((cycle - lag) % DEPTH) * PINS + source_pin[index]])
            misses[index * LAGS + lag] = misses[index * LAGS + lag] + 1;
        if (history[row * PINS + source_pin[index]] !== history[((cycle - 1) % DEPTH) * PINS + source_pin[index]])
          changes[index] = changes[index] + 1;
      end
    end

    if (armed) begin
      for (index = 0; index < 4; index = index + 1) begin
        next_checked = next_checked + 1;
        if (xo_data[32*index +: 16] !== xo_next_before[16*index +: 16]
            || yo_data[32*index +: 16] !== yo_next_before[16*index +: 16]) begin
          next_misses = next_misses + 1;
          if (next_misses <= 10)
            $display("EXCHANGE FAIL cycle %0d: lane %0d xo_data %04h yo_data %04h, next ports a cycle before %04h %04h",
                     bench.core_cycle, index, xo_data[32*index +: 16], yo_data[32*index +: 16],
                     xo_next_before[16*index +: 16], yo_next_before[16*index +: 16]);
        end
      end
    end
    if (!bench.rst_core_n) reset_seen = 1'b1;
    else if (reset_seen) armed = 1'b1;
    xo_next_before = xo_next;
    yo_next_before = yo_next;
    cycle = cycle + 1;
  end

  // one lag must match in every measured cycle, and it must be at most LIMIT
  integer failures;
  integer found;
  integer matching;
  integer longest;
  reg need_latency;

  final begin
    failures = 0;
    longest = -1;
    need_latency = $test$plusargs("latency");
    if (need_latency) begin
      if (measured < MIN_CYCLES) begin
        $display("EXCHANGE FAIL only %0d cycles measured (at least %0d)", measured, MIN_CYCLES);
        failures = failures + 1;
      end
      for (index = 0; index < SLOTS; index = index + 1) begin
        matching = 0;
        found = -1;
        for (lag = 0; lag < LAGS; lag = lag + 1)
          if (misses[index * LAGS + lag] == 0) begin
            matching = matching + 1;
            found = lag;
          end
        if (found > longest) longest = found;
        if (matching != 1 || changes[index] < measured / 2) begin
          $display("EXCHANGE FAIL %s lane %0d relative %0d slot %0d from %s: %0d lags match in %0d cycles, source changed %0d times",
                   y_network[index] ? "y" : "x", receiver[index], relative[index], slot[index],
                   pin_name(source_pin[index]), matching, measured, changes[index]);
          failures = failures + 1;
        end else begin
          $display("exchange %s lane %0d relative %0d slot %0d from %s: %0d cycles",
                   y_network[index] ? "y" : "x", receiver[index], relative[index], slot[index],
                   pin_name(source_pin[index]), found);
          if (found > LIMIT) begin
            $display("EXCHANGE FAIL %s lane %0d relative %0d slot %0d: %0d cycles (at most %0d)",
                     y_network[index] ? "y" : "x", receiver[index], relative[index], slot[index], found, LIMIT);
            failures = failures + 1;
          end
        end
      end
    end
    if (next_checked < MIN_CYCLES) begin
      $display("EXCHANGE FAIL next ports checked in only %0d lane cycles", next_checked);
      failures = failures + 1;
    end
    if (next_misses > 0) begin
      $display("EXCHANGE FAIL next ports differ from the next cycle's slot 0 in %0d of %0d lane cycles",
               next_misses, next_checked);
      failures = failures + 1;
    end
    $display("exchange next ports: %0d lane cycles, %0d differ", next_checked, next_misses);
    if (failures > 0)
      $display("EXCHANGE FAIL faults: %0d", failures);
    else if (need_latency)
      $display("EXCHANGE PASS %0d slots over %0d cycles, at most %0d cycles", SLOTS, measured, longest);
    else
      $display("EXCHANGE PASS next ports only");
  end

endmodule
