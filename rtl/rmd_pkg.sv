// Shared parameters and the operation tag of the rough-mode-decision block
package rmd_pkg;

  // Datapath width, from the design file's define (2 for the 720p60 part, 1 for the 720p30 part)
  localparam int SATD_LANES = `SATD_LANES;
  localparam int PRED_LANES = 16 * SATD_LANES;

  // Source window: four banks and 16 CTU slots per SATD lane
  localparam int SOURCE_BANKS = 4 * SATD_LANES;
  localparam int WINDOW_SLOTS = 16 * SATD_LANES;
  localparam int SLOT_BITS = $clog2(WINDOW_SLOTS);

  // Tile index within a PU (eight tiles of 32 samples, or sixteen of 16)
  localparam int TILE_BITS = (SATD_LANES == 1) ? 4 : 3;

  // Scan chains declared at the top. The 720p60 part has seven for core_clk and two for
  // ring_clk; the 720p30 part has seven for core_clk and three for ring_clk.
  localparam int SCAN_CHAINS = (SATD_LANES == 1) ? 10 : 9;

  // Cycles from an operation's issue to its predicted samples
  localparam int PRED_LATENCY = 4;

  // Idle issue cycles between a PU and a later PU whose MPMs read its map entry
  localparam int DEP_GAP = 4;

  // PU sizes (block side N = 16, 8, 4)
  localparam logic [1:0] SIZE_16 = 2'd0;
  localparam logic [1:0] SIZE_8 = 2'd1;
  localparam logic [1:0] SIZE_4 = 2'd2;

  localparam logic [5:0] MODE_PLANAR = 6'd0;
  localparam logic [5:0] MODE_DC = 6'd1;

  // Operation tag, carried unchanged from issue to the ranker
  typedef struct packed {
    logic       split;      // two 4x4 PUs, one per half
    logic [1:0] size;
    logic [5:0] mode;
    logic [4:0] pu0;        // PU of half 0, or of both halves when not split
    logic [4:0] pu1;        // PU of half 1 when split
    logic       pu1_valid;  // half 1 carries a PU
    logic       mode_first; // first tile of this mode
    logic       mode_last;  // last tile of this mode
    logic       pu_first;   // first operation of the PU (or pair)
    logic       pu_last;    // last operation of the PU (or pair)
    logic       ctu_first;  // first operation of the CTU
    logic       ctu_last;   // last operation of the CTU
  } tag_t;

  // Predictor operation
  typedef struct packed {
    logic       split;
    logic [1:0] size;
    logic [5:0] mode;
    logic [TILE_BITS-1:0] tile;  // tile within the PU
    logic       pass;       // planar pass (0 or 1); 0 for other modes
  } op_t;

  // CTU context, stable from the CTU's first operation to the next CTU's
  typedef struct packed {
    logic [11:0]     lambda;
    logic            left_avail;
    logic            above_avail;
    logic [3:0][5:0] above_modes;
    logic            res_slot;
  } ctx_t;

endpackage
