// Top-level testbench
`timescale 1ns / 1ps

module txbf_tb;

  // Address map
  localparam logic [15:0] TABLE_BASE = 16'h2000;
  localparam logic [15:0] CONTROL = 16'h3000;
  localparam logic [15:0] FIRE_LENGTH = 16'h3004;
  localparam logic [15:0] EVENTS = 16'h3008;
  localparam logic [15:0] DWELL = 16'h300C;
  localparam logic [15:0] BEAM = 16'h3010;
  localparam logic [15:0] LEVEL = 16'h3020;
  localparam logic [15:0] STATUS = 16'h3040;
  localparam int REGISTERS = 13;

  // STATUS fields
  localparam int ARMED = 0;
  localparam int FIRING = 1;

  localparam logic [47:0] IDLE_CODE = 48'h4924_9249_2492;
  localparam int LATENCY = 17;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real FABRIC_OFFSET = 3.141;

  // Clocks and ports
  real period_ns = 7.27;
  logic clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;
  logic fire = 1'b0;
  wire [47:0] code;

  wire        ahb_hsel;
  wire [15:0] ahb_haddr;
  wire [1:0]  ahb_htrans;
  wire        ahb_hwrite;
  wire [2:0]  ahb_hsize;
  wire [2:0]  ahb_hburst;
  wire [3:0]  ahb_hprot;
  wire        ahb_hmastlock;
  wire        ahb_hready;
  wire [31:0] ahb_hwdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire [5:0]  scan_out;
  wire [15:0] tile_scan_out;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
  end

  txbf_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fire          (fire),
    .code          (code),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (6'b0),
    .scan_out      (scan_out),
    .tile_scan_in  (16'b0),
    .tile_scan_out (tile_scan_out)
  );

  ahb_master u_master (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hburst    (ahb_hburst),
    .hprot     (ahb_hprot),
    .hmastlock (ahb_hmastlock),
    .hready    (ahb_hready),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // Run state
  string test_name = "workload";
  string case_directory = "tests/cases";
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR [cycle %0d] %s", cycle, text);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge ahb_hclk);
  endtask

  // Code scoreboard

  // The scoreboard samples code at the falling edge, in the middle of the cycle that the
  // rising edge before it started. A pulse driven at the falling edge of cycle c is taken at
  // the end of cycle c, so sample t of its fire is due in cycle c + 17 + t.
  bit code_checks = 1'b0;
  logic [47:0] window_codes[$];
  bit window_open = 1'b0;
  bit window_aborted = 1'b0;
  longint window_start = 0;
  longint fire_cycle = 0;
  int first_active_sample = -1;
  bit latency_pending = 1'b0;
  int latency_cycles = -1;
  longint codes_checked = 0;
  longint window_cycles = 0;
  int code_errors_printed = 0;

  function automatic int matching_elements(input logic [47:0] expected, input logic [47:0] actual);
    int count = 0;
    for (int e = 0; e < 16; e++)
      if (actual[3 * e +: 3] === expected[3 * e +: 3])
        count++;
    return count;
  endfunction

  task automatic code_error(input string where, input logic [47:0] expected);
    string elements = "";
    errors++;
    if (code_errors_printed < 12) begin
      for (int e = 0; e < 16; e++)
        if (code[3 * e +: 3] !== expected[3 * e +: 3])
          elements = {elements, $sformatf(" %0d", e)};
      $display("ERROR [cycle %0d] code %s: expected %012h, got %012h, elements%s",
               cycle, where, expected, code, elements);
    end
    code_errors_printed++;
  endtask

  always @(negedge clk) begin
    if (code_checks) begin
      if (!rst_n) begin
        if (window_open) begin
          window_open = 1'b0;
          window_aborted = 1'b1;
          latency_pending = 1'b0;
        end
        if (code !== IDLE_CODE)
          code_error("in core reset", IDLE_CODE);
      end else if (window_open && cycle >= window_start) begin
        int sample;
        sample = int'(cycle - window_start);
        if (code !== window_codes[sample])
          code_error($sformatf("sample %0d of the fire in cycle %0d", sample, fire_cycle),
                     window_codes[sample]);
        codes_checked += matching_elements(window_codes[sample], code);
        window_cycles++;
        if (sample == window_codes.size() - 1)
          window_open = 1'b0;
      end else if (code !== IDLE_CODE) begin
        code_error("between fires", IDLE_CODE);
      end
      if (latency_pending && rst_n && cycle > fire_cycle && code !== IDLE_CODE && !$isunknown(code)) begin
        latency_cycles = int'(cycle - fire_cycle) - first_active_sample;
        latency_pending = 1'b0;
        $display("[cycle %0d] first active code %0d cycles after the fire pulse, sample %0d",
                 cycle, cycle - fire_cycle, first_active_sample);
        if (latency_cycles != LATENCY)
          fail($sformatf("fixed latency %0d cycles, expected %0d", latency_cycles, LATENCY));
      end
    end
  end

  // Fire pulses

  // Pulse fire for one cycle and check the expected codes from cycle c + 17 on.
  task automatic fire_and_check(input logic [47:0] expected[$]);
    @(negedge clk);
    window_codes = expected;
    fire_cycle = cycle;
    window_start = cycle + LATENCY;
    window_aborted = 1'b0;
    first_active_sample = -1;
    foreach (expected[t])
      if (first_active_sample < 0 && expected[t] !== IDLE_CODE)
        first_active_sample = t;
    latency_pending = first_active_sample >= 0 && latency_cycles < 0;
    window_open = expected.size() > 0;
    fire = 1'b1;
    @(negedge clk);
    fire = 1'b0;
    wait (!window_open);
  endtask

  // Raise fire for high_cycles cycles where no fire may start
  task automatic pulse_fire(input int high_cycles);
    @(negedge clk);
    fire = 1'b1;
    core_cycles(high_cycles);
    fire = 1'b0;
    @(negedge clk);
  endtask

  // Register and memory shadows

  logic [15:0] register_address[REGISTERS];
  logic [31:0] register_mask[REGISTERS];
  logic [31:0] register_shadow[REGISTERS];
  logic [11:0] template_mirror[4][1024];
  bit template_known[4][512];
  logic [31:0] table_mirror[2][256];
  bit table_known[2][256];

  initial begin
    register_address[0] = CONTROL;
    register_mask[0] = 32'h0000_0001;
    register_address[1] = FIRE_LENGTH;
    register_mask[1] = 32'h0003_FFFF;
    register_address[2] = EVENTS;
    register_mask[2] = 32'h0000_0003;
    register_address[3] = DWELL;
    register_mask[3] = 32'h0000_000F;
    for (int b = 0; b < 4; b++) begin
      register_address[4 + b] = BEAM + 16'(4 * b);
      register_mask[4 + b] = 32'h01FF_00FF;
    end
    for (int i = 0; i < 5; i++) begin
      register_address[8 + i] = LEVEL + 16'(4 * i);
      register_mask[8 + i] = 32'h0000_3FFF;
    end
    foreach (register_shadow[r])
      register_shadow[r] = 32'h0;
  end

  function automatic int register_index(input logic [15:0] address);
    for (int r = 0; r < REGISTERS; r++)
      if (register_address[r] == address)
        return r;
    return -1;
  endfunction

  function automatic logic [31:0] register_value(input logic [15:0] address);
    return register_shadow[register_index(address)];
  endfunction

  function automatic logic [31:0] sign_pair(input logic [11:0] first, input logic [11:0] second);
    return {{4{second[11]}}, second, {4{first[11]}}, first};
  endfunction

  // Record an accepted write in the shadows
  task automatic record_write(input logic [15:0] address, input logic [31:0] data);
    int r;
    r = register_index(address);
    if (r >= 0) begin
      register_shadow[r] = data & register_mask[r];
    end else if (address < TABLE_BASE) begin
      int beam;
      int half;
      beam = address[12:11];
      half = address[10:2];
      template_mirror[beam][2 * half] = data[11:0];
      template_mirror[beam][2 * half + 1] = data[27:16];
      template_known[beam][half] = 1'b1;
    end else if (address < 16'h2800) begin
      table_mirror[address[10]][address[9:2]] = data;
      table_known[address[10]][address[9:2]] = 1'b1;
    end
  endtask

  // Expected read data of a memory or register address; known is 0 when it is undefined
  task automatic expected_read(input logic [15:0] address, output logic [31:0] data, output bit known);
    int r;
    r = register_index(address);
    known = 1'b1;
    data = 32'h0;
    if (r >= 0) begin
      data = register_shadow[r];
    end else if (address < TABLE_BASE) begin
      int beam;
      int half;
      beam = address[12:11];
      half = address[10:2];
      data = sign_pair(template_mirror[beam][2 * half], template_mirror[beam][2 * half + 1]);
      known = template_known[beam][half];
    end else if (address < 16'h2800) begin
      data = table_mirror[address[10]][address[9:2]];
      known = table_known[address[10]][address[9:2]];
    end else begin
      known = 1'b0;
    end
  endtask

  task automatic reset_register_shadow();
    foreach (register_shadow[r])
      register_shadow[r] = 32'h0;
  endtask

  // Bus access

  function automatic logic [15:0] template_address(input int beam, input int word, input int half);
    return 16'(16'h0800 * beam + 8 * (word % 256) + 4 * half);
  endfunction

  function automatic logic [15:0] table_address(input int table_number, input int entry);
    return 16'(TABLE_BASE + 16'h0400 * table_number + 4 * entry);
  endfunction

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] size, output logic error, output logic [31:0] read_data,
                          output logic aborted);
    u_master.transfer(write, address, data, size, error, read_data, aborted);
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic error;
    logic aborted;
    logic [31:0] unused;
    transfer(1'b1, address, data, 3'd2, error, unused, aborted);
    if (aborted || error)
      fail($sformatf("write %04h %08h: %s, expected OKAY", address, data, aborted ? "aborted" : "ERROR"));
    else
      record_write(address, data);
  endtask

  task automatic read_value(input logic [15:0] address, output logic [31:0] data);
    logic error;
    logic aborted;
    transfer(1'b0, address, 32'h0, 3'd2, error, data, aborted);
    if (aborted || error)
      fail($sformatf("read %04h: %s, expected OKAY", address, aborted ? "aborted" : "ERROR"));
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_value(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %04h: got %08h, expected %08h under mask %08h", address, data, expected, mask));
  endtask

  // Read and compare with the shadows
  task automatic read_shadow(input logic [15:0] address);
    logic [31:0] expected;
    bit known;
    expected_read(address, expected, known);
    read_check(address, expected, known ? 32'hFFFF_FFFF : 32'h0);
  endtask

  task automatic write_error(input logic [15:0] address, input logic [31:0] data, input logic [2:0] size);
    logic error;
    logic aborted;
    logic [31:0] unused;
    transfer(1'b1, address, data, size, error, unused, aborted);
    if (aborted || !error)
      fail($sformatf("write %04h size %0d: %s, expected ERROR", address, size, aborted ? "aborted" : "OKAY"));
  endtask

  task automatic read_error(input logic [15:0] address, input logic [2:0] size);
    logic error;
    logic aborted;
    logic [31:0] unused;
    transfer(1'b0, address, 32'h0, size, error, unused, aborted);
    if (aborted || !error)
      fail($sformatf("read %04h size %0d: %s, expected ERROR", address, size, aborted ? "aborted" : "OKAY"));
  endtask

  task automatic check_registers(input string where);
    logic [31:0] data;
    int errors_before;
    errors_before = errors;
    for (int r = 0; r < REGISTERS; r++)
      read_check(register_address[r], register_shadow[r], 32'hFFFF_FFFF);
    if (errors != errors_before)
      $display("  register read-back failed %s", where);
  endtask

  task automatic read_status(output logic [31:0] status);
    read_value(STATUS, status);
  endtask

  task automatic wait_armed();
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      read_status(status);
      if (status[ARMED] === 1'b1)
        break;
      if (cycle - start > 10000) begin
        fail("not armed within 10,000 core cycles");
        break;
      end
    end
  endtask

  // Resets

  bit core_in_reset = 1'b0;

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
  endtask

  // Release the core reset and wait until transfers are served again
  task automatic release_core_reset();
    rst_n = 1'b1;
    reset_register_shadow();
    fork
      repeat (4) @(posedge clk);
      repeat (4) @(posedge ahb_hclk);
    join
    core_in_reset = 1'b0;
  endtask

  task automatic core_reset(input int low_cycles);
    assert_core_reset();
    core_cycles(low_cycles);
    #(0.37 * period_ns);
    release_core_reset();
  endtask

  task automatic assert_fabric_reset();
    ahb_hresetn = 1'b0;
  endtask

  // Release the fabric reset just after a rising edge of ahb_hclk
  task automatic release_fabric_reset();
    @(posedge ahb_hclk);
    #0.5;
    ahb_hresetn = 1'b1;
  endtask

  // Quantizer with a zero beam sum

  // With every template LENGTH at 0 the beam sum is 0 in every sample, so the codes
  // follow from the levels, the dwell and the fire length alone, equal for all elements.
  logic [47:0] planned_codes[$];

  function automatic int sat14(input int value);
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return value;
  endfunction

  task automatic plan_zero_input_fire();
    int levels[5];
    int dwell;
    int fire_length;
    int state;
    int count;
    int error;
    for (int b = 0; b < 4; b++)
      if (register_value(BEAM + 16'(4 * b)) != 32'h0)
        fail("bench error: zero-input fire planned with a template configured");
    for (int i = 0; i < 5; i++)
      levels[i] = int'(signed'(register_value(LEVEL + 16'(4 * i))[13:0]));
    dwell = int'(register_value(DWELL));
    fire_length = int'(register_value(FIRE_LENGTH));
    state = 2;
    count = 15;
    error = 0;
    planned_codes.delete();
    for (int t = 0; t < fire_length + 17; t++) begin
      int v;
      int request;
      int next;
      v = sat14(error);
      request = 0;
      for (int i = 0; i < 4; i++) begin
        int h;
        h = levels[i] + levels[i + 1];
        if (h < 0 ? 2 * v >= h : 2 * v > h)
          request++;
      end
      if (t > fire_length)
        request = 2;
      next = state;
      if (count >= dwell) begin
        next = request;
        if (state == 0 && request == 4)
          next = 3;
        if (state == 4 && request == 0)
          next = 1;
      end
      error = sat14(v - levels[next]);
      count = next == state ? (count < 15 ? count + 1 : 15) : 1;
      state = next;
      planned_codes.push_back({16{3'(state)}});
    end
  endtask

  task automatic fire_zero_input();
    plan_zero_input_fire();
    fire_and_check(planned_codes);
  endtask

  // Case player

  string hook_mode = "";
  int fire_number = 0;
  bit case_stop = 1'b0;

  task automatic strip_line(inout string line);
    while (line.len() > 0 && (line[line.len() - 1] == 8'h0A || line[line.len() - 1] == 8'h0D ||
                              line[line.len() - 1] == 8'h20))
      line = line.substr(0, line.len() - 2);
  endtask

  task automatic play_case(input string name);
    int file;
    int line_number;
    string line;
    string command;
    string path;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    int count;
    int fields;

    path = {case_directory, "/", name, ".case"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $display("[cycle %0d] playing %s", cycle, path);
    line_number = 0;
    fire_number = 0;
    case_stop = 1'b0;
    while (!case_stop) begin
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      strip_line(line);
      if (line.len() == 0 || line[0] == 8'h23)
        continue;
      command = "";
      void'($sscanf(line, "%s", command));
      case (command)
        "note":
          $display("[cycle %0d] %s", cycle, line.substr(5, line.len() - 1));
        "write": begin
          void'($sscanf(line, "%s %h %h", command, address, data));
          write_okay(address[15:0], data);
        end
        "read": begin
          void'($sscanf(line, "%s %h %h %h", command, address, data, mask));
          read_check(address[15:0], data, mask);
        end
        "write_error": begin
          value = 2;
          void'($sscanf(line, "%s %h %h %h", command, address, data, value));
          write_error(address[15:0], data, value[2:0]);
        end
        "read_error": begin
          value = 2;
          void'($sscanf(line, "%s %h %h", command, address, value));
          read_error(address[15:0], value[2:0]);
        end
        "wait_armed":
          wait_armed();
        "idle": begin
          void'($sscanf(line, "%s %d", command, count));
          core_cycles(count);
        end
        "fire": begin
          logic [47:0] expected[$];
          logic [47:0] word;
          void'($sscanf(line, "%s %d", command, count));
          expected.delete();
          while (expected.size() < count) begin
            if ($fgets(line, file) == 0)
              break;
            line_number++;
            strip_line(line);
            if (line.len() == 0 || line[0] == 8'h23)
              continue;
            fields = $sscanf(line, "%h", word);
            if (fields != 1)
              fail($sformatf("%s line %0d: expected a code word", path, line_number));
            expected.push_back(word);
          end
          if (expected.size() != count)
            fail($sformatf("%s: fire %0d has %0d of %0d samples", path, fire_number, expected.size(), count));
          play_fire(expected);
          fire_number++;
        end
        "fire_ignored": begin
          pulse_fire(1);
          core_cycles(40);
        end
        default:
          fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, command));
      endcase
    end
    $fclose(file);
    $display("[cycle %0d] %s: %0d fires played%s", cycle, name, fire_number, case_stop ? ", stopped early" : "");
  endtask

  // Fire from a case, with the test's accesses around it
  task automatic play_fire(input logic [47:0] expected[$]);
    if (hook_mode == "") begin
      fire_and_check(expected);
    end else begin
      before_fire(expected.size());
      fork
        fire_and_check(expected);
        during_fire(expected.size());
      join
      after_fire();
    end
  endtask

  // Procedural tests

  int walk_words[18] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 255, 254, 253, 251, 247, 239, 223, 191, 127};

  task automatic check_status(input logic [31:0] expected, input logic [31:0] mask, input string where);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("STATUS %s: got %08h, expected %08h under mask %08h", where, status, expected, mask));
  endtask

  function automatic logic [31:0] status_word(input int missed, input bit armed, input int table_number,
                                              input int event_number);
    return {16'(missed), 6'd0, 2'(event_number), 4'd0, 1'(table_number), 2'b00, armed};
  endfunction

  task automatic read_walk(input string where);
    int errors_before;
    errors_before = errors;
    for (int b = 0; b < 4; b++)
      foreach (walk_words[i])
        for (int h = 0; h < 2; h++)
          read_shadow(template_address(b, walk_words[i], h));
    for (int t = 0; t < 2; t++)
      foreach (walk_words[i])
        read_shadow(table_address(t, walk_words[i]));
    if (errors != errors_before)
      $display("  memory read-back failed %s", where);
  endtask

  task automatic test_ahb_access();
    logic error;
    logic aborted;
    logic [31:0] data;
    logic error0;
    logic error1;
    logic [31:0] read0;
    logic [31:0] read1;
    logic [15:0] outside[16] = '{16'h2800, 16'h2FFC, 16'h3048, 16'h3080, 16'h30FC, 16'h3100, 16'h3800, 16'h3FFC,
                                 16'h4000, 16'h4808, 16'h6000, 16'h7FFC, 16'h8000, 16'hA400, 16'hB040, 16'hFFFC};
    logic [15:0] holes[4] = '{16'h3034, 16'h3038, 16'h303C, 16'h3044};
    logic [2:0] sizes[5] = '{3'd0, 3'd1, 3'd3, 3'd4, 3'd7};

    $display("[cycle %0d] reset values", cycle);
    check_registers("after reset");
    check_status(32'h0, 32'hFFFF_FFFF, "after reset");

    $display("[cycle %0d] register bits", cycle);
    for (int r = 1; r < REGISTERS; r++) begin
      write_okay(register_address[r], 32'hFFFF_FFFF);
      read_shadow(register_address[r]);
      write_okay(register_address[r], 32'h0);
      read_shadow(register_address[r]);
    end
    for (int r = 1; r < REGISTERS; r++)
      write_okay(register_address[r], $urandom());
    check_registers("with distinct values");
    write_okay(CONTROL, 32'hFFFF_FFFC);
    read_check(CONTROL, 32'h0, 32'hFFFF_FFFF);
    write_okay(STATUS, 32'hFFFF_FFFF);
    check_status(32'h0, 32'hFFFF_FFFF, "after a write");

    $display("[cycle %0d] template and table words", cycle);
    for (int b = 0; b < 4; b++)
      foreach (walk_words[i])
        for (int h = 0; h < 2; h++)
          write_okay(template_address(b, walk_words[i], h), $urandom());
    for (int t = 0; t < 2; t++)
      foreach (walk_words[i])
        write_okay(table_address(t, walk_words[i]), $urandom());
    read_walk("after the walk");

    // rewrite one half of a template word, the other half keeps its samples
    write_okay(template_address(3, 64, 1), 32'h8001_7FFF);
    read_shadow(template_address(3, 64, 0));
    read_shadow(template_address(3, 64, 1));

    $display("[cycle %0d] ERROR responses", cycle);
    foreach (outside[i]) begin
      write_error(outside[i], $urandom(), 3'd2);
      read_error(outside[i], 3'd2);
    end
    foreach (sizes[i]) begin
      write_error(FIRE_LENGTH, $urandom(), sizes[i]);
      read_error(FIRE_LENGTH, sizes[i]);
      write_error(template_address(1, 4, 0), $urandom(), sizes[i]);
      read_error(template_address(1, 4, 1), sizes[i]);
      write_error(table_address(0, 8), $urandom(), sizes[i]);
      read_error(table_address(1, 16), sizes[i]);
      write_error(CONTROL, 32'h1, sizes[i]);
    end
    for (int offset = 1; offset < 4; offset++) begin
      write_error(DWELL + 16'(offset), $urandom(), 3'd2);
      read_error(DWELL + 16'(offset), 3'd2);
      write_error(template_address(2, 1, 1) + 16'(offset), $urandom(), 3'd2);
      write_error(table_address(1, 2) + 16'(offset), $urandom(), 3'd2);
      read_error(table_address(0, 128) + 16'(offset), 3'd2);
      write_error(CONTROL + 16'(offset), 32'h1, 3'd2);
    end
    check_registers("after ERROR responses");
    read_walk("after ERROR responses");

    // The interface leaves the response of the unused register words open, so only
    // their lack of side effects is checked.
    foreach (holes[i]) begin
      transfer(1'b1, holes[i], $urandom(), 3'd2, error, data, aborted);
      transfer(1'b0, holes[i], 32'h0, 3'd2, error, data, aborted);
      $display("  unused register word %04h: %s", holes[i], error ? "ERROR" : "OKAY");
    end
    check_registers("after writes to unused register words");

    $display("[cycle %0d] IDLE and BUSY transfers", cycle);
    u_master.idle_transfer(2'b00, CONTROL);
    u_master.idle_transfer(2'b01, template_address(0, 1, 0));
    u_master.idle_transfer(2'b00, 16'hFFFC);
    u_master.idle_transfer(2'b01, 16'h2800);
    check_registers("after IDLE and BUSY transfers");

    $display("[cycle %0d] back-to-back transfers", cycle);
    u_master.transfer_pair(1'b1, LEVEL + 16'h4, 32'h0000_2ABC, 1'b0, LEVEL + 16'h4, 32'h0,
                           error0, read0, error1, read1);
    if (error0 || error1 || read1 !== 32'h0000_2ABC)
      fail($sformatf("write then read of LEVEL[1]: %0d %0d %08h", error0, error1, read1));
    record_write(LEVEL + 16'h4, 32'h0000_2ABC);
    u_master.transfer_pair(1'b0, DWELL, 32'h0, 1'b1, DWELL, 32'h0000_0005, error0, read0, error1, read1);
    if (error0 || error1 || read0 !== register_value(DWELL))
      fail($sformatf("read then write of DWELL: %0d %0d %08h", error0, error1, read0));
    record_write(DWELL, 32'h0000_0005);
    u_master.transfer_pair(1'b1, 16'hFFFC, 32'h0, 1'b0, FIRE_LENGTH, 32'h0, error0, read0, error1, read1);
    if (!error0 || error1 || read1 !== register_value(FIRE_LENGTH))
      fail($sformatf("ERROR then read of FIRE_LENGTH: %0d %0d %08h", error0, error1, read1));
    u_master.transfer_pair(1'b1, table_address(1, 5), 32'h1234_5678, 1'b0, table_address(1, 5), 32'h0,
                           error0, read0, error1, read1);
    if (error0 || error1 || read1 !== 32'h1234_5678)
      fail($sformatf("write then read of a table entry: %0d %0d %08h", error0, error1, read1));
    record_write(table_address(1, 5), 32'h1234_5678);
    u_master.transfer_pair(1'b1, template_address(2, 9, 0), 32'h0123_0FED, 1'b1, template_address(2, 9, 1),
                           32'h0800_07FF, error0, read0, error1, read1);
    if (error0 || error1)
      fail("two template writes back to back");
    record_write(template_address(2, 9, 0), 32'h0123_0FED);
    record_write(template_address(2, 9, 1), 32'h0800_07FF);
    read_shadow(template_address(2, 9, 0));
    read_shadow(template_address(2, 9, 1));
    check_registers("at the end");
    read_walk("at the end");
  endtask

  // Give table entries a value, because 0 times an unknown weight is unknown in a four-state simulator
  task automatic initialize_events(input int table_number, input int events);
    for (int entry = 0; entry < 64 * events; entry++)
      if (!table_known[table_number][entry])
        write_okay(table_address(table_number, entry), $urandom());
  endtask

  // Levels whose zero-input codes are not constant
  task automatic configure_zero_input(input int fire_length, input int dwell);
    int levels[5] = '{-3000, -1000, 500, 2000, 4000};
    for (int i = 0; i < 5; i++)
      write_okay(LEVEL + 16'(4 * i), 32'(levels[i]));
    write_okay(DWELL, 32'(dwell));
    write_okay(FIRE_LENGTH, 32'(fire_length));
    for (int b = 0; b < 4; b++)
      write_okay(BEAM + 16'(4 * b), 32'h0000_00A0 + 32'(b));
    for (int b = 0; b < 4; b++)
      write_okay(BEAM + 16'(4 * b), 32'h0);
  endtask

  task automatic test_sequencer();
    int missed;
    int event_number;
    logic [31:0] status;

    initialize_events(0, 3);
    initialize_events(1, 1);
    configure_zero_input(255, 2);

    $display("[cycle %0d] fire pulses while disabled", cycle);
    pulse_fire(1);
    core_cycles(3);
    pulse_fire(1);
    pulse_fire(1);
    pulse_fire(5);
    check_status(status_word(4, 0, 0, 0), 32'hFFFF_FFFF, "after four pulses while disabled");
    write_okay(STATUS, 32'h0);
    check_status(32'h0, 32'hFFFF_FFFF, "after clearing MISSED");

    $display("[cycle %0d] enable, with a pulse during setup", cycle);
    write_okay(CONTROL, 32'h1);
    pulse_fire(1);
    missed = 1;
    core_cycles(200);
    check_status(status_word(missed, 1, 0, 0), 32'hFFFF_FFFF, "200 cycles after enable");

    $display("[cycle %0d] fire, with pulses while firing and draining", cycle);
    plan_zero_input_fire();
    fork
      fire_and_check(planned_codes);
      begin
        core_cycles(30);
        check_status(32'h2, 32'h3, "while firing");
        pulse_fire(1);
        missed++;
      end
    join
    pulse_fire(1);
    missed++;
    wait_armed();
    check_status(status_word(missed, 1, 0, 0), 32'hFFFF_FFFF, "armed after the fire");

    $display("[cycle %0d] a STATUS write does not restart setup", cycle);
    write_okay(STATUS, 32'hFFFF_FFFF);
    missed = 0;
    fire_zero_input();

    $display("[cycle %0d] fire held high across arming", cycle);
    @(negedge clk);
    fire = 1'b1;
    missed++;
    core_cycles(700);
    check_status(status_word(missed, 1, 0, 0), 32'hFFFF_FFFF, "armed with fire held high");
    fire = 1'b0;
    core_cycles(2);
    fire_zero_input();

    $display("[cycle %0d] a register write while armed restarts setup", cycle);
    wait_armed();
    write_okay(LEVEL + 16'h8, 32'h0000_02BC);
    pulse_fire(1);
    missed++;
    wait_armed();
    fire_zero_input();

    $display("[cycle %0d] register writes during a fire change the next fire", cycle);
    wait_armed();
    plan_zero_input_fire();
    fork
      fire_and_check(planned_codes);
      begin
        core_cycles(30);
        write_okay(LEVEL + 16'h4, 32'h0000_3A24);
        write_okay(DWELL, 32'h1);
        write_okay(FIRE_LENGTH, 32'd100);
        check_status(32'h2, 32'h3, "after writes while firing");
      end
    join
    wait_armed();
    fire_zero_input();

    $display("[cycle %0d] events", cycle);
    write_okay(EVENTS, 32'h2);
    wait_armed();
    check_status(status_word(missed, 1, 0, 0), 32'hFFFF_FFFF, "event 0");
    for (int f = 1; f <= 4; f++) begin
      fire_zero_input();
      wait_armed();
      check_status(status_word(missed, 1, 0, f % 3), 32'hFFFF_FFFF, $sformatf("after fire %0d", f));
    end

    $display("[cycle %0d] disable while armed, enable again", cycle);
    write_okay(CONTROL, 32'h0);
    pulse_fire(1);
    missed++;
    check_status(status_word(missed, 0, 0, 0), 32'hFFFF_FCFF, "disabled");
    write_okay(CONTROL, 32'h1);
    wait_armed();
    check_status(status_word(missed, 1, 0, 0), 32'hFFFF_FFFF, "enabled again");

    $display("[cycle %0d] disable during a fire", cycle);
    plan_zero_input_fire();
    fork
      fire_and_check(planned_codes);
      begin
        core_cycles(30);
        write_okay(CONTROL, 32'h0);
      end
    join
    core_cycles(400);
    check_status(status_word(missed, 0, 0, 0), 32'hFFFF_FCFF, "idle after the fire");
    pulse_fire(1);
    missed++;
    core_cycles(40);

    $display("[cycle %0d] table swap while armed", cycle);
    write_okay(CONTROL, 32'h1);
    wait_armed();
    fire_zero_input();
    wait_armed();
    check_status(status_word(missed, 1, 0, 1), 32'hFFFF_FFFF, "before the swap");
    write_okay(CONTROL, 32'h3);
    wait_armed();
    read_check(CONTROL, 32'h1, 32'hFFFF_FFFF);
    check_status(status_word(missed, 1, 1, 0), 32'hFFFF_FFFF, "after the swap");

    $display("[cycle %0d] table swap during a fire", cycle);
    plan_zero_input_fire();
    fork
      fire_and_check(planned_codes);
      begin
        core_cycles(30);
        write_okay(CONTROL, 32'h3);
        read_check(CONTROL, 32'h3, 32'hFFFF_FFFF);
        check_status(32'hA, 32'hB, "swap pending while firing");
      end
    join
    wait_armed();
    read_check(CONTROL, 32'h1, 32'hFFFF_FFFF);
    check_status(status_word(missed, 1, 0, 0), 32'hFFFF_FFFF, "after the swap at the next setup");

    $display("[cycle %0d] idle table writes do not restart setup", cycle);
    write_okay(table_address(1, 7), 32'h3F07_0012);
    fire_zero_input();
    wait_armed();
    write_okay(table_address(0, 7), 32'h3F07_0012);
    pulse_fire(1);
    missed++;
    wait_armed();
    write_okay(template_address(0, 3, 0), 32'h0555_0AAA);
    pulse_fire(1);
    missed++;
    wait_armed();
    check_status(status_word(missed, 1, 0, 1), 32'hFFFF_FFFF, "after restarts");

    $display("[cycle %0d] memory reads during setup and during a fire", cycle);
    write_okay(LEVEL, 32'h0000_3000);
    write_okay(FIRE_LENGTH, 32'd400);
    read_shadow(template_address(0, 3, 0));
    read_shadow(table_address(1, 7));
    wait_armed();
    plan_zero_input_fire();
    fork
      fire_and_check(planned_codes);
      begin
        core_cycles(30);
        read_error(template_address(0, 3, 0), 3'd2);
        read_shadow(table_address(0, 7));
        read_shadow(table_address(1, 7));
        check_status(32'h2, 32'h3, "after reads while firing");
      end
    join
    read_shadow(template_address(0, 3, 0));
    wait_armed();
    check_status(status_word(missed, 1, 0, 2), 32'hFFFF_FFFF, "at the end");
    check_registers("at the end");
  endtask

  // Accesses around fires of a case

  bit hook_active = 1'b0;
  bit hook_done = 1'b0;
  int hook_reads_okay = 0;
  int hook_reads_error = 0;
  bit pending_read_done;
  logic pending_read_error;
  logic [31:0] pending_read_data;
  logic [15:0] pending_read_address;
  bit pending_read_must_pass;
  logic [15:0] spare_words[$];

  task automatic pending_read();
    logic aborted;
    pending_read_done = 1'b0;
    transfer(1'b0, pending_read_address, 32'h0, 3'd2, pending_read_error, pending_read_data, aborted);
    if (aborted)
      fail("template read before a fire aborted");
    pending_read_done = 1'b1;
  endtask

  task automatic before_fire(input int samples);
    hook_active = 1'b0;
    case (hook_mode)
      "in_fire", "fabric_reset_in_fire", "core_reset_in_fire":
        if (!hook_done && samples >= 300)
          hook_active = 1'b1;
      "writes_in_fire":
        if (!hook_done && samples >= 4096)
          hook_active = 1'b1;
      "read_before_fire": begin
        int beam;
        beam = fire_number % 4;
        hook_active = 1'b1;
        pending_read_address = template_address(beam, int'(register_value(BEAM + 16'(4 * beam))) + 2, fire_number % 2);
        pending_read_must_pass = fire_number % 2 == 0;
        fork
          pending_read();
        join_none
        @(u_master.address_phase);
        if (pending_read_must_pass) begin
          // the core has done the read once HREADYOUT rises
          @(u_master.data_phase);
          wait (ahb_hreadyout === 1'b1);
        end else begin
          #(2.9 * (fire_number / 2));
        end
      end
      default: ;
    endcase
  endtask

  task automatic during_fire(input int samples);
    logic [31:0] status;
    logic [31:0] missed_before;
    if (!hook_active)
      return;
    case (hook_mode)
      "in_fire": begin
        core_cycles(30);
        read_status(status);
        if (status[FIRING] !== 1'b1)
          fail("FIRING not set 30 cycles into a fire");
        missed_before = status[31:16];
        for (int b = 0; b < 4; b++)
          read_error(template_address(b, int'(register_value(BEAM + 16'(4 * b))) + 2, b % 2), 3'd2);
        read_shadow(table_address(0, 1));
        read_shadow(table_address(1, 62));
        spare_words.delete();
        for (int b = 0; b < 4; b++) begin
          logic [31:0] beam_register;
          beam_register = register_value(BEAM + 16'(4 * b));
          if (beam_register[24:16] < 256) begin
            spare_words.push_back(template_address(b, int'(beam_register[7:0] + beam_register[24:16]), 0));
            spare_words.push_back(template_address(b, int'(beam_register[7:0] + beam_register[24:16]), 1));
          end
        end
        foreach (spare_words[i])
          write_okay(spare_words[i], $urandom());
        pulse_fire(1);
        read_status(status);
        if (status[FIRING] !== 1'b1)
          fail("the fire ended before the accesses did, so they prove nothing");
        if (status[31:16] !== missed_before + 1)
          fail($sformatf("MISSED %0d after a pulse while firing, expected %0d", status[31:16], missed_before + 1));
        $display("[cycle %0d] template reads refused, %0d template words written during the fire",
                 cycle, spare_words.size());
      end
      "read_before_fire": begin
        wait (pending_read_done);
        if (!pending_read_error) begin
          logic [31:0] expected;
          bit known;
          hook_reads_okay++;
          expected_read(pending_read_address, expected, known);
          if (known && pending_read_data !== expected)
            fail($sformatf("template read %04h before a fire: got %08h, expected %08h",
                           pending_read_address, pending_read_data, expected));
        end else begin
          hook_reads_error++;
          if (pending_read_must_pass)
            fail($sformatf("template read %04h done before the fire got ERROR", pending_read_address));
        end
      end
      "fabric_reset_in_fire": begin
        logic error;
        logic aborted;
        logic [31:0] data;
        core_cycles(40);
        fork
          transfer(1'b0, table_address(0, 9), 32'h0, 3'd2, error, data, aborted);
          begin
            @(u_master.data_phase);
            #3.0;
            assert_fabric_reset();
            fabric_cycles(2);
            #1.3;
          end
        join
        fork
          release_fabric_reset();
          read_status(data);
        join
        if (data[FIRING] !== 1'b1)
          fail("FIRING not set after a fabric reset during a fire");
        read_shadow(table_address(0, 9));
        read_shadow(FIRE_LENGTH);
        $display("[cycle %0d] fabric reset during the fire done", cycle);
      end
      "writes_in_fire": begin
        int write_count;
        int rewrite_count;
        write_count = 0;
        rewrite_count = 0;
        spare_words.delete();

        // Write while the feeder reads beams 0 and 1 in every slot, rounds 2 to 45 of the
        // fire. Every third write stores a word that the fire plays with its own samples.
        wait (cycle == window_start + 60);
        for (int k = 0; cycle < window_start + 1350; k++) begin
          int beam;
          logic [31:0] beam_register;
          logic [15:0] address;
          if (k % 3 == 2) begin
            int word;
            int half;
            beam = k / 3 % 2;
            beam_register = register_value(BEAM + 16'(4 * beam));
            word = int'(beam_register[7:0]) + 7 * k % int'(beam_register[24:16]);
            half = k / 3 % 2;
            address = template_address(beam, word, half);
            write_okay(address, sign_pair(template_mirror[beam][4 * (word % 256) + 2 * half],
                                          template_mirror[beam][4 * (word % 256) + 2 * half + 1]));
            rewrite_count++;
          end else begin
            beam = k % 4;
            beam_register = register_value(BEAM + 16'(4 * beam));
            address = template_address(beam, int'(beam_register[7:0] + beam_register[24:16]) + k / 4 % 8,
                                       k / 32 % 2);
            write_okay(address, $urandom());
            write_count++;
          end
          spare_words.push_back(address);
        end
        check_status(32'h2, 32'h3, "after template writes in a long fire");
        $display("[cycle %0d] %0d unused and %0d played template words written during the fire",
                 cycle, write_count, rewrite_count);
      end
      "core_reset_in_fire": begin
        wait (cycle == window_start + 40);
        #(0.29 * period_ns);
        assert_core_reset();
        core_cycles(6);
        #(0.61 * period_ns);
        release_core_reset();
        $display("[cycle %0d] core reset during the fire done", cycle);
      end
      default: ;
    endcase
  endtask

  task automatic after_fire();
    if (!hook_active)
      return;
    case (hook_mode)
      "in_fire", "writes_in_fire": begin
        foreach (spare_words[i])
          read_shadow(spare_words[i]);
        hook_done = 1'b1;
        case_stop = 1'b1;
      end
      "fabric_reset_in_fire", "core_reset_in_fire": begin
        hook_done = 1'b1;
        case_stop = 1'b1;
      end
      default: ;
    endcase
  endtask

  task automatic test_fire_access();
    string accesses_case = "workload";
    string timing_case = "pingpong";
    string long_case = "long_fire";
    void'($value$plusargs("accesses_case=%s", accesses_case));
    void'($value$plusargs("timing_case=%s", timing_case));
    void'($value$plusargs("long_case=%s", long_case));

    $display("[cycle %0d] template and table accesses during a fire", cycle);
    hook_mode = "in_fire";
    play_case(accesses_case);
    if (!hook_done)
      fail($sformatf("%s has no fire of 300 samples or more", accesses_case));

    $display("[cycle %0d] template reads just before a fire", cycle);
    core_reset(8);
    hook_mode = "read_before_fire";
    play_case(timing_case);
    $display("[cycle %0d] template reads in flight at the pulse: %0d OKAY, %0d ERROR",
             cycle, hook_reads_okay, hook_reads_error);

    $display("[cycle %0d] template writes during a long fire", cycle);
    core_reset(8);
    hook_mode = "writes_in_fire";
    hook_done = 1'b0;
    play_case(long_case);
    if (!hook_done)
      fail($sformatf("%s has no fire of 4096 samples or more", long_case));
    hook_mode = "";
  endtask

  // Resets against transfers

  typedef enum {ADDRESS, WAITING, COMPLETING, SWEEP} phase_t;

  // Targets of interrupted transfers: register write, register read, memory writes and reads
  logic [15:0] reset_targets[6];
  bit reset_target_write[6] = '{1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1};

  task automatic prepare_reset_targets();
    reset_targets[0] = LEVEL + 16'h8;
    reset_targets[1] = FIRE_LENGTH;
    reset_targets[2] = table_address(0, 9);
    reset_targets[3] = template_address(2, 7, 1);
    reset_targets[4] = table_address(1, 20);
    reset_targets[5] = table_address(1, 200);
    for (int entry = 0; entry < 32; entry++)
      write_okay(table_address(0, entry), $urandom());
    for (int entry = 16; entry < 25; entry++)
      write_okay(table_address(1, entry), $urandom());
    for (int entry = 198; entry < 203; entry++)
      write_okay(table_address(1, entry), $urandom());
    for (int word = 4; word < 11; word++)
      for (int h = 0; h < 2; h++)
        write_okay(template_address(2, word, h), $urandom());
  endtask

  task automatic set_registers();
    write_okay(FIRE_LENGTH, 32'h0002_A5A5);
    write_okay(LEVEL + 16'h8, 32'h0000_1555);
    write_okay(DWELL, 32'h9);
    write_okay(EVENTS, 32'h2);
    write_okay(BEAM + 16'h4, 32'h00C0_0033);
  endtask

  // Read the target and its neighbours and check them against the shadows; the target of an
  // interrupted write may hold its old or its new value.
  task automatic check_neighbourhood(input logic [15:0] target, input logic [31:0] old_value,
                                     input logic [31:0] new_value, input bit may_change);
    logic [31:0] data;
    for (int offset = -12; offset <= 12; offset += 4) begin
      logic [15:0] address;
      address = target + 16'(offset);
      if (offset == 0 && may_change) begin
        read_value(address, data);
        if (data !== old_value && data !== new_value)
          fail($sformatf("%04h after an interrupted write: %08h, neither old %08h nor new %08h",
                         address, data, old_value, new_value));
        else
          record_write(address, data);
      end else if (register_index(address) >= 0 || address < 16'h2800) begin
        read_shadow(address);
      end
    end
  endtask

  function automatic logic [31:0] readable(input logic [15:0] address, input logic [31:0] data);
    int r;
    r = register_index(address);
    if (r >= 0)
      return data & register_mask[r];
    if (address < TABLE_BASE)
      return sign_pair(data[11:0], data[27:16]);
    return data;
  endfunction

  // Wait for a phase of the transfer that has just started, then assert the reset
  task automatic reset_at_phase(input phase_t phase, input real delay, input bit core);
    case (phase)
      ADDRESS: begin
        @(u_master.address_phase);
        #2.0;
      end
      WAITING: begin
        @(u_master.data_phase);
        #2.0;
      end
      COMPLETING: begin
        @(u_master.data_phase);
        wait (ahb_hreadyout === 1'b1);
        #0.5;
      end
      SWEEP: begin
        @(u_master.address_phase);
        #(delay);
      end
    endcase
    if (core)
      assert_core_reset();
    else
      assert_fabric_reset();
  endtask

  task automatic core_reset_transfer(input int target, input phase_t phase, input real delay, input int iteration);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic error;
    logic aborted;
    bit known;
    bit write;

    address = reset_targets[target];
    write = reset_target_write[target];
    expected_read(address, old_value, known);
    new_value = ~old_value;
    fork
      transfer(write, address, new_value, 3'd2, error, data, aborted);
      reset_at_phase(phase, delay, 1'b1);
    join
    if (aborted)
      fail("transfer aborted by a core reset");
    if ((phase == ADDRESS || phase == WAITING) && !error)
      fail($sformatf("%s %04h with a core reset in phase %s: OKAY, expected ERROR",
                     write ? "write" : "read", address, phase.name()));
    if (phase == COMPLETING && error)
      fail($sformatf("%s %04h with a core reset as it completes: ERROR, expected OKAY",
                     write ? "write" : "read", address));
    if (!write && !error && data !== old_value)
      fail($sformatf("read %04h with a core reset: OKAY with %08h, expected %08h", address, data, old_value));

    // hold the reset, release it off the clock edges, and access at once
    fabric_cycles(10);
    #(0.43 * period_ns);
    release_core_reset();
    if (iteration % 2 == 0) begin
      write_okay(LEVEL, 32'(iteration));
    end else begin
      read_shadow(table_address(0, 30));
    end

    if (register_index(address) >= 0) begin
      check_registers($sformatf("after a core reset in phase %s", phase.name()));
    end else begin
      if (write && !error)
        record_write(address, new_value);
      check_neighbourhood(address, old_value, readable(address, new_value), write && error);
      if (write) begin
        // the interrupted write must not land after a later one
        write_okay(address, $urandom());
        read_shadow(address);
      end
    end
  endtask

  // Each reset synchronizer releases on its second edge, so the control logic leaves reset
  // at the fourth edge after rst_n rises and the fire input register first takes fire at the
  // fifth. A pulse sampled there meets the register's reset value and is not counted in
  // MISSED; one sampled at the sixth edge is. A short reset has no clock edge while low.
  task automatic fire_at_release(input bit short_reset, input int pulse_edge);
    int missed;
    string length;
    missed = pulse_edge > 5 ? 1 : 0;
    if (short_reset)
      length = "short";
    else
      length = "long";
    @(negedge clk);
    #(0.05 * period_ns);
    assert_core_reset();
    if (short_reset) begin
      #(0.3 * period_ns);
    end else begin
      core_cycles(3);
      #(0.35 * period_ns);
    end
    fork
      release_core_reset();
      begin
        repeat (pulse_edge - 1) @(negedge clk);
        fire = 1'b1;
        @(negedge clk);
        fire = 1'b0;
      end
    join
    check_status(status_word(missed, 0, 0, 0), 32'hFFFF_FFFF,
                 $sformatf("after a %s core reset and a pulse at edge %0d of the release",
                           length, pulse_edge));
  endtask

  task automatic test_reset_core();
    logic [31:0] data;
    logic error;
    logic aborted;
    phase_t phases[3] = '{ADDRESS, WAITING, COMPLETING};

    prepare_reset_targets();
    initialize_events(0, 1);

    $display("[cycle %0d] core reset in each phase of a transfer", cycle);
    foreach (phases[p])
      for (int target = 0; target < 6; target++) begin
        set_registers();
        core_reset_transfer(target, phases[p], 0.0, target);
      end

    $display("[cycle %0d] core reset swept across transfers", cycle);
    for (int k = 0; k < 48; k++) begin
      if (k % 8 == 0)
        set_registers();
      core_reset_transfer(k % 6, SWEEP, 0.1 + 5.37 * k, k);
    end

    $display("[cycle %0d] core reset during table and template writes", cycle);
    for (int k = 0; k < 40; k++) begin
      logic [15:0] address;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit known;
      address = k % 2 == 0 ? table_address(0, 8 + k % 16) : template_address(2, 5 + k % 5, k % 4 / 2);
      expected_read(address, old_value, known);
      new_value = $urandom();
      fork
        transfer(1'b1, address, new_value, 3'd2, error, data, aborted);
        begin
          @(u_master.address_phase);
          #(40.0 + 1.91 * k);
          assert_core_reset();
        end
      join
      fabric_cycles(6);
      release_core_reset();
      check_neighbourhood(address, old_value, readable(address, new_value), 1'b1);
    end
    for (int entry = 0; entry < 32; entry++)
      read_shadow(table_address(0, entry));
    for (int word = 4; word < 11; word++)
      for (int h = 0; h < 2; h++)
        read_shadow(template_address(2, word, h));

    $display("[cycle %0d] transfers while the core is in reset", cycle);
    set_registers();
    assert_core_reset();
    fabric_cycles(4);
    write_error(FIRE_LENGTH, 32'h1, 3'd2);
    write_error(table_address(0, 3), 32'h1, 3'd2);
    write_error(template_address(2, 6, 0), 32'h1, 3'd2);
    read_error(table_address(0, 3), 3'd2);
    read_error(STATUS, 3'd2);
    #(0.77 * period_ns);
    release_core_reset();
    read_shadow(table_address(0, 3));
    read_shadow(template_address(2, 6, 0));
    check_registers("after transfers in reset");

    $display("[cycle %0d] a transfer as the core reset ends", cycle);
    for (int k = 0; k < 4; k++) begin
      assert_core_reset();
      fabric_cycles(5);
      #(0.3 * k * period_ns);
      rst_n = 1'b1;
      transfer(1'b1, LEVEL + 16'h4, 32'h0000_0123 + 32'(k), 3'd2, error, data, aborted);
      release_core_reset();
      if (!error)
        record_write(LEVEL + 16'h4, 32'h0000_0123 + 32'(k));
      $display("  write as the core reset ends, release %0d: %s", k, error ? "ERROR" : "OKAY");
      check_registers("after a transfer at the release");
    end

    $display("[cycle %0d] fire pulses at the core reset release", cycle);
    for (int k = 0; k < 4; k++)
      fire_at_release(k % 2 == 1, 5 + k / 2);

    $display("[cycle %0d] core reset during a fire", cycle);
    configure_zero_input(255, 3);
    write_okay(CONTROL, 32'h1);
    wait_armed();
    plan_zero_input_fire();
    fork
      fire_and_check(planned_codes);
      begin
        wait (cycle == window_start + 20);
        #(0.31 * period_ns);
        assert_core_reset();
        core_cycles(5);
        release_core_reset();
      end
    join
    if (!window_aborted)
      fail("the fire's window was not cut by the core reset");
    check_status(32'h0, 32'hFFFF_FFFF, "after a core reset during a fire");
    check_registers("after a core reset during a fire");
    configure_zero_input(100, 3);
    write_okay(CONTROL, 32'h1);
    wait_armed();
    fire_zero_input();

    $display("[cycle %0d] core reset during a fire of a case, then the case again", cycle);
    core_reset(4);
    hook_mode = "core_reset_in_fire";
    play_case("back_to_back");
    if (!hook_done)
      fail("back_to_back has no fire of 300 samples or more");
    hook_mode = "";
    play_case("back_to_back");
  endtask

  task automatic fabric_reset_transfer(input int target, input phase_t phase, input real delay,
                                       input int iteration);
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic error;
    logic aborted;
    bit known;
    bit write;

    address = reset_targets[target];
    write = reset_target_write[target];
    expected_read(address, old_value, known);
    new_value = ~old_value;
    fork
      transfer(write, address, new_value, 3'd2, error, data, aborted);
      reset_at_phase(phase, delay, 1'b0);
    join
    if (!aborted && !write && !error && data !== old_value)
      fail($sformatf("read %04h before a fabric reset: %08h, expected %08h", address, data, old_value));

    // transfer in the first cycle after the release, one cycle later in every fourth iteration
    fabric_cycles(2);
    #1.7;
    fork
      release_fabric_reset();
      begin
        if (iteration % 4 == 3)
          @(posedge ahb_hclk);
        if (iteration % 2 == 0)
          write_okay(LEVEL, 32'(iteration + 16));
        else
          read_shadow(register_address[iteration % REGISTERS]);
      end
    join

    if (write && !aborted && !error) begin
      record_write(address, new_value);
      if (register_index(address) < 0)
        check_neighbourhood(address, old_value, readable(address, new_value), 1'b0);
    end else if (write) begin
      if (register_index(address) >= 0) begin
        read_value(address, data);
        if (data !== old_value && data !== readable(address, new_value))
          fail($sformatf("%04h after a fabric reset: %08h, neither old %08h nor new %08h",
                         address, data, old_value, readable(address, new_value)));
        record_write(address, data);
      end else begin
        check_neighbourhood(address, old_value, readable(address, new_value), 1'b1);
      end
    end
    check_registers($sformatf("after a fabric reset in phase %s", phase.name()));
  endtask

  task automatic test_reset_fabric();
    logic [31:0] data;
    logic error;
    logic aborted;
    phase_t phases[3] = '{ADDRESS, WAITING, COMPLETING};

    prepare_reset_targets();
    initialize_events(0, 3);
    set_registers();

    // enabled, so that a stray write of 0 to CONTROL shows
    write_okay(CONTROL, 32'h1);
    for (int b = 0; b < 4; b++)
      write_okay(BEAM + 16'(4 * b), 32'h0);
    wait_armed();

    $display("[cycle %0d] fabric reset in each phase of a transfer", cycle);
    foreach (phases[p])
      for (int target = 0; target < 6; target++)
        fabric_reset_transfer(target, phases[p], 0.0, target + p);

    $display("[cycle %0d] fabric reset swept across transfers", cycle);
    for (int k = 0; k < 48; k++)
      fabric_reset_transfer(k % 6, SWEEP, 0.1 + 4.83 * k, k);

    $display("[cycle %0d] fabric reset in an ERROR response", cycle);
    for (int k = 0; k < 2; k++) begin
      fork
        transfer(1'b1, 16'hFFFC, 32'h0, 3'd2, error, data, aborted);
        begin
          @(u_master.data_phase);
          wait (ahb_hresp === 1'b1);
          if (k == 1)
            @(posedge ahb_hclk);
          #1.1;
          assert_fabric_reset();
        end
      join
      fork
        release_fabric_reset();
        read_shadow(DWELL);
      join
    end
    check_registers("after a fabric reset in an ERROR response");

    $display("[cycle %0d] fabric reset during a fire", cycle);
    write_okay(CONTROL, 32'h0);
    configure_zero_input(255, 2);
    write_okay(CONTROL, 32'h1);
    wait_armed();
    plan_zero_input_fire();
    fork
      fire_and_check(planned_codes);
      begin
        core_cycles(40);
        fork
          transfer(1'b1, LEVEL + 16'hC, 32'h0000_0FFF, 3'd2, error, data, aborted);
          begin
            @(u_master.data_phase);
            #2.0;
            assert_fabric_reset();
          end
        join
        fabric_cycles(1);
        fork
          release_fabric_reset();
          check_status(32'h2, 32'h3, "after a fabric reset while firing");
        join
      end
    join
    read_value(LEVEL + 16'hC, data);
    if (data !== register_value(LEVEL + 16'hC) && data !== 32'h0000_0FFF)
      fail($sformatf("LEVEL[3] after a fabric reset: %08h", data));
    record_write(LEVEL + 16'hC, data);
    check_registers("after a fabric reset during a fire");
    wait_armed();
    fire_zero_input();

    $display("[cycle %0d] fabric reset during a fire of a case", cycle);
    core_reset(4);
    hook_mode = "fabric_reset_in_fire";
    play_case("workload");
    if (!hook_done)
      fail("workload has no fire of 300 samples or more");
    hook_mode = "";
  endtask

  // Watchdog
  real watchdog_us = 1500.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: %s did not finish within %0.0f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    int total;
    total = errors + u_master.protocol_errors;
    $display("FIGURE cycles %0d", cycle);
    if (latency_cycles >= 0)
      $display("FIGURE latency_cycles %0d", latency_cycles);
    if (test_name == "workload" && window_cycles > 0)
      $display("FIGURE codes_per_cycle %0d", codes_checked / window_cycles);
    $display("%s: %0d transfers, %0d fire cycles checked, %0d errors",
             test_name, u_master.transfers, window_cycles, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_directory));
    $display("test %s, core clock %0.3f ns, fabric clock %0.1f ns", test_name, period_ns, FABRIC_PERIOD);

    // power-on reset of both domains
    #1;
    assert_core_reset();
    assert_fabric_reset();
    core_cycles(2);
    code_checks = 1'b1;
    core_cycles(8);
    release_fabric_reset();
    #(0.21 * period_ns);
    release_core_reset();

    case (test_name)
      "ahb_access": test_ahb_access();
      "sequencer": test_sequencer();
      "fire_access": test_fire_access();
      "reset_core": test_reset_core();
      "reset_fabric": test_reset_fabric();
      default: play_case(test_name);
    endcase

    core_cycles(40);
    finish_run();
  end

endmodule
