// Chip-level stand-in that times the mstb model through its AXI and container pins.
module chip_top (
  input          core_clk,
  output         cfg_clk_out,
  input  [31:0]  axi_wdata,
  output [31:0]  axi_rdata,
  input          container_ready,
  output [127:0] container_data
);

  mstb u_mstb (
    .core_clk(core_clk),
    .cfg_clk_out(cfg_clk_out),
    .axi_wdata(axi_wdata),
    .axi_rdata(axi_rdata),
    .container_ready(container_ready),
    .container_data(container_data)
  );

endmodule
