package ocm_pkg;

  // clients and queues
  localparam int CLIENTS = 10;
  localparam int CLIENT_BITS = 4;
  localparam int QUEUE_WORDS = 512;
  localparam int QUEUE_ADDR_BITS = 9;
  localparam int REGION_WORDS = 48;
  localparam int BURST_WORDS = 16;

  // frame geometry, in 16-byte words
  localparam int ROW_WORDS = 255;
  localparam int ROWS = 4;
  localparam int LANES = 16;
  localparam int SYNDROMES = 16;

  // overhead positions in the aligned word 0 of row 0
  localparam int MFAS_BYTE = 6;
  localparam int BIP_BYTE = 8;
  localparam int STATUS_BYTE = 9;

  // context store
  localparam int BEATS = 5;
  localparam int BEAT_BITS = 512;
  localparam int STORE_ROWS_PER_CLIENT = 5;

  typedef enum logic [1:0] {
    FRAME_HUNT = 2'd0,
    FRAME_PRESYNC = 2'd1,
    FRAME_SYNC = 2'd2
  } frame_state_e;

  // aligner fields, used at stage 3
  typedef struct packed {
    logic [119:0] residue;
    logic residue_valid;
    frame_state_e frame_state;
    logic [2:0] fas_misses;
    logic [3:0] offset;
    logic [1:0] row;
    logic [7:0] row_word;
    logic multiframe_lost;
    logic [2:0] mfas_misses;
    logic [7:0] mfas_expected;
  } align_ctx_t;

  // descrambler field, used at stage 5
  typedef struct packed {
    logic [15:0] lfsr;
  } scramble_ctx_t;

  // overhead fields, used at stage 6
  typedef struct packed {
    logic [7:0] bip_sum;
    logic [7:0] bip_previous;
    logic [1:0] bip_frames;
  } overhead_ctx_t;

  // syndromes, used at stage 6: lane, then syndrome index, then byte
  typedef logic [LANES-1:0][SYNDROMES-1:0][7:0] syndrome_ctx_t;

  // beat 0 holds every field but the syndromes
  typedef struct packed {
    align_ctx_t align;
    scramble_ctx_t scramble;
    overhead_ctx_t overhead;
  } control_ctx_t;

  localparam int CONTROL_BITS = $bits(control_ctx_t);

  // position of an aligned word, carried down the drain pipeline
  typedef struct packed {
    logic tracked;
    logic in_sync;
    logic [1:0] row;
    logic [7:0] row_word;
    logic frame_start;
    logic frame_end;
    logic fas_error;
    logic oof_declared;
    logic out_of_multiframe;
    logic multiframe_start_ok;
    logic [7:0] mfas;
    logic tti_valid;
    logic [7:0] tti;
  } word_info_t;

  // event record layout
  typedef struct packed {
    logic [3:0] client;
    logic [6:0] fec_errored;
    logic [3:0] bip_errors;
    logic [3:0] bei_biae;
    logic bdi;
    logic iae;
    logic fas_error;
    logic out_of_frame;
    logic out_of_multiframe;
    logic tti_accepted;
    logic tti_unstable;
    logic [5:0] mfas;
  } event_record_t;

  // counter index within a client's 16 words
  localparam int CNT_FRAMES = 0;
  localparam int CNT_FEC_ERRORED_CODEWORDS = 1;
  localparam int CNT_FEC_ERRORED_FRAMES = 2;
  localparam int CNT_BIP_ERRORS = 3;
  localparam int CNT_BIP_ERRORED_FRAMES = 4;
  localparam int CNT_BEI_ERRORS = 5;
  localparam int CNT_BEI_ERRORED_FRAMES = 6;
  localparam int CNT_BIAE_FRAMES = 7;
  localparam int CNT_BDI_FRAMES = 8;
  localparam int CNT_IAE_FRAMES = 9;
  localparam int CNT_FAS_ERROR_FRAMES = 10;
  localparam int CNT_OOF_RECORDS = 11;
  localparam int CNT_OOM_FRAMES = 12;
  localparam int CNT_TTI_ACCEPTS = 13;
  localparam int CNT_TTI_UNSTABLE = 14;
  localparam int CNT_DEFECT_FRAMES = 15;

  // context swap phases, counted from 1 in the cycle after the last issue of the old client
  localparam int SWAP_PHASE_BITS = 5;
  localparam int SWAP_SAVE_FIRST = 6;
  localparam int SWAP_LOAD_FIRST = SWAP_SAVE_FIRST + BEATS;
  localparam int SWAP_LOAD_LAST = SWAP_LOAD_FIRST + BEATS - 1;
  localparam int SWAP_LAST = SWAP_LOAD_LAST + 1;

endpackage
