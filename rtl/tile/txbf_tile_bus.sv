// Tile bus stage

module txbf_tile_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] bus_in_word,
  input  logic [31:0]  bus_in_aux,
  input  logic [2:0]   bus_in_kind,
  input  logic [1:0]   bus_in_pos,
  output logic [191:0] bus_out_word,
  output logic [31:0]  bus_out_aux,
  output logic [2:0]   bus_out_kind,
  output logic [1:0]   bus_out_pos,
  output logic [15:0]  table_write,
  output logic         config_write,
  output logic [1:0]   word_write [16],
  output logic         origin,
  output logic         finish
);

  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_TABLE = 3'd1;
  localparam logic [2:0] KIND_CONFIG = 3'd2;
  localparam logic [2:0] KIND_PRELOAD = 3'd3;
  localparam logic [2:0] KIND_START = 3'd4;
  localparam logic [2:0] KIND_STREAM = 3'd5;
  localparam logic [2:0] KIND_STOP = 3'd6;
  localparam logic [2:0] KIND_STREAM_STOP = 3'd7;

  logic [1:0] position;
  logic       is_table;
  logic       is_preload;
  logic       is_start;
  logic       is_stream;
  logic       is_stop;
  logic       table_here;
  logic       stream_here;
  logic [5:0] start_delay;
  logic [5:0] stop_delay;
  logic [6:0] start_taps;
  logic [6:0] stop_taps;
  logic [2:0] offset;

  // bus register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_out_kind <= KIND_IDLE;
    end else begin
      bus_out_kind <= bus_in_kind;
    end
  end

  always_ff @(posedge clk) begin
    bus_out_word <= bus_in_word;
    bus_out_aux <= bus_in_aux;
    bus_out_pos <= bus_in_pos + 2'd1;
  end

  assign position = bus_out_pos - 2'd1;

  // item decode
  assign is_table = bus_out_kind == KIND_TABLE;
  assign config_write = bus_out_kind == KIND_CONFIG;
  assign is_preload = bus_out_kind == KIND_PRELOAD;
  assign is_start = bus_out_kind == KIND_START;
  assign is_stream = bus_out_kind == KIND_STREAM || bus_out_kind == KIND_STREAM_STOP;
  assign is_stop = bus_out_kind == KIND_STOP || bus_out_kind == KIND_STREAM_STOP;

  assign table_here = is_table && bus_out_word[5:4] == position;
  assign stream_here = is_stream && bus_out_aux[3:2] == position;

  // element-beam writes
  for (genvar index = 0; index < 16; index++) begin : g_write
    localparam logic [1:0] ELEMENT = 2'(index / 4);
    localparam int BEAM = index % 4;

    logic stream_word;

    assign table_write[index] = table_here && bus_out_word[3:0] == 4'(index);
    assign stream_word = stream_here && bus_out_aux[1:0] == ELEMENT && bus_out_aux[4 + BEAM];

    assign word_write[index][0] = (is_preload && !bus_out_aux[0]) || (stream_word && !bus_out_aux[8 + BEAM]);
    assign word_write[index][1] = (is_preload && bus_out_aux[0]) || (stream_word && bus_out_aux[8 + BEAM]);
  end

  // start and stop offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= '0;
      stop_delay <= '0;
    end else begin
      start_delay <= {start_delay[4:0], is_start};
      stop_delay <= {stop_delay[4:0], is_stop};
    end
  end

  assign start_taps = {start_delay, is_start};
  assign stop_taps = {stop_delay, is_stop};
  assign offset = 3'd6 - {position, 1'b0};

  assign origin = start_taps[offset];
  assign finish = stop_taps[offset];

endmodule
