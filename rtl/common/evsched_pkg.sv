package evsched_pkg;

  // ports and partitions
  localparam int PRODUCERS = 8;
  localparam int CONSUMERS = 8;
  localparam int GROUPS = 4;

  // partition sizing
  localparam int QUEUES = 32;
  localparam int RING_DEPTH = (QUEUES <= 32) ? 16 : 512 / QUEUES;
  localparam int QUEUES_PER_RING = QUEUES / 4;
  localparam int FLOWS = 1024;

  // buffer depths
  localparam int VQ_DEPTH = 8;
  localparam int RELEASE_QUEUE_DEPTH = 4;
  localparam int CONFIG_QUEUE_DEPTH = 2;
  localparam int DECREMENT_QUEUE_DEPTH = 8;
  localparam int FORWARD_DECREMENTS = 4;
  localparam int SLOT_DEPTH = 2;
  localparam int OUTPUT_QUEUE_DEPTH = 2;
  localparam int HOLD_DEPTH = 8;
  localparam int EGRESS_DEPTH = 4;
  localparam int WINDOW_MAX = 31;
  localparam int POOL_RESET = 32;

  // scan
  localparam int SCAN_CHAINS_TOP = 40;
  localparam int SCAN_CHAINS_QGROUP = 8;

  // field widths
  localparam int EVENT_BITS = 64;
  localparam int PRODUCER_BITS = 3;
  localparam int CONSUMER_BITS = 3;
  localparam int GROUP_BITS = 2;
  localparam int QUEUE_BITS = (QUEUES > 32) ? 6 : (QUEUES > 16) ? 5 : 4;
  localparam int FLOW_BITS = 10;
  localparam int POOL_BITS = 16;
  localparam int RING_BITS = 4;
  localparam int COUNT_BITS = 5;

  // event fields
  localparam int OP_MSB = 63;
  localparam int OP_LSB = 62;
  localparam int GROUP_MSB = 61;
  localparam int GROUP_LSB = 60;
  localparam int QUEUE_MSB = 59;
  localparam int QUEUE_LSB = 54;
  localparam int FLOW_MSB = 53;
  localparam int FLOW_LSB = 44;
  localparam int CONSUMER_MSB = 43;
  localparam int CONSUMER_LSB = 41;
  localparam int ATOMIC_BIT = 40;
  localparam int PAYLOAD_MSB = 39;

  // event operations
  localparam logic [1:0] OP_NEW = 2'd0;
  localparam logic [1:0] OP_FORWARD = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_CONFIG = 2'd3;

  // config packet fields
  localparam int CFG_WRITE_BIT = 61;
  localparam int CFG_TARGET_MSB = 60;
  localparam int CFG_TARGET_LSB = 58;
  localparam int CFG_ADDR_MSB = 57;
  localparam int CFG_ADDR_LSB = 48;
  localparam int CFG_TAG_MSB = 47;
  localparam int CFG_TAG_LSB = 40;
  localparam logic [2:0] TARGET_TOP = 3'd4;

  // identification
  localparam logic [31:0] ID_VALUE = 32'h4556_5300 | QUEUES;
  localparam logic [31:0] IDCODE = {4'h1, 16'h0E5C, 11'h000, 1'b1};

endpackage
