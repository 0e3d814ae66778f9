// Beat info fields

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
/* verilator lint_on UNUSEDPARAM */
