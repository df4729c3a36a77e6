// Sizing settings shared by the lane and the top.
package sbs_pkg;

  parameter int UPDATE_MULTIPLIERS = 1;  // complex multipliers of the LMS step, 1 or 2

endpackage
