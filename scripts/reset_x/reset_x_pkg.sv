// Reset check state

package reset_x_pkg;

  // Check windows, opened by the testbench
  bit core_checking;
  bit ring_checking;
  bit done;

  // Results of the probes
  int passed;
  int failed;

endpackage
