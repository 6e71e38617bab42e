// Switching element parameters

package sbs_pkg;

  // Buffer size
  localparam int LINKS = 8;
  localparam int BEATS = 8;
  localparam int BANKS = 8;
  localparam int DATA_BITS = 64;
  localparam int SLOTS_PER_BANK = 32;
  localparam int SLOTS = BANKS * SLOTS_PER_BANK;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int LOCAL_BITS = $clog2(SLOTS_PER_BANK);
  localparam int SRAM_WORDS = 128;
  localparam int SRAMS_PER_BANK = (SLOTS + SRAM_WORDS - 1) / SRAM_WORDS;

  // Header fields in beat 0
  localparam int TIMESTAMP_BITS = 12;
  localparam int TIMESTAMP_LSB = 0;
  localparam int DESTINATION_BITS = 6;
  localparam int DESTINATION_LSB = 16;
  localparam int PRIORITY_BIT = 24;

  // Flow control
  localparam int FILL_BITS = 4;
  localparam int FILL_STOP = 15;
  localparam int STOP_RESERVE = 32;
  localparam int STOP_OCCUPANCY = SLOTS - STOP_RESERVE;
  localparam int COUNT_BITS = SLOT_BITS + 1;

  // Core reset stretch in clk cycles
  localparam int RESET_STRETCH = 64;

  // Scan chains
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = 4;

endpackage
