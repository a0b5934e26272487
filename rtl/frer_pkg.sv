// Sizes and types shared by the units of the FRER block.
package frer_pkg;

  localparam int P = 4;                 // mask profiles
  localparam int DSC_DEPTH = 8;         // descriptor queue entries
  localparam int DRAIN_CYCLES = 32;     // a lookup reaches its slot within this
  localparam int META_LSB = 233;        // record bits 255:233 are metadata

  typedef struct packed {
    logic [1:0]  port;
    logic [5:0]  frame;
    logic        hit;
    logic [7:0]  handle;
    logic        pass;
    logic [1:0]  tag_op;
    logic [15:0] seq;
  } dsc_t;

endpackage
