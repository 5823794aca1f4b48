// Descriptor carried from the receiver to the collector
package link_pkg;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  reason;
    logic [31:0] seq;
    logic [47:0] block;
    logic [15:0] tenant;
    logic [2:0]  lane;
    logic        buffer;
    logic [7:0]  epoch;
  } descriptor_t;

  localparam int DESCRIPTOR_BITS = $bits(descriptor_t);

  // receive events counted in the core domain
  localparam int EVENT_HEADER_ERROR = 0;
  localparam int EVENT_CRC_ERROR    = 1;
  localparam int EVENT_OVERRUN      = 2;
  localparam int EVENT_WORD_ERROR   = 3;
  localparam int EVENT_RETRAIN_DONE = 4;
  localparam int EVENTS             = 5;

endpackage
