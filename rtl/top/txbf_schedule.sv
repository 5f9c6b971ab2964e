// Start round array

module txbf_schedule (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             write,
  input  logic [5:0]       write_index,
  input  logic [12:0]      write_round,
  input  logic [3:0]       read_element,
  output logic [3:0][12:0] read_round
);

  logic [12:0] entry_round [64];

  // Entries, one clock gate each
  for (genvar n = 0; n < 64; n++) begin : g_entry
    logic        entry_clk;
    logic [12:0] round_q;

    txbf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && write_index == 6'(n)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      round_q <= write_round;
    end

    assign entry_round[n] = round_q;
  end

  // Read the four beams of one element
  for (genvar b = 0; b < 4; b++) begin : g_read
    assign read_round[b] = entry_round[{read_element, 2'(b)}];
  end

endmodule
