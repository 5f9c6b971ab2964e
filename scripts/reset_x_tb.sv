// Reset state of the outputs
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.27;
  localparam real FABRIC_PERIOD = 20.0;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 4;
  localparam int RUN_CYCLES = 200;

  logic        clk = 1'b0;
  logic        ahb_hclk = 1'b0;
  logic        rst_n;
  logic        ahb_hresetn;
  logic        fire;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic        ahb_hready;
  logic [31:0] ahb_hwdata;
  logic        scan_en;
  logic        test_mode;
  logic [5:0]  scan_in;
  logic [15:0] tile_scan_in;
  wire  [47:0] code;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire  [5:0]  scan_out;
  wire  [15:0] tile_scan_out;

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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tile_scan_in  (tile_scan_in),
    .tile_scan_out (tile_scan_out)
  );

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(FABRIC_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;

  int unknown_cycles[string];
  bit checking = 1'b0;

  // Count the core cycles in which a control output holds X or Z
  task automatic note(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        $display("reset_x: %s unknown at %0t: %h", name, $time, value);
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      note("code", 64'(code));
      note("ahb_hreadyout", 64'(ahb_hreadyout));
      note("ahb_hresp", 64'(ahb_hresp));
      note("scan_out", 64'(scan_out));
      note("tile_scan_out", 64'(tile_scan_out));
    end
  end

  initial begin
    $timeformat(-9, 2, " ns", 0);

    // Hold the functional inputs idle and both resets asserted from time 0
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    fire = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hmastlock = 1'b0;
    ahb_hready = 1'b1;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    tile_scan_in = '0;
    $display("reset_x: both resets asserted for %0d core cycles", RESET_CYCLES);

    // Check from the second cycle of reset, once the asynchronous resets have acted
    repeat (2) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 2) @(posedge clk);

    // Release the fabric reset on its own clock and the core reset between core edges
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_x: resets released at %0t", $time);
    repeat (SETTLE_CYCLES) @(posedge clk);

    // Pulse fire while the block is not armed, which it must ignore
    @(negedge clk);
    fire = 1'b1;
    @(negedge clk);
    fire = 1'b0;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    if ($isunknown(ahb_hrdata)) begin
      $display("reset_x: note: ahb_hrdata holds X with no read, %b", ahb_hrdata);
    end
    foreach (unknown_cycles[name]) begin
      $display("reset_x: %s unknown in %0d core cycles", name, unknown_cycles[name]);
    end
    $display("reset_x: code %h, ahb_hreadyout %b, ahb_hresp %b, scan_out %b, tile_scan_out %b",
             code, ahb_hreadyout, ahb_hresp, scan_out, tile_scan_out);
    if (unknown_cycles.num() == 0) begin
      $display("reset_x: result PASS");
    end else begin
      $display("reset_x: result FAIL");
    end
    $finish;
  end

endmodule
