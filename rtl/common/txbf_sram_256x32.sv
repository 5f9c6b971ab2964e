// Table memory

module txbf_sram_256x32 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic        read_pending,
  output logic [31:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_q;
  logic        read_edge_q;
  logic        capture_q;
  logic [7:0]  address_q;
  logic [31:0] data_q;
  logic        address_clk;
  logic        data_clk;
  logic        capture_clk;
  logic [31:0] memory_data;

  // Enables and read tracking
  // The reset is synchronous, so an enable never falls inside the memory's hold window.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_edge_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      enable_q <= read || write;
      write_q <= write;
      read_q <= read;
      read_edge_q <= read_q;
      capture_q <= read_edge_q;
    end
  end

  assign read_pending = read_q;

  // Address and data without reset
  txbf_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (read || write),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  txbf_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address;
  end

  always_ff @(posedge data_clk) begin
    data_q <= write_data;
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (enable_q),
    .A_WEN       (write_q),
    .A_REN       (read_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (memory_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture two cycles after the read edge
  // The read access takes most of a period at the slow corner, so the output goes straight
  // into a register clocked only on the second edge after the read (a multicycle path).
  txbf_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture_q),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= memory_data;
  end

  // Check read spacing and single access
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(read_q && read));
      assert (!(read && write));
    end
  end

endmodule
