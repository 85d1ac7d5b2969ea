// Sizes shared by the datapath units
package cat_pkg;

  localparam int LANES = 4;
  localparam int PASSES = (64 + LANES - 1) / LANES;

  localparam int BEAMS = 6;
  localparam int COUNT_WIDTH = 16;
  localparam int SUM_WIDTH = 19;

endpackage
