// Phase and pulse checker for one OCC or clock switch output
`timescale 1ns/10ps

module clock_monitor #(
  parameter NAME = "clk",
  parameter real FUNC_PERIOD = 1000.0,
  parameter real HOLD = 64000.0,
  parameter PULSE_PAIR = 1
) (
  input logic clk_port,
  input logic clk_func,
  input logic scan_clk,
  input logic test_mode,
  input logic scan_en,
  input logic occ_en,
  input logic clk_out,
  input logic checking
);

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_FUNC = 1;
  localparam int SOURCE_SCAN = 2;

  int errors = 0;
  real func_rise = -1.0;
  real func_fall = -1.0;
  real scan_rise = -1.0;
  real scan_fall = -1.0;
  real out_rise = -1.0;
  real mode_change = 0.0;
  real last_edge = 0.0;
  logic have_edge = 1'b0;
  int rise_source = SOURCE_NONE;

  real min_high = 1.0e9;
  real min_low = 1.0e9;
  real limit_high = FUNC_PERIOD / 2.0;
  real limit_low = FUNC_PERIOD / 2.0;
  real tolerance = 0.25;
  real offset_max = 0.0;
  int func_pulses = 0;
  int scan_pulses = 0;

  // Mode change tail and restart
  logic stopped = 1'b0;
  logic restarted = 1'b0;
  int edges_since_change = 0;
  int stop_tail_max = 0;
  int restart_max = 0;

  // Capture triggers
  logic trigger_open = 1'b0;
  logic trigger_enabled = 1'b0;
  real trigger_time = 0.0;
  int port_edges = 0;
  int pair_count = 0;
  real pair_first_rise = 0.0;
  int pairs = 0;
  int empty_triggers = 0;
  int pair_edge_min = 1000;
  int pair_edge_max = 0;
  real spacing_min = 1.0e9;
  real spacing_max = 0.0;

  task automatic fail(input real time_event, input string message);
    errors++;
    $display("ERROR %0s at %0.2f ps: %0s", NAME, time_event, message);
  endtask

  // The clk_func input is the functional clock as expected at the output, so
  // a clean pulse there is half a period plus its fall latency less its rise
  // latency. Without delays both latencies are 0 and the limit is half the
  // functional period.
  task automatic set_limits(input real rise_latency, input real fall_latency, input real edge_tolerance);
    limit_high = FUNC_PERIOD / 2.0 + fall_latency - rise_latency;
    limit_low = FUNC_PERIOD / 2.0 - fall_latency + rise_latency;
    tolerance = edge_tolerance;
  endtask

  // An output edge matches an expected edge within the tolerance
  function automatic logic near(input real time_out, input real time_expected);
    return (time_out > time_expected ? time_out - time_expected : time_expected - time_out) <= tolerance;
  endfunction

  function automatic logic on_time(input real time_out, input real time_expected);
    real offset;
    offset = time_out > time_expected ? time_out - time_expected : time_expected - time_out;
    if (offset <= tolerance && offset > offset_max) offset_max = offset;
    return offset <= tolerance;
  endfunction

  // Clock edge times
  always @(posedge clk_func) func_rise = $realtime;
  always @(negedge clk_func) func_fall = $realtime;
  always @(posedge scan_clk) scan_rise = $realtime;
  always @(negedge scan_clk) scan_fall = $realtime;
  always @(posedge clk_out) out_rise = $realtime;

  // Phase widths
  always @(clk_out) begin
    if (checking) begin
      if (clk_out !== 1'b0 && clk_out !== 1'b1) begin
        fail($realtime, "output unknown");
      end else if (have_edge) begin
        real width;
        width = $realtime - last_edge;
        if (clk_out) begin
          if (width < min_low) min_low = width;
        end else begin
          if (width < min_high) min_high = width;
        end
        if (clk_out && width < limit_low - tolerance) begin
          fail($realtime, $sformatf("low phase of %0.2f ps, shorter than %0.2f ps", width, limit_low));
        end
        if (!clk_out && width < limit_high - tolerance) begin
          fail($realtime, $sformatf("high phase of %0.2f ps, shorter than %0.2f ps", width, limit_high));
        end
      end
      last_edge = $realtime;
      have_edge = 1'b1;
    end
  end

  // Source of every output pulse
  // The checks wait 1 ps, longer than the tolerance, so that an expected edge
  // that trails the output edge has been seen.
  always @(posedge clk_out) begin
    real time_rise;
    time_rise = $realtime;
    #1;
    if (checking) begin
      if (on_time(time_rise, scan_rise)) begin
        rise_source = SOURCE_SCAN;
      end else if (on_time(time_rise, func_rise)) begin
        rise_source = SOURCE_FUNC;
      end else begin
        rise_source = SOURCE_NONE;
        fail(time_rise, "rising edge from neither clock");
      end
    end
  end

  always @(negedge clk_out) begin
    real time_fall;
    time_fall = $realtime;
    #1;
    if (checking) begin
      if (rise_source == SOURCE_SCAN && !on_time(time_fall, scan_fall)) begin
        fail(time_fall, "scan_clk pulse cut short or stretched");
      end
      if (rise_source == SOURCE_FUNC && !on_time(time_fall, func_fall)) begin
        fail(time_fall, "functional pulse cut short or stretched");
      end
    end
  end

  // Shift pulses
  always @(posedge scan_clk) begin
    real time_edge;
    logic expected;
    logic scan_passed;
    time_edge = $realtime;
    #1;
    expected = PULSE_PAIR ? (test_mode && scan_en) : test_mode;
    scan_passed = on_time(out_rise, time_edge);
    if (checking) begin
      if (expected && !scan_passed) begin
        fail(time_edge, "scan_clk pulse missing");
      end
      if (!expected && scan_passed) begin
        fail(time_edge, "scan_clk pulse passed outside shift");
      end
      if (scan_passed) begin
        scan_pulses++;
      end
    end
  end

  // Functional pulses
  // Edges after a mode change are counted on the clock pin, like the capture
  // edges below.
  always @(posedge clk_port) edges_since_change++;

  always @(test_mode) begin
    mode_change = $realtime;
    stopped = 1'b0;
    restarted = 1'b0;
    edges_since_change = 0;
  end

  always @(posedge clk_func) begin
    real time_edge;
    logic rose;
    logic steady;
    time_edge = $realtime;
    #1;
    // A scan_clk pulse can land within the tolerance of a functional edge in
    // shift, and then it is taken as the scan_clk pulse.
    rose = !near(out_rise, scan_rise) && on_time(out_rise, time_edge);
    steady = ($realtime - mode_change) >= HOLD;
    if (checking) begin
      if (!test_mode && steady) begin
        if (!rose) begin
          fail(time_edge, "functional pulse missing");
        end
        func_pulses++;
      end else if (!test_mode) begin
        if (rose && !restarted) begin
          restarted = 1'b1;
          if (edges_since_change > restart_max) restart_max = edges_since_change;
        end else if (!rose && restarted) begin
          fail(time_edge, "functional clock gap after restart");
        end
      end else if (!steady) begin
        if (rose && stopped) begin
          fail(time_edge, "functional pulse after the clock stopped");
        end else if (rose) begin
          if (edges_since_change > stop_tail_max) stop_tail_max = edges_since_change;
        end else begin
          stopped = 1'b1;
        end
      end else if (trigger_open) begin
        if (rose) begin
          pair_count++;
          if (pair_count > (trigger_enabled ? 2 : 0)) begin
            fail(time_edge, $sformatf("capture pulse %0d after the scan_en fall at %0.1f ps",
                                      pair_count, trigger_time));
          end
          if (pair_count == 1) begin
            pair_first_rise = time_edge;
            if (port_edges < pair_edge_min) pair_edge_min = port_edges;
            if (port_edges > pair_edge_max) pair_edge_max = port_edges;
          end else if (pair_count == 2) begin
            real spacing;
            spacing = time_edge - pair_first_rise;
            if (spacing < spacing_min) spacing_min = spacing;
            if (spacing > spacing_max) spacing_max = spacing;
            if (spacing > FUNC_PERIOD + tolerance || spacing < FUNC_PERIOD - tolerance) begin
              fail(time_edge, $sformatf("capture pulses %0.2f ps apart", spacing));
            end
          end
        end
      end else if (rose) begin
        fail(time_edge, "functional pulse outside a capture");
      end
    end
  end

  // Capture triggers
  // Launch and capture edges are counted on the clock pin from the fall of
  // scan_en. Each output edge trails its pin edge by less than a period, so at
  // an expected edge the count names the pin edge it came from.
  always @(posedge clk_port) begin
    if (trigger_open) port_edges++;
  end

  task automatic close_trigger;
    int expected;
    if (trigger_open) begin
      expected = trigger_enabled ? 2 : 0;
      // Extra pulses were reported as they came
      if (pair_count < expected) begin
        fail($realtime, $sformatf("%0d pulses after the scan_en fall at %0.1f ps, expected %0d",
                                  pair_count, trigger_time, expected));
      end else if (pair_count == expected && expected == 2) begin
        pairs++;
      end else if (pair_count == expected) begin
        empty_triggers++;
      end
    end
    trigger_open = 1'b0;
  endtask

  always @(negedge scan_en) begin
    if (PULSE_PAIR && checking && test_mode) begin
      trigger_open = 1'b1;
      trigger_enabled = occ_en;
      trigger_time = $realtime;
      port_edges = 0;
      pair_count = 0;
    end
  end

  always @(posedge scan_en or negedge test_mode) begin
    close_trigger();
  end

  // Result line
  task automatic report;
    close_trigger();
    $display("RESULT %0s errors=%0d func=%0d scan=%0d pairs=%0d empty=%0d pair_edge=%0d..%0d spacing=%0.2f..%0.2f min_high=%0.2f min_low=%0.2f limit_high=%0.2f limit_low=%0.2f offset=%0.2f stop_tail=%0d restart=%0d",
             NAME, errors, func_pulses, scan_pulses, pairs, empty_triggers,
             pair_edge_min, pair_edge_max, spacing_min, spacing_max,
             min_high, min_low, limit_high, limit_low, offset_max, stop_tail_max, restart_max);
  endtask

endmodule
