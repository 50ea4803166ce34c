// Meiningen-TXHM shared constants

package txhm_pkg;

  // correlator lags evaluated per clk_core cycle (2, 4 or 8)
  parameter int LAGS_PER_CYCLE = 4;

  // capture and array sizes
  parameter int SAMPLES = 512;
  parameter int MAX_LAG = 64;
  parameter int ELEMENTS = 64;
  parameter int PARTITIONS = 4;
  parameter int CHAN_CHAINS = 8;
  parameter int TOP_CHAINS = 8;

endpackage
