// AHB-Lite slave

module txbf_ahb_slave (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        request,
  output logic [13:0] held_address,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    PENDING,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state_q;
  state_t state_next;
  logic   core_reset_n;
  logic   core_alive;
  logic   handshake_reset_n;
  logic   acknowledge_sync;
  logic   transfer;
  logic   mapped;
  logic   rejected;
  logic   accept;
  logic   request_next;
  logic   ready_q;
  logic   error_q;

  // Core reset as seen here
  // The reset synchronizer clears the request at once; its output is synchronized once more
  // before the state machine reads it, because it falls asynchronously.
  txbf_reset_sync u_core_reset_sync (
    .clk         (ahb_hclk),
    .test_mode   (test_mode),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  txbf_bit_sync u_core_alive_sync (
    .clk      (ahb_hclk),
    .data_in  (core_reset_n),
    .data_out (core_alive)
  );

  txbf_bit_sync u_acknowledge_sync (
    .clk      (ahb_hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  assign handshake_reset_n = ahb_hresetn && core_reset_n;

  // Address phase checks
  assign transfer = ahb_hsel && ahb_htrans[1] && ahb_hready;

  always_comb begin
    mapped = 1'b0;
    if (ahb_haddr[15:13] == 3'b000) begin
      mapped = 1'b1;
    end else if (ahb_haddr[15:11] == 5'b00100) begin
      mapped = 1'b1;
    end else if (ahb_haddr[15:8] == 8'h30) begin
      mapped = ahb_haddr[7:2] <= 6'd12 || ahb_haddr[7:2] == 6'd16;
    end
  end

  assign rejected = ahb_hsize != 3'b010 || ahb_haddr[1:0] != 2'b00 || !mapped || !core_alive;
  assign accept = ready_q && transfer && !rejected;

  // Transfer state
  always_comb begin
    state_next = state_q;
    request_next = request;
    unique case (state_q)
      IDLE, ERROR_SECOND: begin
        if (transfer) begin
          state_next = rejected ? ERROR_FIRST : CAPTURE;
        end else begin
          state_next = IDLE;
        end
      end
      CAPTURE: begin
        state_next = PENDING;
      end
      PENDING: begin
        if (!core_alive) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          request_next = 1'b1;
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_alive) begin
          request_next = 1'b0;
          state_next = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          request_next = 1'b0;
          state_next = response_error ? ERROR_FIRST : IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Protocol registers
  // These take ahb_hresetn directly, so a transfer in the first cycle after the reset is served.
  always_ff @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      state_q <= IDLE;
      ready_q <= 1'b1;
      error_q <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      state_q <= state_next;
      ready_q <= state_next == IDLE || state_next == ERROR_SECOND;
      error_q <= state_next == ERROR_FIRST || state_next == ERROR_SECOND;
      if (state_q == WAIT && acknowledge_sync) begin
        ahb_hrdata <= response_data;
      end
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = error_q;

  // Request
  always_ff @(posedge ahb_hclk or negedge handshake_reset_n) begin
    if (!handshake_reset_n) begin
      request <= 1'b0;
    end else begin
      request <= request_next;
    end
  end

  // Held transfer without reset
  // A reset of either domain must not move these while the core samples them.
  always_ff @(posedge ahb_hclk) begin
    if (accept) begin
      held_address <= ahb_haddr[15:2];
      held_write <= ahb_hwrite;
    end
    if (state_q == CAPTURE && held_write) begin
      held_wdata <= ahb_hwdata;
    end
  end

endmodule
