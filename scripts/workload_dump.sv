// Workload port dump

module workload_dump;

  string vcd_file = "workload.vcd";

  initial begin
    void'($value$plusargs("workload_vcd=%s", vcd_file));
    $dumpfile(vcd_file);

    // Dump every port of the first tile
    $dumpvars(0,
      txbf_tb.dut.u_tile0.clk,
      txbf_tb.dut.u_tile0.rst_n,
      txbf_tb.dut.u_tile0.scan_en,
      txbf_tb.dut.u_tile0.test_mode,
      txbf_tb.dut.u_tile0.scan_in,
      txbf_tb.dut.u_tile0.scan_out,
      txbf_tb.dut.u_tile0.bus_in_word,
      txbf_tb.dut.u_tile0.bus_in_aux,
      txbf_tb.dut.u_tile0.bus_in_kind,
      txbf_tb.dut.u_tile0.bus_in_pos,
      txbf_tb.dut.u_tile0.bus_out_word,
      txbf_tb.dut.u_tile0.bus_out_aux,
      txbf_tb.dut.u_tile0.bus_out_kind,
      txbf_tb.dut.u_tile0.bus_out_pos,
      txbf_tb.dut.u_tile0.code_in,
      txbf_tb.dut.u_tile0.code_out);

    // Dump every port of the block
    $dumpvars(0,
      txbf_tb.dut.clk,
      txbf_tb.dut.rst_n,
      txbf_tb.dut.fire,
      txbf_tb.dut.code,
      txbf_tb.dut.ahb_hclk,
      txbf_tb.dut.ahb_hresetn,
      txbf_tb.dut.ahb_hsel,
      txbf_tb.dut.ahb_haddr,
      txbf_tb.dut.ahb_htrans,
      txbf_tb.dut.ahb_hwrite,
      txbf_tb.dut.ahb_hsize,
      txbf_tb.dut.ahb_hburst,
      txbf_tb.dut.ahb_hprot,
      txbf_tb.dut.ahb_hmastlock,
      txbf_tb.dut.ahb_hready,
      txbf_tb.dut.ahb_hwdata,
      txbf_tb.dut.ahb_hreadyout,
      txbf_tb.dut.ahb_hresp,
      txbf_tb.dut.ahb_hrdata,
      txbf_tb.dut.scan_en,
      txbf_tb.dut.test_mode,
      txbf_tb.dut.scan_in,
      txbf_tb.dut.scan_out,
      txbf_tb.dut.tile_scan_in,
      txbf_tb.dut.tile_scan_out);

    // Dump the outputs of the block's other macros, which the estimate of the block cannot
    // simulate through
    $dumpvars(0,
      txbf_tb.dut.u_tile1.scan_out,
      txbf_tb.dut.u_tile1.bus_out_word,
      txbf_tb.dut.u_tile1.bus_out_aux,
      txbf_tb.dut.u_tile1.bus_out_kind,
      txbf_tb.dut.u_tile1.bus_out_pos,
      txbf_tb.dut.u_tile1.code_out,
      txbf_tb.dut.u_tile2.scan_out,
      txbf_tb.dut.u_tile2.bus_out_word,
      txbf_tb.dut.u_tile2.bus_out_aux,
      txbf_tb.dut.u_tile2.bus_out_kind,
      txbf_tb.dut.u_tile2.bus_out_pos,
      txbf_tb.dut.u_tile2.code_out,
      txbf_tb.dut.u_tile3.scan_out,
      txbf_tb.dut.u_tile3.bus_out_word,
      txbf_tb.dut.u_tile3.bus_out_aux,
      txbf_tb.dut.u_tile3.bus_out_kind,
      txbf_tb.dut.u_tile3.bus_out_pos,
      txbf_tb.dut.u_tile3.code_out,
      txbf_tb.dut.u_template0.u_sram.A_DOUT,
      txbf_tb.dut.u_template1.u_sram.A_DOUT,
      txbf_tb.dut.u_template2.u_sram.A_DOUT,
      txbf_tb.dut.u_template3.u_sram.A_DOUT,
      txbf_tb.dut.u_table0.u_sram.A_DOUT,
      txbf_tb.dut.u_table1.u_sram.A_DOUT);
  end

endmodule
