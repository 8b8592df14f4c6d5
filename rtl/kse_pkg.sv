// Assens-KSE shared sizes

package kse_pkg;

  // rows per group, chosen from the first synthesis
  localparam int GROUP_ROWS = 4;

  localparam int COEFFS_PER_PARTITION = 192;
  localparam int CYCLES_PER_GROUP = 96;
  localparam int PART_SCAN_CHAINS = 11;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = 4 * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
