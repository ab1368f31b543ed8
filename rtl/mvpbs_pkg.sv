package mvpbs_pkg;

  // tables per pass, 1 or 2, set from the cell count of the first synthesis
  localparam int TABLES_PER_PASS = 2;

  localparam int PASSES = 4 / TABLES_PER_PASS;
  localparam int RES_WORDS = 2 * TABLES_PER_PASS;
  localparam int RES_W = 64 * RES_WORDS;

  localparam int OFFSETS = 256;
  localparam int SLOTS_PER_PASS = OFFSETS + 1;
  localparam int SLOTS_PER_ACC = PASSES * SLOTS_PER_PASS;

  localparam int BEATS_PER_ACC = 514;
  localparam int CREDIT_W = 6;

endpackage
