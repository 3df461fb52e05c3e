// Value changes of the partition under its testbench, for power
module power_dump;
  string file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file))
      file = "activity.vcd";
    $dumpfile(file);
    $dumpvars(1, brc_band_tb.dut);
  end
endmodule

bind brc_band_tb power_dump power_dump ();
