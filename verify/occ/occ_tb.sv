// Final-netlist testbench of both OCCs and the clk_cfg switch through the test protocol

// Icarus applies an SDF value in the time unit of the module it annotates and
// ignores the file's TIMESCALE, and the kit's cell models run on 1 ns with a
// 10 ps precision. The SDF is in ps, so this bench and the cut netlist run on
// a 1 ns unit that stands for 1 ps. Every time here reads in ps, and a delay
// keeps a resolution of 0.01 ps.
`timescale 1ns/10ps

module occ_tb;

  localparam real CORE_PERIOD = 904.2;
  localparam real RX_PERIOD = 1241.2;
  localparam real CFG_PERIOD = 8000.0;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real HOLD = 64000.0;
  localparam real SDF_TOLERANCE = 0.25;
  localparam real ZERO_DELAY_TOLERANCE = 0.005;
  localparam int PATTERNS = 6;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic occ_core_en = 1'b0;
  logic occ_rx_en = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic checking = 1'b0;
  logic core_out;
  logic rx_out;
  logic cfg_out;

  integer seed = 1;
  integer run_seed;
  real core_phase;
  real rx_phase;
  real cfg_phase = 0.0;
  string sdf_file = "none";
  logic zero_delay = 1'b0;

  // Unit under test, the OCC cells cut from the final netlist
  prach u_prach (
    .clk_core         (clk_core),
    .clk_rx           (clk_rx),
    .clk_cfg          (clk_cfg),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .occ_core_en      (occ_core_en),
    .occ_rx_en        (occ_rx_en),
    .rst_core_n       (rst_core_n),
    .rst_rx_n         (rst_rx_n),
    .occ_core_clock   (core_out),
    .occ_rx_clock     (rx_out),
    .switch_cfg_clock (cfg_out)
  );

  // Without +sdf every cell model keeps the zero delays of its specify block.
  initial begin
    zero_delay = $test$plusargs("zero_delay");
    if (!zero_delay) begin
      if (!$value$plusargs("sdf=%s", sdf_file)) $fatal(1, "no +sdf file and no +zero_delay");
      $sdf_annotate(sdf_file, u_prach);
    end
  end

  // Expected clocks at each output
  // Each is a copy of its source clock, delayed by the rise and fall latency
  // that static timing of the same database gives at that output.
  // Without delays every latency stays 0.
  real core_func_rise = 0.0, core_func_fall = 0.0, core_scan_rise = 0.0, core_scan_fall = 0.0;
  real rx_func_rise = 0.0, rx_func_fall = 0.0, rx_scan_rise = 0.0, rx_scan_fall = 0.0;
  real cfg_func_rise = 0.0, cfg_func_fall = 0.0, cfg_scan_rise = 0.0, cfg_scan_fall = 0.0;

  task automatic read_latency(input string name, output real value);
    if (!$value$plusargs({name, "=%f"}, value)) $fatal(1, "no +%0s", name);
  endtask

  // A zero-delay output edge falls in the time step of its source edge, so its
  // tolerance is half a step and a phase one step short fails.
  initial begin
    real tolerance;
    tolerance = SDF_TOLERANCE;
    if ($test$plusargs("zero_delay")) begin
      tolerance = ZERO_DELAY_TOLERANCE;
    end else begin
      read_latency("core_func_rise", core_func_rise);
      read_latency("core_func_fall", core_func_fall);
      read_latency("core_scan_rise", core_scan_rise);
      read_latency("core_scan_fall", core_scan_fall);
      read_latency("rx_func_rise", rx_func_rise);
      read_latency("rx_func_fall", rx_func_fall);
      read_latency("rx_scan_rise", rx_scan_rise);
      read_latency("rx_scan_fall", rx_scan_fall);
      read_latency("cfg_func_rise", cfg_func_rise);
      read_latency("cfg_func_fall", cfg_func_fall);
      read_latency("cfg_scan_rise", cfg_scan_rise);
      read_latency("cfg_scan_fall", cfg_scan_fall);
    end
    u_core_monitor.set_limits(core_func_rise, core_func_fall, tolerance);
    u_rx_monitor.set_limits(rx_func_rise, rx_func_fall, tolerance);
    u_cfg_monitor.set_limits(cfg_func_rise, cfg_func_fall, tolerance);
  end

  logic core_func_expected = 1'b0;
  logic core_scan_expected = 1'b0;
  logic rx_func_expected = 1'b0;
  logic rx_scan_expected = 1'b0;
  logic cfg_func_expected = 1'b0;
  logic cfg_scan_expected = 1'b0;

  always @(posedge clk_core) core_func_expected <= #(core_func_rise) 1'b1;
  always @(negedge clk_core) core_func_expected <= #(core_func_fall) 1'b0;
  always @(posedge scan_clk) core_scan_expected <= #(core_scan_rise) 1'b1;
  always @(negedge scan_clk) core_scan_expected <= #(core_scan_fall) 1'b0;
  always @(posedge clk_rx) rx_func_expected <= #(rx_func_rise) 1'b1;
  always @(negedge clk_rx) rx_func_expected <= #(rx_func_fall) 1'b0;
  always @(posedge scan_clk) rx_scan_expected <= #(rx_scan_rise) 1'b1;
  always @(negedge scan_clk) rx_scan_expected <= #(rx_scan_fall) 1'b0;
  always @(posedge clk_cfg) cfg_func_expected <= #(cfg_func_rise) 1'b1;
  always @(negedge clk_cfg) cfg_func_expected <= #(cfg_func_fall) 1'b0;
  always @(posedge scan_clk) cfg_scan_expected <= #(cfg_scan_rise) 1'b1;
  always @(negedge scan_clk) cfg_scan_expected <= #(cfg_scan_fall) 1'b0;

  // Monitors
  clock_monitor #(
    .NAME        ("clk_core"),
    .FUNC_PERIOD (CORE_PERIOD),
    .HOLD        (HOLD),
    .PULSE_PAIR  (1)
  ) u_core_monitor (
    .clk_port  (clk_core),
    .clk_func  (core_func_expected),
    .scan_clk  (core_scan_expected),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (occ_core_en),
    .clk_out   (core_out),
    .checking  (checking)
  );

  clock_monitor #(
    .NAME        ("clk_rx"),
    .FUNC_PERIOD (RX_PERIOD),
    .HOLD        (HOLD),
    .PULSE_PAIR  (1)
  ) u_rx_monitor (
    .clk_port  (clk_rx),
    .clk_func  (rx_func_expected),
    .scan_clk  (rx_scan_expected),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (occ_rx_en),
    .clk_out   (rx_out),
    .checking  (checking)
  );

  // The switch joins 8 ns and 10 ns clocks, so its limits follow the 8 ns one.
  clock_monitor #(
    .NAME        ("clk_cfg"),
    .FUNC_PERIOD (CFG_PERIOD),
    .HOLD        (HOLD),
    .PULSE_PAIR  (0)
  ) u_cfg_monitor (
    .clk_port  (clk_cfg),
    .clk_func  (cfg_func_expected),
    .scan_clk  (cfg_scan_expected),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .occ_en    (1'b0),
    .clk_out   (cfg_out),
    .checking  (checking)
  );

  // Event trace for the waveform table of the pulse description
  logic trace = 1'b0;

  initial trace = $test$plusargs("trace");

  always @(test_mode or scan_en or occ_core_en or occ_rx_en or scan_clk or clk_core or clk_rx or clk_cfg
           or core_out or rx_out or cfg_out) begin
    if (trace && checking) begin
      $display("TRACE %0.2f test_mode=%b scan_en=%b occ_core_en=%b occ_rx_en=%b scan_clk=%b clk_core=%b clk_rx=%b clk_cfg=%b core_out=%b rx_out=%b cfg_out=%b",
               $realtime, test_mode, scan_en, occ_core_en, occ_rx_en, scan_clk, clk_core, clk_rx, clk_cfg,
               core_out, rx_out, cfg_out);
    end
  end

  // Random value on the 0.01 ps grid
  function automatic real random_ps(input real limit);
    integer draw;
    draw = $random(seed);
    if (draw < 0) draw = -draw;
    return (draw % $rtoi(limit * 100.0)) / 100.0;
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("seed=%d", seed));
    run_seed = seed;
    void'($value$plusargs("cfg_phase=%f", cfg_phase));
    core_phase = random_ps(CORE_PERIOD);
    rx_phase = random_ps(RX_PERIOD);
    fork
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
      end
      begin
        #(rx_phase);
        forever #(RX_PERIOD / 2.0) clk_rx = ~clk_rx;
      end
      begin
        #(cfg_phase);
        forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
      end
    join
  end

  // Protocol steps
  task automatic quiet;
    #(HOLD + random_ps(16000.0));
  endtask

  task automatic scan_pulses(input int count);
    repeat (count) begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  task automatic shift;
    scan_pulses(8 + ($unsigned($random(seed)) % 9));
  endtask

  // Functional, shift, captures, shift, functional
  initial begin
    #1;
    #40000;
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    #100000;
    checking = 1'b1;
    #300000;

    quiet();
    test_mode = 1'b1;
    quiet();
    scan_en = 1'b1;
    quiet();
    shift();

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      occ_core_en = pattern[0];
      occ_rx_en = !pattern[0];
      quiet();
      scan_en = 1'b0;
      quiet();
      scan_pulses(1);
      quiet();
      scan_en = 1'b1;
      occ_core_en = 1'b0;
      occ_rx_en = 1'b0;
      quiet();
      shift();
    end

    quiet();
    scan_en = 1'b0;
    quiet();
    test_mode = 1'b0;
    quiet();
    #300000;

    u_core_monitor.report();
    u_rx_monitor.report();
    u_cfg_monitor.report();
    $display("RUN seed=%0d core_phase=%0.2f rx_phase=%0.2f cfg_phase=%0.2f end=%0.1f sdf=%0s",
             run_seed, core_phase, rx_phase, cfg_phase, $realtime, sdf_file);
    $finish;
  end

endmodule
