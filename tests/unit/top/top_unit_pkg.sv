// Top unit test flags
package top_unit_pkg;

  // Set once the first reset has acted, so that stand-ins ignore their random start
  logic stand_ins_armed = 1'b0;

endpackage
