// Sizes and formats shared by every unit
package tof_pkg;

  // Photon lanes: three, the planned configuration (six SRAMs, three evaluators
  // in each tile, the 120-bit result). The model reads this literal.
  localparam int N_LANES = 3;

  // words per cycle on the input streams
  localparam int CL_WORDS = 3;
  localparam int VX_WORDS = 4;
  localparam int CL_WIDTH = 64;
  localparam int VX_WIDTH = 32;
  localparam int N_TILES = VX_WORDS;
  localparam int SLOTS = 3;

  // field widths
  localparam int T_W = 14;
  localparam int Z_W = 14;
  localparam int E_W = 16;
  localparam int CELL_W = 9;
  localparam int R2_W = 24;
  localparam int TCL_W = 15;
  localparam int RAD_W = 29;
  localparam int ROOT_W = 15;
  localparam int DT_W = 17;
  localparam int DZ_W = 15;
  localparam int TDIFF_W = 16;
  localparam int DZ_SQ_W = 28;
  localparam int DT_SQ_W = 32;
  localparam int SUM_W = 42;
  localparam int W_W = 8;
  localparam int SHIFT_W = 5;
  localparam int CHI2_W = 16;
  localparam int RESID_W = 14;
  localparam int IDX_W = 4;
  localparam int SLOT_W = 2;
  localparam int XING_W = 8;
  localparam int STATUS_W = 4;

  // cluster word fields
  localparam int CL_E_LSB = 0;
  localparam int CL_CELL_LSB = 16;
  localparam int CL_T_LSB = 25;
  localparam int CL_Z_LSB = 39;
  localparam int CL_USED_W = 53;

  // vertex word fields
  localparam int VX_Z_LSB = 0;
  localparam int VX_T_LSB = 14;

  // table word fields
  localparam int TB_R2_LSB = 0;
  localparam int TB_Z_LSB = 24;
  localparam int TB_T_LSB = 38;

  // SECDED (64,57) on banks and tables
  localparam int ECC_DATA_W = 57;
  localparam int ECC_CODE_W = 64;
  localparam int BANK_VALID_BIT = 53;

  // memories
  localparam int BANK_DEPTH = 256;
  localparam int BANK_ADDR_W = 8;
  localparam int TABLE_DEPTH = 512;
  localparam int TABLE_ADDR_W = 9;

  // buffer offset in crossings
  localparam int D_MIN = 5;
  localparam int D_MAX = 160;
  localparam int D_RESET = 160;

  // result word
  localparam int LANE_RES_W = 36;
  localparam int RES_W = LANE_RES_W * N_LANES + XING_W + STATUS_W;
  localparam int LANE_DELAYED_BIT = 34;
  localparam int RES_STATUS_LSB = LANE_RES_W * N_LANES + XING_W;

  // delayed veto (CTRL[2]), present since release 1.1
  localparam bit DELAYED_VETO_DEFAULT = 1'b1;

  // photon as broadcast to the tiles
  localparam int PHOTON_W = 1 + TCL_W + R2_W + Z_W + Z_W;

  // scan chains: one per tile on clk, one on cfg_clk
  localparam int SCAN_CHAINS = N_TILES + 1;

  // register port
  localparam int REG_ADDR_W = 8;
  localparam int REG_DATA_W = 32;

  // latency from vertex word 0 at the pins to res_valid at the pins
  localparam int LATENCY = 20;

  // SRAM self-test
  // Both backgrounds have even weight and syndrome 1, so the SECDED decoder
  // takes every word that a test leaves behind as uncorrectable.
  localparam logic [ECC_CODE_W-1:0] BACKGROUND = 64'h5555555555555556;
  localparam logic [ECC_CODE_W-1:0] BACKGROUND_INVERSE = 64'hAAAAAAAAAAAAAAA9;
  localparam int BIST_STEP_W = 3;
  localparam int BIST_WAIT = 16;
  // steps 0 and 5 take one cycle an address, steps 1 to 4 two
  localparam int BIST_ACCESSES = 10 * TABLE_DEPTH;
  // busy cycles: the wait, the accesses, three to the last compare and the end
  localparam int BIST_CYCLES = BIST_WAIT + BIST_ACCESSES + 4;

endpackage
