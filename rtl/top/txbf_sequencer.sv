// Fire sequencer

module txbf_sequencer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        fire,
  input  logic        enable,
  input  logic        swap_request,
  input  logic [1:0]  events,
  input  logic [17:0] fire_length,
  input  logic        restart,
  input  logic        missed_clear,
  output logic        swap_taken,
  output logic        setup,
  output logic        armed,
  output logic        firing,
  output logic        drain,
  output logic [7:0]  setup_cycle,
  output logic        setup_copy,
  output logic        fire_begin,
  output logic        start_item,
  output logic        stop_item,
  output logic        active_table,
  output logic [1:0]  event_index,
  output logic [15:0] missed
);

  // Setup ends after the second preload item, and the drain leaves 27 idle bus cycles
  // between the stop and the first table item of the next setup.
  localparam logic [7:0] SETUP_LAST = 8'd137;
  localparam logic [4:0] DRAIN_LAST = 5'd20;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    ARMED,
    FIRING,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        fire_q;
  logic        fire_previous_q;
  logic        fire_pulse;
  logic        missed_pulse_q;
  logic [15:0] missed_next_q;
  logic        rewind_q;
  logic        start_pending_q;
  logic [18:0] remaining_q;
  logic [18:0] fire_samples;
  logic [4:0]  drain_count_q;
  logic [1:0]  next_event;
  logic        copy_clk;

  assign setup = state_q == SETUP;
  assign armed = state_q == ARMED;
  assign firing = state_q == FIRING;
  assign drain = state_q == DRAIN;

  // Fire input and edge detect
  // The register resets high, so a trigger held high through reset is not a pulse.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fire_q <= 1'b1;
      fire_previous_q <= 1'b1;
    end else begin
      fire_q <= fire;
      fire_previous_q <= fire_q;
    end
  end

  assign fire_pulse = fire_q && !fire_previous_q;
  assign fire_begin = armed && enable && fire_pulse;

  // Missed pulses
  // Pulses are at least two cycles apart, so the next count is prepared a cycle ahead and the
  // counter's carry chain gets a whole cycle of its own.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      missed_pulse_q <= 1'b0;
    end else begin
      missed_pulse_q <= fire_pulse && !fire_begin;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || missed_clear) begin
      missed <= '0;
      missed_next_q <= 16'd1;
    end else begin
      if (missed_pulse_q) begin
        missed <= missed_next_q;
      end
      missed_next_q <= missed == 16'hFFFF ? missed : missed + 16'd1;
    end
  end

  // Setup copy of the fire length
  assign setup_copy = setup && setup_cycle == 8'd0;

  txbf_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (setup_copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    fire_samples <= {1'b0, fire_length} + 19'd1;
  end

  // Table swap
  assign swap_taken = setup_copy && swap_request && enable && !restart;

  assign next_event = event_index >= events ? 2'd0 : event_index + 2'd1;

  // Sequencer state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      setup_cycle <= '0;
      drain_count_q <= '0;
      event_index <= '0;
      active_table <= 1'b0;
      rewind_q <= 1'b0;
    end else begin
      if (swap_taken) begin
        active_table <= !active_table;
        event_index <= '0;
      end
      unique case (state_q)
        IDLE: begin
          setup_cycle <= '0;
          rewind_q <= 1'b0;
          if (enable) begin
            event_index <= '0;
            state_q <= SETUP;
          end
        end
        SETUP: begin
          if (!enable) begin
            state_q <= IDLE;
          end else if (restart) begin
            setup_cycle <= '0;
          end else if (setup_cycle == SETUP_LAST) begin
            state_q <= ARMED;
          end else begin
            setup_cycle <= setup_cycle + 8'd1;
          end
        end
        ARMED: begin
          setup_cycle <= '0;
          if (!enable) begin
            state_q <= IDLE;
          end else if (fire_pulse) begin
            state_q <= FIRING;
          end else if (restart) begin
            state_q <= SETUP;
          end
        end
        FIRING: begin
          drain_count_q <= '0;
          if (!enable) begin
            rewind_q <= 1'b1;
          end
          if (stop_item) begin
            state_q <= DRAIN;
          end
        end
        default: begin
          drain_count_q <= drain_count_q + 5'd1;
          if (!enable) begin
            rewind_q <= 1'b1;
          end
          if (drain_count_q == DRAIN_LAST) begin
            rewind_q <= 1'b0;
            event_index <= rewind_q || !enable ? 2'd0 : next_event;
            state_q <= enable ? SETUP : IDLE;
          end
        end
      endcase
    end
  end

  // Fire timing
  // The start is on the feeder's bus at S, two edges after the fire input register, and
  // the stop at S + FIRE_LENGTH + 1.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_pending_q <= 1'b0;
      remaining_q <= '0;
    end else begin
      start_pending_q <= fire_begin;
      if (fire_begin) begin
        remaining_q <= fire_samples;
      end else if (firing) begin
        remaining_q <= remaining_q - 19'd1;
      end
    end
  end

  assign start_item = firing && start_pending_q;
  assign stop_item = firing && remaining_q == '0;

endmodule
