// Control and status registers

module txbf_registers (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [5:0]       index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      read_data,
  input  logic             armed,
  input  logic             firing,
  input  logic             busy,
  input  logic             active_table,
  input  logic [1:0]       event_index,
  input  logic [15:0]      missed,
  input  logic             swap_taken,
  output logic             missed_clear,
  output logic             enable,
  output logic             swap_request,
  output logic [17:0]      fire_length,
  output logic [1:0]       events,
  output logic [3:0]       dwell,
  output logic [3:0][7:0]  base,
  output logic [3:0][8:0]  length,
  output logic [4:0][13:0] level
);

  localparam logic [5:0] CONTROL_INDEX = 6'd0;
  localparam logic [5:0] FIRE_LENGTH_INDEX = 6'd1;
  localparam logic [5:0] EVENTS_INDEX = 6'd2;
  localparam logic [5:0] DWELL_INDEX = 6'd3;
  localparam logic [5:0] BEAM_INDEX = 6'd4;
  localparam logic [5:0] LEVEL_INDEX = 6'd8;
  localparam logic [5:0] STATUS_INDEX = 6'd16;

  logic fire_length_clk;

  // Control
  // A swap written in the cycle the sequencer takes the previous one stays requested.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
      swap_request <= 1'b0;
    end else begin
      if (write && index == CONTROL_INDEX) begin
        enable <= write_data[0];
      end
      if (write && index == CONTROL_INDEX && write_data[1]) begin
        swap_request <= 1'b1;
      end else if (swap_taken) begin
        swap_request <= 1'b0;
      end
    end
  end

  // Small fields
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      events <= '0;
      dwell <= '0;
    end else begin
      if (write && index == EVENTS_INDEX) begin
        events <= write_data[1:0];
      end
      if (write && index == DWELL_INDEX) begin
        dwell <= write_data[3:0];
      end
    end
  end

  assign missed_clear = write && index == STATUS_INDEX;

  // Fire length
  txbf_clock_gate u_fire_length_gate (
    .clk       (clk),
    .enable    ((write && index == FIRE_LENGTH_INDEX) || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (fire_length_clk)
  );

  always_ff @(posedge fire_length_clk) begin
    fire_length <= reset_n ? write_data[17:0] : '0;
  end

  // Beam base and length
  for (genvar b = 0; b < 4; b++) begin : g_beam
    logic       beam_clk;
    logic [7:0] base_q;
    logic [8:0] length_q;

    txbf_clock_gate u_gate (
      .clk       (clk),
      .enable    ((write && index == BEAM_INDEX + 6'(b)) || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (beam_clk)
    );

    always_ff @(posedge beam_clk) begin
      base_q <= reset_n ? write_data[7:0] : '0;
      length_q <= reset_n ? write_data[24:16] : '0;
    end

    assign base[b] = base_q;
    assign length[b] = length_q;
  end

  // Levels
  for (genvar i = 0; i < 5; i++) begin : g_level
    logic        level_clk;
    logic [13:0] level_q;

    txbf_clock_gate u_gate (
      .clk       (clk),
      .enable    ((write && index == LEVEL_INDEX + 6'(i)) || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (level_clk)
    );

    always_ff @(posedge level_clk) begin
      level_q <= reset_n ? write_data[13:0] : '0;
    end

    assign level[i] = level_q;
  end

  // Read back
  always_comb begin
    read_data = '0;
    unique case (index)
      CONTROL_INDEX: read_data = {30'd0, swap_request, enable};
      FIRE_LENGTH_INDEX: read_data = {14'd0, fire_length};
      EVENTS_INDEX: read_data = {30'd0, events};
      DWELL_INDEX: read_data = {28'd0, dwell};
      6'd4, 6'd5, 6'd6, 6'd7: read_data = {7'd0, length[index[1:0]], 8'd0, base[index[1:0]]};
      6'd8: read_data = {18'd0, level[0]};
      6'd9: read_data = {18'd0, level[1]};
      6'd10: read_data = {18'd0, level[2]};
      6'd11: read_data = {18'd0, level[3]};
      6'd12: read_data = {18'd0, level[4]};
      STATUS_INDEX: read_data = {missed, 6'd0, event_index, 4'd0, active_table, busy, firing, armed};
      default: read_data = '0;
    endcase
  end

endmodule
