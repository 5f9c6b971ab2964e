// Checks of the low-power build's tile: each register that now holds where release 1.1 loaded a
// value that nothing read is compared with release 1.1's register in every cycle that reads it.
// The checks bind into the tile's modules and read no signal outside the module that they bind
// into.

// Tile bus word and aux
module txbf_lp_bus_checker (
  input logic         clk,
  input logic [191:0] bus_in_word,
  input logic [31:0]  bus_in_aux,
  input logic [2:0]   bus_out_kind,
  input logic [191:0] bus_out_word,
  input logic [31:0]  bus_out_aux
);

  logic [2:0]   edges = '0;
  logic         settled;
  logic [191:0] released_word;
  logic [31:0]  released_aux;

  // Start checking after seven edges, when the copies and the valid pipelines have loaded. A
  // random start state before reset then passes, since no check needs the reset.
  always_ff @(posedge clk) begin
    edges <= settled ? edges : edges + 3'd1;
  end

  assign settled = edges == 3'd7;

  // Load release 1.1's bus register
  always_ff @(posedge clk) begin
    released_word <= bus_in_word;
    released_aux <= bus_in_aux;
  end

  // Compare in non-idle slots, where every decode and the next tile read them
  bus_word_read: assert property (@(posedge clk) disable iff (!settled)
    bus_out_kind != 3'd0 |-> bus_out_word === released_word)
    else $error("low-power check: bus_out_word differs from release 1.1 in a slot of kind %0d",
                $sampled(bus_out_kind));

  bus_aux_read: assert property (@(posedge clk) disable iff (!settled)
    bus_out_kind != 3'd0 |-> bus_out_aux === released_aux)
    else $error("low-power check: bus_out_aux differs from release 1.1 in a slot of kind %0d",
                $sampled(bus_out_kind));

endmodule

// Element-beam segment phase and sample. The fire window is taken from a copy of the tile's valid
// pipeline, fed by the element-beam's window input and reset with it as the tile's is, and not from
// the valid inputs that the low-power build adds, so that a wrong enable or a wrong wire can't move
// the cycles in which it is checked.
module txbf_lp_element_beam_checker (
  input logic               clk,
  input logic               rst_n,
  input logic               window_next,
  input logic               segment_started,
  input logic [2:0]         phase,
  input logic [2:0]         segment_phase,
  input logic signed [11:0] interpolated,
  input logic signed [11:0] sample_value
);

  logic [2:0]         edges = '0;
  logic               settled;
  logic               delay_valid;
  logic               segment_valid;
  logic               interpolate_valid;
  logic               started_before;
  logic [2:0]         released_phase;
  logic signed [11:0] released_sample;

  // Start checking after seven edges, when the copies have loaded. A random start state before
  // reset then passes, since no check needs the reset.
  always_ff @(posedge clk) begin
    edges <= settled ? edges : edges + 3'd1;
  end

  assign settled = edges == 3'd7;

  // The tile's valid pipeline from the window to the interpolation stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      segment_valid <= 1'b0;
      interpolate_valid <= 1'b0;
    end else begin
      delay_valid <= window_next;
      segment_valid <= delay_valid;
      interpolate_valid <= segment_valid;
    end
  end

  // Load release 1.1's segment phase and sample, which loaded in every cycle
  always_ff @(posedge clk) begin
    started_before <= segment_started;
    released_phase <= phase;
    released_sample <= segment_started ? interpolated : 12'sd0;
  end

  // Compare the phase while the element-beam has started, when the sample loads its interpolation
  segment_phase_read: assert property (@(posedge clk) disable iff (!settled)
    segment_started |-> segment_phase === released_phase)
    else $error("low-power check: segment_phase differs from release 1.1");

  // Compare the sample in the tile's fire window, where the pair sum reads its product
  sample_value_read: assert property (@(posedge clk) disable iff (!settled)
    interpolate_valid |-> sample_value === released_sample)
    else $error("low-power check: sample_value %0d differs from release 1.1 (%0d)",
                $sampled(sample_value), $sampled(released_sample));

  // Check the idle value outside the element-beam's own window, since the beam sum adds it
  sample_value_idle: assert property (@(posedge clk) disable iff (!settled)
    interpolate_valid && !started_before |-> sample_value === 12'sd0)
    else $error("low-power check: sample_value %0d in the fire window outside the element-beam's own window",
                $sampled(sample_value));

endmodule

// Beam sum pair and sum registers. Release 1.1 loaded them in every cycle; the check computes
// them so from the element's four products and the tile's levels and thresholds. The tile loads
// the pair in its interpolation stage and the sums in its apodization stage, and its quantizer
// reads the sums in the sample that follows, so the sums must load in the cycle after each pair
// load, but where a core reset clears the pipeline, and must then equal release 1.1's. The pair
// registers are read by the sum registers alone, so a pair that holds in a cycle that is read
// shows in the sums.
module txbf_lp_beam_sum_checker (
  input logic             clk,
  input logic             pair_load,
  input logic             sum_load,
  input logic [3:0][13:0] product,
  input logic [4:0][13:0] level,
  input logic [3:0][13:0] threshold,
  input logic [3:0]       threshold_always,
  input logic [3:0]       threshold_never,
  input logic [13:0]      sum_value,
  input logic [4:0][14:0] level_offset,
  input logic [3:0][14:0] error_threshold
);

  logic [2:0]         edges = '0;
  logic               settled;
  logic               pair_loaded;
  logic               sum_loaded;
  logic [1:0][14:0]   released_pair;
  logic signed [15:0] total;
  logic signed [13:0] value;
  logic [13:0]        released_value;
  logic [4:0][14:0]   released_offset;
  logic [3:0][14:0]   released_threshold;

  always_ff @(posedge clk) begin
    edges <= settled ? edges : edges + 3'd1;
  end

  assign settled = edges == 3'd7;

  // Release 1.1's saturated sum of the pairs
  assign total = 16'(signed'(released_pair[0])) + 16'(signed'(released_pair[1]));
  assign value = !total[15] && total[14:13] != 2'b00 ? 14'sh1fff
               : total[15] && total[14:13] != 2'b11 ? 14'sh2000 : total[13:0];

  // Load release 1.1's pair and sum registers, and the loads of the cycle before
  always_ff @(posedge clk) begin
    pair_loaded <= pair_load;
    sum_loaded <= sum_load;
    released_pair[0] <= 15'(signed'(product[0])) + 15'(signed'(product[1]));
    released_pair[1] <= 15'(signed'(product[2])) + 15'(signed'(product[3]));
    released_value <= value;
    for (int i = 0; i < 5; i++) begin
      released_offset[i] <= 15'(value) - 15'(signed'(level[i]));
    end
    for (int i = 0; i < 4; i++) begin
      released_threshold[i] <= threshold_always[i] ? 15'h4000
                             : threshold_never[i] ? 15'h3fff
                             : 15'(signed'(threshold[i])) - 15'(value);
    end
  end

  // The sums load one stage after the pair, as the tile's valid pipeline steps. The core reset
  // clears every stage of the pipeline at once, so a pair load followed by neither load is a
  // reset, which the beam sum does not see.
  load_order: assert property (@(posedge clk) disable iff (!settled)
    sum_load === pair_loaded || (pair_load === 1'b0 && sum_load === 1'b0))
    else $error("low-power check: the sum load %0b does not follow the pair load %0b of the cycle before",
                $sampled(sum_load), $sampled(pair_loaded));

  // Compare the sum registers in the sample after each sum load, where the quantizer reads them
  sum_read: assert property (@(posedge clk) disable iff (!settled)
    sum_loaded |-> sum_value === released_value && level_offset === released_offset &&
      error_threshold === released_threshold)
    else $error("low-power check: sum_value, level_offset or error_threshold differs from release 1.1");

