// HARMONICA-MER shared types

package mer_pkg;

  parameter int LANES_MAX = 2;

  // vectoring CORDIC, input to angle
  parameter int VECTOR_LATENCY = 9;

  // beat record
  typedef struct packed {
    logic        rec;
    logic        beat;
    logic        sym_start;
    logic        sym_end;
    logic        report;
    logic [11:0] sym_count;
    logic [11:0] index;
    logic [7:0]  minislot;
    logic        ms_first;
    logic        ms_last;
  } beat_info_t;

  // subcarrier record
  typedef struct packed {
    logic        upd;
    logic        probe;
    logic        pilot;
    logic        pilot_neg;
    logic [3:0]  loading;
  } sub_info_t;

  // lane state word
  typedef struct packed {
    logic [15:0] e;
    logic [15:0] p;
    logic [15:0] cq;
    logic [15:0] ci;
  } lane_state_t;

endpackage
