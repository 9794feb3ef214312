// Shared constants of the capsule packer
package sqp_pkg;

  localparam int NUM_QP = 64;
  localparam int QP_W = 6;
  localparam int TAG_W = 5;
  localparam int SLOT_W = 5;
  localparam int RING_W = 8;
  localparam int LEN_W = 13;

  // Outcome of a command, kept per slot
  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_NO_DATA = 3'd1;
  localparam logic [2:0] KIND_INLINE = 3'd2;
  localparam logic [2:0] KIND_KEYED = 3'd3;
  localparam logic [2:0] KIND_KEYED_LIST = 3'd4;
  localparam logic [2:0] KIND_ERROR = 3'd5;

  // Items from the release engine to the packer
  localparam logic [2:0] ITEM_HEADER = 3'd0;
  localparam logic [2:0] ITEM_ROW = 3'd1;
  localparam logic [2:0] ITEM_DESC = 3'd2;
  localparam logic [2:0] ITEM_ERROR = 3'd3;
  localparam logic [2:0] ITEM_RESPONSE = 3'd4;
  localparam logic [2:0] ITEM_ABORT = 3'd5;
  localparam logic [2:0] ITEM_BUBBLE = 3'd6;
  localparam logic [2:0] ITEM_ABORT_REPORT = 3'd7;

  // Output stream user codes
  localparam logic [1:0] USER_CAPSULE = 2'd0;
  localparam logic [1:0] USER_RESPONSE = 2'd1;
  localparam logic [1:0] USER_REPORT = 2'd2;
  localparam logic [1:0] USER_ABORT = 2'd3;

  // Error codes of the report
  localparam logic [3:0] ERR_DISABLED = 4'd1;
  localparam logic [3:0] ERR_DIRECTION = 4'd2;
  localparam logic [3:0] ERR_PRP = 4'd3;
  localparam logic [3:0] ERR_CHAINED = 4'd4;
  localparam logic [3:0] ERR_INVALID = 4'd5;
  localparam logic [3:0] ERR_COMPLETION = 4'd6;
  localparam logic [3:0] ERR_TOO_LONG = 4'd7;
  localparam logic [3:0] ERR_REGION = 4'd8;

  // Output storage behind the packer: output register plus FIFO entries
  localparam int OUT_CREDITS = 6;

endpackage
