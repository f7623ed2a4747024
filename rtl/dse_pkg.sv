// Sizes and the cost summary shared by the top and the slices.
package dse_pkg;

  // SEARCH SIZE
  localparam int SLICE_DISPARITIES = 26;  // 24 to 32 accepted
  localparam int SLICES = 4;
  localparam int STRIP = SLICES * SLICE_DISPARITIES;
  localparam int DISPARITIES = 512;
  localparam int PASSES = (DISPARITIES + STRIP - 1) / STRIP;
  localparam int TAP_BITS = $clog2(SLICE_DISPARITIES);
  localparam int STRIP_BITS = $clog2(STRIP);
  localparam int TAP_COUNT_BITS = $clog2(SLICE_DISPARITIES + 1);

  // IMAGE
  localparam int MAX_WIDTH = 1024;
  localparam int MAX_HEIGHT = 1024;
  localparam int COLUMN_BITS = 10;
  localparam int ROW_BITS = 10;

  // CENSUS AND COST
  localparam int CENSUS_BITS = 24;
  localparam int COST_BITS = 7;
  localparam int DISPARITY_BITS = 9;
  localparam logic [COST_BITS-1:0] COST_NONE = 7'd127;

  // Summary of the costs over one range of disparities. The left and right
  // costs are those beside the best; 127 stands for a neighbour outside the
  // range until a merge with the adjacent range supplies it.
  typedef struct packed {
    logic [COST_BITS-1:0] best;
    logic [COST_BITS-1:0] second;         // best and both neighbours excluded
    logic [COST_BITS-1:0] first;          // cost at the lowest disparity
    logic [COST_BITS-1:0] last;           // cost at the highest disparity
    logic [COST_BITS-1:0] best_no_first;  // minimum without the lowest disparity
    logic [COST_BITS-1:0] best_no_last;   // minimum without the highest disparity
    logic [COST_BITS-1:0] left;
    logic [COST_BITS-1:0] right;
  } cost_summary_t;

endpackage
