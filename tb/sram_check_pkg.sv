// State that the chip bench shares with its SRAM macro models: the time of the last rising edge of
// the chip's clk, and whether the macro input check is on (it is off in test mode, where the macro
// clocks are stopped). Without the bench the check never arms.
package sram_check_pkg;
  realtime clk_rise = -1.0;
  bit check_on = 1'b0;
endpackage
