// Gossamer-SAR shared definitions

package gossamer_pkg;

  // sizing
  localparam int CONTEXTS = 6;
  localparam int CTX_W = $clog2(CONTEXTS);
  localparam int RET_DEPTH = 8;
  localparam int RET_W = $clog2(RET_DEPTH);

  // scan chains
  localparam int TOP_CHAINS = 16;
  localparam int BG_CHAINS = 4;
  localparam int SCAN_CHAINS = TOP_CHAINS + 4 * BG_CHAINS;

  // endpoints
  localparam logic [1:0] EP_RD0 = 2'd0;
  localparam logic [1:0] EP_RD1 = 2'd1;
  localparam logic [1:0] EP_WR = 2'd2;
  localparam logic [1:0] EP_FABRIC = 2'd3;

  // element types
  localparam logic [2:0] TYPE_8 = 3'd0;
  localparam logic [2:0] TYPE_16 = 3'd1;
  localparam logic [2:0] TYPE_32 = 3'd2;
  localparam logic [2:0] TYPE_64 = 3'd3;
  localparam logic [2:0] TYPE_128 = 3'd4;

  // descriptor fields, bit offsets in the 256-bit word
  localparam int D_BASE = 0;
  localparam int D_TYPE = 16;
  localparam int D_DIR = 19;
  localparam int D_ENDPOINT = 20;
  localparam int D_LINK_VALID = 22;
  localparam int D_LINK = 23;
  localparam int D_LEN0 = 32;
  localparam int D_LEN1 = 48;
  localparam int D_LEN2 = 64;
  localparam int D_LEN3 = 80;
  localparam int D_STRIDE0 = 96;
  localparam int D_STRIDE1 = 112;
  localparam int D_STRIDE2 = 128;
  localparam int D_STRIDE3 = 144;
  localparam int D_COLOR = 160;
  localparam int LEN_W = 11;
  localparam int MAX_LEN = 1024;

  // fabric
  localparam int QUEUE_DEPTH = 64;
  localparam int ROUTES = 24;
  localparam int INGRESS_PRIORITY_LEVEL = 48;

  // first grant after a start transfer on an idle router
  localparam int START_TO_GRANT = 3;

endpackage
