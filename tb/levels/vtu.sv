// Bench settings of vtu

package vtu_level;

  // Miss entries that the full run must see in use
  localparam int MISS_ENTRIES = 8;

endpackage
