// Copy sequencer and configuration events that the probes count for the D0 bench
package d0_bench_pkg;

  // Rewrite table accesses granted as urgent, and those among them that held
  // a read-stage token that could otherwise have moved on (D0 only)
  int urgent_grants = 0;
  int held_grants = 0;

  // Stages holding a token in the last cycle
  bit stage_read = 0;
  bit stage_entry = 0;
  bit stage_next = 0;
  bit stage_copy = 0;

  // Stages holding a token that cannot move on in the last cycle
  bit entry_held = 0;
  bit next_held = 0;

  // Something in the last cycle that keeps a table access without urgency
  // waiting: a token in the read stage (D0), a find or a result (both)
  bit read_blocks = 0;
  bit find_blocks = 0;

  // Stages holding a token in the first cycle of each core reset, one entry
  // a reset: {read, entry, next, copy}
  bit [3:0] reset_stages [$];

  // Bench core cycle, so that the probes can stamp their events with it
  longint sample_cycle = 0;

  // Copy-token reads of the rewrite table, by circuit
  int table_reads [256];

  // Every rewrite table grant, with the stages around it
  typedef struct {
    longint   cycle;
    bit       urgent;
    bit       write;
    bit [7:0] index;
    int       reads_before;
    bit       read_valid;
    bit       read_copy;
    bit [7:0] read_circuit;
    bit       fetch_free;
    bit       fetch_valid;
    bit [7:0] fetch_circuit;
    bit       next_valid;
    bit       next_take;
    bit       copy_valid;
  } grant_record;

  grant_record table_grants [$];

  // Rewrite table requests from configuration, each with its outcome once
  // the request falls
  typedef struct {
    longint rise_cycle;
    bit     granted;
    int     waited;
    int     read_blocked;
    int     find_blocked;
  } request_record;

  int            table_requests = 0;
  longint        request_cycle = -1;
  request_record request_outcomes [$];

  // Configuration acknowledges raised by the core, the time of the edge
  // that raised the last, and their count at the start of each core reset
  int  ack_rises = 0;
  real ack_time = -1.0;
  int  reset_ack_rises [$];

  // Bench core cycle in which each core reset began and ended
  longint reset_starts [$];
  longint reset_ends [$];

  // PASS_PORT and word 0 of locator 3's prefix at the first edge of each
  // core reset, and at each change outside reset
  typedef struct {
    longint      cycle;
    bit [7:0]    pass_port;
    bit [31:0]   locator_word;
  } register_record;

  register_record reset_registers [$];
  register_record register_loads [$];

  // Breaks of the core reset report's rules that the probes saw (D0 only)
  int report_breaks = 0;

endpackage
