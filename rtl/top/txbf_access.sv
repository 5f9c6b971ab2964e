// Core-side access unit

module txbf_access (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             test_mode,
  input  logic             ahb_hresetn,
  input  logic             request,
  input  logic [13:0]      held_address,
  input  logic             held_write,
  input  logic [31:0]      held_wdata,
  output logic             acknowledge,
  output logic [31:0]      response_data,
  output logic             response_error,
  input  logic             setup,
  input  logic             armed,
  input  logic             firing,
  input  logic             fire_begin,
  input  logic             active_table,
  output logic             restart,
  output logic             register_write,
  output logic [5:0]       register_index,
  output logic [31:0]      register_write_data,
  input  logic [31:0]      register_read_data,
  input  logic             stream_phase,
  input  logic [3:0]       template_pending,
  input  logic [3:0][47:0] template_data,
  output logic [3:0]       template_read,
  output logic [3:0]       template_write,
  output logic [47:0]      template_write_data,
  output logic [47:0]      template_write_mask,
  input  logic [1:0]       table_pending,
  input  logic [1:0][31:0] table_data,
  output logic [1:0]       table_read,
  output logic [1:0]       table_write,
  output logic [31:0]      table_write_data,
  output logic [7:0]       memory_address
);

  localparam logic [5:0] STATUS_INDEX = 6'd16;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    MEMORY,
    READ_WAIT,
    RELEASE
  } state_t;

  state_t      state_q;
  logic        fabric_reset_n;
  logic        fabric_control_reset_n;
  logic        request_sync;
  logic        handshake_clear;
  logic        orphan_q;
  logic [13:0] address_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [1:0]  wait_count_q;
  logic        is_template;
  logic        is_table;
  logic [1:0]  beam;
  logic        half;
  logic        table_index;
  logic        template_read_grant;
  logic        template_write_grant;
  logic        table_read_grant;
  logic        table_write_grant;
  logic        grant;
  logic        restart_next;
  logic        refused;
  logic        finish;
  logic [31:0] finish_data;
  logic [47:0] template_word;
  logic [23:0] template_pair;
  logic [31:0] memory_read_data;

  // Fabric reset as seen here
  txbf_reset_sync u_fabric_reset_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (ahb_hresetn),
    .reset_out_n (fabric_reset_n)
  );

  txbf_reset_sync #(
    .SYNCHRONOUS_ASSERT (1'b1)
  ) u_fabric_control_sync (
    .clk         (clk),
    .test_mode   (test_mode),
    .reset_in_n  (fabric_reset_n),
    .reset_out_n (fabric_control_reset_n)
  );

  txbf_bit_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign handshake_clear = !fabric_control_reset_n;

  // Target decode
  assign is_template = address_q[13:11] == 3'b000;
  assign is_table = address_q[13:9] == 5'b00100;
  assign beam = address_q[10:9];
  assign half = address_q[0];
  assign table_index = address_q[8];
  assign memory_address = is_template ? address_q[8:1] : address_q[7:0];

  // Register port
  assign register_index = address_q[5:0];
  assign register_write_data = wdata_q;
  assign register_write = state_q == DECODE && !is_template && !is_table && write_q;

  // Memory grants
  // During a fire the feeder owns every other cycle, and template writes take the rest. A
  // template read is refused during a fire and is not started once a fire pulse is seen
  // while armed, so the first read of the fire follows it by at least two edges.
  assign template_read_grant = !setup && !firing && !fire_begin && !template_pending[beam];
  assign template_write_grant = !setup && !stream_phase;
  assign table_read_grant = !setup && !table_pending[table_index];
  assign table_write_grant = !(setup && table_index == active_table);

  always_comb begin
    grant = 1'b0;
    if (state_q == MEMORY) begin
      if (is_template) begin
        grant = write_q ? template_write_grant : template_read_grant;
      end else begin
        grant = write_q ? table_write_grant : table_read_grant;
      end
    end
  end

  assign refused = state_q == MEMORY && is_template && !write_q && firing;

  for (genvar b = 0; b < 4; b++) begin : g_template_port
    assign template_read[b] = grant && is_template && !write_q && beam == 2'(b);
    assign template_write[b] = grant && is_template && write_q && beam == 2'(b);
  end

  for (genvar t = 0; t < 2; t++) begin : g_table_port
    assign table_read[t] = grant && is_table && !write_q && table_index == 1'(t);
    assign table_write[t] = grant && is_table && write_q && table_index == 1'(t);
  end

  // Template pairs go to one half of the word through the bit mask
  assign template_write_data = {2{wdata_q[27:16], wdata_q[11:0]}};
  assign template_write_mask = half ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};
  assign table_write_data = wdata_q;

  // Setup restart
  // The restart follows the write by one cycle, so a swap written to the control register is
  // seen by the setup that the write starts.
  always_comb begin
    restart_next = 1'b0;
    if (register_write && register_index != STATUS_INDEX) begin
      restart_next = setup || armed;
    end else if (grant && write_q && is_template) begin
      restart_next = armed;
    end else if (grant && write_q && is_table && table_index == active_table) begin
      restart_next = armed;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restart <= 1'b0;
    end else begin
      restart <= restart_next;
    end
  end

  // Read data
  assign template_word = template_data[beam];
  assign template_pair = half ? template_word[47:24] : template_word[23:0];

  always_comb begin
    if (is_template) begin
      memory_read_data = {{4{template_pair[23]}}, template_pair[23:12], {4{template_pair[11]}}, template_pair[11:0]};
    end else begin
      memory_read_data = table_data[table_index];
    end
  end

  // Completion
  always_comb begin
    finish = 1'b0;
    finish_data = register_read_data;
    unique case (state_q)
      DECODE: begin
        finish = !is_template && !is_table;
      end
      MEMORY: begin
        finish = refused || (grant && write_q);
      end
      READ_WAIT: begin
        finish = wait_count_q == 2'd3;
        finish_data = memory_read_data;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // Access state
  // An access taken before a fabric reset is completed but never acknowledged, so that it is
  // done once and its answer cannot complete a later transfer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      orphan_q <= 1'b0;
      wait_count_q <= '0;
    end else begin
      if (handshake_clear && state_q != IDLE && state_q != RELEASE) begin
        orphan_q <= 1'b1;
      end
      unique case (state_q)
        IDLE: begin
          orphan_q <= 1'b0;
          if (request_sync && !handshake_clear) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (finish) begin
            state_q <= orphan_q ? IDLE : RELEASE;
          end else begin
            state_q <= MEMORY;
          end
        end
        MEMORY: begin
          wait_count_q <= '0;
          if (finish) begin
            state_q <= orphan_q ? IDLE : RELEASE;
          end else if (grant) begin
            state_q <= READ_WAIT;
          end
        end
        READ_WAIT: begin
          wait_count_q <= wait_count_q + 2'd1;
          if (finish) begin
            state_q <= orphan_q ? IDLE : RELEASE;
          end
        end
        default: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge
  always_ff @(posedge clk) begin
    if (!reset_n || handshake_clear) begin
      acknowledge <= 1'b0;
    end else if (finish && !orphan_q) begin
      acknowledge <= 1'b1;
    end else if (state_q == RELEASE && !request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Transfer copy and response without reset
  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_sync && !handshake_clear) begin
      address_q <= held_address;
      write_q <= held_write;
      wdata_q <= held_wdata;
    end
    if (finish) begin
      response_data <= finish_data;
      response_error <= refused;
    end
  end

endmodule
