package mvpbs_pkg;

  // tables per pass, 1 or 2, set from the cell count of the first synthesis
  localparam int TABLES_PER_PASS = 1;

  localparam int PASSES = 4 / TABLES_PER_PASS;
  localparam int RES_WORDS = 2 * TABLES_PER_PASS;
  localparam int RES_W = 64 * RES_WORDS;

  localparam int OFFSETS = 256;
  localparam int BEATS_PER_ACC = 514;
  localparam int CREDIT_W = 6;

  // a second tap set takes the next accumulator's body beats while the first waits for its start, so
  // ingress stalls at beat 2 on the bank, the buffer that the lanes release
  localparam int TAP_SETS = 2;

endpackage
