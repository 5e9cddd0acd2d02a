// Spine testbench shared state

package spine_tb_pkg;

  typedef struct packed {
    int          cycle;
    logic        reset;
    logic [1:0]  band;
    logic [63:0] data;
  } sb_entry_t;

  typedef struct packed {
    int          cycle;
    logic        reset;
    logic        update;
    logic        last;
    logic [6:0]  slot;
    logic [3:0]  part;
    logic [63:0] data;
  } sw_entry_t;

  typedef struct packed {
    int          due;
    logic [2:0]  cluster;
    logic [6:0]  slot;
    logic [63:0] part6;
    logic [63:0] part7;
  } update_t;

  typedef struct packed {
    int          cycle;
    logic        last;
    logic [63:0] data;
  } word_entry_t;

  // Core clock cycle, advanced by the testbench
  int cycle;

  // What each stand-in cluster saw on its inputs
  sb_entry_t sb_log [8][$];
  sw_entry_t sw_log [8][$];

  // Dump words each stand-in cluster is to send, and when records left
  logic [63:0] dump_queue [8][$];
  logic        dump_enable [8];
  int          dump_start [8][$];
  int          cluster_credits [8];
  int          credit_errors;

  // Stand-in update engine: every chain word, and the updates it sends
  word_entry_t chain_log [$];
  int          chain_errors;
  logic        auto_update;
  int          engine_latency;
  update_t     update_queue [$];
  update_t     update_issued [8][$];
  int          update_valid_cycle [$];

endpackage
