`timescale 1ns/1ps

`include "ddc_config.vh"

module fulda_ddc_tb;

  localparam integer TAPS = `DDC_TAPS;
  localparam integer MAX_WORDS = 16384;
  localparam integer CONFIG_SIZE = 64;
  localparam integer LOCK_WINDOW = 16;
  localparam integer LOCK_WINDOW_MAX = 64;
  localparam integer HISTORY = 8192;
  localparam real DRIVE_NS = 0.1;
  localparam real RESET_NS = 0.05;

  // cycle relations of the specification
  localparam integer OUT_LATENCY = 36;
  localparam integer SNAPSHOT_LAG = 15;
  localparam integer WRITE_EFFECT = 2;
  localparam integer PIN_DELAY = 1;
  localparam integer CORE_SEEN_CYCLES = 8;
  localparam integer CORE_RESET_MIN = 16;
  localparam integer CFG_RESET_MIN = 8;
  localparam integer SUB_RESET_MIN = 16;
  localparam integer STOP_CYCLES = 32;
  // status at the lane pins against the bench's own tokens, from the write side and its
  // two-stage synchroniser: a start token set early in cycle s gives sts_ready high from
  // s+5, a clk_sub reset token low from s+4 and a stop token low from s+20
  localparam integer READY_AFTER_START = 5;
  localparam integer READY_AFTER_SUB_RESET = 4;
  localparam integer READY_AFTER_STOP = 20;
  // the first read after a core reset is at the earliest in the cycle after rst_core_n rises,
  // and a valid output needs six good words before its own
  localparam integer FIRST_VALID_AFTER_RESET = OUT_LATENCY + 7;
  localparam real LATENCY_START_MIN = 44.0;
  localparam real LATENCY_START_MAX = 46.0;
  localparam real LATENCY_DRIFT_MIN = 39.0;
  localparam real LATENCY_DRIFT_MAX = 52.0;

  // register map
  localparam [15:0] REG_ID = 16'h0000;
  localparam [15:0] REG_CTRL = 16'h0004;
  localparam [15:0] REG_STATUS = 16'h0008;
  localparam [15:0] REG_CLEAR = 16'h000C;
  localparam [15:0] REG_NCO_FREQ = 16'h0010;
  localparam [15:0] REG_COMMAND = 16'h0014;
  localparam [15:0] REG_BURST = 16'h0018;
  localparam [15:0] REG_STEP_OFFSET = 16'h001C;
  localparam [15:0] REG_STEP_GAIN = 16'h0020;
  localparam [15:0] REG_STEP_SKEW = 16'h0024;
  localparam [15:0] REG_SNAP_CTRL = 16'h0028;
  localparam [15:0] REG_DECISIONS = 16'h002C;
  localparam [15:0] REG_OFFSET = 16'h0100;
  localparam [15:0] REG_GAIN = 16'h0104;
  localparam [15:0] REG_SKEW = 16'h0108;
  localparam [15:0] REG_ACC = 16'h0200;
  localparam [15:0] REG_SNAPSHOT = 16'h4000;

  localparam [31:0] ID_VALUE = 32'h46440001;
  localparam [31:0] CTRL_RESET = 32'h0000001F;
  localparam [31:0] BURST_RESET = 32'h0040000C;
  localparam [31:0] CMD_LOAD = 32'h1;
  localparam [31:0] CMD_NCO_LOAD = 32'h2;
  localparam [31:0] CMD_ARM = 32'h4;
  localparam [31:0] CMD_TRIGGER = 32'h8;
  localparam [31:0] CMD_REALIGN = 32'h10;
  localparam [31:0] LOOP_RUN = 32'h20;
  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  localparam integer SNAP_IDLE = 0;
  localparam integer SNAP_ARMED = 1;
  localparam integer SNAP_CAPTURE = 2;
  localparam integer SNAP_DONE = 3;

  // case configuration words, as tests/gen_cases.py writes them
  localparam integer CFG_WORDS = 0;
  localparam integer CFG_NCO = 1;
  localparam integer CFG_CTRL = 2;
  localparam integer CFG_OFFSET = 3;
  localparam integer CFG_GAIN = 7;
  localparam integer CFG_SKEW = 11;
  localparam integer CFG_BURST = 15;
  localparam integer CFG_STEP_OFFSET = 16;
  localparam integer CFG_STEP_GAIN = 17;
  localparam integer CFG_STEP_SKEW = 18;
  localparam integer CFG_BURSTS = 19;
  localparam integer CFG_EVENT_WORD = 20;
  localparam integer CFG_EVENT_LANE = 21;
  localparam integer CFG_VARIANTS = 22;
  localparam integer CFG_SHORT_GAP = 23;
  localparam integer CFG_WALK_WORD = 25;
  localparam integer CFG_WALK_LANE = 26;

  // odd, so that a write can take effect in the update cycle of the first burst
  localparam integer COLLISION_GAP = 101;

  localparam integer OUT_PRIMARY = 0;
  localparam integer OUT_WATCH = 1;

  // ports
  reg clk_core = 1'b0;
  reg clk_cfg = 1'b0;
  reg [3:0] clk_sub = 4'b0000;
  reg rst_core_n = 1'b1;
  reg rst_cfg_n = 1'b1;
  wire [3:0] rst_sub_n;
  wire [95:0] sub_data;
  wire [3:0] sub_valid;
  wire [63:0] out_data;
  wire out_valid;
  reg [15:0] s_axi_awaddr = 16'd0;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  reg [15:0] s_axi_araddr = 16'd0;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  wire [55:0] scan_out;

  fulda_ddc dut (
    .clk_sub0(clk_sub[0]),
    .clk_sub1(clk_sub[1]),
    .clk_sub2(clk_sub[2]),
    .clk_sub3(clk_sub[3]),
    .rst_sub0_n(rst_sub_n[0]),
    .rst_sub1_n(rst_sub_n[1]),
    .rst_sub2_n(rst_sub_n[2]),
    .rst_sub3_n(rst_sub_n[3]),
    .sub0_data(sub_data[23:0]),
    .sub1_data(sub_data[47:24]),
    .sub2_data(sub_data[71:48]),
    .sub3_data(sub_data[95:72]),
    .sub0_valid(sub_valid[0]),
    .sub1_valid(sub_valid[1]),
    .sub2_valid(sub_valid[2]),
    .sub3_valid(sub_valid[3]),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
    .out_data(out_data),
    .out_valid(out_valid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(56'd0),
    .scan_out(scan_out)
  );

  // bench state
  reg bench_ready = 1'b0;
  integer error_count = 0;
  integer watchdog_cycles = 20000;
  integer core_cycle = 0;
  integer cfg_cycle = 0;
  real core_edge_ns = 0.0;
  real period_ns = 0.88889;

  // case data
  reg [31:0] case_config [0:CONFIG_SIZE-1];
  reg [99:0] in_words [0:MAX_WORDS];
  reg [64:0] exp_out [0:MAX_WORDS];
  reg [64:0] alt_out [0:MAX_WORDS];
  reg [127:0] exp_vec [0:MAX_WORDS];
  reg [47:0] exp_acc [0:1024];
  reg [31:0] exp_corr [0:1024];
  integer word_count = 1;
  integer variant_count = 1;

  function automatic integer clock_period_ps;
    real requested;
    begin
      if (!$value$plusargs("period_ns=%f", requested)) requested = 0.88889;
      clock_period_ps = $rtoi(requested * 1000.0 + 0.5);
    end
  endfunction

  task automatic report_error(input string message);
    begin
      error_count = error_count + 1;
      if (error_count <= 40) $display("ERROR %0.3f ns cycle %0d: %s", $realtime, core_cycle, message);
      if (error_count == 40) $display("ERROR further errors are counted, not printed");
    end
  endtask

  task automatic check_fail(input string check, input string message);
    begin
      error_count = error_count + 1;
      if (error_count <= 200) $display("BENCH FAIL %s, cycle %0d: %s", check, core_cycle, message);
      if (error_count == 200) $display("ERROR further errors are counted, not printed");
    end
  endtask

  reg verbose = 1'b0;

  task automatic note(input string message);
    begin
      if (verbose) $display("note cycle %0d: %s", core_cycle, message);
    end
  endtask

  task automatic finish_bench;
    begin
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d errors", error_count);
      $finish;
    end
  endtask

  function automatic integer wrap_word(input integer index);
    integer value;
    begin
      value = index % word_count;
      if (value < 0) value = value + word_count;
      wrap_word = value;
    end
  endfunction

  // every reset starts high and falls before the first clock edge, so that the asynchronous
  // reset synchronisers see a falling edge whatever state the flops start from
  initial begin : reset_edges
    #(RESET_NS);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
  end

  // clk_core and clk_cfg, edge-aligned 2:1
  initial begin : core_clocks
    integer period_ps;
    integer high_ps;
    period_ps = clock_period_ps();
    period_ns = period_ps / 1000.0;
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high_ps / 1000.0);
      clk_core = 1'b0;
    end
  end

  // clk_sub0..3: own phases, and a phase that walks to a target at up to sub_rate_ps per cycle
  integer sub_target_ps [0:3] = '{default: 0};
  integer sub_phase_ps [0:3] = '{default: 0};
  integer sub_rate_ps = 0;

  initial begin : sub_clocks
    integer period_ps;
    integer high_ps;
    integer now_ps;
    integer wait_ps;
    integer step_ps;
    integer k;
    integer next_edge [0:3];
    integer low_ps [0:3];
    period_ps = clock_period_ps();
    high_ps = period_ps / 2;
    next_edge[0] = period_ps - high_ps + 150;
    next_edge[1] = period_ps - high_ps + 380;
    next_edge[2] = period_ps - high_ps + 600;
    next_edge[3] = period_ps - high_ps + 820;
    now_ps = 0;
    forever begin
      wait_ps = next_edge[0];
      for (k = 1; k < 4; k = k + 1)
        if (next_edge[k] < wait_ps) wait_ps = next_edge[k];
      wait_ps = wait_ps - now_ps;
      #(wait_ps / 1000.0);
      now_ps = now_ps + wait_ps;
      for (k = 0; k < 4; k = k + 1) begin
        if (next_edge[k] == now_ps) begin
          if (!clk_sub[k]) begin
            step_ps = sub_target_ps[k] - sub_phase_ps[k];
            if (step_ps > sub_rate_ps) step_ps = sub_rate_ps;
            if (step_ps < -sub_rate_ps) step_ps = -sub_rate_ps;
            sub_phase_ps[k] = sub_phase_ps[k] + step_ps;
            low_ps[k] = period_ps - high_ps + step_ps;
            clk_sub[k] = 1'b1;
            next_edge[k] = now_ps + high_ps;
          end else begin
            clk_sub[k] = 1'b0;
            next_edge[k] = now_ps + low_ps[k];
          end
        end
      end
    end
  end

  // sub-converters
  integer stream_start_token = 0;
  integer stream_start_word = 0;
  integer stream_stop_token = 0;
  integer sub_reset_token [0:3] = '{default: 0};
  integer sub_reset_length [0:3] = '{default: SUB_RESET_MIN};
  reg measure_on = 1'b0;

  // a muted converter drives valid low while its index runs on, and resumes at the first
  // word whose index modulo 16 equals lane_resume
  integer lane_mute_token [0:3] = '{default: 0};
  integer lane_resume [0:3] = '{default: -1};

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : converter
      reg [23:0] data = 24'd0;
      reg valid = 1'b0;
      reg reset_n = 1'b1;
      reg running = 1'b0;
      reg driven = 1'b0;
      reg muted = 1'b0;
      reg [99:0] word;
      integer index = 0;
      integer last_index = 0;
      integer start_seen = 0;
      integer stop_seen = 0;
      integer reset_seen = 0;
      integer reset_left = 0;
      integer mute_seen = 0;
      integer counted = 0;
      real capture_time [0:255];

      always @(posedge clk_sub[lane]) begin
        if (driven) capture_time[last_index & 255] = $realtime;
        if (measure_on && valid) counted = counted + 1;

        #(RESET_NS);
        if (sub_reset_token[lane] != reset_seen) begin
          reset_seen = sub_reset_token[lane];
          reset_n = 1'b0;
          reset_left = sub_reset_length[lane];
        end else if (reset_left > 0) begin
          reset_left = reset_left - 1;
          if (reset_left == 0) reset_n = 1'b1;
        end

        #(DRIVE_NS - RESET_NS);
        if (stream_stop_token != stop_seen) begin
          stop_seen = stream_stop_token;
          running = 1'b0;
        end
        if (stream_start_token != start_seen) begin
          start_seen = stream_start_token;
          running = 1'b1;
          index = stream_start_word;
        end
        driven = running;
        if (lane_mute_token[lane] != mute_seen) begin
          mute_seen = lane_mute_token[lane];
          muted = 1'b1;
        end else if (muted && lane_resume[lane] == index % 16) begin
          muted = 1'b0;
        end
        if (running) begin
          last_index = wrap_word(index);
          word = in_words[last_index];
          data = muted ? 24'd0 : word[24*lane +: 24];
          valid = !muted && word[96 + lane];
          index = index + 1;
        end else begin
          data = 24'd0;
          valid = 1'b0;
        end
      end

      initial #(RESET_NS) reset_n = 1'b0;

      assign sub_data[24*lane +: 24] = data;
      assign sub_valid[lane] = valid;
      assign rst_sub_n[lane] = reset_n;
    end
  endgenerate

  // core and cfg resets; a request or a scheduled cycle starts a pulse of the given length
  integer core_reset_token = 0;
  integer core_reset_seen = 0;
  integer core_reset_length = CORE_RESET_MIN;
  integer core_reset_left = 0;
  integer core_reset_at = -1;
  integer core_reset_age = 0;
  integer core_release_age = 0;
  real core_reset_fall_ns = 0.0;
  real core_reset_rise_ns = 0.0;

  always @(posedge clk_core) begin
    core_cycle = core_cycle + 1;
    core_edge_ns = $realtime;
    if (rst_core_n) core_reset_age = 0;
    else core_reset_age = core_reset_age + 1;
    if (rst_core_n) core_release_age = core_release_age + 1;
    else core_release_age = 0;
    if (bench_ready && core_cycle > watchdog_cycles) begin
      report_error($sformatf("watchdog: the run passed its limit of %0d cycles", watchdog_cycles));
      finish_bench();
    end

    #(RESET_NS);
    if (core_reset_token != core_reset_seen || core_cycle == core_reset_at) begin
      core_reset_seen = core_reset_token;
      core_reset_at = -1;
      rst_core_n = 1'b0;
      core_reset_left = core_reset_length;
      core_reset_fall_ns = $realtime;
    end else if (core_reset_left > 0) begin
      core_reset_left = core_reset_left - 1;
      if (core_reset_left == 0) begin
        rst_core_n = 1'b1;
        core_reset_rise_ns = $realtime;
      end
    end
  end

  integer cfg_reset_token = 0;
  integer cfg_reset_seen = 0;
  integer cfg_reset_length = CFG_RESET_MIN;
  integer cfg_reset_left = 0;
  integer cfg_reset_at = -1;
  integer cfg_reset_age = 0;

  always @(posedge clk_cfg) begin
    cfg_cycle = cfg_cycle + 1;
    if (rst_cfg_n) cfg_reset_age = 0;
    else cfg_reset_age = cfg_reset_age + 1;

    #(RESET_NS);
    if (cfg_reset_token != cfg_reset_seen || (cfg_reset_at >= 0 && core_cycle >= cfg_reset_at)) begin
      cfg_reset_seen = cfg_reset_token;
      cfg_reset_at = -1;
      rst_cfg_n = 1'b0;
      cfg_reset_left = cfg_reset_length;
    end else if (cfg_reset_left > 0) begin
      cfg_reset_left = cfg_reset_left - 1;
      if (cfg_reset_left == 0) rst_cfg_n = 1'b1;
    end
  end

  // ports must not take a transfer while the logic behind them is in reset
  always @(negedge clk_core) begin
    if (bench_ready) begin
      if (!rst_core_n && core_reset_age >= 1 && out_valid)
        report_error("out_valid is high while clk_core is in reset");
      if (rst_core_n && core_release_age < FIRST_VALID_AFTER_RESET && out_valid)
        check_fail("out_valid_after_core_reset",
                   $sformatf("out_valid is high %0d cycles after rst_core_n rose", core_release_age));
      if (!rst_cfg_n && cfg_reset_age >= 2
          && (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        report_error("the AXI slave drives a ready or valid while clk_cfg is in reset");
      if (!rst_core_n && core_reset_age >= CORE_SEEN_CYCLES) begin
        if (s_axi_awvalid && s_axi_awready && s_axi_awaddr != REG_ID)
          report_error($sformatf("write to 0x%04h accepted while the core is in reset", s_axi_awaddr));
        if (s_axi_arvalid && s_axi_arready && s_axi_araddr != REG_ID)
          report_error($sformatf("read of 0x%04h accepted while the core is in reset", s_axi_araddr));
      end
    end
  end

  // output against the model
  reg out_check = 1'b0;
  integer out_mode = OUT_PRIMARY;
  reg out_locked = 1'b0;
  integer out_index = 0;
  integer out_variant = 0;
  integer lock_first = 0;
  integer read_offset = 0;
  integer lock_fill = 0;
  reg [63:0] lock_window [0:LOCK_WINDOW_MAX-1];
  integer out_compared = 0;
  integer out_dropouts = 0;
  integer out_locks = 0;
  integer out_mismatches = 0;
  integer out_pairs = 0;
  integer out_low_cycles = 0;
  integer lock_cycle = 0;
  real latency_min [0:3];
  real latency_max [0:3];
  reg history_locked [0:HISTORY-1];
  reg history_primary [0:HISTORY-1];
  reg history_alternate [0:HISTORY-1];
  reg history_valid [0:HISTORY-1];

  // returns variant * word_count + word of the first output in the window
  function automatic integer find_lock(input integer fill, output integer hits);
    integer variant;
    integer candidate;
    integer i;
    integer found;
    reg [64:0] expected;
    reg same;
    begin
      found = -1;
      hits = 0;
      for (variant = 0; variant < variant_count; variant = variant + 1) begin
        for (candidate = 0; candidate < word_count; candidate = candidate + 1) begin
          same = 1'b1;
          for (i = 0; i < fill && same; i = i + 1) begin
            expected = exp_out[variant * word_count + wrap_word(candidate + i)];
            if (!expected[64] || expected[63:0] !== lock_window[i]) same = 1'b0;
          end
          if (same) begin
            if (found < 0) found = variant * word_count + candidate;
            hits = hits + 1;
          end
        end
      end
      find_lock = found;
    end
  endfunction

  task automatic note_latency;
    integer k;
    integer word;
    real latency;
    begin
      word = out_index & 255;
      for (k = 0; k < 4; k = k + 1) begin
        case (k)
          0: latency = (core_edge_ns - converter[0].capture_time[word]) / period_ns;
          1: latency = (core_edge_ns - converter[1].capture_time[word]) / period_ns;
          2: latency = (core_edge_ns - converter[2].capture_time[word]) / period_ns;
          default: latency = (core_edge_ns - converter[3].capture_time[word]) / period_ns;
        endcase
        if (latency < latency_min[k]) latency_min[k] = latency;
        if (latency > latency_max[k]) latency_max[k] = latency;
      end
    end
  endtask

  task automatic clear_latency;
    integer k;
    begin
      for (k = 0; k < 4; k = k + 1) begin
        latency_min[k] = 1.0e9;
        latency_max[k] = -1.0e9;
      end
    end
  endtask

  task automatic monitor_output;
    reg [64:0] expected;
    reg [64:0] alternate;
    reg primary_ok;
    reg alternate_ok;
    integer slot;
    integer found;
    integer hits;
    begin
      slot = core_cycle % HISTORY;
      history_locked[slot] = 1'b0;
      history_primary[slot] = 1'b0;
      history_alternate[slot] = 1'b0;
      history_valid[slot] = out_valid;

      if (out_locked) begin
        expected = exp_out[out_variant * word_count + out_index];
        alternate = alt_out[out_index];
        if (out_valid) begin
          primary_ok = expected[64] && expected[63:0] === out_data;
          alternate_ok = alternate[64] && alternate[63:0] === out_data;
        end else begin
          primary_ok = !expected[64] && expected[63:0] === out_data;
          alternate_ok = !alternate[64] && alternate[63:0] === out_data;
        end

        if (!out_valid && expected[64] && out_mode == OUT_PRIMARY) begin
          out_dropouts = out_dropouts + 1;
          out_locked = 1'b0;
          lock_fill = 0;
          note($sformatf("dropout at output %0d", out_index));
        end else if (!out_valid && out_mode == OUT_WATCH) begin
          out_dropouts = out_dropouts + 1;
          out_locked = 1'b0;
          lock_fill = 0;
        end else begin
          history_locked[slot] = 1'b1;
          history_primary[slot] = primary_ok;
          history_alternate[slot] = alternate_ok;
          if (out_mode == OUT_PRIMARY && !primary_ok) begin
            out_mismatches = out_mismatches + 1;
            if (out_valid && !expected[64])
              report_error($sformatf("out_valid is high for output %0d, which the model marks not valid", out_index));
            else
              report_error($sformatf("output %0d: out_data %016h valid %0d, model %016h valid %0d",
                                     out_index, out_data, out_valid, expected[63:0], expected[64]));
          end
          out_compared = out_compared + 1;
          if (out_valid) note_latency();
          out_index = wrap_word(out_index + 1);
        end
      end else if (out_valid) begin
        lock_window[lock_fill] = out_data;
        lock_fill = lock_fill + 1;
        if (lock_fill >= LOCK_WINDOW) begin
          found = find_lock(lock_fill, hits);
          if (found < 0) begin
            report_error($sformatf("valid output %016h and the %0d after it match no model output",
                                   lock_window[0], lock_fill - 1));
            lock_fill = 0;
          end else if (hits == 1 || lock_fill >= LOCK_WINDOW_MAX) begin
            out_locked = 1'b1;
            out_locks = out_locks + 1;
            out_variant = found / word_count;
            lock_first = found % word_count;
            out_index = wrap_word(lock_first + lock_fill);
            read_offset = core_cycle - OUT_LATENCY - (lock_first + lock_fill - 1);
            lock_cycle = core_cycle;
            clear_latency();
            note($sformatf("locked on output %0d, variant %0d, read offset %0d", lock_first, out_variant, read_offset));
          end
        end
      end else begin
        lock_fill = 0;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (bench_ready) begin
      if (measure_on && out_valid) out_pairs = out_pairs + 1;
      if (!out_valid) out_low_cycles = out_low_cycles + 1;
      if (out_check) begin
        monitor_output();
      end else begin
        out_locked = 1'b0;
        lock_fill = 0;
      end
    end
  end

  // word index of the read in a core cycle, from the output lock
  function automatic integer word_of_read(input integer cycle);
    word_of_read = wrap_word(cycle - read_offset);
  endfunction

  // case files
  function automatic bit file_present(input string path);
    integer handle;
    begin
      handle = $fopen(path, "r");
      if (handle == 0) begin
        file_present = 1'b0;
      end else begin
        $fclose(handle);
        file_present = 1'b1;
      end
    end
  endfunction

  task automatic need_file(input string path, output bit present);
    begin
      present = file_present(path);
      if (!present) report_error($sformatf("case file %s is missing", path));
    end
  endtask

  task automatic load_case(input string name, input bit vectors, input bit alternate,
                           input bit accumulators);
    string path;
    bit present;
    integer i;
    integer count;
    begin
      for (i = 0; i < CONFIG_SIZE; i = i + 1) case_config[i] = 32'd0;
      for (i = 0; i <= MAX_WORDS; i = i + 1) begin
        in_words[i] = 100'd0;
        exp_out[i] = 65'd0;
        alt_out[i] = 65'd0;
        exp_vec[i] = 128'd0;
      end
      for (i = 0; i <= 1024; i = i + 1) begin
        exp_acc[i] = 48'd0;
        exp_corr[i] = 32'd0;
      end

      path = {"tests/cases/", name, "_cfg.hex"};
      need_file(path, present);
      if (present) $readmemh(path, case_config);
      if (case_config[CONFIG_SIZE-1] !== 32'hFFFFFFFF) report_error({"case file ", path, " is incomplete"});
      count = case_config[CFG_WORDS];
      if (count < 128 || count > MAX_WORDS || count % 128 != 0) begin
        report_error($sformatf("case %s has %0d words, which the bench cannot take", name, count));
        count = 256;
      end
      word_count = count;
      variant_count = case_config[CFG_VARIANTS];
      if (variant_count < 1 || variant_count * count > MAX_WORDS) begin
        report_error($sformatf("case %s has %0d variants, which the bench cannot take", name, variant_count));
        variant_count = 1;
      end

      path = {"tests/cases/", name, "_in.hex"};
      need_file(path, present);
      if (present) $readmemh(path, in_words);
      if (in_words[count] !== {100{1'b1}}) report_error({"case file ", path, " is incomplete"});

      path = $sformatf("tests/cases/%s_out_t%0d.hex", name, TAPS);
      need_file(path, present);
      if (present) $readmemh(path, exp_out);
      if (exp_out[count * variant_count] !== {65{1'b1}}) report_error({"case file ", path, " is incomplete"});

      if (vectors) begin
        path = $sformatf("tests/cases/%s_vec_t%0d.hex", name, TAPS);
        need_file(path, present);
        if (present) $readmemh(path, exp_vec);
        if (exp_vec[count] !== {128{1'b1}}) report_error({"case file ", path, " is incomplete"});
      end

      if (alternate) begin
        path = $sformatf("tests/cases/%s_alt_t%0d.hex", name, TAPS);
        need_file(path, present);
        if (present) $readmemh(path, alt_out);
        if (alt_out[count] !== {65{1'b1}}) report_error({"case file ", path, " is incomplete"});
      end

      if (accumulators) begin
        count = 16 * case_config[CFG_BURSTS];
        path = $sformatf("tests/cases/%s_acc_t%0d.hex", name, TAPS);
        need_file(path, present);
        if (present) $readmemh(path, exp_acc);
        if (exp_acc[count] !== {48{1'b1}}) report_error({"case file ", path, " is incomplete"});
        path = $sformatf("tests/cases/%s_corr_t%0d.hex", name, TAPS);
        if (file_present(path)) begin
          $readmemh(path, exp_corr);
          if (exp_corr[12 * case_config[CFG_BURSTS]] !== 32'hFFFFFFFF)
            report_error({"case file ", path, " is incomplete"});
        end
      end
    end
  endtask

  // expected outputs of another case on the same input words
  task automatic load_outputs(input string name);
    string path;
    bit present;
    integer i;
    begin
      for (i = 0; i <= MAX_WORDS; i = i + 1) exp_out[i] = 65'd0;
      variant_count = 1;
      path = $sformatf("tests/cases/%s_out_t%0d.hex", name, TAPS);
      need_file(path, present);
      if (present) $readmemh(path, exp_out);
      if (exp_out[word_count] !== {65{1'b1}}) report_error({"case file ", path, " is incomplete"});
    end
  endtask

  // waits
  task automatic core_wait(input integer cycles);
    begin
      repeat (cycles) @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  task automatic cfg_wait(input integer cycles);
    begin
      repeat (cycles) @(posedge clk_cfg);
      #(DRIVE_NS);
    end
  endtask

  // AXI4-Lite master; every transfer starts at a clk_cfg edge and samples late in the cycle
  reg axi_start_now = 1'b0;
  reg axi_write_after_read = 1'b0;
  integer axi_ready_hold = 0;
  integer axi_timeout = 4000;
  integer axi_start_cycle = 0;
  integer axi_accept_cycle = 0;
  real axi_accept_ns = 0.0;
  integer axi_b_cycle = 0;
  integer axi_r_cycle = 0;
  integer axi_ar_cycle = 0;
  real axi_b_ns = 0.0;
  real axi_r_ns = 0.0;

  task automatic axi_transfer(input bit do_write, input [15:0] write_address, input [31:0] write_data,
                              input [3:0] write_strobe, input bit do_read, input [15:0] read_address,
                              output [1:0] write_response, output [1:0] read_response,
                              output [31:0] read_data, output bit completed);
    bit aw_open;
    bit w_open;
    bit b_open;
    bit ar_open;
    bit r_open;
    bit aw_take;
    bit w_take;
    bit b_take;
    bit ar_take;
    bit r_take;
    bit write_held;
    integer waited;
    integer b_seen;
    integer r_seen;
    reg [1:0] held_bresp;
    reg [1:0] held_rresp;
    reg [31:0] held_rdata;
    begin
      if (!axi_start_now) begin
        @(posedge clk_cfg);
        #(DRIVE_NS);
      end
      axi_start_now = 1'b0;
      axi_start_cycle = core_cycle;
      write_response = 2'b11;
      read_response = 2'b11;
      read_data = 32'd0;
      completed = 1'b0;
      aw_open = do_write;
      w_open = do_write;
      b_open = do_write;
      ar_open = do_read;
      r_open = do_read;
      write_held = do_write && do_read && axi_write_after_read;
      s_axi_awaddr = write_address;
      s_axi_awvalid = do_write && !write_held;
      s_axi_wdata = write_data;
      s_axi_wstrb = write_strobe;
      s_axi_wvalid = do_write && !write_held;
      s_axi_bready = do_write && axi_ready_hold == 0;
      s_axi_araddr = read_address;
      s_axi_arvalid = do_read;
      s_axi_rready = do_read && axi_ready_hold == 0;
      waited = 0;
      b_seen = 0;
      r_seen = 0;

      while (aw_open || w_open || b_open || ar_open || r_open) begin
        @(negedge clk_core);
        @(negedge clk_core);
        aw_take = s_axi_awvalid && s_axi_awready;
        w_take = s_axi_wvalid && s_axi_wready;
        b_take = s_axi_bready && s_axi_bvalid;
        ar_take = s_axi_arvalid && s_axi_arready;
        r_take = s_axi_rready && s_axi_rvalid;
        if (b_take) begin
          if (aw_open || w_open) report_error("write response before the write was accepted");
          write_response = s_axi_bresp;
        end
        if (r_take) begin
          if (ar_open) report_error("read response before the read was accepted");
          read_response = s_axi_rresp;
          read_data = s_axi_rdata;
        end

        // a response waiting for its ready holds valid and payload
        if (b_open && !s_axi_bready) begin
          if (s_axi_bvalid) begin
            if (b_seen > 0 && s_axi_bresp !== held_bresp)
              check_fail("response_held", $sformatf("BRESP changed from %0d to %0d while BREADY was low", held_bresp, s_axi_bresp));
            held_bresp = s_axi_bresp;
            b_seen = b_seen + 1;
          end else if (b_seen > 0) begin
            check_fail("response_held", "BVALID fell while BREADY was low");
            b_seen = 0;
          end
        end
        if (r_open && !s_axi_rready) begin
          if (s_axi_rvalid) begin
            if (r_seen > 0 && (s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata))
              check_fail("response_held", $sformatf("RRESP and RDATA changed from %0d %08h to %0d %08h while RREADY was low",
                                                    held_rresp, held_rdata, s_axi_rresp, s_axi_rdata));
            held_rresp = s_axi_rresp;
            held_rdata = s_axi_rdata;
            r_seen = r_seen + 1;
          end else if (r_seen > 0) begin
            check_fail("response_held", "RVALID fell while RREADY was low");
            r_seen = 0;
          end
        end

        @(posedge clk_cfg);
        #(DRIVE_NS);
        if (aw_take) begin
          aw_open = 1'b0;
          s_axi_awvalid = 1'b0;
          axi_accept_cycle = core_cycle;
          axi_accept_ns = $realtime;
        end
        if (w_take) begin
          w_open = 1'b0;
          s_axi_wvalid = 1'b0;
        end
        if (b_take) begin
          b_open = 1'b0;
          s_axi_bready = 1'b0;
          axi_b_cycle = core_cycle;
          axi_b_ns = $realtime;
        end
        if (ar_take) begin
          ar_open = 1'b0;
          s_axi_arvalid = 1'b0;
          axi_ar_cycle = core_cycle;
          if (!do_write) begin
            axi_accept_cycle = core_cycle;
            axi_accept_ns = $realtime;
          end
        end
        if (r_take) begin
          r_open = 1'b0;
          s_axi_rready = 1'b0;
          axi_r_cycle = core_cycle;
          axi_r_ns = $realtime;
        end
        if (b_open && axi_ready_hold > 0 && b_seen >= axi_ready_hold) s_axi_bready = 1'b1;
        if (r_open && axi_ready_hold > 0 && r_seen >= axi_ready_hold) s_axi_rready = 1'b1;
        if (write_held && !ar_open) begin
          write_held = 1'b0;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b1;
        end

        waited = waited + 1;
        if (!rst_cfg_n || waited > axi_timeout) begin
          if (rst_cfg_n)
            report_error($sformatf("AXI access to 0x%04h timed out", do_write ? write_address : read_address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_bready = 1'b0;
          s_axi_arvalid = 1'b0;
          s_axi_rready = 1'b0;
          aw_open = 1'b0;
          w_open = 1'b0;
          b_open = 1'b0;
          ar_open = 1'b0;
          r_open = 1'b0;
          waited = -1;
        end
      end
      completed = waited >= 0;
    end
  endtask

  task automatic axi_write(input [15:0] address, input [31:0] data, input [3:0] strobe,
                           output [1:0] response);
    reg [1:0] unused_response;
    reg [31:0] unused_data;
    bit completed;
    begin
      axi_transfer(1'b1, address, data, strobe, 1'b0, 16'd0, response, unused_response, unused_data, completed);
    end
  endtask

  task automatic axi_read(input [15:0] address, output [31:0] data, output [1:0] response);
    reg [1:0] unused_response;
    bit completed;
    begin
      axi_transfer(1'b0, 16'd0, 32'd0, 4'd0, 1'b1, address, unused_response, response, data, completed);
    end
  endtask

  task automatic write_reg(input [15:0] address, input [31:0] data);
    reg [1:0] response;
    begin
      axi_write(address, data, 4'hF, response);
      note($sformatf("write %08h to 0x%04h accepted in cycle %0d", data, address, axi_accept_cycle));
      if (response !== OKAY)
        report_error($sformatf("write of %08h to 0x%04h answered %0d", data, address, response));
    end
  endtask

  task automatic read_reg(input [15:0] address, output [31:0] data);
    reg [1:0] response;
    begin
      axi_read(address, data, response);
      if (response !== OKAY) report_error($sformatf("read of 0x%04h answered %0d", address, response));
    end
  endtask

  task automatic expect_reg(input [15:0] address, input [31:0] value, input string what);
    reg [31:0] data;
    begin
      read_reg(address, data);
      if (data !== value)
        report_error($sformatf("%s: 0x%04h reads %08h, expected %08h", what, address, data, value));
    end
  endtask

  task automatic expect_response(input [15:0] address, input bit write, input [1:0] expected,
                                 input string what);
    reg [1:0] response;
    reg [31:0] data;
    begin
      if (write) axi_write(address, 32'h5A5A_A5A5, 4'hF, response);
      else axi_read(address, data, response);
      if (response !== expected)
        report_error($sformatf("%s: %s of 0x%04h answered %0d, expected %0d", what,
                               write ? "write" : "read", address, response, expected));
      if (!write && expected == SLVERR && data !== 32'd0)
        report_error($sformatf("%s: SLVERR read of 0x%04h returned %08h", what, address, data));
    end
  endtask

  task automatic read_status(output [31:0] status);
    begin
      read_reg(REG_STATUS, status);
    end
  endtask

  task automatic read_acc(input integer lane_index, input integer select, output [47:0] value);
    reg [31:0] low;
    reg [31:0] high;
    begin
      read_reg(REG_ACC + 16'h20 * lane_index + 16'h8 * select, low);
      read_reg(REG_ACC + 16'h20 * lane_index + 16'h8 * select + 16'h4, high);
      if (high[31:16] !== {16{high[15]}})
        report_error($sformatf("ACC_%0d_%0d_HI %08h is not sign-extended", lane_index, select, high));
      value = {high[15:0], low};
    end
  endtask

  task automatic read_vector(input integer vector, output [127:0] value);
    integer part;
    reg [31:0] data;
    begin
      for (part = 0; part < 4; part = part + 1) begin
        read_reg(REG_SNAPSHOT + 16 * vector + 4 * part, data);
        value[32*part +: 32] = data;
      end
    end
  endtask

  // streams and resets
  task automatic start_streams(input integer word);
    begin
      stream_start_word = word;
      stream_start_token = stream_start_token + 1;
    end
  endtask

  task automatic stop_streams;
    begin
      stream_stop_token = stream_stop_token + 1;
    end
  endtask

  task automatic restart_streams(input integer word);
    begin
      stop_streams();
      core_wait(STOP_CYCLES + 8);
      start_streams(word);
    end
  endtask

  task automatic pulse_core_reset(input integer length);
    begin
      core_reset_length = length;
      core_reset_token = core_reset_token + 1;
    end
  endtask

  task automatic pulse_cfg_reset(input integer length);
    begin
      cfg_reset_length = length;
      cfg_reset_token = cfg_reset_token + 1;
    end
  endtask

  task automatic pulse_sub_reset(input integer index, input integer length);
    begin
      sub_reset_length[index] = length;
      sub_reset_token[index] = sub_reset_token[index] + 1;
    end
  endtask

  function automatic integer sub_reset_left(input integer index);
    case (index)
      0: sub_reset_left = converter[0].reset_left;
      1: sub_reset_left = converter[1].reset_left;
      2: sub_reset_left = converter[2].reset_left;
      default: sub_reset_left = converter[3].reset_left;
    endcase
  endfunction

  task automatic wait_core_reset_done;
    begin
      @(posedge clk_core);
      #(DRIVE_NS);
      while (!rst_core_n || core_reset_left > 0) core_wait(1);
    end
  endtask

  task automatic wait_cfg_reset_done;
    begin
      @(posedge clk_cfg);
      #(DRIVE_NS);
      while (!rst_cfg_n || cfg_reset_left > 0) begin
        @(posedge clk_cfg);
        #(DRIVE_NS);
      end
    end
  endtask

  task automatic wait_sub_resets_done;
    begin
      core_wait(2);
      while (rst_sub_n != 4'b1111) core_wait(1);
    end
  endtask

  // configuration of a case
  task automatic write_corrections;
    integer k;
    begin
      for (k = 0; k < 4; k = k + 1) begin
        write_reg(REG_OFFSET + 16 * k, case_config[CFG_OFFSET + k]);
        write_reg(REG_GAIN + 16 * k, case_config[CFG_GAIN + k]);
        write_reg(REG_SKEW + 16 * k, case_config[CFG_SKEW + k]);
      end
    end
  endtask

  task automatic configure;
    begin
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      write_reg(REG_NCO_FREQ, case_config[CFG_NCO]);
      write_corrections();
      write_reg(REG_COMMAND, CMD_LOAD | CMD_NCO_LOAD);
    end
  endtask

  // waits for a lock made after the one that the previous call saw
  integer locks_seen = 0;

  task automatic wait_lock(input integer timeout, input string what);
    integer waited;
    begin
      waited = 0;
      while (!(out_locked && out_locks > locks_seen) && waited < timeout) begin
        core_wait(1);
        waited = waited + 1;
      end
      if (out_locked && out_locks > locks_seen) locks_seen = out_locks;
      else report_error($sformatf("%s: the output did not lock to the model within %0d cycles", what, timeout));
    end
  endtask

  task automatic expect_clean(input integer cycles, input string what);
    integer dropouts;
    begin
      dropouts = out_dropouts;
      core_wait(cycles);
      if (out_dropouts != dropouts)
        report_error($sformatf("%s: out_valid dropped %0d times", what, out_dropouts - dropouts));
      if (!out_locked) report_error($sformatf("%s: the output is not locked to the model", what));
    end
  endtask

  task automatic check_latency(input real low, input real high, input integer first_lane,
                               input integer last_lane, input string what);
    integer k;
    begin
      for (k = first_lane; k <= last_lane; k = k + 1) begin
        if (latency_min[k] > latency_max[k])
          report_error($sformatf("%s: no latency was measured for lane %0d", what, k));
        else if (latency_min[k] < low || latency_max[k] > high)
          report_error($sformatf("%s: lane %0d capture to out_data %0.2f to %0.2f periods, outside %0.1f to %0.1f",
                                 what, k, latency_min[k], latency_max[k], low, high));
      end
    end
  endtask

  task automatic wait_snapshot_state(input integer state, input integer timeout, input string what);
    reg [31:0] status;
    integer start;
    begin
      start = core_cycle;
      read_status(status);
      while (status[17:16] != state && core_cycle - start < timeout) begin
        core_wait(32);
        read_status(status);
      end
      if (status[17:16] != state)
        report_error($sformatf("%s: snapshot state %0d, expected %0d", what, status[17:16], state));
    end
  endtask

  task automatic wait_decisions(input integer count, input integer timeout, input integer poll,
                                input string what);
    reg [31:0] decisions;
    integer start;
    begin
      start = core_cycle;
      read_reg(REG_DECISIONS, decisions);
      while (decisions[15:0] < count && core_cycle - start < timeout) begin
        core_wait(poll);
        read_reg(REG_DECISIONS, decisions);
      end
      if (decisions[15:0] < count)
        report_error($sformatf("%s: %0d estimator decisions, expected %0d", what, decisions[15:0], count));
    end
  endtask

  // the first valid output after a start is output w0 + 6, and word w0 got the start phase
  task automatic check_start_phase(input string what);
    integer reference;
    begin
      reference = (lock_first - 6) % variant_count;
      if (reference < 0) reference = reference + variant_count;
      if (variant_count > 1 && out_variant != reference)
        report_error($sformatf("%s: the NCO phase starts at a word %0d modulo %0d, the first valid output says %0d",
                               what, out_variant, variant_count, reference));
    end
  endtask

  task automatic check_phase_reference(input integer word, input string what);
    begin
      if (variant_count > 1 && out_variant != word % variant_count)
        report_error($sformatf("%s: the NCO phase starts at a word %0d modulo %0d, expected word %0d",
                               what, out_variant, variant_count, word));
    end
  endtask

  task automatic relock(input string what);
    begin
      out_check = 1'b0;
      core_wait(60);
      out_check = 1'b1;
      wait_lock(200, what);
    end
  endtask

  task automatic bring_up(input string name, input bit vectors, input bit alternate, input bit accumulators,
                          input bit minimum);
    begin
      load_case(name, vectors, alternate, accumulators);
      core_reset_left = minimum ? CORE_RESET_MIN : CORE_RESET_MIN + 8;
      cfg_reset_left = minimum ? CFG_RESET_MIN : CFG_RESET_MIN + 4;
      sub_reset_length[0] = minimum ? SUB_RESET_MIN - 1 : SUB_RESET_MIN + 8;
      sub_reset_length[1] = sub_reset_length[0];
      sub_reset_length[2] = sub_reset_length[0];
      sub_reset_length[3] = sub_reset_length[0];
      sub_reset_token[0] = 1;
      sub_reset_token[1] = 1;
      sub_reset_token[2] = 1;
      sub_reset_token[3] = 1;
      bench_ready = 1'b1;

      wait_core_reset_done();
      wait_cfg_reset_done();
      wait_sub_resets_done();
      configure();
      out_check = 1'b1;
      start_streams(0);
      wait_lock(400, {name, " start"});
    end
  endtask

  // workload: sustained traffic on all lanes with the estimator bursting, throughput measured
  task automatic test_workload;
    integer window;
    integer counted;
    integer dropouts;
    reg [31:0] value;
    real in_rate;
    real out_rate;
    begin
      watchdog_cycles = 6000;
      bring_up("traffic", 1'b0, 1'b0, 1'b0, 1'b0);

      // the loop runs with zero steps, so the accumulators toggle and the corrections hold
      write_reg(REG_STEP_OFFSET, 0);
      write_reg(REG_STEP_GAIN, 0);
      write_reg(REG_STEP_SKEW, 0);
      write_reg(REG_BURST, 32 << 16 | 8);
      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);
      expect_clean(200, "workload settle");

      window = 2048;
      dropouts = out_dropouts;
      out_pairs = 0;
      converter[0].counted = 0;
      converter[1].counted = 0;
      converter[2].counted = 0;
      converter[3].counted = 0;
      core_wait(1);
      measure_on = 1'b1;
      core_wait(window);
      measure_on = 1'b0;
      counted = converter[0].counted + converter[1].counted + converter[2].counted + converter[3].counted;
      in_rate = 2.0 * counted / window;
      out_rate = 2.0 * out_pairs / window;
      if (out_dropouts != dropouts) report_error($sformatf("workload: out_valid dropped %0d times", out_dropouts - dropouts));

      read_reg(REG_DECISIONS, value);
      if (value[15:0] == 0) report_error("workload: the estimator made no decision");
      read_status(value);
      if (value[11:8] != 0 || value[15:12] != 0) report_error($sformatf("workload: STATUS %08h shows errors or gaps", value));
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      core_wait(4);
      if (out_compared < window) report_error($sformatf("workload: only %0d outputs were compared", out_compared));

      $display("FIGURE in_samples_per_cycle %0.3f", in_rate);
      $display("FIGURE out_samples_per_cycle %0.3f", out_rate);
      $display("FIGURE cycles %0d", core_cycle);
      $display("workload: TAPS %0d, %0d outputs compared with the model", TAPS, out_compared);
    end
  endtask

  // impulse: a distinct impulse on each sub-converter, corrected samples read from the snapshot
  task automatic test_impulse;
    integer base;
    integer v;
    integer k;
    integer errors;
    reg [127:0] vector;
    reg [127:0] expected;
    begin
      watchdog_cycles = 16000;
      bring_up("impulse", 1'b1, 1'b0, 1'b0, 1'b0);
      expect_clean(300, "impulse traffic");

      // correction registers reach the lanes only with COMMAND.load
      errors = error_count;
      for (k = 0; k < 4; k = k + 1) begin
        write_reg(REG_OFFSET + 16 * k, case_config[CFG_OFFSET + k] + 32'h155);
        write_reg(REG_GAIN + 16 * k, case_config[CFG_GAIN + k] ^ 32'h5000);
        write_reg(REG_SKEW + 16 * k, case_config[CFG_SKEW + k] ^ 32'h3000);
      end
      expect_clean(60, "corrections written without a load");
      write_corrections();
      write_reg(REG_COMMAND, CMD_LOAD);
      expect_clean(60, "corrections written back and loaded");
      if (error_count != errors)
        check_fail("load_only_on_command", "the output moved while new corrections waited for COMMAND.load");

      write_reg(REG_SNAP_CTRL, 0);
      write_reg(REG_COMMAND, CMD_ARM);
      base = word_of_read(axi_accept_cycle + WRITE_EFFECT - SNAPSHOT_LAG);
      wait_snapshot_state(SNAP_DONE, 1400, "impulse capture");
      for (v = 0; v < 64; v = v + 1) begin
        read_vector(v, vector);
        expected = exp_vec[wrap_word(base + v)];
        if (vector !== expected)
          report_error($sformatf("impulse: snapshot vector %0d (word %0d) %032h, model %032h",
                                 v, wrap_word(base + v), vector, expected));
      end
      expect_clean(16, "impulse end");

      // skew products whose rounding turns on their lowest bits, in about one slot-1 sample
      // in ten, checked on out_data and on y itself through the snapshot
      out_check = 1'b0;
      stop_streams();
      core_wait(STOP_CYCLES + 8);
      load_case("rounding", 1'b1, 1'b0, 1'b0);
      configure();
      start_streams(0);
      out_check = 1'b1;
      wait_lock(600, "rounding start");
      expect_clean(60, "rounding traffic");
      errors = error_count;
      write_reg(REG_COMMAND, CMD_ARM);
      base = word_of_read(axi_accept_cycle + WRITE_EFFECT - SNAPSHOT_LAG);
      wait_snapshot_state(SNAP_DONE, 1400, "rounding capture");
      for (v = 0; v < 16; v = v + 1) compare_vector(base, v, "rounding");
      expect_clean(16, "rounding end");
      if (error_count != errors)
        check_fail("skew_rounding_boundary", "corrected samples with skew*d + 2^12 just below a multiple of 2^13 differ from the model");
      $display("impulse: TAPS %0d, %0d outputs and 80 snapshot vectors compared", TAPS, out_compared);
    end
  endtask

  function automatic string after_decision(input integer offset);
    begin
      if (offset < 0) after_decision = $sformatf("D-%0d", -offset);
      else if (offset == 0) after_decision = "D";
      else after_decision = $sformatf("D+%0d", offset);
    end
  endfunction

  // a CTRL.lane_enable change while the top counts the ready cycles of a start. lane 2 alone is
  // enabled, lanes 1 and 2 are ready from cycle X and lanes 0 and 3 from X+1, and lane 0 alone
  // takes over in cycle X+step. the count restarts with the change from the ready shown in E-1,
  // so the decision is at E+2 or later, and lane 0 shows its fourth ready cycle in X+4, so with
  // steps 2 and 3 the first valid output comes at E+48 or later.
  task automatic enable_change_at_start(input integer step, input string check);
    integer latency;
    integer start;
    integer effect;
    integer earliest;
    integer first_valid;
    begin
      stop_streams();
      core_wait(STOP_CYCLES + 8);
      write_reg(REG_CTRL, 32'h14);
      latency = axi_accept_cycle - axi_start_cycle;

      // the start token is set 0.35 ns into cycle s, after the clk_sub0 and clk_sub3 edges of
      // that cycle, so those two lanes take it one edge later
      cfg_wait(1);
      if ((READY_AFTER_START + step) % 2 == 1) core_wait(1);
      #(0.35 - DRIVE_NS);
      start_streams(0);
      start = core_cycle;
      effect = start + READY_AFTER_START + step;
      while (core_cycle < effect - WRITE_EFFECT - latency - 2) cfg_wait(1);
      write_reg(REG_CTRL, 32'h11);
      if (axi_accept_cycle + WRITE_EFFECT != effect)
        report_error($sformatf("%s: CTRL took effect in cycle X+%0d, the bench aimed at X+%0d", check,
                               axi_accept_cycle + WRITE_EFFECT - start - READY_AFTER_START, step));
      effect = axi_accept_cycle + WRITE_EFFECT;

      earliest = effect + 2 + 4 + 6 + OUT_LATENCY;
      first_valid = -1;
      while (first_valid < 0 && core_cycle < earliest + 40) begin
        core_wait(1);
        if (out_valid) first_valid = core_cycle;
      end
      if (first_valid < 0)
        report_error($sformatf("%s: no valid output within %0d cycles of the CTRL write", check, earliest + 40 - effect));
      else if (first_valid < earliest)
        check_fail(check, $sformatf("lane 0 enabled alone in cycle X+%0d: first valid output in E+%0d, expected E+%0d or later",
                                    effect - start - READY_AFTER_START, first_valid - effect, earliest - effect));
    end
  endtask

  // COMMAND.realign while aligned, with the streams stopping so that the readies fall from D-1 to
  // D+4 of the new start. the top must not align on the stopped streams, set a sticky bit or
  // trigger the armed snapshot.
  task automatic realign_at_stop(input integer lead, input string check);
    integer latency;
    integer stop;
    integer effect;
    reg [31:0] status;
    begin
      restart_streams(64 * lead);
      core_wait(40);
      write_reg(REG_CLEAR, 32'hFF);
      latency = axi_accept_cycle - axi_start_cycle;
      write_reg(REG_COMMAND, CMD_ARM);
      read_status(status);
      if (status[4] != 1'b1)
        report_error($sformatf("%s: STATUS %08h before the stop, expected aligned", check, status));

      cfg_wait(1);
      if (lead % 2 == 1) core_wait(1);
      stop_streams();
      stop = core_cycle;
      effect = stop + lead;
      while (core_cycle < effect - WRITE_EFFECT - latency - 2) cfg_wait(1);
      write_reg(REG_COMMAND, CMD_REALIGN);
      if (axi_accept_cycle + WRITE_EFFECT != effect)
        report_error($sformatf("%s: the realign took effect %0d cycles after the stop, the bench aimed at %0d", check,
                               axi_accept_cycle + WRITE_EFFECT - stop, lead));
      effect = axi_accept_cycle + WRITE_EFFECT;

      core_wait(60);
      read_status(status);
      if (status[3:0] != 4'd0 || status[4] != 1'b0 || status[11:8] != 4'd0 || status[17:16] != SNAP_ARMED)
        check_fail(check, $sformatf("ready fall in %s of the realign's start: STATUS %08h, expected no lane ready, not aligned, no error bit and the snapshot armed",
                                    after_decision(stop + READY_AFTER_STOP - effect), status));
    end
  endtask

  // startup: streams start with their own phases while they drift
  task automatic test_startup;
    reg [31:0] status;
    integer errors;
    integer latency;
    integer reference;
    integer step;
    integer lead;
    begin
      watchdog_cycles = 16000;
      sub_rate_ps = 3;
      sub_target_ps[1] = 1700;
      sub_target_ps[2] = -1800;
      sub_target_ps[3] = 900;
      bring_up("nco", 1'b0, 1'b0, 1'b0, 1'b0);
      check_start_phase("startup");
      expect_clean(700, "startup drift");
      check_latency(LATENCY_START_MIN, LATENCY_START_MAX, 0, 0, "startup");
      check_latency(LATENCY_DRIFT_MIN, LATENCY_DRIFT_MAX, 1, 3, "startup");
      read_status(status);
      if (status[4:0] != 5'h1F || status[11:8] != 0 || status[15:12] != 0)
        report_error($sformatf("startup: STATUS %08h, expected ready, aligned and no error or gap", status));

      // second start from other phases, drifting the other way
      sub_target_ps[1] = -1700;
      sub_target_ps[2] = 1800;
      sub_target_ps[3] = -900;
      restart_streams(700);
      wait_lock(400, "startup restart");
      check_start_phase("startup restart");
      write_reg(REG_CLEAR, 32'hFF);
      expect_clean(700, "startup restart drift");
      check_latency(LATENCY_START_MIN, LATENCY_START_MAX, 0, 0, "startup restart");
      check_latency(LATENCY_DRIFT_MIN, LATENCY_DRIFT_MAX, 1, 3, "startup restart");
      read_status(status);
      if (status[4:0] != 5'h1F || status[11:8] != 0 || status[15:12] != 0)
        report_error($sformatf("startup restart: STATUS %08h, expected ready, aligned and no error or gap", status));

      // lock at NCO_FREQ 0, then time an nco_load so that word 0 or 1 takes the phase reference
      out_check = 1'b0;
      sub_target_ps[1] = 0;
      sub_target_ps[2] = 0;
      sub_target_ps[3] = 0;
      load_case("fine", 1'b0, 1'b0, 1'b0);
      write_reg(REG_NCO_FREQ, 0);
      write_corrections();
      write_reg(REG_COMMAND, CMD_LOAD | CMD_NCO_LOAD);
      restart_streams(0);
      core_wait(20);
      out_check = 1'b1;
      wait_lock(600, "fine frequency at NCO_FREQ 0");
      if (out_variant != 0)
        report_error($sformatf("fine frequency: locked on variant %0d at NCO_FREQ 0", out_variant));

      errors = error_count;
      write_reg(REG_NCO_FREQ, case_config[CFG_NCO]);
      latency = axi_accept_cycle - axi_start_cycle;
      cfg_wait(1);
      while (wrap_word(word_of_read(core_cycle + 2 + latency + WRITE_EFFECT + PIN_DELAY - 13)) > 1
             && core_cycle < watchdog_cycles - 1000)
        cfg_wait(1);
      write_reg(REG_COMMAND, CMD_NCO_LOAD);
      reference = wrap_word(word_of_read(axi_accept_cycle + WRITE_EFFECT + PIN_DELAY - 13));
      if (reference > 1)
        report_error($sformatf("fine frequency: the nco_load gave the reference to word %0d, not 0 or 1", reference));
      relock("fine frequency");
      if (out_variant != 1 + reference)
        report_error($sformatf("fine frequency: the output matches variant %0d, expected %0d", out_variant, 1 + reference));
      expect_clean(300, "fine frequency");
      if (error_count != errors)
        check_fail("nco_fine_frequency", $sformatf("the output at NCO_FREQ %08h left the model", case_config[CFG_NCO]));

      // lane set changed while a start waits, with lane 3 moved a quarter period late. the
      // changes come in X+2 and X+3, before lane 2's own decision could take effect, because the
      // cycle of status that a later change meets is not fixed
      out_check = 1'b0;
      stop_streams();
      sub_rate_ps = 50;
      sub_target_ps[3] = 250;
      core_wait(STOP_CYCLES + 8);
      if (sub_phase_ps[0] != 0 || sub_phase_ps[1] != 0 || sub_phase_ps[2] != 0 || sub_phase_ps[3] != 250)
        report_error("startup: the clk_sub phases did not settle for the lane change at a start");
      for (step = 2; step <= 3; step = step + 1)
        enable_change_at_start(step, "enable_change_at_start");
      sub_target_ps[3] = 0;
      write_reg(REG_CTRL, case_config[CFG_CTRL]);

      // streams that stop around the start of a realign
      write_reg(REG_SNAP_CTRL, 1);
      for (lead = READY_AFTER_STOP + 1; lead >= READY_AFTER_STOP - 4; lead = lead - 1)
        realign_at_stop(lead, "realign_at_stop");
      write_reg(REG_SNAP_CTRL, 0);
      load_case("nco", 1'b0, 1'b0, 1'b0);
      configure();
      restart_streams(0);
      core_wait(20);
      out_check = 1'b1;
      wait_lock(600, "restart after the starts around a stop");
      check_start_phase("restart after the starts around a stop");
      expect_clean(100, "restart after the starts around a stop");
    end
  endtask

  function automatic integer correction_sum(input [383:0] registers, input integer field, input [3:0] lanes);
    integer k;
    integer total;
    reg [31:0] value;
    begin
      total = 0;
      for (k = 0; k < 4; k = k + 1) begin
        value = registers[32 * (3 * k + field) +: 32];
        if (lanes[k]) begin
          case (field)
            0: total = total + $signed(value[11:0]);
            1: total = total + $signed({1'b0, value[15:0]});
            default: total = total + $signed(value[15:0]);
          endcase
        end
      end
      correction_sum = total;
    end
  endfunction

  // the estimator keeps a rounding remainder (0 to lanes - 1) outside the register map, so the
  // register sum may sit below its reference by that remainder at either read
  task automatic check_sums(input [383:0] first, input [383:0] last, input [3:0] lanes, input integer offset_below,
                            input integer offset_above, input integer gain_below, input integer gain_above,
                            input string what);
    integer field;
    integer low;
    integer high;
    integer reference;
    integer total;
    string name;
    begin
      for (field = 0; field < 3; field = field + 1) begin
        if (field == 0) name = "offset";
        else if (field == 1) name = "gain";
        else name = "skew";
        reference = correction_sum(first, field, lanes);
        total = correction_sum(last, field, lanes);
        low = reference - (field == 0 ? offset_below : field == 1 ? gain_below : 0);
        high = reference + (field == 0 ? offset_above : field == 1 ? gain_above : 0);
        if (total < low || total > high)
          check_fail("loop_sum", $sformatf("%s: the %s corrections of lanes %04b sum to %0d, outside %0d to %0d", what,
                                           name, lanes, total, low, high));
      end
    end
  endtask

  // gain steps of a decision with all four lanes in U, from the power sums read back. the
  // common step is rounded down, and the remainder takes one LSB from that many lanes in
  // turn from the gain pointer, which then moves on by the remainder.
  integer gain_pointer = 0;
  integer gain_remainders = 0;

  task automatic check_gain_update(input [63:0] previous, input [63:0] current, input [191:0] powers,
                                   input integer step, input string what);
    longint power;
    longint total;
    integer lane_step [0:3];
    integer sum;
    integer common;
    integer remainder;
    integer expected;
    integer k;
    begin
      total = 0;
      for (k = 0; k < 4; k = k + 1) begin
        power = $signed(powers[48 * k +: 48]);
        total = total + power;
      end
      sum = 0;
      for (k = 0; k < 4; k = k + 1) begin
        power = $signed(powers[48 * k +: 48]);
        power = 4 * power - total;
        lane_step[k] = power > 0 ? -step : power < 0 ? step : 0;
        sum = sum + lane_step[k];
      end
      common = sum >= 0 ? sum / 4 : -((3 - sum) / 4);
      remainder = sum - 4 * common;
      if (remainder != 0 && gain_pointer != 0) gain_remainders = gain_remainders + 1;
      note($sformatf("%s: gain steps %0d %0d %0d %0d, common step %0d, remainder %0d from pointer %0d", what,
                     lane_step[0], lane_step[1], lane_step[2], lane_step[3], common, remainder, gain_pointer));

      for (k = 0; k < 4; k = k + 1) begin
        expected = previous[16 * k +: 16];
        expected = expected + lane_step[k] - common - (((k - gain_pointer + 4) % 4 < remainder) ? 1 : 0);
        if (expected < 0) expected = 0;
        if (expected > 65535) expected = 65535;
        if (current[16 * k +: 16] != expected[15:0])
          check_fail("gain_remainder", $sformatf("%s: GAIN_%0d went from %04h to %04h, expected %04h for lane step %0d, common step %0d, remainder %0d from pointer %0d",
                                                 what, k, previous[16 * k +: 16], current[16 * k +: 16], expected[15:0],
                                                 lane_step[k], common, remainder, gain_pointer));
      end
      gain_pointer = (gain_pointer + remainder) % 4;
    end
  endtask

  // loop: estimator bursts on a periodic stream with skew, offset and gain mismatch
  task automatic test_loop;
    integer burst;
    integer gap;
    integer k;
    integer select;
    integer decisions;
    reg [47:0] sum;
    reg [31:0] value;
    reg [31:0] status;
    reg [31:0] expected;
    reg [383:0] start_registers;
    reg [383:0] registers;
    reg [191:0] powers;
    reg [63:0] gains_before;
    reg [63:0] gains_after;
    begin
      watchdog_cycles = 19500;
      bring_up("loop", 1'b0, 1'b0, 1'b1, 1'b0);
      gain_pointer = 0;
      for (k = 0; k < 4; k = k + 1) begin
        start_registers[96 * k +: 32] = case_config[CFG_OFFSET + k];
        start_registers[96 * k + 32 +: 32] = case_config[CFG_GAIN + k];
        start_registers[96 * k + 64 +: 32] = case_config[CFG_SKEW + k];
      end
      expect_clean(300, "loop traffic");

      // the corrections move from here on, so out_data is not compared
      out_check = 1'b0;
      write_reg(REG_BURST, case_config[CFG_BURST]);
      write_reg(REG_STEP_OFFSET, case_config[CFG_STEP_OFFSET]);
      write_reg(REG_STEP_GAIN, case_config[CFG_STEP_GAIN]);
      write_reg(REG_STEP_SKEW, case_config[CFG_STEP_SKEW]);
      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);

      for (k = 0; k < 4; k = k + 1) gains_before[16 * k +: 16] = case_config[CFG_GAIN + k];
      for (burst = 0; burst < case_config[CFG_BURSTS]; burst = burst + 1) begin
        wait_decisions(burst + 1, 4000, 16, $sformatf("loop burst %0d", burst));
        for (k = 0; k < 4; k = k + 1) begin
          for (select = 0; select < 4; select = select + 1) begin
            read_acc(k, select, sum);
            if (select == 1) powers[48 * k +: 48] = sum;
            if (sum !== exp_acc[16 * burst + 4 * k + select])
              report_error($sformatf("loop burst %0d: ACC_%0d_%0d %012h, model %012h", burst, k, select,
                                     sum, exp_acc[16 * burst + 4 * k + select]));
          end
        end
        for (k = 0; k < 12; k = k + 1) begin
          read_reg(REG_OFFSET + 16 * (k / 3) + 4 * (k % 3), value);
          expected = exp_corr[12 * burst + k];
          if (value !== expected)
            report_error($sformatf("loop decision %0d: 0x%04h reads %08h, model %08h", burst,
                                   REG_OFFSET + 16 * (k / 3) + 4 * (k % 3), value, expected));
          registers[32 * k +: 32] = value;
          if (k % 3 == 1) gains_after[16 * (k / 3) +: 16] = value[15:0];
        end
        check_sums(start_registers, registers, 4'b1111, 3, 0, 3, 0, $sformatf("loop decision %0d", burst));
        check_gain_update(gains_before, gains_after, powers, case_config[CFG_STEP_GAIN], $sformatf("loop decision %0d", burst));
        gains_before = gains_after;
      end
      read_reg(REG_DECISIONS, value);
      if (value[15:0] != case_config[CFG_BURSTS])
        report_error($sformatf("loop: %0d decisions while the corrections were read, expected %0d",
                               value[15:0], case_config[CFG_BURSTS]));

      // lane 0 well above the others in power, so that each gain decision has a remainder of
      // two and the pointer alternates between two values. each burst spans one period of the
      // stream, so the other lanes stay below the mean, and the gap leaves time to read the sums
      // and the gains before the next burst clears them.
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      read_status(status);
      while (status[18]) read_status(status);
      write_reg(REG_GAIN, gains_before[15:0] + 16'h1000);
      gains_before[15:0] = gains_before[15:0] + 16'h1000;
      write_reg(REG_COMMAND, CMD_LOAD);
      write_reg(REG_BURST, 300 << 16 | 8);
      read_reg(REG_DECISIONS, value);
      decisions = value[15:0];
      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);
      for (burst = 0; burst < 2; burst = burst + 1) begin
        wait_decisions(decisions + burst + 1, 1200, 8, $sformatf("gain remainder burst %0d", burst));
        for (k = 0; k < 4; k = k + 1) begin
          read_acc(k, 1, sum);
          powers[48 * k +: 48] = sum;
          read_reg(REG_GAIN + 16 * k, value);
          gains_after[16 * k +: 16] = value[15:0];
        end
        read_reg(REG_DECISIONS, value);
        read_status(status);
        if (value[15:0] != decisions + burst + 1 || status[18])
          report_error($sformatf("gain remainder burst %0d: the next burst began before the sums were read", burst));
        check_gain_update(gains_before, gains_after, powers, case_config[CFG_STEP_GAIN], $sformatf("gain remainder decision %0d", burst));
        gains_before = gains_after;
      end
      if (gain_remainders == 0)
        check_fail("gain_remainder", "no gain decision had a remainder while the pointer was off lane 0");

      // lane 1 off leaves lanes 0 and 2 without a neighbour, so only offsets may move;
      // bursts follow each other with a gap of 0 and then 1
      for (gap = 0; gap < 2; gap = gap + 1) begin
        stop_loop();
        read_corrections(registers);
        read_reg(REG_DECISIONS, value);
        write_reg(REG_BURST, gap << 16 | 4);
        write_reg(REG_CTRL, case_config[CFG_CTRL] & ~32'h2 | LOOP_RUN);
        wait_decisions(value[15:0] + 3, 600, 16, $sformatf("loop with a gap of %0d", gap));
        stop_loop();
        read_corrections(start_registers);
        for (k = 0; k < 4; k = k + 1) begin
          for (select = (k == 1) ? 0 : 1; select < 3; select = select + 1) begin
            if (start_registers[32 * (3 * k + select) +: 32] !== registers[32 * (3 * k + select) +: 32])
              check_fail("lane_off_holds", $sformatf("gap %0d: 0x%04h moved from %08h to %08h with lane 1 off", gap,
                                                     REG_OFFSET + 16 * k + 4 * select, registers[32 * (3 * k + select) +: 32],
                                                     start_registers[32 * (3 * k + select) +: 32]));
          end
        end
      end
      write_reg(REG_CTRL, case_config[CFG_CTRL]);

      // short gaps and a realign whose words are in the sums of a burst
      spoil_burst(1'b0, 1, 1, -17, "gap of one word");
      spoil_burst(1'b0, 1, 2, -11, "gap of two words");
      spoil_burst(1'b0, 1, 3, -6, "gap of three words");
      spoil_burst(1'b1, 0, 0, -7, "realign");
    end
  endtask

  // a gap of lane 0 with sts_gap at the lane pins from cycle a+offset, or a COMMAND.realign with
  // effect in a+offset, in burst number burst of a loop with G = 30 and L = 32 (a and b: first
  // and last ctl_acc_run cycle at the pins). the sums hold the words read in a-19 to b-19, so
  // either skips the decision. a realign takes effect only on a clk_cfg edge, which a-7 is in
  // the first burst only.
  task automatic spoil_burst(input bit realign, input integer burst, input integer length, input integer offset,
                             input string what);
    integer first;
    integer last;
    integer target;
    integer word;
    integer latency;
    integer decisions;
    integer start;
    reg [31:0] value;
    reg [31:0] status;
    begin
      write_reg(REG_BURST, 30 << 16 | 5);
      write_reg(REG_CLEAR, 32'hFF);
      read_reg(REG_DECISIONS, value);
      decisions = value[15:0];

      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);
      latency = axi_accept_cycle - axi_start_cycle;
      first = axi_accept_cycle + WRITE_EFFECT + 1 + 30 + burst * (32 + 63 + 30);
      last = first + 31;
      target = first + offset;
      if (realign) begin
        while (core_cycle < target - WRITE_EFFECT - latency - 2) cfg_wait(1);
        write_reg(REG_COMMAND, CMD_REALIGN);
        if (axi_accept_cycle + WRITE_EFFECT != target)
          report_error($sformatf("%s: the realign took effect in a%0d, the bench aimed at a%0d", what,
                                 axi_accept_cycle + WRITE_EFFECT - first, offset));
      end else begin
        word = word_of_read(target - 1);
        while (wrap_word(converter[0].index) != word && core_cycle < target) begin
          @(posedge clk_sub[0]);
          #(DRIVE_NS + 0.01);
        end
        if (wrap_word(converter[0].index) != word)
          report_error($sformatf("%s: word %0d had passed lane 0 before the bench could drop it", what, word));
        lane_resume[0] = (word + length) % 16;
        lane_mute_token[0] = lane_mute_token[0] + 1;
      end

      while (core_cycle < last + 66) core_wait(1);
      read_reg(REG_DECISIONS, value);
      if (value[15:0] != decisions + burst)
        check_fail("skip_before_burst", $sformatf("%s in a%0d: DECISIONS went from %0d to %0d, expected %0d with decision %0d skipped",
                                                  what, offset, decisions, value[15:0], decisions + burst, burst));
      read_status(status);
      if (!realign && status[12] !== 1'b1)
        report_error($sformatf("%s: STATUS %08h shows no gap of lane 0", what, status));
      wait_decisions(decisions + burst + 1, 400, 16, {what, ", next burst"});

      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      start = core_cycle;
      read_status(status);
      while (status[18] && core_cycle - start < 200) read_status(status);
      if (status[18]) report_error({what, ": the estimator stayed busy after loop_run was cleared"});
      write_reg(REG_CLEAR, 32'hFF);
    end
  endtask

  task automatic stop_loop;
    reg [31:0] status;
    integer waited;
    begin
      write_reg(REG_CTRL, case_config[CFG_CTRL] & ~32'h2);
      waited = 0;
      read_status(status);
      while (status[18] && waited < 40) begin
        read_status(status);
        waited = waited + 1;
      end
      if (status[18]) report_error("loop: the estimator stayed busy after loop_run was cleared");
    end
  endtask

  task automatic read_corrections(output [383:0] registers);
    integer k;
    reg [31:0] value;
    begin
      for (k = 0; k < 12; k = k + 1) begin
        read_reg(REG_OFFSET + 16 * (k / 3) + 4 * (k % 3), value);
        registers[32 * k +: 32] = value;
      end
    end
  endtask

  // disable: lane 2 off and on in mid-traffic, then frozen corrections with the loop running
  task automatic check_window(input integer first, input integer last, input bit alternate,
                              input string what);
    integer t;
    integer slot;
    integer bad;
    begin
      bad = 0;
      for (t = first; t <= last; t = t + 1) begin
        slot = t % HISTORY;
        if (!history_locked[slot] || !history_valid[slot]
            || (alternate ? !history_alternate[slot] : !history_primary[slot])) begin
          if (bad < 4)
            report_error($sformatf("%s: cycle %0d locked %0d valid %0d, hits %s model %0d", what, t,
                                   history_locked[slot], history_valid[slot],
                                   alternate ? "lane-2-off" : "all-lanes",
                                   alternate ? history_alternate[slot] : history_primary[slot]));
          bad = bad + 1;
        end
      end
      if (bad > 0) report_error($sformatf("%s: %0d of %0d cycles wrong", what, bad, last - first + 1));
    end
  endtask

  task automatic check_span(input integer first, input integer last, input bit alternate, input string check);
    integer errors;
    string model;
    begin
      errors = error_count;
      model = "all-lanes";
      if (alternate) model = "lane-2-off";
      check_window(first, last, alternate, check);
      if (error_count != errors)
        check_fail(check, $sformatf("the output left the %s model in cycles %0d to %0d", model, first, last));
    end
  endtask

  // lane 2 restarts alone while disabled, so its write address no longer follows the sample index
  task automatic tie_lost(input bit by_reset, input integer resume, input integer restart, input string check);
    integer fall;
    integer rise;
    integer low_cycles;
    integer waited;
    reg [31:0] status;
    begin
      out_mode = OUT_WATCH;
      write_reg(REG_CTRL, case_config[CFG_CTRL] & ~32'h4);
      fall = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      core_wait(60);

      lane_resume[2] = -1;
      lane_mute_token[2] = lane_mute_token[2] + 1;
      if (by_reset) pulse_sub_reset(2, SUB_RESET_MIN + 4);
      core_wait(STOP_CYCLES + 16);
      lane_resume[2] = resume;
      waited = 0;
      while (converter[2].muted && waited < 40) begin
        core_wait(1);
        waited = waited + 1;
      end
      core_wait(60);
      read_status(status);
      if (status[2] != 1'b1 || status[4] != 1'b1)
        report_error($sformatf("%s: STATUS %08h, expected lane 2 ready and the top aligned", check, status));
      if (status[23:20] != 4'b0100)
        check_fail(check, $sformatf("STATUS %08h, expected only lane 2 unaligned after its stream restarted alone", status));

      low_cycles = out_low_cycles;
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      rise = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      core_wait(200);
      check_span(fall + 44, rise + 190, 1'b1, check);
      if (out_low_cycles != low_cycles)
        check_fail(check, $sformatf("out_valid was low for %0d cycles after lane 2 was enabled", out_low_cycles - low_cycles));
      read_status(status);
      if (status[4] != 1'b1 || status[10] != 1'b0 || status[23:20] != 4'b0100)
        check_fail(check, $sformatf("STATUS %08h, expected aligned, lane 2 unaligned and no error of lane 2", status));

      out_mode = OUT_PRIMARY;
      out_check = 1'b0;
      restart_streams(restart);
      core_wait(20);
      out_check = 1'b1;
      wait_lock(600, {check, ", common restart"});
      expect_clean(100, {check, ", common restart"});
      read_status(status);
      if (status[23:20] != 4'b0000)
        check_fail(check, $sformatf("STATUS %08h, expected no lane unaligned after the common restart", status));
      write_reg(REG_CLEAR, 32'hFF);
    end
  endtask

  // nco phase across a closed gate
  task automatic phase_across_disable;
    integer fall;
    integer rise;
    integer target;
    integer latency;
    integer closed;
    begin
      out_check = 1'b0;
      stop_streams();
      core_wait(STOP_CYCLES + 8);
      load_case("phase", 1'b0, 1'b0, 1'b0);
      configure();
      start_streams(0);
      out_check = 1'b1;
      wait_lock(600, "phase start");
      check_start_phase("phase start");
      expect_clean(120, "phase traffic");

      out_mode = OUT_WATCH;
      write_reg(REG_CTRL, case_config[CFG_CTRL] & ~32'h4);
      fall = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      latency = axi_accept_cycle - axi_start_cycle;

      // the gate is closed in cycles c+26 to e+1, which is 8N+4 cycles (N = 24) for e = c+220
      target = fall + 220;
      while (core_cycle < target - PIN_DELAY - WRITE_EFFECT - latency - 2) cfg_wait(1);
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      rise = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      closed = rise - fall - 24;
      if (closed % 8 != 4) report_error($sformatf("phase: the gate of lane 2 was closed for %0d cycles, not 8N+4", closed));
      core_wait(160);
      check_span(fall - 100, fall + 30, 1'b0, "nco_phase_across_disable");
      check_span(rise + 44, rise + 150, 1'b0, "nco_phase_across_disable");
      out_mode = OUT_PRIMARY;
      expect_clean(20, "phase end");
    end
  endtask

  // where each model held around the disable, against the cycles that the specification gives
  task automatic report_spans(input integer fall, input integer rise);
    integer t;
    integer last_primary;
    integer first_alternate;
    integer last_alternate;
    integer first_primary;
    begin
      last_primary = fall - 100;
      while (last_primary < rise && history_primary[(last_primary + 1) % HISTORY]) last_primary = last_primary + 1;
      first_alternate = fall + 100;
      while (first_alternate > fall && history_alternate[(first_alternate - 1) % HISTORY]) first_alternate = first_alternate - 1;
      last_alternate = rise - 100;
      while (last_alternate < rise + 150 && history_alternate[(last_alternate + 1) % HISTORY]) last_alternate = last_alternate + 1;
      first_primary = rise + 150;
      while (first_primary > rise && history_primary[(first_primary - 1) % HISTORY]) first_primary = first_primary - 1;
      if (last_primary < fall + 30 || first_alternate > fall + 44 || last_alternate < rise + 30 || first_primary > rise + 44)
        $display("disable: all-lanes model to c+%0d, lane-2-off model c+%0d to e+%0d, all-lanes model from e+%0d; the specification gives c+30, c+44 to e+30, e+44 (c and e: ctl_enable edges at the lane pins)",
                 last_primary - fall, first_alternate - fall, last_alternate - rise, first_primary - rise);
    end
  endtask

  // lane 2 switched while the loop runs, with ctl_enable changing at the lane pins in cycle
  // a+offset of a burst (a and b: first and last ctl_acc_run cycle at the pins). only a change
  // in cycles a-20 to b+63 skips the decision.
  task automatic switch_in_burst(input bit enable, input integer gap, input integer log2len, input integer offset,
                                 input string what);
    integer first;
    integer last;
    integer target;
    integer latency;
    integer pin_cycle;
    integer decisions;
    integer expected;
    integer seen;
    integer waited;
    bit skipped;
    reg [31:0] before_ctrl;
    reg [31:0] after_ctrl;
    reg [31:0] status;
    reg [31:0] value;
    reg [383:0] held;
    reg [383:0] now;
    begin
      before_ctrl = enable ? case_config[CFG_CTRL] & ~32'h4 : case_config[CFG_CTRL];
      after_ctrl = enable ? case_config[CFG_CTRL] : case_config[CFG_CTRL] & ~32'h4;
      write_reg(REG_CTRL, before_ctrl);
      write_reg(REG_BURST, gap << 16 | log2len);
      read_corrections(held);
      read_reg(REG_DECISIONS, value);
      decisions = value[15:0];

      write_reg(REG_CTRL, before_ctrl | LOOP_RUN);
      latency = axi_accept_cycle - axi_start_cycle;
      first = axi_accept_cycle + WRITE_EFFECT + 1 + gap;
      last = first + (1 << log2len) - 1;
      target = first + offset;
      while (core_cycle < target - PIN_DELAY - WRITE_EFFECT - latency - 2) cfg_wait(1);
      write_reg(REG_CTRL, after_ctrl | LOOP_RUN);
      pin_cycle = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      if (pin_cycle != target)
        report_error($sformatf("%s: ctl_enable changed %0d cycles after a, the bench aimed at %0d", what,
                               pin_cycle - first, offset));
      skipped = pin_cycle >= first - 20 && pin_cycle <= last + 63;

      // the decision is written in b+63 and the next one in b+G+L+126
      while (core_cycle < last + 66) core_wait(1);
      read_reg(REG_DECISIONS, value);
      seen = value[15:0];
      expected = skipped ? decisions : decisions + 1;
      if (value[15:0] != expected[15:0])
        check_fail("enable_in_burst", $sformatf("%s: ctl_enable changed %0d cycles after a, DECISIONS went from %0d to %0d, expected %0d",
                                                what, pin_cycle - first, decisions, value[15:0], expected));
      if (skipped) begin
        read_corrections(now);
        if (now !== held)
          check_fail("enable_in_burst", $sformatf("%s: a skipped decision wrote the corrections", what));
        read_reg(REG_DECISIONS, value);
        if (value[15:0] != seen)
          report_error($sformatf("%s: the next decision came before the corrections were read", what));
      end
      wait_decisions(expected + 1, 4000, 16, {what, ", next burst"});

      write_reg(REG_CTRL, after_ctrl);
      waited = 0;
      read_status(status);
      while (status[18] && waited < 200) begin
        read_status(status);
        waited = waited + 1;
      end
      if (status[18]) report_error({what, ": the estimator stayed busy after loop_run was cleared"});
    end
  endtask

  task automatic test_disable;
    integer fall;
    integer rise;
    integer t;
    integer decisions;
    integer k;
    integer low_cycles;
    reg [31:0] value;
    reg [31:0] frozen [0:11];
    reg [31:0] later [0:11];
    reg [383:0] frozen_registers;
    reg [383:0] later_registers;
    reg moved;
    begin
      watchdog_cycles = 20000;
      bring_up("traffic", 1'b0, 1'b1, 1'b0, 1'b0);
      expect_clean(200, "disable traffic");

      out_mode = OUT_WATCH;
      write_reg(REG_CTRL, case_config[CFG_CTRL] & ~32'h4);
      fall = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      core_wait(300);
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      rise = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      core_wait(160);
      // words read in c+1 to e are off and a derivative window reaches one word further, so
      // output m (words m-6 to m+5, out_data in cycle m+36) is all-lanes to c-6, lane-2-off from c+8 to e-6
      check_window(fall - 100, fall + 30, 1'b0, "before disable");
      check_window(fall + 44, rise + 30, 1'b1, "lane 2 disabled");
      check_window(rise + 44, rise + 150, 1'b0, "after enable");
      report_spans(fall, rise);
      for (t = fall + 31; t < rise + 44; t = t + 1)
        if (!history_valid[t % HISTORY]) report_error($sformatf("disable: out_valid low in cycle %0d", t));
      out_mode = OUT_PRIMARY;
      expect_clean(20, "disable end");

      tie_lost(1'b0, 13, 500, "tie_lost_while_disabled, stop");
      tie_lost(1'b1, 3, 900, "tie_lost_while_disabled, clk_sub reset");

      // frozen corrections: the loop runs, lane 2 is disabled, so its corrections and every skew hold
      out_check = 1'b0;
      low_cycles = out_low_cycles;
      write_reg(REG_STEP_OFFSET, 1);
      write_reg(REG_STEP_GAIN, 16);
      write_reg(REG_STEP_SKEW, 32);
      write_reg(REG_BURST, 32 << 16 | 6);
      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);
      read_reg(REG_DECISIONS, value);
      decisions = value[15:0];
      wait_decisions(decisions + 2, 2000, 8, "disable loop");
      write_reg(REG_CTRL, (case_config[CFG_CTRL] & ~32'h4) | LOOP_RUN);
      read_reg(REG_DECISIONS, value);
      decisions = value[15:0];
      wait_decisions(decisions + 2, 2000, 8, "disable loop, lane 2 off");
      for (k = 0; k < 12; k = k + 1) read_reg(REG_OFFSET + 16 * (k / 3) + 4 * (k % 3), frozen[k]);
      read_reg(REG_DECISIONS, value);
      decisions = value[15:0];
      wait_decisions(decisions + 4, 4000, 8, "disable loop, lane 2 off");
      for (k = 0; k < 12; k = k + 1) read_reg(REG_OFFSET + 16 * (k / 3) + 4 * (k % 3), later[k]);
      moved = 1'b0;
      for (k = 0; k < 12; k = k + 1) begin
        if (k / 3 == 2 || k % 3 == 2) begin
          if (later[k] !== frozen[k])
            report_error($sformatf("disable: frozen correction 0x%04h moved from %08h to %08h",
                                   REG_OFFSET + 16 * (k / 3) + 4 * (k % 3), frozen[k], later[k]));
        end else if (later[k] !== frozen[k]) begin
          moved = 1'b1;
        end
      end
      if (!moved) report_error("disable: no correction of an enabled lane moved while the loop ran");
      for (k = 0; k < 12; k = k + 1) begin
        frozen_registers[32 * k +: 32] = frozen[k];
        later_registers[32 * k +: 32] = later[k];
      end
      check_sums(frozen_registers, later_registers, 4'b1011, 2, 2, 0, 0, "disable loop, lane 2 off");
      if (out_low_cycles != low_cycles)
        report_error($sformatf("disable: out_valid was low for %0d cycles while the loop ran", out_low_cycles - low_cycles));
      write_reg(REG_CTRL, case_config[CFG_CTRL]);

      // lane set changed in a burst, at and around the edges of the skip window
      switch_in_burst(1'b1, 64, 8, 128, "lane 2 enabled in mid-burst");
      switch_in_burst(1'b0, 64, 8, 128, "lane 2 disabled in mid-burst");
      switch_in_burst(1'b1, 129, 4, -21, "lane 2 enabled in a-21");
      switch_in_burst(1'b1, 128, 4, -20, "lane 2 enabled in a-20");
      switch_in_burst(1'b1, 128, 4, 15 + 63, "lane 2 enabled in b+63");
      switch_in_burst(1'b1, 129, 4, 15 + 64, "lane 2 enabled in b+64");

      phase_across_disable();
    end
  endtask

  // gaps: cfg reset alone, a valid gap on one lane and a forced underflow in mid-traffic
  task automatic test_gaps;
    integer errors;
    integer dropouts;
    integer waited;
    integer gap_lane;
    integer latency;
    integer pin_cycle;
    integer event_cycle;
    integer i;
    reg [31:0] value;
    begin
      watchdog_cycles = 9000;
      bring_up("gaps", 1'b0, 1'b0, 1'b0, 1'b0);
      gap_lane = case_config[CFG_EVENT_LANE];
      expect_clean(200, "gaps traffic");

      // cfg reset alone leaves the sample path and the core registers alone
      dropouts = out_dropouts;
      pulse_cfg_reset(CFG_RESET_MIN + 2);
      wait_cfg_reset_done();
      expect_reg(REG_CTRL, case_config[CFG_CTRL], "CTRL after a cfg reset");
      expect_reg(REG_OFFSET + 16, case_config[CFG_OFFSET + 1], "OFFSET_1 after a cfg reset");
      expect_clean(100, "cfg reset");
      if (out_dropouts != dropouts) report_error("gaps: the output dropped across a cfg reset");

      errors = error_count;

      // the gap words are read as zero and out_valid is low exactly for the outputs that use them.
      // the single drops of one lane walk over every buffer address before the longer gap
      waited = 0;
      while (converter[1].index < case_config[CFG_EVENT_WORD] + 120 && waited < 3000) begin
        core_wait(10);
        waited = waited + 10;
      end
      if (out_dropouts != dropouts) report_error("gaps: out_valid differed from the model around the gap");
      if (out_compared == 0) report_error("gaps: no output was compared");
      if (error_count != errors)
        check_fail("gap_at_every_address", "the output around the gaps differs from the model");
      read_status(value);
      if (value[15:12] != ((1 << gap_lane) | (1 << case_config[CFG_WALK_LANE])) || value[11:8] != 0)
        report_error($sformatf("gaps: STATUS %08h, expected only the gap bits of lanes %0d and %0d", value, gap_lane,
                               case_config[CFG_WALK_LANE]));
      write_reg(REG_CLEAR, 32'hF0);
      latency = axi_accept_cycle - axi_start_cycle;
      read_status(value);
      if (value[15:12] != 0) report_error($sformatf("gaps: STATUS %08h after CLEAR", value));

      // CLEAR taking effect in the cycle in which a one-word gap is at the lane pins
      cfg_wait(1);
      event_cycle = -1;
      for (i = 0; i < 2 && event_cycle < 0; i = i + 1) begin
        pin_cycle = read_offset + case_config[CFG_SHORT_GAP + i] + 1;
        while (pin_cycle < core_cycle + 40) pin_cycle = pin_cycle + word_count;
        if ((pin_cycle - core_cycle) % 2 == 0) event_cycle = pin_cycle;
      end
      while (core_cycle < event_cycle - WRITE_EFFECT - latency - 2) cfg_wait(1);
      write_reg(REG_CLEAR, 32'hF0);
      if (axi_accept_cycle + WRITE_EFFECT != event_cycle)
        report_error($sformatf("gaps: CLEAR took effect in cycle %0d, not in cycle %0d of the gap", axi_accept_cycle + WRITE_EFFECT,
                               event_cycle));
      read_status(value);
      if (value[12 + gap_lane] !== 1'b1)
        check_fail("clear_with_new_gap", $sformatf("STATUS %08h after a CLEAR in the cycle of a new gap of lane %0d", value, gap_lane));
      write_reg(REG_CLEAR, 32'hF0);

      // lane 3 drifts late until it underflows, which triggers the armed snapshot; then it comes back
      write_reg(REG_SNAP_CTRL, 1);
      write_reg(REG_COMMAND, CMD_ARM);
      wait_snapshot_state(SNAP_ARMED, 100, "gaps arm");
      dropouts = out_dropouts;
      sub_rate_ps = 8;
      sub_target_ps[3] = $rtoi(8000.0 * period_ns);
      waited = 0;
      while (out_dropouts == dropouts && waited < 2000) begin
        core_wait(10);
        waited = waited + 10;
      end
      if (out_dropouts == dropouts) report_error("gaps: no underflow within 2000 cycles of drift");
      sub_target_ps[3] = 0;
      while (sub_phase_ps[3] != 0 && waited < 4500) begin
        core_wait(10);
        waited = waited + 10;
      end
      wait_lock(600, "gaps underflow recovery");
      expect_clean(300, "gaps recovered");
      read_status(value);
      if (value[11:8] != 4'b1000 || value[4] != 1'b1)
        report_error($sformatf("gaps: STATUS %08h, expected aligned and the error bit of lane 3", value));
      wait_snapshot_state(SNAP_DONE, 1200, "gaps snapshot on error");
    end
  endtask

  // resets: each reset alone in mid-traffic, after a write and an arm, and an access right after it
  task automatic reconfigure(input string what);
    begin
      out_check = 1'b0;
      configure();
      core_wait(80);
      out_check = 1'b1;
      wait_lock(600, what);
      expect_clean(100, what);
    end
  endtask

  task automatic check_reset_values(input string what);
    integer k;
    begin
      expect_reg(REG_CTRL, CTRL_RESET, what);
      expect_reg(REG_NCO_FREQ, 0, what);
      expect_reg(REG_BURST, BURST_RESET, what);
      expect_reg(REG_STEP_OFFSET, 1, what);
      expect_reg(REG_STEP_GAIN, 4, what);
      expect_reg(REG_STEP_SKEW, 16, what);
      expect_reg(REG_SNAP_CTRL, 0, what);
      expect_reg(REG_DECISIONS, 0, what);
      for (k = 0; k < 4; k = k + 1) begin
        expect_reg(REG_OFFSET + 16 * k, 0, what);
        expect_reg(REG_GAIN + 16 * k, 32'h8000, what);
        expect_reg(REG_SKEW + 16 * k, 0, what);
      end
    end
  endtask

  // a clk_sub reset of an enabled lane pulsed 3 to 10 cycles after a stream start, so that its
  // ready falls from D-1 to D+6 of that start. the top must stay or fall out of the aligned state
  // with out_valid low until the next common restart, whether the fall came before or after the
  // first read in D+4.
  task automatic sub_reset_at_start(input string check);
    integer delay;
    integer index;
    integer start;
    integer high_cycles;
    reg [3:0] others;
    reg [31:0] status;
    begin
      out_check = 1'b0;
      for (delay = 3; delay <= 10; delay = delay + 1) begin
        index = delay % 4;
        stop_streams();
        core_wait(STOP_CYCLES + 8);
        write_reg(REG_CLEAR, 32'hFF);
        core_wait(1);
        start_streams(100 * delay);
        start = core_cycle;
        core_wait(delay);
        pulse_sub_reset(index, SUB_RESET_MIN);

        high_cycles = 0;
        while (core_cycle < start + READY_AFTER_START + 3 + 4 + 6 + OUT_LATENCY + 40) begin
          core_wait(1);
          if (out_valid) high_cycles = high_cycles + 1;
        end
        read_status(status);
        others = ~(4'd1 << index);
        if (high_cycles != 0 || status[4] != 1'b0 || (status[11:8] & others) != 4'd0 || (status[15:12] & others) != 4'd0)
          check_fail(check, $sformatf("clk_sub%0d reset with its ready fall in %s: out_valid high for %0d cycles, STATUS %08h, expected not aligned and no sticky bit of another lane",
                                      index, after_decision(delay + READY_AFTER_SUB_RESET - READY_AFTER_START - 3),
                                      high_cycles, status));
        if (status[20 + index] !== 1'b1)
          report_error($sformatf("%s: STATUS %08h after the clk_sub%0d reset, expected its tie lost", check, status, index));
      end

      restart_streams(0);
      out_check = 1'b1;
      wait_lock(400, {check, ", common restart"});
      expect_clean(60, {check, ", common restart"});
      write_reg(REG_CLEAR, 32'hFF);
    end
  endtask

  // a write presented at the clk_cfg edge S and cut off by rst_cfg_n falling fall_ns after the
  // clk_core edge S+1, with the master dropping its valids at once, so no handshake happens at S+2
  task automatic write_cut_by_cfg_reset(input [15:0] address, input [31:0] data, input real fall_ns,
                                        input string what);
    reg ready_seen;
    begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b0;
      @(posedge clk_cfg);
      #(DRIVE_NS);
      if (fall_ns >= period_ns) begin
        @(posedge clk_core);
        #(fall_ns - period_ns);
      end else begin
        #(fall_ns - DRIVE_NS);
      end
      ready_seen = s_axi_awready && s_axi_wready;

      rst_cfg_n = 1'b0;
      cfg_reset_left = CFG_RESET_MIN + 1;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      if (!ready_seen)
        check_fail("write_cut_by_cfg_reset", $sformatf("%s: the slave did not raise awready and wready after the clk_cfg edge S", what));
      wait_cfg_reset_done();
    end
  endtask

  task automatic test_resets;
    integer k;
    integer other;
    integer t;
    integer v;
    integer errors;
    integer high_cycles;
    reg [31:0] value;
    reg [31:0] data;
    reg [31:0] status;
    reg [127:0] vector;
    reg [1:0] response;
    begin
      watchdog_cycles = 16000;
      bring_up("traffic", 1'b0, 1'b0, 1'b0, 1'b0);
      expect_clean(100, "resets traffic");

      // cfg reset right after a configuration write, first access in the cycle it ends
      write_reg(REG_STEP_GAIN, 32'h1234);
      pulse_cfg_reset(CFG_RESET_MIN + 2);
      wait (rst_cfg_n == 1'b0);
      wait (rst_cfg_n == 1'b1);
      #(DRIVE_NS - RESET_NS);
      axi_start_now = 1'b1;
      expect_reg(REG_STEP_GAIN, 32'h1234, "first access after a cfg reset");
      expect_reg(REG_CTRL, case_config[CFG_CTRL], "CTRL after a cfg reset");
      expect_clean(50, "cfg reset after a write");

      // cfg reset after a snapshot arm: the arm is neither lost nor replayed
      write_reg(REG_SNAP_CTRL, 1);
      write_reg(REG_COMMAND, CMD_ARM);
      pulse_cfg_reset(CFG_RESET_MIN + 2);
      wait_cfg_reset_done();
      wait_snapshot_state(SNAP_ARMED, 10, "cfg reset after an arm");
      write_reg(REG_COMMAND, CMD_TRIGGER);
      wait_snapshot_state(SNAP_DONE, 1400, "trigger after a cfg reset");
      core_wait(100);
      wait_snapshot_state(SNAP_DONE, 10, "no replayed arm after a cfg reset");
      expect_clean(20, "cfg reset after an arm");

      // core reset alone in mid-traffic; ID is served during it, a core register right after it
      out_check = 1'b0;
      pulse_core_reset(CORE_RESET_MIN + 16);
      wait (rst_core_n == 1'b0);
      core_wait(CORE_SEEN_CYCLES + 2);
      expect_reg(REG_ID, ID_VALUE, "ID during a core reset");

      // a core register write presented during the reset waits for it to end
      if (rst_core_n) report_error("resets: the core reset ended before the stalled write was presented");
      write_reg(REG_STEP_GAIN, 32'h0000_4321);
      if (axi_accept_ns - core_reset_rise_ns < period_ns / 2.0)
        report_error("resets: a core register write was accepted before the core reset ended");
      expect_reg(REG_STEP_GAIN, 32'h0000_4321, "write presented during a core reset");
      write_reg(REG_STEP_GAIN, 32'd4);

      pulse_core_reset(CORE_RESET_MIN);
      wait (rst_core_n == 1'b0);
      wait (rst_core_n == 1'b1);
      expect_reg(REG_CTRL, CTRL_RESET, "first access after a core reset");
      check_reset_values("registers after a core reset");
      wait_snapshot_state(SNAP_IDLE, 10, "snapshot after a core reset");

      // reads of the last vector leave an idle snapshot idle
      for (k = 0; k < 4; k = k + 1) begin
        axi_read(REG_SNAPSHOT + 16 * 1023 + 4 * k, value, response);
        read_status(status);
        if (response !== OKAY || status[17:16] != SNAP_IDLE)
          check_fail("snapshot_read_in_idle", $sformatf("read of SNAPSHOT word %0d after a core reset answered %0d, then STATUS %08h, expected OKAY and state 0",
                                                        4092 + k, response, status));
      end

      // the lanes run on with the reset corrections and NCO_FREQ 0, with no load issued
      errors = error_count;
      load_outputs("plain");
      out_check = 1'b1;
      wait_lock(600, "reset corrections");
      expect_clean(100, "reset corrections");
      if (error_count != errors)
        check_fail("corrections_after_core_reset", "the output after a core reset differs from the model at the reset corrections");
      load_outputs("traffic");
      reconfigure("core reset");

      // core reset right after a configuration write: the write is reset, not replayed
      out_check = 1'b0;
      write_reg(REG_NCO_FREQ, 32'h5A5A_0000);
      pulse_core_reset(CORE_RESET_MIN);
      wait (rst_core_n == 1'b0);
      wait (rst_core_n == 1'b1);
      expect_reg(REG_NCO_FREQ, 0, "NCO_FREQ after a core reset");
      core_wait(100);
      expect_reg(REG_NCO_FREQ, 0, "NCO_FREQ 100 cycles after a core reset");

      // core reset while the streams are stopped, then a restart with lane 3 held back, so that
      // lanes 0 to 2 are ready but no start is made. the lanes read nothing before their first
      // start, so a capture holds the zero samples through the reset corrections.
      out_check = 1'b0;
      stop_streams();
      core_wait(STOP_CYCLES + 8);
      pulse_core_reset(CORE_RESET_MIN);
      wait (rst_core_n == 1'b0);
      wait (rst_core_n == 1'b1);
      lane_resume[3] = -1;
      lane_mute_token[3] = lane_mute_token[3] + 1;
      start_streams(1000);
      core_wait(60);
      read_status(status);
      if (status[3:0] != 4'b0111 || status[4] != 1'b0)
        report_error($sformatf("resets: STATUS %08h with lane 3 held back, expected lanes 0 to 2 ready and not aligned", status));
      write_reg(REG_COMMAND, CMD_ARM);
      wait_snapshot_state(SNAP_DONE, 1400, "capture before the first start");
      for (v = 0; v < 1024; v = v + 341) begin
        read_vector(v, vector);
        if (vector !== 128'd0)
          check_fail("no_read_before_start", $sformatf("snapshot vector %0d %032h after a core reset and before the first start, expected zero samples",
                                                       v, vector));
      end
      stop_streams();
      core_wait(STOP_CYCLES + 8);
      lane_resume[3] = 1300 % 16;
      start_streams(1300);

      // core reset after a snapshot arm: the arm is not replayed
      write_reg(REG_SNAP_CTRL, 1);
      write_reg(REG_COMMAND, CMD_ARM);
      wait_snapshot_state(SNAP_ARMED, 10, "arm before a core reset");
      pulse_core_reset(CORE_RESET_MIN);
      wait (rst_core_n == 1'b0);
      wait (rst_core_n == 1'b1);
      wait_snapshot_state(SNAP_IDLE, 10, "snapshot after a core reset");
      core_wait(100);
      wait_snapshot_state(SNAP_IDLE, 10, "no replayed arm after a core reset");
      reconfigure("core reset after an arm");

      // each clk_sub reset alone with the streams running: no output until a common restart
      for (k = 0; k < 4; k = k + 1) begin
        pulse_sub_reset(k, SUB_RESET_MIN + 4);
        core_wait(SUB_RESET_MIN + 8);
        wait_sub_resets_done();
        core_wait(OUT_LATENCY + 30);
        high_cycles = 0;
        for (t = 0; t < 200; t = t + 1) begin
          core_wait(1);
          if (out_valid) high_cycles = high_cycles + 1;
        end
        if (high_cycles != 0)
          report_error($sformatf("clk_sub%0d reset: out_valid high for %0d cycles before the streams restarted", k, high_cycles));
        read_status(status);
        if (status[4] != 1'b0) report_error($sformatf("clk_sub%0d reset: STATUS %08h still aligned", k, status));
        restart_streams(300 * (k + 1));
        wait_lock(400, $sformatf("clk_sub%0d reset restart", k));
        expect_clean(100, $sformatf("clk_sub%0d reset restart", k));
        expect_reg(REG_OFFSET + 16 * k, case_config[CFG_OFFSET + k], "corrections after a clk_sub reset");
        write_reg(REG_CLEAR, 32'hFF);
      end

      // each clk_sub reset ending in a common stop, with its lane's stream starting in the first
      // cycle after the reset rises. the synchroniser holds the domain for two edges, so the lane
      // ignores its first two valid words and must write the third at address 0. the other lanes
      // stay muted for those two words and start on the same sample index.
      for (k = 0; k < 4; k = k + 1) begin
        out_check = 1'b0;
        stop_streams();
        core_wait(STOP_CYCLES + 8);
        for (other = 0; other < 4; other = other + 1) begin
          lane_resume[other] = -1;
          if (other != k) lane_mute_token[other] = lane_mute_token[other] + 1;
        end
        core_wait(2);
        pulse_sub_reset(k, SUB_RESET_MIN);
        core_wait(SUB_RESET_MIN);
        if (rst_sub_n[k] || sub_reset_left(k) != 1)
          report_error($sformatf("resets: rst_sub%0d_n is not due to rise at the next clk_sub%0d edge", k, k));
        for (other = 0; other < 4; other = other + 1)
          if (other != k) lane_resume[other] = (1202 + 400 * k) % 16;
        start_streams(1200 + 400 * k);
        core_wait(1);
        if (!rst_sub_n[k] || sub_valid != 4'd1 << k)
          report_error($sformatf("resets: lane %0d did not start alone in the cycle after rst_sub%0d_n rose", k, k));
        errors = error_count;
        out_check = 1'b1;
        wait_lock(400, $sformatf("first valid words after a clk_sub%0d reset", k));
        expect_clean(100, $sformatf("first valid words after a clk_sub%0d reset", k));
        if (error_count != errors)
          check_fail("sub_reset_first_word", $sformatf("lane %0d started two words early in the cycle after rst_sub%0d_n rose and the output left the model, so its first word at address 0 was not its third valid word",
                                                       k, k));
        write_reg(REG_CLEAR, 32'hFF);
      end

      // clk_sub reset of an enabled lane around a start
      sub_reset_at_start("sub_reset_at_start");

      // writes cut off by a cfg reset before their handshake have no effect
      read_reg(REG_STEP_GAIN, value);
      write_cut_by_cfg_reset(REG_STEP_GAIN, 32'h0000_0BAD, period_ns + 0.3, "STEP_GAIN, reset 300 ps after S+1");
      read_reg(REG_STEP_GAIN, data);
      if (data !== value)
        check_fail("write_cut_by_cfg_reset", $sformatf("STEP_GAIN reads %08h after a write of 00000BAD cut off 300 ps after S+1, expected %08h",
                                                       data, value));
      read_reg(REG_STEP_GAIN, value);
      write_cut_by_cfg_reset(REG_STEP_GAIN, 32'h0000_0ACE, 0.3, "STEP_GAIN, reset 300 ps after S");
      read_reg(REG_STEP_GAIN, data);
      if (data !== value)
        check_fail("write_cut_by_cfg_reset", $sformatf("STEP_GAIN reads %08h after a write of 00000ACE cut off 300 ps after S, expected %08h",
                                                       data, value));

      read_status(status);
      if (status[17:16] != SNAP_IDLE) report_error($sformatf("resets: STATUS %08h before the cut-off arm", status));
      write_reg(REG_SNAP_CTRL, 0);
      write_cut_by_cfg_reset(REG_COMMAND, CMD_ARM, period_ns + 0.3, "arm after a response, reset 300 ps after S+1");
      read_status(status);
      if (status[17:16] != SNAP_IDLE)
        check_fail("write_cut_by_cfg_reset", $sformatf("STATUS %08h after a COMMAND.arm cut off by rst_cfg_n before its handshake, expected state 0",
                                                       status));

      // cfg reset after a write that the core takes in the same cycles
      axi_write(REG_STEP_SKEW, 32'h0777, 4'hF, response);
      pulse_cfg_reset(CFG_RESET_MIN);
      wait_cfg_reset_done();
      expect_reg(REG_STEP_SKEW, 32'h0777, "STEP_SKEW after a cfg reset");
    end
  endtask

  // reset_random: minimum-length resets from a random start, alone, together and across a transfer
  task automatic test_reset_random;
    integer k;
    integer offset;
    integer restart;
    integer parity;
    integer kind;
    integer low_cycles;
    integer taken;
    integer refused;
    integer answered;
    reg [31:0] control;
    reg [31:0] value;
    reg [31:0] previous;
    reg [31:0] written;
    reg [1:0] response;
    reg [1:0] unused_response;
    reg [31:0] unused_data;
    bit completed;
    begin
      watchdog_cycles = 40000;
      bring_up("traffic", 1'b0, 1'b0, 1'b0, 1'b1);
      expect_clean(100, "minimum resets from a random start");
      restart = 200;

      // each alone at its minimum length
      pulse_cfg_reset(CFG_RESET_MIN);
      wait_cfg_reset_done();
      expect_reg(REG_CTRL, case_config[CFG_CTRL], "CTRL after a minimum cfg reset");
      expect_clean(40, "minimum cfg reset");

      out_check = 1'b0;
      pulse_core_reset(CORE_RESET_MIN);
      wait (rst_core_n == 1'b0);
      wait (rst_core_n == 1'b1);
      check_reset_values("registers after a minimum core reset");
      reconfigure("minimum core reset");

      for (k = 0; k < 4; k = k + 1) begin
        pulse_sub_reset(k, SUB_RESET_MIN);
        core_wait(SUB_RESET_MIN + 4);
        wait_sub_resets_done();
        restart = restart + 250;
        restart_streams(restart);
        wait_lock(400, $sformatf("minimum clk_sub%0d reset", k));
        expect_clean(60, $sformatf("minimum clk_sub%0d reset", k));
      end

      // all together at their minimum lengths
      out_check = 1'b0;
      pulse_core_reset(CORE_RESET_MIN);
      pulse_cfg_reset(CFG_RESET_MIN);
      for (k = 0; k < 4; k = k + 1) pulse_sub_reset(k, SUB_RESET_MIN);
      core_wait(4);
      wait_core_reset_done();
      wait_cfg_reset_done();
      wait_sub_resets_done();
      check_reset_values("registers after all minimum resets together");
      configure();
      restart = restart + 250;
      restart_streams(restart);
      core_wait(20);
      out_check = 1'b1;
      wait_lock(600, "all minimum resets together");
      expect_clean(60, "all minimum resets together");

      // a minimum core reset starting in each cycle of a register write
      out_check = 1'b0;
      for (offset = 0; offset < 16; offset = offset + 1) begin
        written = 32'h100 + offset;
        @(posedge clk_cfg);
        #(DRIVE_NS);
        core_reset_length = CORE_RESET_MIN;
        core_reset_at = core_cycle + 1 + offset;
        axi_start_now = 1'b1;
        axi_transfer(1'b1, REG_STEP_GAIN, written, 4'hF, 1'b0, 16'd0, response, unused_response,
                     unused_data, completed);
        while (core_reset_at >= 0 || !rst_core_n) core_wait(1);
        read_reg(REG_STEP_GAIN, value);
        if (!completed)
          report_error($sformatf("core reset at write cycle %0d: the write did not complete", offset));
        else if (response == SLVERR && value !== 32'd4)
          report_error($sformatf("core reset at write cycle %0d: SLVERR write left STEP_GAIN %08h", offset, value));
        else if (response == OKAY && axi_b_ns < core_reset_fall_ns && value !== 32'd4)
          report_error($sformatf("core reset at write cycle %0d: a write answered before the reset survived it", offset));
        else if (response == OKAY && axi_b_ns > core_reset_rise_ns && value !== written)
          report_error($sformatf("core reset at write cycle %0d: a write answered after the reset is lost", offset));
        else if (response != OKAY && response != SLVERR)
          report_error($sformatf("core reset at write cycle %0d: response %0d", offset, response));
        previous = value;
        core_wait(40);
        expect_reg(REG_STEP_GAIN, previous, $sformatf("STEP_GAIN 40 cycles after the core reset at write cycle %0d", offset));
      end

      // a minimum cfg reset starting in each cycle of a register write
      write_reg(REG_STEP_GAIN, 32'h200);
      for (offset = 0; offset < 16; offset = offset + 1) begin
        read_reg(REG_STEP_GAIN, previous);
        written = 32'h300 + offset;
        @(posedge clk_cfg);
        #(DRIVE_NS);
        cfg_reset_length = CFG_RESET_MIN;
        cfg_reset_at = core_cycle + 1 + offset;
        axi_start_now = 1'b1;
        axi_transfer(1'b1, REG_STEP_GAIN, written, 4'hF, 1'b0, 16'd0, response, unused_response,
                     unused_data, completed);
        while (cfg_reset_at >= 0) core_wait(1);
        wait_cfg_reset_done();
        read_reg(REG_STEP_GAIN, value);
        if (value !== previous && value !== written)
          report_error($sformatf("cfg reset at write cycle %0d: STEP_GAIN %08h, neither %08h nor %08h",
                                 offset, value, previous, written));
        if (completed && response == OKAY && value !== written)
          report_error($sformatf("cfg reset at write cycle %0d: an answered write is lost", offset));
        core_wait(40);
        expect_reg(REG_STEP_GAIN, value, $sformatf("STEP_GAIN 40 cycles after the cfg reset at write cycle %0d", offset));
      end

      // each sweep below runs with the request toggle at 0 and at 1, because a reset that clears a
      // toggle of 1 before the other side sees the reset looks like a new command or reply there
      core_wait(80);
      read_reg(REG_CTRL, control);
      write_reg(REG_NCO_FREQ, 32'h2468_ACE0);
      taken = 0;
      for (kind = 0; kind < 2; kind = kind + 1) begin
        for (parity = 0; parity < 2; parity = parity + 1) begin
          for (offset = 0; offset < 16; offset = offset + 1) begin
            read_reg(REG_STEP_GAIN, previous);
            if (parity == 1) read_reg(REG_CTRL, value);
            written = kind == 0 ? 32'h600 + 16 * parity + offset : previous;
            low_cycles = out_low_cycles;
            @(posedge clk_cfg);
            #(DRIVE_NS);
            cfg_reset_length = CFG_RESET_MIN;
            cfg_reset_at = core_cycle + 1 + offset;
            axi_start_now = 1'b1;
            axi_transfer(kind == 0, REG_STEP_GAIN, written, 4'hF, kind == 1, REG_NCO_FREQ, response, unused_response,
                         unused_data, completed);
            if (kind == 1 && completed && (unused_response !== OKAY || unused_data !== 32'h2468_ACE0))
              check_fail("command_across_cfg_reset", $sformatf("toggle %0d, reset at read cycle %0d: NCO_FREQ answered %0d with %08h",
                                                               parity, offset, unused_response, unused_data));
            while (cfg_reset_at >= 0) core_wait(1);
            wait_cfg_reset_done();

            // first access after the reset
            axi_start_now = 1'b1;
            axi_read(REG_STEP_GAIN, value, response);
            if (kind == 0 && value === written) taken = taken + 1;
            if (response !== OKAY || (value !== previous && value !== written))
              check_fail("command_across_cfg_reset", $sformatf("toggle %0d, reset at %s cycle %0d: first read answered %0d with %08h, expected %08h or %08h",
                                                               parity, kind == 0 ? "write" : "read", offset, response, value,
                                                               previous, written));
            axi_read(REG_CTRL, unused_data, response);
            if (response !== OKAY || unused_data !== control)
              check_fail("command_across_cfg_reset", $sformatf("toggle %0d, reset at %s cycle %0d: CTRL answered %0d with %08h, expected %08h",
                                                               parity, kind == 0 ? "write" : "read", offset, response,
                                                               unused_data, control));
            core_wait(40);
            axi_read(REG_STEP_GAIN, previous, response);
            if (response !== OKAY || previous !== value)
              check_fail("command_across_cfg_reset", $sformatf("toggle %0d, reset at %s cycle %0d: STEP_GAIN moved from %08h to %08h",
                                                               parity, kind == 0 ? "write" : "read", offset, value, previous));
            if (out_low_cycles != low_cycles)
              check_fail("command_across_cfg_reset", $sformatf("toggle %0d, reset at %s cycle %0d: out_valid low for %0d cycles",
                                                               parity, kind == 0 ? "write" : "read", offset,
                                                               out_low_cycles - low_cycles));
          end
        end
      end
      $display("command_across_cfg_reset: %0d of 32 writes met by a cfg reset took effect", taken);

      for (parity = 0; parity < 2; parity = parity + 1) begin
        for (offset = 0; offset < 8; offset = offset + 1) begin
          write_reg(REG_NCO_FREQ, 32'h1357_9BD0 + 16 * parity + offset);
          if (parity == 1) read_reg(REG_CTRL, value);
          read_reg(REG_NCO_FREQ, value);
          core_wait(offset);
          pulse_core_reset(CORE_RESET_MIN);
          wait (rst_core_n == 1'b0);
          wait (rst_core_n == 1'b1);
          axi_read(REG_STEP_GAIN, value, response);
          if (response !== OKAY || value !== 32'd4)
            check_fail("reply_across_core_reset", $sformatf("toggle %0d, reset %0d cycles after a read: STEP_GAIN answered %0d with %08h, expected the reset value 4",
                                                            parity, offset, response, value));
          axi_read(REG_NCO_FREQ, value, response);
          if (response !== OKAY || value !== 32'd0)
            check_fail("reply_across_core_reset", $sformatf("toggle %0d, reset %0d cycles after a read: NCO_FREQ answered %0d with %08h, expected 0",
                                                            parity, offset, response, value));
        end
      end

      // a minimum core reset in each cycle of a register read
      axi_timeout = 200;
      answered = 0;
      refused = 0;
      taken = 0;
      for (parity = 0; parity < 2; parity = parity + 1) begin
        for (offset = 0; offset < 16; offset = offset + 1) begin
          written = 32'h500 + 16 * parity + offset;
          write_reg(REG_STEP_GAIN, written);
          if (parity == 1) read_reg(REG_CTRL, value);
          @(posedge clk_cfg);
          #(DRIVE_NS);
          core_reset_length = CORE_RESET_MIN;
          core_reset_at = core_cycle + 1 + offset;
          axi_start_now = 1'b1;
          axi_transfer(1'b0, 16'd0, 32'd0, 4'd0, 1'b1, REG_STEP_GAIN, unused_response, response, value,
                       completed);
          while (core_reset_at >= 0 || !rst_core_n) core_wait(1);
          if (!completed) begin
            check_fail("read_across_core_reset", $sformatf("toggle %0d, reset at read cycle %0d: the read was never answered, the bus hangs",
                                                           parity, offset));
            finish_bench();
          end
          if (response == SLVERR) refused = refused + 1;
          else if (value === written) answered = answered + 1;
          else taken = taken + 1;
          if (response == SLVERR && value !== 32'd0)
            check_fail("read_across_core_reset", $sformatf("toggle %0d, reset at read cycle %0d: SLVERR with data %08h",
                                                           parity, offset, value));
          else if (response == OKAY && value === written && axi_r_ns > core_reset_rise_ns)
            check_fail("read_across_core_reset", $sformatf("toggle %0d, reset at read cycle %0d: answered after the reset with the value from before it",
                                                           parity, offset));
          else if (response == OKAY && value !== written && value !== 32'd4)
            check_fail("read_across_core_reset", $sformatf("toggle %0d, reset at read cycle %0d: read %08h, neither %08h nor the reset value",
                                                           parity, offset, value, written));
          else if (response != OKAY && response != SLVERR)
            check_fail("read_across_core_reset", $sformatf("toggle %0d, reset at read cycle %0d: response %0d",
                                                           parity, offset, response));
          axi_read(REG_STEP_GAIN, value, response);
          if (response !== OKAY || value !== 32'd4)
            check_fail("reply_across_core_reset", $sformatf("toggle %0d, reset at read cycle %0d: the next read answered %0d with %08h, expected the reset value 4",
                                                            parity, offset, response, value));
        end
      end
      axi_timeout = 4000;
      $display("read_across_core_reset: of 32 reads, %0d answered before the reset, %0d with SLVERR, %0d after it",
               answered, refused, taken);

      reconfigure("after the reset sweeps");
    end
  endtask

  // fullscale: negative full-scale DC over the longest burst, accumulators against the model
  task automatic test_fullscale;
    integer k;
    integer select;
    reg [47:0] sum;
    begin
      watchdog_cycles = 76000;
      bring_up("fullscale", 1'b0, 1'b0, 1'b1, 1'b0);
      expect_clean(100, "fullscale traffic");
      write_reg(REG_BURST, case_config[CFG_BURST]);
      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);
      wait_decisions(1, 72000, 2000, "fullscale burst");
      for (k = 0; k < 4; k = k + 1) begin
        for (select = 0; select < 4; select = select + 1) begin
          read_acc(k, select, sum);
          if (sum !== exp_acc[4 * k + select])
            report_error($sformatf("fullscale: ACC_%0d_%0d %012h, model %012h", k, select, sum,
                                   exp_acc[4 * k + select]));
        end
      end
      write_reg(REG_CTRL, case_config[CFG_CTRL]);

      // equal lanes give no step, but every result saturates to its field
      for (k = 0; k < 4; k = k + 1) begin
        expect_reg(REG_OFFSET + 16 * k, case_config[CFG_OFFSET + k], "fullscale offset after the decision");
        expect_reg(REG_GAIN + 16 * k, case_config[CFG_GAIN + k], "fullscale gain after the decision");
        expect_reg(REG_SKEW + 16 * k,
                   case_config[CFG_SKEW + k] == 32'h8000 ? 32'h8001 : case_config[CFG_SKEW + k],
                   "fullscale skew after the decision");
      end
      expect_clean(20, "fullscale end");
    end
  endtask

  // snapshot: arm, trigger and capture, read back against the model
  task automatic compare_vector(input integer base, input integer vector, input string what);
    reg [127:0] value;
    reg [127:0] expected;
    begin
      read_vector(vector, value);
      expected = exp_vec[wrap_word(base + vector)];
      if (value !== expected)
        report_error($sformatf("%s: vector %0d (word %0d) %032h, model %032h", what, vector,
                               wrap_word(base + vector), value, expected));
    end
  endtask

  task automatic test_snapshot;
    integer base;
    integer trigger;
    integer macro;
    integer bit_index;
    integer v;
    integer word;
    integer found;
    integer reads;
    integer dropouts;
    integer start;
    reg okay_seen;
    reg [31:0] value;
    reg [31:0] status;
    reg [31:0] data;
    reg [1:0] response;
    reg [1:0] write_response;
    reg [1:0] read_response;
    reg [127:0] vector;
    reg [127:0] expected;
    bit completed;
    begin
      watchdog_cycles = 24000;
      bring_up("traffic", 1'b1, 1'b0, 1'b0, 1'b0);
      expect_clean(100, "snapshot traffic");

      expect_response(REG_SNAPSHOT + 16'h20, 1'b0, OKAY, "snapshot read in idle");
      write_reg(REG_SNAP_CTRL, 1);
      write_reg(REG_COMMAND, CMD_ARM);
      wait_snapshot_state(SNAP_ARMED, 10, "arm in mode 1");
      expect_response(REG_SNAPSHOT + 16'h24, 1'b0, SLVERR, "snapshot read while armed");
      write_reg(REG_COMMAND, CMD_ARM);
      wait_snapshot_state(SNAP_ARMED, 10, "arm while armed");

      write_reg(REG_COMMAND, CMD_TRIGGER);
      trigger = axi_accept_cycle + WRITE_EFFECT;
      base = word_of_read(trigger - SNAPSHOT_LAG);
      read_status(status);
      if (status[17:16] != SNAP_CAPTURE) report_error($sformatf("trigger: STATUS %08h, expected capture", status));
      expect_response(REG_SNAPSHOT + 16'h3000, 1'b0, SLVERR, "snapshot read while capturing");
      write_reg(REG_COMMAND, CMD_ARM);
      while (core_cycle < trigger + 1000) core_wait(8);
      read_status(status);
      if (status[17:16] != SNAP_CAPTURE)
        report_error($sformatf("capture: STATUS %08h before 1024 vectors were written", status));
      wait_snapshot_state(SNAP_DONE, 200, "capture end");
      core_wait(50);
      wait_snapshot_state(SNAP_DONE, 10, "arm while capturing is ignored");

      for (v = 0; v < 16; v = v + 1) compare_vector(base, v, "snapshot");
      for (macro = 0; macro < 4; macro = macro + 1) begin
        compare_vector(base, 256 * macro, "snapshot");
        compare_vector(base, 256 * macro + 255, "snapshot");
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
          compare_vector(base, 256 * macro + (1 << bit_index), "snapshot");
          compare_vector(base, 256 * macro + (255 - (1 << bit_index)), "snapshot");
        end
      end

      write_reg(REG_COMMAND, CMD_TRIGGER);
      core_wait(20);
      wait_snapshot_state(SNAP_DONE, 10, "trigger while done");

      // mode 0 captures at the arm
      write_reg(REG_SNAP_CTRL, 0);
      write_reg(REG_COMMAND, CMD_ARM);
      base = word_of_read(axi_accept_cycle + WRITE_EFFECT - SNAPSHOT_LAG);
      wait_snapshot_state(SNAP_DONE, 1400, "capture at arm");
      for (v = 0; v < 1024; v = v + 146) compare_vector(base, v, "snapshot at arm");
      compare_vector(base, 1023, "snapshot at arm");

      // arm and trigger in one write capture at once in mode 1
      write_reg(REG_SNAP_CTRL, 1);
      write_reg(REG_COMMAND, CMD_ARM | CMD_TRIGGER);
      base = word_of_read(axi_accept_cycle + WRITE_EFFECT - SNAPSHOT_LAG);
      wait_snapshot_state(SNAP_DONE, 1400, "arm and trigger");
      compare_vector(base, 0, "snapshot at arm and trigger");
      compare_vector(base, 777, "snapshot at arm and trigger");

      // arm and snapshot read together
      write_reg(REG_SNAP_CTRL, 1);
      axi_transfer(1'b1, REG_COMMAND, CMD_ARM, 4'hF, 1'b1, REG_SNAPSHOT + 16'h50, write_response, read_response,
                   data, completed);
      if (write_response !== OKAY || read_response !== SLVERR || data !== 32'd0)
        check_fail("snapshot_read_at_arm", $sformatf("arm and read together: responses %0d and %0d, read %08h, expected OKAY, SLVERR and 0",
                                                     write_response, read_response, data));
      write_reg(REG_COMMAND, CMD_TRIGGER);
      base = word_of_read(axi_accept_cycle + WRITE_EFFECT - SNAPSHOT_LAG);
      wait_snapshot_state(SNAP_DONE, 1400, "trigger after an arm and a read");

      // snapshot read accepted before the arm
      axi_write_after_read = 1'b1;
      axi_transfer(1'b1, REG_COMMAND, CMD_ARM, 4'hF, 1'b1, REG_SNAPSHOT + 16 * 7 + 4, write_response, read_response,
                   data, completed);
      axi_write_after_read = 1'b0;
      expected = exp_vec[wrap_word(base + 7)];
      if (read_response !== OKAY || data !== expected[63:32] || write_response !== OKAY)
        check_fail("snapshot_read_at_arm", $sformatf("read before the arm: responses %0d and %0d, read %08h, stored %08h",
                                                     write_response, read_response, data, expected[63:32]));
      if (axi_b_cycle <= axi_r_cycle)
        check_fail("snapshot_read_at_arm", "the arm was answered before the snapshot read accepted ahead of it");
      axi_start_now = 1'b1;
      axi_read(REG_SNAPSHOT + 16'h100, data, read_response);
      if (read_response !== SLVERR || data !== 32'd0)
        check_fail("snapshot_read_at_arm", $sformatf("first read after the arm answered %0d with %08h, expected SLVERR and 0",
                                                     read_response, data));

      // lane error trigger during snapshot reads
      dropouts = out_dropouts;
      sub_rate_ps = 16;
      sub_target_ps[3] = $rtoi(8000.0 * period_ns);
      okay_seen = 1'b0;
      reads = 0;
      start = core_cycle;
      while (!okay_seen && core_cycle - start < 5000) begin
        axi_read(REG_SNAPSHOT + 4 * (reads % 4096), data, read_response);
        reads = reads + 1;
        if (read_response === OKAY)
          okay_seen = 1'b1;
        else if (read_response !== SLVERR || data !== 32'd0)
          check_fail("snapshot_read_at_trigger", $sformatf("snapshot read %0d answered %0d with %08h, expected SLVERR and 0",
                                                           reads, read_response, data));
        if (out_dropouts != dropouts) sub_target_ps[3] = 0;
      end
      read_status(status);
      if (!okay_seen)
        check_fail("snapshot_read_at_trigger", $sformatf("no snapshot read of %0d was answered OKAY within 5000 cycles of the arm", reads));
      else if (status[17:16] != SNAP_DONE)
        check_fail("snapshot_read_at_trigger", $sformatf("a snapshot read was answered OKAY in state %0d", status[17:16]));
      if (out_dropouts == dropouts) report_error("snapshot: lane 3 drifted without an underflow");
      sub_target_ps[3] = 0;
      while (sub_phase_ps[3] != 0 && core_cycle - start < 8000) core_wait(10);
      wait_lock(600, "snapshot drift recovery");
      write_reg(REG_CLEAR, 32'hFF);

      // vectors 0 to 13 precede the erroneous read
      read_vector(0, vector);
      found = -1;
      for (word = 0; word < word_count && found < 0; word = word + 1)
        if (exp_vec[word] === vector) found = word;
      if (found < 0) begin
        check_fail("snapshot_read_at_trigger", $sformatf("vector 0 of the capture on a lane error, %032h, is no model word", vector));
      end else begin
        for (v = 1; v < 14; v = v + 1) begin
          read_vector(v, vector);
          if (vector !== exp_vec[wrap_word(found + v)])
            check_fail("snapshot_read_at_trigger", $sformatf("vector %0d %032h, model word %0d %032h", v, vector,
                                                             wrap_word(found + v), exp_vec[wrap_word(found + v)]));
        end
      end
      expect_clean(20, "snapshot end");
    end
  endtask

  // axi: register map, responses and requests that meet
  task automatic test_axi;
    integer k;
    integer i;
    integer start;
    reg [31:0] value;
    reg [31:0] data;
    reg [1:0] write_response;
    reg [1:0] read_response;
    reg [15:0] address;
    bit completed;
    integer reference;
    integer pulse;
    integer decisions;
    integer latency;
    integer update;
    integer first;
    reg moved;
    reg [31:0] gains [1:3];
    reg [64:0] outputs [0:63];
    begin
      watchdog_cycles = 14000;
      load_case("nco", 1'b0, 1'b0, 1'b0);
      core_reset_left = CORE_RESET_MIN + 8;
      cfg_reset_left = CFG_RESET_MIN + 4;
      for (k = 0; k < 4; k = k + 1) begin
        sub_reset_length[k] = SUB_RESET_MIN + 8;
        sub_reset_token[k] = 1;
      end
      bench_ready = 1'b1;
      wait_core_reset_done();
      wait_cfg_reset_done();
      wait_sub_resets_done();

      // reset values
      expect_reg(REG_ID, ID_VALUE, "ID");
      check_reset_values("reset value");
      read_status(value);
      if (value[31:4] != 0) report_error($sformatf("STATUS after reset %08h", value));
      expect_reg(REG_CLEAR, 0, "CLEAR reads 0");
      expect_reg(REG_COMMAND, 0, "COMMAND reads 0");

      // every field written with ones, then with a pattern of its own
      write_reg(REG_NCO_FREQ, 32'hFFFFFFFF);
      write_reg(REG_BURST, 32'hFFFFFFFF);
      write_reg(REG_STEP_OFFSET, 32'hFFFFFFFF);
      write_reg(REG_STEP_GAIN, 32'hFFFFFFFF);
      write_reg(REG_STEP_SKEW, 32'hFFFFFFFF);
      write_reg(REG_SNAP_CTRL, 32'hFFFFFFFF);
      for (k = 0; k < 4; k = k + 1) begin
        write_reg(REG_OFFSET + 16 * k, 32'hFFFFFFFF);
        write_reg(REG_GAIN + 16 * k, 32'hFFFFFFFF);
        write_reg(REG_SKEW + 16 * k, 32'hFFFFFFFF);
      end
      expect_reg(REG_NCO_FREQ, 32'hFFFFFFFF, "NCO_FREQ ones");
      expect_reg(REG_BURST, 32'hFFFF0010, "BURST ones, log2len clamped");
      expect_reg(REG_STEP_OFFSET, 32'h00000FFF, "STEP_OFFSET ones");
      expect_reg(REG_STEP_GAIN, 32'h0000FFFF, "STEP_GAIN ones");
      expect_reg(REG_STEP_SKEW, 32'h0000FFFF, "STEP_SKEW ones");
      expect_reg(REG_SNAP_CTRL, 32'h00000001, "SNAP_CTRL ones");
      for (k = 0; k < 4; k = k + 1) begin
        expect_reg(REG_OFFSET + 16 * k, 32'h00000FFF, "OFFSET ones");
        expect_reg(REG_GAIN + 16 * k, 32'h0000FFFF, "GAIN ones");
        expect_reg(REG_SKEW + 16 * k, 32'h0000FFFF, "SKEW ones");
      end
      write_reg(REG_BURST, 32'h00020002);
      expect_reg(REG_BURST, 32'h00020004, "BURST log2len clamped up");
      write_reg(REG_BURST, 32'h1357000B);
      write_reg(REG_NCO_FREQ, 32'h8642_1357);
      write_reg(REG_STEP_OFFSET, 32'h0000_0A53);
      write_reg(REG_STEP_GAIN, 32'h0000_3C5A);
      write_reg(REG_STEP_SKEW, 32'h0000_C3A5);
      write_reg(REG_SNAP_CTRL, 32'h0000_0000);
      for (k = 0; k < 4; k = k + 1) begin
        write_reg(REG_OFFSET + 16 * k, 32'h0000_0100 + 37 * k);
        write_reg(REG_GAIN + 16 * k, 32'h0000_9000 + 291 * k);
        write_reg(REG_SKEW + 16 * k, 32'h0000_F000 + 517 * k);
      end
      expect_reg(REG_BURST, 32'h1357000B, "BURST pattern");
      expect_reg(REG_NCO_FREQ, 32'h8642_1357, "NCO_FREQ pattern");
      expect_reg(REG_STEP_OFFSET, 32'h0000_0A53, "STEP_OFFSET pattern");
      expect_reg(REG_STEP_GAIN, 32'h0000_3C5A, "STEP_GAIN pattern");
      expect_reg(REG_STEP_SKEW, 32'h0000_C3A5, "STEP_SKEW pattern");
      expect_reg(REG_SNAP_CTRL, 32'h0000_0000, "SNAP_CTRL pattern");
      for (k = 0; k < 4; k = k + 1) begin
        expect_reg(REG_OFFSET + 16 * k, 32'h0000_0100 + 37 * k, "OFFSET pattern");
        expect_reg(REG_GAIN + 16 * k, 32'h0000_9000 + 291 * k, "GAIN pattern");
        expect_reg(REG_SKEW + 16 * k, 32'h0000_F000 + 517 * k, "SKEW pattern");
      end
      write_reg(REG_CTRL, 32'hFFFFFFDF);
      expect_reg(REG_CTRL, 32'h0000001F, "CTRL ones without loop_run");
      write_reg(REG_CTRL, 32'h00000015);
      expect_reg(REG_CTRL, 32'h00000015, "CTRL pattern");

      // byte strobes, unmapped and read-only addresses change nothing
      axi_write(REG_OFFSET + 16, 32'h0000_0555, 4'b0011, write_response);
      if (write_response !== SLVERR) report_error("partial write strobe was not answered with SLVERR");
      axi_write(REG_OFFSET + 16, 32'h0000_0555, 4'b0000, write_response);
      if (write_response !== SLVERR) report_error("empty write strobe was not answered with SLVERR");
      expect_reg(REG_OFFSET + 16, 32'h0000_0100 + 37, "OFFSET_1 after rejected strobes");
      expect_response(16'h0030, 1'b0, SLVERR, "unmapped");
      expect_response(16'h00FC, 1'b1, SLVERR, "unmapped");
      expect_response(16'h010C, 1'b0, SLVERR, "unmapped");
      expect_response(16'h0140, 1'b1, SLVERR, "unmapped");
      expect_response(16'h0280, 1'b0, SLVERR, "unmapped");
      expect_response(16'h1000, 1'b0, SLVERR, "unmapped");
      expect_response(16'h3FFC, 1'b1, SLVERR, "unmapped");
      expect_response(16'h8000, 1'b0, SLVERR, "unmapped");
      expect_response(16'h0006, 1'b0, SLVERR, "unaligned");
      expect_response(16'h0105, 1'b1, SLVERR, "unaligned");
      expect_response(REG_ID, 1'b1, SLVERR, "read-only");
      expect_response(REG_STATUS, 1'b1, SLVERR, "read-only");
      expect_response(REG_DECISIONS, 1'b1, SLVERR, "read-only");
      expect_response(REG_ACC + 16'h24, 1'b1, SLVERR, "read-only");
      expect_response(REG_SNAPSHOT + 16'h10, 1'b1, SLVERR, "read-only");
      expect_reg(REG_ID, ID_VALUE, "ID after a write");
      expect_reg(REG_DECISIONS, 0, "DECISIONS after a write");
      expect_reg(REG_CTRL, 32'h00000015, "CTRL after rejected writes");

      // responses that wait for BREADY and RREADY
      axi_ready_hold = 5;
      write_reg(REG_STEP_OFFSET, 32'h0000_0321);
      expect_reg(REG_STEP_OFFSET, 32'h0000_0321, "STEP_OFFSET read with RREADY held low");
      expect_response(REG_ID, 1'b1, SLVERR, "write with BREADY held low");
      expect_response(16'h0030, 1'b0, SLVERR, "read with RREADY held low");
      expect_reg(REG_ID, ID_VALUE, "ID read with RREADY held low");
      axi_ready_hold = 0;
      write_reg(REG_STEP_OFFSET, 32'h0000_0A53);

      // write and read in one cycle: the write goes first
      axi_transfer(1'b1, REG_NCO_FREQ, 32'h2468_ACE0, 4'hF, 1'b1, REG_NCO_FREQ, write_response,
                   read_response, data, completed);
      if (write_response !== OKAY || read_response !== OKAY || data !== 32'h2468_ACE0)
        report_error($sformatf("write and read in one cycle: responses %0d %0d, read %08h",
                               write_response, read_response, data));
      if (axi_r_cycle <= axi_b_cycle) report_error("write and read in one cycle: the read was answered first");
      if (axi_ar_cycle < axi_b_cycle) report_error("write and read in one cycle: the read was accepted before the write response");
      axi_transfer(1'b1, REG_STEP_SKEW, 32'h0000_1111, 4'h3, 1'b1, REG_STEP_SKEW, write_response,
                   read_response, data, completed);
      if (write_response !== SLVERR || read_response !== OKAY || data !== 32'h0000_C3A5)
        report_error($sformatf("rejected write and read in one cycle: responses %0d %0d, read %08h",
                               write_response, read_response, data));

      // traffic, then the output gate, a realign and nco_load commands close together
      configure();
      out_check = 1'b1;
      start_streams(0);
      wait_lock(400, "axi traffic");
      check_start_phase("axi traffic");
      expect_clean(100, "axi traffic");

      write_reg(REG_CTRL, case_config[CFG_CTRL] & ~32'h10);
      start = axi_accept_cycle + WRITE_EFFECT + 2;
      out_check = 1'b0;
      while (core_cycle < start) core_wait(1);
      for (i = 0; i < 60; i = i + 1) begin
        @(negedge clk_core);
        if (out_valid !== 1'b0 || out_data !== 64'd0)
          report_error($sformatf("out_enable 0: cycle %0d out_valid %0d out_data %016h", core_cycle,
                                 out_valid, out_data));
      end
      core_wait(1);
      out_check = 1'b1;
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      reference = out_variant;
      wait_lock(200, "out_enable set again");
      check_phase_reference(reference, "out_enable set again");
      expect_clean(60, "out_enable set again");

      write_reg(REG_COMMAND, CMD_REALIGN);
      wait_lock(200, "realign");
      check_start_phase("realign");
      expect_clean(60, "realign");
      read_status(value);
      if (value[11:8] != 0) report_error($sformatf("realign: STATUS %08h shows an error", value));

      // nco_load: the word read 13 cycles before the pulse gets the start phase
      write_reg(REG_COMMAND, CMD_NCO_LOAD);
      pulse = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      reference = word_of_read(pulse - 13);
      relock("nco_load");
      check_phase_reference(reference, "nco_load");

      // a second nco_load within 32 cycles waits for them
      write_reg(REG_COMMAND, CMD_NCO_LOAD);
      pulse = axi_accept_cycle + WRITE_EFFECT + PIN_DELAY;
      write_reg(REG_COMMAND, CMD_NCO_LOAD);
      if (axi_accept_cycle + WRITE_EFFECT + PIN_DELAY >= pulse + 32)
        report_error("nco_load: the second command came too late to test the 32-cycle spacing");
      reference = word_of_read(pulse + 32 - 13);
      relock("nco_load within 32 cycles");
      check_phase_reference(reference, "nco_load within 32 cycles");

      // a start right after an nco_load is not delayed and restarts the phase itself
      out_check = 1'b0;
      write_reg(REG_COMMAND, CMD_NCO_LOAD);
      write_reg(REG_COMMAND, CMD_REALIGN);
      i = 0;
      while (out_valid && i < 100) begin
        core_wait(1);
        i = i + 1;
      end
      out_check = 1'b1;
      wait_lock(200, "realign after nco_load");
      check_start_phase("realign after nco_load");
      write_reg(REG_COMMAND, CMD_LOAD);
      expect_clean(100, "load command");

      // a firmware correction write with effect in the cycle in which the estimator writes its update
      out_check = 1'b0;
      for (k = 1; k < 4; k = k + 1) read_reg(REG_GAIN + 16 * k, gains[k]);
      read_reg(REG_DECISIONS, value);
      decisions = value[15:0];
      write_reg(REG_STEP_OFFSET, 1);
      write_reg(REG_STEP_GAIN, 64);
      write_reg(REG_STEP_SKEW, 0);
      write_reg(REG_BURST, COLLISION_GAP << 16 | 4);
      write_reg(REG_OFFSET, 32'h0000_0123);
      latency = axi_accept_cycle - axi_start_cycle;
      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);
      update = axi_accept_cycle + WRITE_EFFECT + 1 + COLLISION_GAP + 16 - 1 + 63;
      start = update - WRITE_EFFECT - latency;
      while (core_cycle < start) core_wait(1);
      axi_start_now = 1'b1;
      write_reg(REG_OFFSET, 32'h0000_0456);
      if (axi_accept_cycle + WRITE_EFFECT != update)
        report_error($sformatf("collision: the write took effect in cycle %0d, not in the update cycle %0d",
                               axi_accept_cycle + WRITE_EFFECT, update));
      wait_decisions(decisions + 1, 400, 8, "collision decision");
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      expect_reg(REG_OFFSET, 32'h0000_0456, "firmware write in the estimator's update cycle");
      moved = 1'b0;
      for (k = 1; k < 4; k = k + 1) begin
        read_reg(REG_GAIN + 16 * k, value);
        if (value !== gains[k]) moved = 1'b1;
      end
      if (!moved) report_error("collision: the estimator's update of the other lanes was lost");
      reconfigure("after the collision");

      // COMMAND.load in the cycle of the estimator's ctl_load, then a second one that must leave the
      // periodic output as it was, because the lanes already hold the registers after the update
      out_check = 1'b0;
      read_reg(REG_DECISIONS, value);
      decisions = value[15:0];
      write_reg(REG_STEP_OFFSET, 1);
      write_reg(REG_STEP_GAIN, 64);
      write_reg(REG_STEP_SKEW, 64);
      write_reg(REG_BURST, COLLISION_GAP << 16 | 4);
      latency = axi_accept_cycle - axi_start_cycle;
      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);
      update = axi_accept_cycle + WRITE_EFFECT + 1 + COLLISION_GAP + 16 - 1 + 63;
      start = update - WRITE_EFFECT - latency;
      while (core_cycle < start) core_wait(1);
      axi_start_now = 1'b1;
      write_reg(REG_COMMAND, CMD_LOAD);
      if (axi_accept_cycle + WRITE_EFFECT != update)
        report_error($sformatf("load collision: COMMAND.load took effect in cycle %0d, not in the update cycle %0d",
                               axi_accept_cycle + WRITE_EFFECT, update));
      wait_decisions(decisions + 1, 400, 8, "load collision decision");
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      core_wait(100);
      first = core_cycle;
      for (i = 0; i < 64; i = i + 1) begin
        @(negedge clk_core);
        outputs[i] = {out_valid, out_data};
      end
      write_reg(REG_COMMAND, CMD_LOAD);
      while (core_cycle < first + 2 * word_count) core_wait(1);
      for (i = 0; i < 64; i = i + 1) begin
        @(negedge clk_core);
        if (!outputs[i][64] || {out_valid, out_data} !== outputs[i])
          check_fail("load_with_estimator_load", $sformatf("output %0d cycles after the second COMMAND.load: %0d %016h, two periods earlier %0d %016h",
                                                           core_cycle - first - 2 * word_count, out_valid, out_data,
                                                           outputs[i][64], outputs[i][63:0]));
      end
      reconfigure("after the load collision");

      // accumulator reads while the estimator bursts and decides
      write_reg(REG_STEP_OFFSET, 0);
      write_reg(REG_STEP_GAIN, 0);
      write_reg(REG_STEP_SKEW, 0);
      write_reg(REG_BURST, 20 << 16 | 4);
      write_reg(REG_CTRL, case_config[CFG_CTRL] | LOOP_RUN);
      for (i = 0; i < 48; i = i + 1) begin
        address = REG_ACC + 16'h20 * (i % 4) + 16'h8 * ((i / 4) % 4) + 16'h4 * (i % 2);
        axi_read(address, data, read_response);
        if (read_response !== OKAY) report_error($sformatf("ACC read of 0x%04h during bursts answered %0d", address, read_response));
      end
      read_reg(REG_DECISIONS, value);
      if (value[15:0] == 0) report_error("axi: no estimator decision during the accumulator reads");
      write_reg(REG_CTRL, case_config[CFG_CTRL]);
      expect_clean(40, "accumulator reads");
    end
  endtask

  // main
  initial begin : main
    string test_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    clear_latency();
    case (test_name)
      "workload": test_workload();
      "impulse": test_impulse();
      "startup": test_startup();
      "loop": test_loop();
      "disable": test_disable();
      "gaps": test_gaps();
      "resets": test_resets();
      "reset_random": test_reset_random();
      "fullscale": test_fullscale();
      "snapshot": test_snapshot();
      "axi": test_axi();
      default: report_error({"unknown test ", test_name});
    endcase
    if (out_mismatches > 0) report_error($sformatf("%0d outputs differ from the model", out_mismatches));
    finish_bench();
  end

endmodule
