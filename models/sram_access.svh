`ifndef SRAM_ACCESS_SVH
`define SRAM_ACCESS_SVH

// read and write cycles of the SRAM models by macro name, which the
// testbench holds against the work that needs them
package sram_access_pkg;
  longint unsigned reads[string];
  longint unsigned writes[string];
endpackage

`endif
