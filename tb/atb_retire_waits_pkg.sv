package atb_retire_waits_pkg;

  bit     present = 1'b0;                        // the checker is bound into the design
  longint steps   = 0;                           // counter steps checked, and of those additions
  longint added   = 0;

endpackage
