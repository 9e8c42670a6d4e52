// Counter rules of release 1.2 on both register blocks

module counter_rules (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        neighbour_clear,
  input  logic        counted,
  input  logic [15:0] value
);

  // Previous cycle
  logic        checked = 1'b0;
  logic        was_clear;
  logic        was_neighbour_clear;
  logic        was_counted;
  logic [15:0] previous_value;

  always_ff @(posedge clk) begin
    checked <= rst_n;
    was_clear <= clear;
    was_neighbour_clear <= neighbour_clear;
    was_counted <= counted;
    previous_value <= value;
  end

  // Rules after a cycle out of reset
  always_comb begin
    if (checked) begin
      if (was_clear && was_counted) begin
        assert (value == 16'd1);
      end
      if (was_clear && !was_counted) begin
        assert (value == 16'd0);
      end
      if (!was_clear && was_counted && previous_value != 16'hffff) begin
        assert (value == previous_value + 16'd1);
      end
      if (!was_clear && was_counted && previous_value == 16'hffff) begin
        assert (value == 16'hffff);
      end
      if (!was_clear && !was_counted) begin
        assert (value == previous_value);
      end
      if (was_neighbour_clear && !was_counted) begin
        assert (value == previous_value);
      end
    end
  end

endmodule

module counters_check (
  input  logic        clk,

  // clk_rx block
  input  logic        rx_rst_n,
  input  logic        rx_access,
  input  logic        rx_write,
  input  logic [11:0] rx_addr,
  input  logic [31:0] rx_wdata,
  input  logic [9:0]  rx_counted,

  // clk_core block
  input  logic        core_rst_n,
  input  logic        core_access,
  input  logic        core_write,
  input  logic [11:0] core_addr,
  input  logic [31:0] core_wdata,
  input  logic        table_busy,
  input  logic        correlator_busy,
  input  logic        core_clear,
  input  logic [2:0]  stream_select,
  input  logic [5:0]  root_read_index,
  input  logic [5:0]  core_counted
);

  logic        rx_done;
  logic [31:0] rx_rdata;
  logic        rx_err;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_err;

  prach_rx_regs rx (
    .clk                     (clk),
    .rst_n                   (rx_rst_n),
    .access                  (rx_access),
    .write                   (rx_write),
    .addr                    (rx_addr),
    .wdata                   (rx_wdata),
    .done                    (rx_done),
    .rdata                   (rx_rdata),
    .err                     (rx_err),
    .stream_id               (),
    .stream_enable           (),
    .stream_prb_base         (),
    .age_limit               (),
    .count_frame             (rx_counted[0]),
    .count_not_ecpri         (rx_counted[1]),
    .count_unknown_stream    (rx_counted[2]),
    .count_bad_header        (rx_counted[3]),
    .count_prb_written       (rx_counted[4]),
    .count_prb_duplicate     (rx_counted[5]),
    .count_prb_out_of_range  (rx_counted[6]),
    .count_prb_overflow      (rx_counted[7]),
    .count_occasion_complete (rx_counted[8]),
    .count_occasion_aged     (rx_counted[9])
  );

  prach_core_regs core (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .access                  (core_access),
    .write                   (core_write),
    .addr                    (core_addr),
    .wdata                   (core_wdata),
    .done                    (core_done),
    .rdata                   (core_rdata),
    .err                     (core_err),
    .run                     (),
    .table_busy              (table_busy),
    .correlator_busy         (correlator_busy),
    .core_clear              (core_clear),
    .stream_select           (stream_select),
    .stream_root_start       (),
    .stream_root_count       (),
    .stream_shifts           (),
    .stream_len              (),
    .stream_step             (),
    .stream_thr              (),
    .root_read_index         (root_read_index),
    .root_read_u_inv         (),
    .start_hold              (),
    .table_write             (),
    .table_address           (),
    .table_data              (),
    .count_occasion_taken    (core_counted[0]),
    .count_occasion_no_roots (core_counted[1]),
    .count_root_completed    (core_counted[2]),
    .count_root_aborted      (core_counted[3]),
    .count_detection_sent    (core_counted[4]),
    .count_detection_dropped (core_counted[5])
  );

  // Power-up reset
  // After the first cycle both resets are free, which covers every length
  // and the test-mode bypass of the synchronizers.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rx_rst_n);
      assume (!core_rst_n);
    end
  end

  // Counter writes
  logic        rx_counter_write;
  logic        core_counter_write;
  logic        phase_refused;
  logic [6:0]  core_events;

  assign rx_counter_write = rx_access && rx_write && rx_addr >= 12'h120 && rx_addr <= 12'h129;
  assign core_counter_write = core_access && core_write && core_addr >= 12'h280 && core_addr <= 12'h286;

  // 0x286 counts refused PHASE writes, so its event and its clear both need
  // the one access port and never meet
  assign phase_refused = core_access && core_write && core_addr[11:8] == 4'h4 && table_busy;
  assign core_events = {phase_refused, core_counted};

  // Each counter against its address
  for (genvar index = 0; index < 10; index++) begin : rx_counter
    logic clear;

    assign clear = rx_access && rx_write && rx_addr == 12'h120 + 12'(index);

    counter_rules rules (
      .clk             (clk),
      .rst_n           (rx_rst_n),
      .clear           (clear),
      .neighbour_clear (rx_counter_write && !clear),
      .counted         (rx_counted[index]),
      .value           (rx.counter[index])
    );
  end

  for (genvar index = 0; index < 7; index++) begin : core_counter
    logic clear;

    assign clear = core_access && core_write && core_addr == 12'h280 + 12'(index);

    counter_rules rules (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .clear           (clear),
      .neighbour_clear (core_counter_write && !clear),
      .counted         (core_events[index]),
      .value           (core.counter[index])
    );
  end

  // Access outcomes
  logic rx_checked = 1'b0;
  logic core_checked = 1'b0;
  logic rx_was_counter_write;
  logic core_was_counter_write;
  logic core_was_status_write;

  always_ff @(posedge clk) begin
    rx_checked <= rx_rst_n;
    core_checked <= core_rst_n;
    rx_was_counter_write <= rx_counter_write;
    core_was_counter_write <= core_counter_write;
    core_was_status_write <= core_access && core_write && core_addr == 12'h201;
  end

  always_comb begin
    if (rx_checked && rx_was_counter_write) begin
      assert (!rx_err);
      assert (rx_rdata == 32'd0);
    end
    if (core_checked && core_was_counter_write) begin
      assert (!core_err);
      assert (core_rdata == 32'd0);
    end
    if (core_checked && core_was_status_write) begin
      assert (core_err);
    end
  end

endmodule
