// Shared sizes

package csi_pkg;

  // Rank-2 evaluators and the slot they set
  localparam int N_R2 = 2;
  localparam int SLOT = (16 + N_R2 - 1) / N_R2;

  // Word widths
  localparam int TERM_W  = 16;
  localparam int TERMS   = 40;
  localparam int SNAP_W  = 20;
  localparam int CAP_W   = 14;
  localparam int SUM_W   = 28;
  localparam int TH_W    = 14;

  // Sweep size
  localparam int SUBBANDS = 26;
  localparam int GROUPS   = 16;

endpackage
