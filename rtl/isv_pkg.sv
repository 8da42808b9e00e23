// Shared constants and stage records of the core
package isv_pkg;

  // sizes
  localparam int SESSIONS = 128;
  localparam int HOLD_SLOTS = 256;
  localparam int WINDOW = 8;

  // stash writes that the digest unit keeps for messages that read the stash early
  localparam int STASH_RECORD = 10;

  // transactions entering stage I
  typedef enum logic [1:0] {
    KIND_MESSAGE,
    KIND_SETUP,
    KIND_STATUS,
    KIND_DEFERRED
  } kind_t;

  // outcome of a transaction, carried to D5
  typedef enum logic [3:0] {
    OUTCOME_NONE,
    OUTCOME_ACCEPT,
    OUTCOME_HOLD,
    OUTCOME_INVALID,
    OUTCOME_EARLY_DUP,
    OUTCOME_NO_SLOT,
    OUTCOME_BEYOND,
    OUTCOME_FAR,
    OUTCOME_CHECK,
    OUTCOME_STALE,
    OUTCOME_RELEASED,
    OUTCOME_SETUP,
    OUTCOME_STATUS
  } outcome_t;

  // request forms
  typedef enum logic [1:0] {
    RANGE_RUN,
    RANGE_RUN_TO_NEED,
    RANGE_BEYOND
  } range_t;

  // host commands
  localparam logic [2:0] COMMAND_SETUP = 3'd1;

  // digest kinds
  localparam logic [1:0] DIGEST_PASS = 2'd0;
  localparam logic [1:0] DIGEST_CHECK = 2'd1;
  localparam logic [1:0] DIGEST_CLEAR = 2'd2;

  // event codes
  localparam logic [2:0] EVENT_BEYOND = 3'd1;
  localparam logic [2:0] EVENT_MISMATCH = 3'd2;
  localparam logic [2:0] EVENT_STALE = 3'd3;
  localparam logic [2:0] EVENT_FAR = 3'd4;

  // counter indices
  localparam int COUNT_ACCEPTED = 0;
  localparam int COUNT_HELD = 1;
  localparam int COUNT_RELEASED = 2;
  localparam int COUNT_INVALID = 3;
  localparam int COUNT_EARLY_DUP = 4;
  localparam int COUNT_NO_SLOT = 5;
  localparam int COUNT_BEYOND = 6;
  localparam int COUNT_FAR = 7;
  localparam int COUNT_MATCH = 8;
  localparam int COUNT_MISMATCH = 9;
  localparam int COUNT_STALE = 10;
  localparam int COUNT_REQUESTS = 11;
  localparam int COUNT_ACK_ERRORS = 12;
  localparam int COUNT_EGRESS = 14;
  localparam int COUNT_SETUPS = 15;

  // control record of stages D1 to D5
  typedef struct packed {
    outcome_t outcome;
    logic [6:0] session;
    logic [31:0] seq;
    logic expected_write;
    logic [31:0] expected;
    logic done;
  } stage_t;

endpackage
