// Beamformer top

module txbf_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fire,
  output logic [47:0] code,
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]  scan_out,
  input  logic [15:0] tile_scan_in,
  output logic [15:0] tile_scan_out
);

  // Every 3-bit field holds code 2
  localparam logic [47:0] IDLE_CODE = {16{3'b010}};

  // The core reset clears the code register and the tiles directly and also feeds the
  // synchronous copy for the control logic.
  /* verilator lint_off SYNCASYNCNET */
  logic             core_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             control_reset_n;
  logic             request;
  logic [13:0]      held_address;
  logic             held_write;
  logic [31:0]      held_wdata;
  logic             acknowledge;
  logic [31:0]      response_data;
  logic             response_error;
  logic             restart;
  logic             register_write;
  logic [5:0]       register_index;
  logic [31:0]      register_write_data;
  logic [31:0]      register_read_data;
  logic             missed_clear;
  logic             enable;
  logic             swap_request;
  logic             swap_taken;
  logic [17:0]      fire_length;
  logic [1:0]       events;
  logic [3:0]       dwell;
  logic [3:0][7:0]  base;
  logic [3:0][8:0]  length;
  logic [4:0][13:0] level;
  logic             setup;
  logic             armed;
  logic             firing;
  logic             drain;
  logic [7:0]       setup_cycle;
  logic             setup_copy;
  logic             fire_begin;
  logic             start_item;
  logic             stop_item;
  logic             active_table;
  logic [1:0]       event_index;
  logic [15:0]      missed;
  logic             stream_phase;
  logic [3:0]       feeder_template_read;
  logic [3:0][7:0]  feeder_template_address;
  logic [1:0]       feeder_table_read;
  logic [7:0]       feeder_table_address;
  logic [3:0]       access_template_read;
  logic [3:0]       access_template_write;
  logic [47:0]      access_template_data;
  logic [47:0]      access_template_mask;
  logic [1:0]       access_table_read;
  logic [1:0]       access_table_write;
  logic [31:0]      access_table_data;
  logic [7:0]       access_address;
  logic [3:0]       template_pending;
  logic [3:0][47:0] template_data;
  logic [1:0]       table_pending;
  logic [1:0][31:0] table_data;
  logic [3:0][191:0] bus_word;
  logic [3:0][31:0] bus_aux;
  logic [3:0][2:0]  bus_kind;
  logic [3:0][1:0]  bus_pos;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [191:0]     bus_end_word;
  logic [31:0]      bus_end_aux;
  logic [2:0]       bus_end_kind;
  logic [1:0]       bus_end_pos;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0][47:0] code_chain;
  logic [47:0]      code_q;

  // Core resets
  // Tiles and the code register take the asynchronous-assert reset. The control logic that
  // drives the memory enables takes a copy whose assertion is also synchronized.
  txbf_reset_sync u_core_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  txbf_reset_sync #(
    .SYNCHRONOUS_ASSERT (1'b1)
  ) u_control_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (core_reset_n),
    .reset_out_n (control_reset_n)
  );

  // Fabric side
  txbf_ahb_slave u_ahb (
    .ahb_hclk       (ahb_hclk),
    .ahb_hresetn    (ahb_hresetn),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error)
  );

  // Core side of the crossing
  txbf_access u_access (
    .clk                  (clk),
    .reset_n              (control_reset_n),
    .test_mode            (test_mode),
    .ahb_hresetn          (ahb_hresetn),
    .request              (request),
    .held_address         (held_address),
    .held_write           (held_write),
    .held_wdata           (held_wdata),
    .acknowledge          (acknowledge),
    .response_data        (response_data),
    .response_error       (response_error),
    .setup                (setup),
    .armed                (armed),
    .firing               (firing),
    .fire_begin           (fire_begin),
    .active_table         (active_table),
    .restart              (restart),
    .register_write       (register_write),
    .register_index       (register_index),
    .register_write_data  (register_write_data),
    .register_read_data   (register_read_data),
    .stream_phase         (stream_phase),
    .template_pending     (template_pending),
    .template_data        (template_data),
    .template_read        (access_template_read),
    .template_write       (access_template_write),
    .template_write_data  (access_template_data),
    .template_write_mask  (access_template_mask),
    .table_pending        (table_pending),
    .table_data           (table_data),
    .table_read           (access_table_read),
    .table_write          (access_table_write),
    .table_write_data     (access_table_data),
    .memory_address       (access_address)
  );

  // Registers
  txbf_registers u_registers (
    .clk          (clk),
    .reset_n      (control_reset_n),
    .scan_en      (scan_en),
    .write        (register_write),
    .index        (register_index),
    .write_data   (register_write_data),
    .read_data    (register_read_data),
    .armed        (armed),
    .firing       (firing),
    .busy         (setup || drain),
    .active_table (active_table),
    .event_index  (event_index),
    .missed       (missed),
    .swap_taken   (swap_taken),
    .missed_clear (missed_clear),
    .enable       (enable),
    .swap_request (swap_request),
    .fire_length  (fire_length),
    .events       (events),
    .dwell        (dwell),
    .base         (base),
    .length       (length),
    .level        (level)
  );

  // Sequencer
  txbf_sequencer u_sequencer (
    .clk          (clk),
    .reset_n      (control_reset_n),
    .scan_en      (scan_en),
    .fire         (fire),
    .enable       (enable),
    .swap_request (swap_request),
    .events       (events),
    .fire_length  (fire_length),
    .restart      (restart),
    .missed_clear (missed_clear),
    .swap_taken   (swap_taken),
    .setup        (setup),
    .armed        (armed),
    .firing       (firing),
    .drain        (drain),
    .setup_cycle  (setup_cycle),
    .setup_copy   (setup_copy),
    .fire_begin   (fire_begin),
    .start_item   (start_item),
    .stop_item    (stop_item),
    .active_table (active_table),
    .event_index  (event_index),
    .missed       (missed)
  );

  // Feeder
  txbf_feeder u_feeder (
    .clk              (clk),
    .reset_n          (control_reset_n),
    .scan_en          (scan_en),
    .setup            (setup),
    .setup_cycle      (setup_cycle),
    .setup_copy       (setup_copy),
    .fire_begin       (fire_begin),
    .firing           (firing),
    .start_item       (start_item),
    .stop_item        (stop_item),
    .active_table     (active_table),
    .event_index      (event_index),
    .base             (base),
    .length           (length),
    .level            (level),
    .dwell            (dwell),
    .stream_phase     (stream_phase),
    .template_read    (feeder_template_read),
    .template_address (feeder_template_address),
    .template_data    (template_data),
    .table_read       (feeder_table_read),
    .table_address    (feeder_table_address),
    .table_data       (table_data),
    .bus_word         (bus_word[0]),
    .bus_aux          (bus_aux[0]),
    .bus_kind         (bus_kind[0])
  );

  assign bus_pos[0] = 2'd0;

  // Template memories
  // The feeder and the access unit never request one memory in the same cycle.
  txbf_sram_256x48 u_template0 (
    .clk          (clk),
    .reset_n      (control_reset_n),
    .scan_en      (scan_en),
    .read         (feeder_template_read[0] || access_template_read[0]),
    .write        (access_template_write[0]),
    .address      (feeder_template_read[0] ? feeder_template_address[0] : access_address),
    .write_data   (access_template_data),
    .write_mask   (access_template_mask),
    .read_pending (template_pending[0]),
    .read_data    (template_data[0])
  );

  txbf_sram_256x48 u_template1 (
    .clk          (clk),
    .reset_n      (control_reset_n),
    .scan_en      (scan_en),
    .read         (feeder_template_read[1] || access_template_read[1]),
    .write        (access_template_write[1]),
    .address      (feeder_template_read[1] ? feeder_template_address[1] : access_address),
    .write_data   (access_template_data),
    .write_mask   (access_template_mask),
    .read_pending (template_pending[1]),
    .read_data    (template_data[1])
  );

  txbf_sram_256x48 u_template2 (
    .clk          (clk),
    .reset_n      (control_reset_n),
    .scan_en      (scan_en),
    .read         (feeder_template_read[2] || access_template_read[2]),
    .write        (access_template_write[2]),
    .address      (feeder_template_read[2] ? feeder_template_address[2] : access_address),
    .write_data   (access_template_data),
    .write_mask   (access_template_mask),
    .read_pending (template_pending[2]),
    .read_data    (template_data[2])
  );

  txbf_sram_256x48 u_template3 (
    .clk          (clk),
    .reset_n      (control_reset_n),
    .scan_en      (scan_en),
    .read         (feeder_template_read[3] || access_template_read[3]),
    .write        (access_template_write[3]),
    .address      (feeder_template_read[3] ? feeder_template_address[3] : access_address),
    .write_data   (access_template_data),
    .write_mask   (access_template_mask),
    .read_pending (template_pending[3]),
    .read_data    (template_data[3])
  );

  // Table memories
  txbf_sram_256x32 u_table0 (
    .clk          (clk),
    .reset_n      (control_reset_n),
    .scan_en      (scan_en),
    .read         (feeder_table_read[0] || access_table_read[0]),
    .write        (access_table_write[0]),
    .address      (feeder_table_read[0] ? feeder_table_address : access_address),
    .write_data   (access_table_data),
    .read_pending (table_pending[0]),
    .read_data    (table_data[0])
  );

  txbf_sram_256x32 u_table1 (
    .clk          (clk),
    .reset_n      (control_reset_n),
    .scan_en      (scan_en),
    .read         (feeder_table_read[1] || access_table_read[1]),
    .write        (access_table_write[1]),
    .address      (feeder_table_read[1] ? feeder_table_address : access_address),
    .write_data   (access_table_data),
    .read_pending (table_pending[1]),
    .read_data    (table_data[1])
  );

  // Tile row
  // The bus runs west to east from the feeder and leaves tile 3 unused, and the code chain
  // runs east to west into tile 0.
  assign code_chain[4] = '0;

  txbf_tile u_tile0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[3:0]),
    .scan_out     (tile_scan_out[3:0]),
    .bus_in_word  (bus_word[0]),
    .bus_in_aux   (bus_aux[0]),
    .bus_in_kind  (bus_kind[0]),
    .bus_in_pos   (bus_pos[0]),
    .bus_out_word (bus_word[1]),
    .bus_out_aux  (bus_aux[1]),
    .bus_out_kind (bus_kind[1]),
    .bus_out_pos  (bus_pos[1]),
    .code_in      (code_chain[1]),
    .code_out     (code_chain[0])
  );

  txbf_tile u_tile1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[7:4]),
    .scan_out     (tile_scan_out[7:4]),
    .bus_in_word  (bus_word[1]),
    .bus_in_aux   (bus_aux[1]),
    .bus_in_kind  (bus_kind[1]),
    .bus_in_pos   (bus_pos[1]),
    .bus_out_word (bus_word[2]),
    .bus_out_aux  (bus_aux[2]),
    .bus_out_kind (bus_kind[2]),
    .bus_out_pos  (bus_pos[2]),
    .code_in      (code_chain[2]),
    .code_out     (code_chain[1])
  );

  txbf_tile u_tile2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[11:8]),
    .scan_out     (tile_scan_out[11:8]),
    .bus_in_word  (bus_word[2]),
    .bus_in_aux   (bus_aux[2]),
    .bus_in_kind  (bus_kind[2]),
    .bus_in_pos   (bus_pos[2]),
    .bus_out_word (bus_word[3]),
    .bus_out_aux  (bus_aux[3]),
    .bus_out_kind (bus_kind[3]),
    .bus_out_pos  (bus_pos[3]),
    .code_in      (code_chain[3]),
    .code_out     (code_chain[2])
  );

  txbf_tile u_tile3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (tile_scan_in[15:12]),
    .scan_out     (tile_scan_out[15:12]),
    .bus_in_word  (bus_word[3]),
    .bus_in_aux   (bus_aux[3]),
    .bus_in_kind  (bus_kind[3]),
    .bus_in_pos   (bus_pos[3]),
    .bus_out_word (bus_end_word),
    .bus_out_aux  (bus_end_aux),
    .bus_out_kind (bus_end_kind),
    .bus_out_pos  (bus_end_pos),
    .code_in      (code_chain[4]),
    .code_out     (code_chain[3])
  );

  // Code register
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      code_q <= IDLE_CODE;
    end else begin
      code_q <= code_chain[0];
    end
  end

  assign code = code_q;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
