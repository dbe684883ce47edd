// Body of release_with_late_copy for make -f tb/tb.mk bench-reset-copies: one copy of the core reset
// is held low for one clk edge after the other leaves reset.
    if (port_copy_late)
      force dut.port_rst_n = 1'b0;
    else
      force dut.core_rst_n = 1'b0;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(0.01);
    if (port_copy_late)
      release dut.port_rst_n;
    else
      release dut.core_rst_n;
