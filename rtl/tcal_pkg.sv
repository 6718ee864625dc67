// Constants shared by the partition and the top.
package tcal_pkg;

`ifdef TCAL_SLICES
  localparam int SLICES = `TCAL_SLICES;
`else
  localparam int SLICES = 1;
`endif

  localparam int LANES = 128;
  localparam int GROUP_LANES = 64;
  localparam int SLICE_LANES = 32;
  localparam int PASSES = (4 + SLICES - 1) / SLICES;
  localparam int BEATS = 256;

  // BROADCAST COMMANDS
  localparam logic [3:0] BC_NONE = 4'd0;
  localparam logic [3:0] BC_DRAIN = 4'd1;
  localparam logic [3:0] BC_DIE = 4'd2;
  localparam logic [3:0] BC_LOOP = 4'd3;
  localparam logic [3:0] BC_PASS = 4'd4;
  localparam logic [3:0] BC_CODE = 4'd5;
  localparam logic [3:0] BC_FRAME = 4'd6;
  localparam logic [3:0] BC_STEP_END = 4'd7;
  localparam logic [3:0] BC_PASS_END = 4'd8;
  localparam logic [3:0] BC_SWEEP_END = 4'd9;

  // PHY COMMANDS
  localparam logic [2:0] PHY_SET_ALL_W = 3'd0;
  localparam logic [2:0] PHY_SET_ALL_R = 3'd1;
  localparam logic [2:0] PHY_SET_LANE = 3'd2;
  localparam logic [2:0] PHY_NUDGE = 3'd3;
  localparam logic [2:0] PHY_DIE = 3'd4;
  localparam logic [2:0] PHY_LOOP = 3'd5;
  localparam logic [2:0] PHY_FRAME = 3'd6;

  // PARTITION REGISTERS
  localparam logic [11:0] REG_CAP = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DROPS = 12'h00C;
  localparam logic [11:0] REG_LOSSES = 12'h010;
  localparam logic [11:0] REG_NUDGES = 12'h014;
  localparam logic [11:0] REG_WSEL = 12'h018;
  localparam logic [11:0] REG_WINV0 = 12'h020;
  localparam logic [11:0] REG_WINV1 = 12'h024;
  localparam logic [11:0] REG_WINV2 = 12'h028;
  localparam logic [11:0] REG_WINV3 = 12'h02C;
  localparam logic [11:0] REG_TRACK = 12'h030;
  localparam logic [11:0] REG_DRAIN_WAIT = 12'h034;
  localparam logic [11:0] REG_ERR_LIMIT = 12'h038;
  localparam logic [11:0] REG_PHY_CMD = 12'h03C;

  // TOP REGISTERS
  localparam logic [11:0] TOP_CAP = 12'h000;
  localparam logic [11:0] TOP_SWEEP_CTRL = 12'h004;
  localparam logic [11:0] TOP_SWEEP_MASK = 12'h008;
  localparam logic [11:0] TOP_SWEEP_DIES = 12'h00C;
  localparam logic [11:0] TOP_SWEEP_DIRS = 12'h010;
  localparam logic [11:0] TOP_CODES = 12'h014;
  localparam logic [11:0] TOP_TIMING = 12'h018;
  localparam logic [11:0] TOP_READ_LAT0 = 12'h020;
  localparam logic [11:0] TOP_STEPS = 12'h040;

  // PACKET OPS
  localparam logic [3:0] PKT_REG_WR = 4'd0;
  localparam logic [3:0] PKT_REG_RD = 4'd1;
  localparam logic [3:0] PKT_PAT_WR = 4'd2;
  localparam logic [3:0] PKT_PAT_RD = 4'd3;
  localparam logic [3:0] PKT_EYE_RD = 4'd4;

  localparam logic [3:0] PKT_DONE = 4'd0;
  localparam logic [3:0] PKT_REFUSED = 4'd1;
  localparam logic [3:0] PKT_BAD = 4'd2;

endpackage
