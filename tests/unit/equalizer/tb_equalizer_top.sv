// =============================================================================
// tb_equalizer_top.sv - equalizer benches for each tested tap count
// =============================================================================

module tb_equalizer_top;

  tb_equalizer #(.EQ_TAPS(10)) taps_10 ();
  tb_equalizer #(.EQ_TAPS(24)) taps_24 ();
  tb_equalizer #(.EQ_TAPS(26)) taps_26 ();
  tb_equalizer #(.EQ_TAPS(28)) taps_28 ();

  initial begin
    int taps;
    if (!$value$plusargs("taps=%d", taps) || !(taps inside {10, 24, 26, 28})) begin
      $display("RESULT FAIL no bench for +taps");
      $finish;
    end
  end

endmodule
