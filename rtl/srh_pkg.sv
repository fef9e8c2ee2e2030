package srh_pkg;

  // Sizing
  parameter int CONTAINERS = 3;
  parameter int LIST_BITS = 64 + 128 * CONTAINERS;
  parameter int WINDOW_BITS = 768;
  parameter int META_BITS = 64;
  parameter int PIPES = 4;
  parameter int PIPE_CHAINS = 8;
  parameter int TOP_CHAINS = 3;
  parameter int SCAN_CHAINS = PIPES * PIPE_CHAINS + TOP_CHAINS;

  // Ring frame
  parameter int FRAME_BITS = 96;
  parameter int RING_ADDR_BITS = 24;
  parameter int TW_ADDR_BITS = 10;

  // Actions
  typedef enum logic [2:0] {
    ACT_TRANSIT = 3'd0,
    ACT_ENDPOINT = 3'd1,
    ACT_ENCAPS = 3'd2,
    ACT_ENCAPS_RED = 3'd3,
    ACT_DROP = 3'd4
  } action_t;

  // Local-SID behaviors
  typedef enum logic [2:0] {
    BHV_INVALID = 3'd0,
    BHV_END = 3'd1,
    BHV_END_X = 3'd2,
    BHV_END_DT6 = 3'd3
  } behavior_t;

  // Result codes
  typedef enum logic [2:0] {
    ST_FORWARD = 3'd0,
    ST_ADJACENCY = 3'd1,
    ST_DECAP = 3'd2,
    ST_LOCAL = 3'd3,
    ST_DROP = 3'd4,
    ST_EXCEPTION = 3'd5
  } status_t;

  // Exception reasons
  typedef enum logic [3:0] {
    X_NONE = 4'd0,
    X_VERSION = 4'd1,
    X_ENTRY = 4'd2,
    X_SRH_LENGTH = 4'd3,
    X_SEGMENTS_LEFT = 4'd4,
    X_PAYLOAD = 4'd5,
    X_NOT_LAST = 4'd6,
    X_NO_SRH = 4'd7,
    X_WINDOW = 4'd8,
    X_LAST_SEGMENT = 4'd9,
    X_INNER = 4'd10,
    X_HOP_LIMIT = 4'd11,
    X_POLICY = 4'd12,
    X_ACTION = 4'd13
  } reason_t;

  // Ring frame status
  typedef enum logic [1:0] {
    RING_REQUEST = 2'd0,
    RING_ACCEPTED = 2'd1,
    RING_BUSY = 2'd2,
    RING_REJECTED = 2'd3
  } ring_status_t;

endpackage
