module ifd_tb_units;

  // The simulator's parameter option reaches only top modules, so this second top sets the block's
  // rotation units from the define ROT_UNITS.
  defparam ifd_tb.dut.ROT_UNITS = `ROT_UNITS;

endmodule
