// Testbench control of the PLL model: set unlock_request to hold LOCK low, clear it to relock.
package rack_pll_control;
  bit unlock_request;
endpackage