endmodule

// Quantizer error
module txbf_lp_quantizer_checker (
  input logic               clk,
  input logic               clear,
  input logic               sample_valid,
  input logic [13:0]        next_error,
  input logic signed [13:0] error
);

  logic [2:0]         edges = '0;
  logic               settled;
  logic signed [13:0] released_error;

  always_ff @(posedge clk) begin
    edges <= settled ? edges : edges + 3'd1;
  end

  assign settled = edges == 3'd7;

  // Load release 1.1's error register. It takes the design's next error, so each valid sample
  // is compared with one update of release 1.1 from the error already compared before it.
  always_ff @(posedge clk) begin
    released_error <= clear ? 14'd0 : next_error;
  end

  // Compare in valid samples, the only cycles in which a code depends on the error
  error_read: assert property (@(posedge clk) disable iff (!settled)
    sample_valid |-> error === released_error)
    else $error("low-power check: error %0d differs from release 1.1 (%0d)",
                $sampled(error), $sampled(released_error));

endmodule

bind txbf_tile_bus txbf_lp_bus_checker u_lp_checker (
  .clk          (clk),
  .bus_in_word  (bus_in_word),
  .bus_in_aux   (bus_in_aux),
  .bus_out_kind (bus_out_kind),
  .bus_out_word (bus_out_word),
  .bus_out_aux  (bus_out_aux)
);

bind txbf_element_beam txbf_lp_element_beam_checker u_lp_checker (
  .clk             (clk),
  .rst_n           (rst_n),
  .window_next     (window_next),
  .segment_started (segment_started),
  .phase           (phase),
  .segment_phase   (segment_phase),
  .interpolated    (interpolated),
  .sample_value    (sample_value)
);

bind txbf_quantizer txbf_lp_quantizer_checker u_lp_checker (
  .clk          (clk),
  .clear        (clear),
  .sample_valid (sample_valid),
  .next_error   (next_error),
  .error        (error)
);

bind txbf_beam_sum txbf_lp_beam_sum_checker u_lp_checker (
  .clk              (clk),
  .pair_load        (pair_load),
  .sum_load         (sum_load),
  .product          (product),
  .level            (level),
  .threshold        (threshold),
  .threshold_always (threshold_always),
  .threshold_never  (threshold_never),
  .sum_value        (sum_value),
  .level_offset     (level_offset),
  .error_threshold  (error_threshold)
);
