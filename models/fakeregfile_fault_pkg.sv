// Read fault that a testbench can arm in every fakeregfile_64x64 model.
package fakeregfile_fault_pkg;

  // The next read of any instance returns its word XORed with mask, then the
  // hook disarms itself. Both start at zero.
  /* verilator lint_off UNDRIVEN */
  /* verilator lint_off UNUSEDSIGNAL */
  bit        armed;
  bit [63:0] mask;
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_on UNDRIVEN */

endpackage
