// Bench settings of vtu_1125

package vtu_level;

  // Miss entries that the full run must see in use
  localparam int MISS_ENTRIES = 16;

endpackage
