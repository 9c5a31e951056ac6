// Shared sizes, tags and configuration fields of the Eridanus-UCI block.
package eridanus_pkg;

  // SIZES
  localparam int GROUPS = 30;
  localparam int SHIFTS = 12;
  localparam int ACC_W = 24;                     // lane accumulator
  localparam int ROT_W = 18;                     // rotated sample
  localparam int ENERGY_W = 32;
  localparam int LLR_W = 8;
  localparam int SOFT_SLOTS = 8;                 // codeword slots of 1024 LLRs

  // RE TAG
  typedef struct packed {
    logic [8:0] prb;
    logic [3:0] symbol;
    logic [6:0] slot;
  } re_tag_t;                                    // tuser[19:0] in the same order

  // RE PAIR FROM THE DELAY MEMORY
  typedef struct packed {
    re_tag_t    tag;
    logic [3:0] pass;                            // pass of this PRB, 0 first
    logic [3:0] re;                              // RE index within the PRB, 0 to 11
    logic       first;                           // RE 0 of a pass or replay PRB
    logic       last;                            // RE 11 of a pass or replay PRB
    logic       replay;                          // format 2 demapper replay, not a pass
    logic       replay_end;                      // last beat of the replay job
    logic       symbol_last;                     // this PRB closes its symbol (tlast was seen)
  } re_ctl_t;

  // CORRELATOR RESULT, ONE PER ROW PER CYCLE
  typedef struct packed {
    re_tag_t          tag;
    logic [4:0]       group;
    logic [3:0]       shift;
    logic             group_last;                // shift 11 of this group
    logic             prb_last;                  // last result of the PRB over all rows
    logic             symbol_last;               // with prb_last: the PRB closes its symbol
    logic [ACC_W-1:0] ant1_q;
    logic [ACC_W-1:0] ant1_i;
    logic [ACC_W-1:0] ant0_q;
    logic [ACC_W-1:0] ant0_i;
  } corr_result_t;

  // DETECTOR EVENT (detector to candidate table)
  localparam logic [1:0] EVENT_DETECTION = 2'd0;
  localparam logic [1:0] EVENT_SYMBOL_END = 2'd1;  // every PRB of tag.symbol has been judged

  typedef struct packed {
    logic [1:0]       kind;
    re_tag_t          tag;
    logic [4:0]       group;
    logic [3:0]       shift;
    logic [31:0]      energy;
    logic [ACC_W-1:0] ant1_q;
    logic [ACC_W-1:0] ant1_i;
    logic [ACC_W-1:0] ant0_q;
    logic [ACC_W-1:0] ant0_i;
  } det_event_t;

  // REPORT KEY, CARRIED THROUGH THE DECODERS
  localparam logic [3:0] KIND_NR_F0 = 4'd0;
  localparam logic [3:0] KIND_NR_F1 = 4'd1;
  localparam logic [3:0] KIND_NR_F2 = 4'd2;
  localparam logic [3:0] KIND_NR_F34 = 4'd3;
  localparam logic [3:0] KIND_LTE_F1 = 4'd4;
  localparam logic [3:0] KIND_LTE_F2 = 4'd5;

  typedef struct packed {
    logic [3:0] kind;
    logic [6:0] slot;
    logic [3:0] symbol;                          // start symbol
    logic [8:0] prb;                             // first PRB
    logic [4:0] prbs;
    logic [2:0] symbols;                         // symbol count - 1, saturating at 7 (F3/F4: from the header)
  } report_key_t;

  // FORMAT 2 DEMAP JOB (detector to demapper and RE delay)
  typedef struct packed {
    re_tag_t    tag;                             // first PRB of the run, its symbol and slot
    logic [4:0] prbs;                            // run length, 1 to 16
    logic       second_symbol;                   // second symbol of a two-symbol resource
  } f2_job_t;

  // LTE FORMAT 2 SYMBOL CAPTURE (detector to demapper)
  typedef struct packed {
    logic        complete;                       // no correlation: the user's 14 symbols are all sent
    report_key_t key;                            // valid with complete
    logic [2:0]  user;                           // open LTE format 2 user, 0 to 7
    logic [3:0]  symbol;                         // symbol of the slot pair, 0 to 13
    logic        slot_half;                      // 0 first slot, 1 second slot
    logic        dmrs;                           // a DMRS symbol
    logic [15:0] ant1_q;
    logic [15:0] ant1_i;
    logic [15:0] ant0_q;
    logic [15:0] ant0_i;
  } lte_f2_capture_t;

  // DECODE JOB (soft bits to RM and polar decoders)
  typedef struct packed {
    logic [2:0]  slot;                           // soft-bit slot, 0 to 7
    logic [1:0]  code;                           // 0 RM (32,11), 1 RM (20,A), 2 polar
    logic [3:0]  log2n;                          // polar mother length, 5 to 10
    logic [6:0]  a;                              // payload bits
    logic [12:0] e;                              // rate-matched length
    report_key_t key;                            // passed through to the report
  } decode_job_t;

  // DECODE RESULT (decoders to report assembler)
  typedef struct packed {
    report_key_t key;
    logic [6:0]  a;
    logic        crc_ok;                         // RM: always 1
    logic [15:0] metric;
    logic [63:0] payload;                        // bit 0 first payload bit
  } decode_result_t;

  // CONFIGURATION WORDS
  localparam int CFG_WORDS = 16;
  localparam int STATUS_WORDS = 16;

  localparam int CFG_CTRL = 0;                   // [0] detection on, [1] LTE carrier
  localparam int CFG_CARRIER = 1;                // [8:0] PRBs, [24:16] PUCCH region first PRB
  localparam int CFG_REGION = 2;                 // [8:0] PUCCH region last PRB
  localparam int CFG_DETECT0 = 3;                // detector words 3 to 6
  localparam int CFG_CAND0 = 7;                  // candidate and report words 7 to 9
  localparam int CFG_DEMAP0 = 10;                // demapper words 10 to 12
  localparam int CFG_DECODE0 = 13;               // decoder words 13 to 15

  typedef logic [CFG_WORDS-1:0][31:0] cfg_t;
  typedef logic [STATUS_WORDS-1:0][31:0] status_t;

  localparam int STAT_OVERFLOW = 0;              // RE delay overflows
  localparam int STAT_NOISE = 1;                 // noise floor
  localparam int STAT_DET0 = 2;                  // detector words 2 to 3
  localparam int STAT_CAND0 = 4;                 // candidate and report words 4 to 7
  localparam int STAT_SOFT0 = 8;                 // demapper, LLR ingress, soft bits 8 to 11
  localparam int STAT_DECODE0 = 12;              // polar decoder words 12 to 13
  localparam int STAT_BUSY = 14;                 // correlator busy cycles
  localparam int STAT_PAIRS = 15;                // RE pairs written to the delay memory

endpackage
