// Element quantizer

module txbf_quantizer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             sample_valid,
  input  logic [13:0]      sum_value,
  input  logic [4:0][14:0] level_offset,
  input  logic [3:0][14:0] error_threshold,
  input  logic [4:0][12:0] level_high,
  input  logic [4:0][13:0] level_low,
  input  logic [3:0]       dwell,
  output logic [2:0]       code
);

  logic signed [13:0] error;
  logic [3:0]         count;
  logic signed [14:0] running_sum;
  logic               running_high;
  logic               running_low;
  logic [4:0][13:0]   candidate;
  logic [3:0]         above;
  logic [2:0]         votes;
  logic [4:0]         request;
  logic [4:0]         current;
  logic [4:0]         allowed;
  logic               held;
  logic [4:0]         chosen;
  logic [13:0]        next_error;
  logic [2:0]         next_code;
  logic               stay;
  logic [3:0]         next_count;

  // overflow of x + e
  assign running_sum = 15'(signed'(sum_value)) + 15'(error);
  assign running_high = running_sum > 15'sd8191;
  assign running_low = running_sum < -15'sd8192;

  // error for each level
  for (genvar i = 0; i < 5; i++) begin : g_candidate
    logic signed [15:0] offset_sum;
    logic               offset_high;
    logic               offset_low;
    logic [13:0]        offset_value;

    assign offset_sum = 16'(signed'(level_offset[i])) + 16'(error);
    assign offset_high = !offset_sum[15] && offset_sum[14:13] != 2'b00;
    assign offset_low = offset_sum[15] && offset_sum[14:13] != 2'b11;
    assign offset_value = offset_high ? 14'h1fff : offset_low ? 14'h2000 : offset_sum[13:0];

    assign candidate[i] = running_high ? {1'b0, level_high[i]} : running_low ? level_low[i] : offset_value;
  end

  // threshold compares
  for (genvar i = 0; i < 4; i++) begin : g_compare
    assign above[i] = 15'(error) >= signed'(error_threshold[i]);
  end

  // requested code
  assign votes = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3]);

  for (genvar i = 0; i < 5; i++) begin : g_request
    if (i == 2) begin : g_middle
      assign request[i] = !sample_valid || votes == 3'(i);
    end else begin : g_other
      assign request[i] = sample_valid && votes == 3'(i);
    end
    assign current[i] = code == 3'(i);
  end

  // outer swing limit
  assign allowed[0] = request[0] && !current[4];
  assign allowed[1] = request[1] || (request[0] && current[4]);
  assign allowed[2] = request[2];
  assign allowed[3] = request[3] || (request[4] && current[0]);
  assign allowed[4] = request[4] && !current[0];

  // dwell hold
  assign held = count < dwell;
  assign chosen = held ? current : allowed;

  // next state
  always_comb begin
    next_error = '0;
    for (int i = 0; i < 5; i++) begin
      next_error = next_error | ({14{chosen[i]}} & candidate[i]);
    end
  end

  assign next_code = {chosen[4], chosen[3] || chosen[2], chosen[3] || chosen[1]};
  assign stay = |(chosen & current);
  assign next_count = !stay ? 4'd1 : count == 4'd15 ? 4'd15 : count + 4'd1;

  // code and dwell count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= 3'd2;
      count <= 4'd15;
    end else if (clear) begin
      code <= 3'd2;
      count <= 4'd15;
    end else begin
      code <= next_code;
      count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      error <= '0;
    end else begin
      error <= next_error;
    end
  end

endmodule
