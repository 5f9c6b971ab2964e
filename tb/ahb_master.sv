// AHB-Lite master for the testbench
`timescale 1ns / 1ps

module ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic        hready,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Outputs change this long after a rising edge, so the slave samples them one edge later.
  localparam real DRIVE_DELAY = 1.0;

  // Longest wait, well above a transfer held through a whole setup
  localparam int WAIT_LIMIT = 1000;

  int protocol_errors = 0;
  int transfers = 0;
  bit verbose = 1'b0;

  initial
    verbose = $test$plusargs("verbose");

  // Phase markers for tests that time a reset against a transfer
  event address_phase;
  event data_phase;
  event wait_state;

  // Data phase select of the single-slave interconnect
  logic data_phase_selected;
  logic data_phase_active;
  logic previous_error_first;

  assign hready = data_phase_selected ? hreadyout : 1'b1;

  initial begin
    hsel = 1'b0;
    haddr = 16'h0000;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd3;
    hmastlock = 1'b0;
    hwdata = 32'h0000_0000;
    data_phase_selected = 1'b0;
    data_phase_active = 1'b0;
    previous_error_first = 1'b0;
  end

  task automatic protocol_error(input string text);
    protocol_errors++;
    $display("ERROR AHB protocol at %0d ns: %s", $time, text);
  endtask

  // Track data phases and check the two-cycle ERROR response
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      data_phase_selected <= 1'b0;
      data_phase_active <= 1'b0;
      previous_error_first <= 1'b0;
    end else begin
      if (data_phase_selected) begin
        if ($isunknown({hreadyout, hresp}))
          protocol_error("HREADYOUT or HRESP unknown in a data phase");
        if (previous_error_first && !(hresp && hreadyout))
          protocol_error("ERROR response not completed in its second cycle");
        if (!previous_error_first && hresp && hreadyout)
          protocol_error("ERROR response in one cycle");
        if (!data_phase_active && !(hreadyout && !hresp))
          protocol_error("IDLE or BUSY transfer without a zero-wait OKAY response");
        previous_error_first <= hresp && !hreadyout;
      end else begin
        previous_error_first <= 1'b0;
      end
      if (hready) begin
        data_phase_selected <= hsel;
        data_phase_active <= hsel && htrans[1];
      end
    end
  end

  // Drive the bus idle
  task automatic drive_idle();
    hsel = 1'b0;
    htrans = IDLE;
    haddr = $urandom();
    hwrite = $urandom();
    hsize = 3'd2;
  endtask

  always @(negedge hresetn) drive_idle();

  // One single transfer: address phase, then the data phase until HREADY.
  // aborted is set when a fabric reset ends the transfer; the bus is then left idle.
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] write_data,
                          input logic [2:0] size, output logic error, output logic [31:0] read_data,
                          output logic aborted);
    logic error_first;
    int wait_cycles;
    error = 1'b0;
    read_data = 32'h0;
    aborted = 1'b0;
    error_first = 1'b0;

    @(posedge hclk);
    #(DRIVE_DELAY);
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    hsel = 1'b1;
    haddr = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize = size;
    hburst = $urandom_range(7);
    hprot = $urandom_range(15);
    hmastlock = $urandom_range(1);
    ->address_phase;

    // address phase ends at the first edge with HREADY high
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (hready)
        break;
    end
    #(DRIVE_DELAY);
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    drive_idle();
    hwdata = write ? write_data : $urandom();
    ->data_phase;

    // data phase
    wait_cycles = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (hready)
        break;
      wait_cycles++;
      if (wait_cycles == WAIT_LIMIT) begin
        protocol_error($sformatf("transfer at 0x%04h still waiting after %0d cycles", address, WAIT_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end
      if (hresp)
        error_first = 1'b1;
      ->wait_state;
    end
    error = hresp;
    read_data = hrdata;
    transfers++;
    if (verbose)
      $display("  %0d ns: %s %04h %08h %s", $time, write ? "write" : "read", address,
               write ? write_data : read_data, error ? "ERROR" : "OKAY");
    if (error && !error_first)
      protocol_error($sformatf("ERROR at 0x%04h without its first cycle", address));
    #(DRIVE_DELAY);
    hwdata = $urandom();
  endtask

  // Two transfers issued back to back, the second address phase during the first data phase
  task automatic transfer_pair(input logic write0, input logic [15:0] address0, input logic [31:0] data0,
                               input logic write1, input logic [15:0] address1, input logic [31:0] data1,
                               output logic error0, output logic [31:0] read0,
                               output logic error1, output logic [31:0] read1);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address0;
    htrans = NONSEQ;
    hwrite = write0;
    hsize = 3'd2;
    do @(posedge hclk); while (!hready);

    // second address phase, first data phase
    #(DRIVE_DELAY);
    haddr = address1;
    hwrite = write1;
    hwdata = data0;
    forever begin
      @(posedge hclk);
      if (hready)
        break;
    end
    error0 = hresp;
    read0 = hrdata;

    // second data phase
    #(DRIVE_DELAY);
    drive_idle();
    hwdata = data1;
    do @(posedge hclk); while (!hready);
    error1 = hresp;
    read1 = hrdata;
    transfers += 2;
    #(DRIVE_DELAY);
    hwdata = $urandom();
  endtask

  // IDLE or BUSY with HSEL high: the monitor checks the zero-wait OKAY
  task automatic idle_transfer(input logic [1:0] transfer_type, input logic [15:0] address);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel = 1'b1;
    haddr = address;
    htrans = transfer_type;
    hwrite = $urandom();
    @(posedge hclk);
    #(DRIVE_DELAY);
    drive_idle();
    @(posedge hclk);
  endtask

endmodule
