// Template and setup feeder

module txbf_feeder (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             setup,
  input  logic [7:0]       setup_cycle,
  input  logic             setup_copy,
  input  logic             fire_begin,
  input  logic             firing,
  input  logic             start_item,
  input  logic             stop_item,
  input  logic             active_table,
  input  logic [1:0]       event_index,
  input  logic [3:0][7:0]  base,
  input  logic [3:0][8:0]  length,
  input  logic [4:0][13:0] level,
  input  logic [3:0]       dwell,
  output logic             stream_phase,
  output logic [3:0]       template_read,
  output logic [3:0][7:0]  template_address,
  input  logic [3:0][47:0] template_data,
  output logic [1:0]       table_read,
  output logic [7:0]       table_address,
  input  logic [1:0][31:0] table_data,
  output logic [191:0]     bus_word,
  output logic [31:0]      bus_aux,
  output logic [2:0]       bus_kind
);

  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_TABLE = 3'd1;
  localparam logic [2:0] KIND_CONFIG = 3'd2;
  localparam logic [2:0] KIND_PRELOAD = 3'd3;
  localparam logic [2:0] KIND_START = 3'd4;
  localparam logic [2:0] KIND_STREAM = 3'd5;
  localparam logic [2:0] KIND_STOP = 3'd6;
  localparam logic [2:0] KIND_STREAM_STOP = 3'd7;

  // Setup cycles: table reads every other cycle from 2, each item on the bus four cycles
  // after its read request, then the configuration item and the two preload items.
  localparam logic [7:0] TABLE_READ_FIRST = 8'd2;
  localparam logic [7:0] TABLE_READ_LAST = 8'd128;
  localparam logic [7:0] TABLE_ITEM_FIRST = 8'd6;
  localparam logic [7:0] TABLE_ITEM_LAST = 8'd132;
  localparam logic [7:0] CONFIG_ITEM = 8'd133;
  localparam logic [7:0] PRELOAD_READ_FIRST = 8'd130;
  localparam logic [7:0] PRELOAD_READ_SECOND = 8'd132;
  localparam logic [7:0] PRELOAD_ITEM_FIRST = 8'd134;
  localparam logic [7:0] PRELOAD_ITEM_SECOND = 8'd136;

  logic [3:0][7:0]  base_copy;
  logic [3:0][8:0]  length_copy;
  logic             copy_clk;
  logic [3:0][1:0]  preload_keep;
  logic             table_read_cycle;
  logic             table_item_cycle;
  logic             config_cycle;
  logic             preload_read_cycle;
  logic             preload_item_cycle;
  logic             preload_read_word;
  logic             preload_item_word;
  logic [5:0]       read_entry;
  logic [5:0]       item_entry;
  logic [31:0]      table_entry;
  logic [16:0]      start_time;
  logic [5:0]       element_offset;
  logic [17:0]      start_difference;
  logic [1:0]       schedule_stage_q;
  logic [16:0]      schedule_time_q;
  logic [5:0]       schedule_entry_q;
  logic [5:0]       schedule_index_q;
  logic [12:0]      schedule_round_q;
  logic [17:0]      prepare_q;
  logic [17:0]      prepare_next_q;
  logic             phase_q;
  logic [3:0][12:0] schedule_round;
  logic [3:0][12:0] a_round_q;
  logic [17:0]      a_slot_q;
  logic [3:0][14:0] b_word_q;
  logic [3:0]       b_element_q;
  logic [3:0]       c_send_q;
  logic [3:0]       c_read_q;
  logic [3:0]       c_half_q;
  logic [3:0][7:0]  c_address_q;
  logic [3:0]       c_element_q;
  logic [3:0]       stream_read;
  logic [3:0]       meta_strobe_q;
  logic [3:0][3:0]  meta_element_q;
  logic [3:0][3:0]  meta_send_q;
  logic [3:0][3:0]  meta_half_q;
  logic [3:0][3:0]  meta_read_q;
  logic             stream_item;
  logic [3:0]       use_capture;
  logic [191:0]     word_next;
  logic [31:0]      aux_next;
  logic [2:0]       kind_next;

  // Setup copies
  txbf_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (setup_copy),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    base_copy <= base;
    length_copy <= length;
  end

  for (genvar b = 0; b < 4; b++) begin : g_keep
    assign preload_keep[b][0] = length_copy[b] != 9'd0;
    assign preload_keep[b][1] = length_copy[b][8:1] != 8'd0;
  end

  // Setup cycle decode
  assign table_read_cycle = setup && !setup_cycle[0] && setup_cycle >= TABLE_READ_FIRST && setup_cycle <= TABLE_READ_LAST;
  assign table_item_cycle = setup && !setup_cycle[0] && setup_cycle >= TABLE_ITEM_FIRST && setup_cycle <= TABLE_ITEM_LAST;
  assign config_cycle = setup && setup_cycle == CONFIG_ITEM;
  assign preload_read_cycle = setup && (setup_cycle == PRELOAD_READ_FIRST || setup_cycle == PRELOAD_READ_SECOND);
  assign preload_item_cycle = setup && (setup_cycle == PRELOAD_ITEM_FIRST || setup_cycle == PRELOAD_ITEM_SECOND);
  assign preload_read_word = setup_cycle == PRELOAD_READ_SECOND;
  assign preload_item_word = setup_cycle == PRELOAD_ITEM_SECOND;
  assign read_entry = setup_cycle[6:1] - 6'd1;
  assign item_entry = setup_cycle[6:1] - 6'd3;

  // Table reads
  assign table_read[0] = table_read_cycle && !active_table;
  assign table_read[1] = table_read_cycle && active_table;
  assign table_address = {event_index, read_entry};
  assign table_entry = table_data[active_table];

  // Start round of each element-beam
  // R = floor((t_s - 11 - 2e - 2k) / 32) fits 13 bits signed, from -2 to 4095. The entry is
  // registered first and the subtraction done in the next cycle, to keep the counter decode
  // out of the subtraction's cycle.
  assign start_time = {table_entry[13:0], table_entry[18:16]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      schedule_stage_q <= 2'b00;
    end else begin
      schedule_stage_q <= {schedule_stage_q[0], table_item_cycle};
    end
  end

  always_ff @(posedge clk) begin
    schedule_time_q <= start_time;
    schedule_entry_q <= item_entry;
    schedule_index_q <= schedule_entry_q;
    schedule_round_q <= 13'(start_difference >> 5);
  end

  assign element_offset = 6'd11 + {1'b0, schedule_entry_q[5:2], 1'b0} + {3'd0, schedule_entry_q[5:4], 1'b0};
  assign start_difference = {1'b0, schedule_time_q} - {12'd0, element_offset};

  txbf_schedule u_schedule (
    .clk          (clk),
    .scan_en      (scan_en),
    .write        (schedule_stage_q[1]),
    .write_index  (schedule_index_q),
    .write_round  (schedule_round_q),
    .read_element (prepare_q[3:0]),
    .read_round   (schedule_round)
  );

  // Slot counter
  // The slot being prepared runs three stages ahead of its read request. It waits at slot 0
  // while armed and advances at the fire's first edge and then every other cycle, so its
  // next value is prepared a cycle ahead.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepare_q <= '0;
      phase_q <= 1'b0;
    end else if (fire_begin) begin
      prepare_q <= prepare_next_q;
      phase_q <= 1'b0;
    end else if (firing) begin
      phase_q <= !phase_q;
      if (phase_q) begin
        prepare_q <= prepare_next_q;
      end
    end else begin
      prepare_q <= '0;
      phase_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    prepare_next_q <= prepare_q + 18'd1;
  end

  // Stage A: start rounds of the slot's element
  always_ff @(posedge clk) begin
    a_round_q <= schedule_round;
    a_slot_q <= prepare_q;
  end

  // Stage B: word index j = r - R
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      b_word_q[b] <= {1'b0, a_slot_q[17:4]} - {{2{a_round_q[b][12]}}, a_round_q[b]};
    end
    b_element_q <= a_slot_q[3:0];
  end

  // Stage C: send, read and address
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      c_send_q[b] <= !b_word_q[b][14] && b_word_q[b][13:1] != 13'd0;
      c_read_q[b] <= !b_word_q[b][14] && b_word_q[b][13:1] != 13'd0 && b_word_q[b][13:9] == 5'd0 && b_word_q[b][8:0] < length_copy[b];
      c_half_q[b] <= b_word_q[b][0];
      c_address_q[b] <= base_copy[b] + b_word_q[b][7:0];
    end
    c_element_q <= b_element_q;
  end

  // Template reads
  assign stream_phase = firing && phase_q;

  for (genvar b = 0; b < 4; b++) begin : g_template_read
    assign stream_read[b] = stream_phase && c_read_q[b];
    assign template_read[b] = stream_read[b] || (preload_read_cycle && preload_keep[b][preload_read_word]);
    assign template_address[b] = setup ? base_copy[b] + {7'd0, preload_read_word} : c_address_q[b];
  end

  // Slot details to the bus
  // Four stages match the read request to the bus register: load, read edge, capture, bus.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      meta_strobe_q <= '0;
    end else begin
      meta_strobe_q <= {meta_strobe_q[2:0], firing && phase_q};
    end
  end

  always_ff @(posedge clk) begin
    meta_element_q <= {meta_element_q[2:0], c_element_q};
    meta_send_q <= {meta_send_q[2:0], c_send_q};
    meta_half_q <= {meta_half_q[2:0], c_half_q};
    meta_read_q <= {meta_read_q[2:0], c_read_q};
  end

  assign stream_item = firing && meta_strobe_q[3] && meta_send_q[3] != 4'd0;

  // Bus item
  always_comb begin
    if (start_item) begin
      kind_next = KIND_START;
    end else if (stop_item) begin
      kind_next = stream_item ? KIND_STREAM_STOP : KIND_STOP;
    end else if (stream_item) begin
      kind_next = KIND_STREAM;
    end else if (table_item_cycle) begin
      kind_next = KIND_TABLE;
    end else if (config_cycle) begin
      kind_next = KIND_CONFIG;
    end else if (preload_item_cycle) begin
      kind_next = KIND_PRELOAD;
    end else begin
      kind_next = KIND_IDLE;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_word
    assign use_capture[b] = (stream_item && meta_read_q[3][b]) || (preload_item_cycle && preload_keep[b][preload_item_word]);
  end

  always_comb begin
    word_next = '0;
    for (int b = 0; b < 4; b++) begin
      word_next[48 * b +: 48] = template_data[b] & {48{use_capture[b]}};
    end
    if (config_cycle) begin
      word_next[73:0] = {dwell, level};
    end
    if (table_item_cycle) begin
      word_next[5:0] = item_entry;
    end
  end

  always_comb begin
    aux_next = '0;
    if (stream_item) begin
      aux_next = {20'd0, meta_half_q[3], meta_send_q[3], meta_element_q[3]};
    end else if (table_item_cycle) begin
      aux_next = table_entry;
    end else if (preload_item_cycle) begin
      aux_next = {31'd0, preload_item_word};
    end
  end

  // Bus register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_kind <= KIND_IDLE;
    end else begin
      bus_kind <= kind_next;
    end
  end

  always_ff @(posedge clk) begin
    bus_word <= word_next;
    bus_aux <= aux_next;
  end

endmodule
