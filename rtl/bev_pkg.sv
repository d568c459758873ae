// Struma-BEV shared constants
package bev_pkg;

  localparam int SWEEPS = 4;
  localparam int STREAMS = 8;
  localparam int CELL_BITS = 9;
  localparam int FEATURE_BITS = 64;
  localparam int GROUP_BITS = 8;
  localparam int MAX_GROUPS = 128;
  localparam int DRAIN_BEATS = 256;

  // grid input FIFO entries, equal to the credits that a lane starts with
  localparam int UPD_FIFO_DEPTH = 8;

endpackage
