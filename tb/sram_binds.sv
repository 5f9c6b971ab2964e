// Memory access checks on every memory wrapper
bind txbf_sram_256x48 txbf_sram_checks #(.WIDTH(48)) u_checks (
  .clk         (clk),
  .reset_n     (reset_n),
  .enable      (u_sram.A_MEN),
  .write       (u_sram.A_WEN),
  .read        (u_sram.A_REN),
  .memory_data (u_sram.A_DOUT),
  .capture     (u_capture_gate.enable),
  .read_data   (read_data)
);

bind txbf_sram_256x32 txbf_sram_checks #(.WIDTH(32)) u_checks (
  .clk         (clk),
  .reset_n     (reset_n),
  .enable      (u_sram.A_MEN),
  .write       (u_sram.A_WEN),
  .read        (u_sram.A_REN),
  .memory_data (u_sram.A_DOUT),
  .capture     (u_capture_gate.enable),
  .read_data   (read_data)
);
