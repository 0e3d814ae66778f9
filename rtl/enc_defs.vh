// Beat info fields and stall regions

/* verilator lint_off UNUSEDPARAM */
localparam BEAT_W = 31;
localparam BEAT_O = 0;
localparam BEAT_B = 12;
localparam BEAT_G = 19;
localparam BEAT_T = 23;
localparam BEAT_FIRST = 27;
localparam BEAT_LAST = 28;
localparam BEAT_PASS_END = 29;
localparam BEAT_FLUSH_PENDING = 30;

// Stall regions, each with its own copy of the stall registers
localparam STALL_BANK_NORTH = 0;
localparam STALL_BANK_SOUTH = 1;
localparam STALL_ACTIVATION = 2;
localparam STALL_SEQUENCER = 3;
localparam STALL_ARRAY = 4;
localparam STALL_PARTIAL_SUM = 5;
localparam STALL_REQUANTIZATION = 6;
localparam STALL_ATTENTION = 7;
localparam STALL_OUTPUT = 8;
localparam STALL_REGIONS = 9;
/* verilator lint_on UNUSEDPARAM */
