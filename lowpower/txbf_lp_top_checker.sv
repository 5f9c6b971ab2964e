// Checks of the low-power build's top: each feeder register that now holds where release 1.1
// loaded a value that nothing read is compared with release 1.1's register in every cycle that
// reads it. The check binds into the feeder and reads no signal outside it.

// Feeder bus, schedule and slot details
module txbf_lp_feeder_checker (
  input logic            clk,
  input logic            firing,
  input logic [2:0]      bus_kind,
  input logic [191:0]    word_next,
  input logic [31:0]     aux_next,
  input logic [191:0]    bus_word,
  input logic [31:0]     bus_aux,
  input logic [1:0]      schedule_stage_q,
  input logic [16:0]     start_time,
  input logic [5:0]      item_entry,
  input logic [17:0]     start_difference,
  input logic [16:0]     schedule_time_q,
  input logic [5:0]      schedule_entry_q,
  input logic [5:0]      schedule_index_q,
  input logic [12:0]     schedule_round_q,
  input logic [3:0]      meta_strobe_q,
  input logic [3:0]      c_element_q,
  input logic [3:0]      c_send_q,
  input logic [3:0]      c_half_q,
  input logic [3:0]      c_read_q,
  input logic [3:0][3:0] meta_element_q,
  input logic [3:0][3:0] meta_send_q,
  input logic [3:0][3:0] meta_half_q,
  input logic [3:0][3:0] meta_read_q
);

  logic [2:0]      edges = '0;
  logic            settled;
  logic [191:0]    released_word;
  logic [31:0]     released_aux;
  logic [16:0]     released_time;
  logic [5:0]      released_entry;
  logic [5:0]      released_index;
  logic [12:0]     released_round;
  logic [3:0][3:0] released_element;
  logic [3:0][3:0] released_send;
  logic [3:0][3:0] released_half;
  logic [3:0][3:0] released_read;

  always_ff @(posedge clk) begin
    edges <= settled ? edges : edges + 3'd1;
  end

  assign settled = edges == 3'd7;

  // Load release 1.1's registers. The round takes the design's difference, whose time and
  // entry are compared in the cycle before.
  always_ff @(posedge clk) begin
    released_word <= word_next;
    released_aux <= aux_next;
    released_time <= start_time;
    released_entry <= item_entry;
    released_index <= schedule_entry_q;
    released_round <= 13'(start_difference >> 5);
    released_element <= {released_element[2:0], c_element_q};
    released_send <= {released_send[2:0], c_send_q};
    released_half <= {released_half[2:0], c_half_q};
    released_read <= {released_read[2:0], c_read_q};
  end

  // Compare the bus in non-idle slots, where the first tile reads it
  bus_word_read: assert property (@(posedge clk) disable iff (!settled)
    bus_kind != 3'd0 |-> bus_word === released_word && bus_aux === released_aux)
    else $error("low-power check: bus_word or bus_aux differs from release 1.1 in a slot of kind %0d",
                $sampled(bus_kind));

  // Compare the time and entry one cycle after a table item, where the round and index load
  schedule_entry_read: assert property (@(posedge clk) disable iff (!settled)
    schedule_stage_q[0] |-> schedule_time_q === released_time && schedule_entry_q === released_entry)
    else $error("low-power check: schedule_time_q or schedule_entry_q differs from release 1.1");

  // Compare the round and index two cycles after a table item, where the schedule writes
  schedule_round_read: assert property (@(posedge clk) disable iff (!settled)
    schedule_stage_q[1] |-> schedule_index_q === released_index && schedule_round_q === released_round)
    else $error("low-power check: schedule_index_q or schedule_round_q differs from release 1.1");

  // Compare the last stage at a strobe while firing, where a stream item reads it
  meta_read: assert property (@(posedge clk) disable iff (!settled)
    firing && meta_strobe_q[3] |-> meta_element_q[3] === released_element[3] &&
      meta_send_q[3] === released_send[3] && meta_half_q[3] === released_half[3] &&
      meta_read_q[3] === released_read[3])
    else $error("low-power check: slot details differ from release 1.1 at a strobe");

endmodule

bind txbf_feeder txbf_lp_feeder_checker u_lp_checker (
  .clk              (clk),
  .firing           (firing),
  .bus_kind         (bus_kind),
  .word_next        (word_next),
  .aux_next         (aux_next),
  .bus_word         (bus_word),
  .bus_aux          (bus_aux),
  .schedule_stage_q (schedule_stage_q),
  .start_time       (start_time),
  .item_entry       (item_entry),
  .start_difference (start_difference),
  .schedule_time_q  (schedule_time_q),
  .schedule_entry_q (schedule_entry_q),
  .schedule_index_q (schedule_index_q),
  .schedule_round_q (schedule_round_q),
  .meta_strobe_q    (meta_strobe_q),
  .c_element_q      (c_element_q),
  .c_send_q         (c_send_q),
  .c_half_q         (c_half_q),
  .c_read_q         (c_read_q),
  .meta_element_q   (meta_element_q),
  .meta_send_q      (meta_send_q),
  .meta_half_q      (meta_half_q),
  .meta_read_q      (meta_read_q)
);
