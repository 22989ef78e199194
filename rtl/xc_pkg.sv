// Shared sizes and block constants of the cross-connect.
package xc_pkg;

  // SIZING
  localparam int ROUNDS = 4;            // rounds held per interchanger (3 or 4)
  localparam int PORTS = 6;
  localparam int PLANES = 3;
  localparam int SLOTS = 20;            // calendar slots per round
  localparam int CYCLES = 14;           // cycles per round
  localparam int MIDDLE = PLANES * CYCLES;
  localparam int CLIENTS = 20;
  localparam int BLOCK = 66;

  // EGRESS BAND (lag in cycles, see the specification)
  localparam int LAG_LOW = (ROUNDS == 3) ? 25 : 28;
  localparam int LAG_HIGH = (ROUNDS == 3) ? 40 : 48;
  localparam int LAG_DROP = 14 * ROUNDS + 5;
  localparam int LAG_LIMIT = 14 * ROUNDS + 19;

  // INGRESS ALIGNMENT
  localparam int ALIGN_OFFSET = (ROUNDS == 3) ? 15 : 22;   // least cycles from a round start to its read

  // BLOCKS
  localparam logic [1:0] HEADER_DATA = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_CONTROL = 8'h1E;
  localparam logic [7:0] TYPE_ORDERED_SET = 8'h4B;
  localparam logic [6:0] CODE_IDLE = 7'h00;
  localparam logic [6:0] CODE_ERROR = 7'h1E;
  localparam logic [65:0] BLOCK_IDLE = {{8{CODE_IDLE}}, TYPE_CONTROL, HEADER_CONTROL};
  localparam logic [65:0] BLOCK_ERROR = {{8{CODE_ERROR}}, TYPE_CONTROL, HEADER_CONTROL};

endpackage
