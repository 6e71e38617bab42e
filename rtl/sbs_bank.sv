// Bank partition

module sbs_bank
  import sbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2:0]                  bank_index,

  input  logic                        write_valid,
  input  logic [SLOT_BITS-1:0]        write_slot,
  input  logic [DATA_BITS-1:0]        write_data,

  input  logic                        read_valid,
  input  logic [SLOT_BITS-1:0]        read_slot,
  output logic [DATA_BITS-1:0]        read_data,

  input  logic                        header_valid,
  input  logic [SLOT_BITS-1:0]        header_slot,
  input  logic [TIMESTAMP_BITS-1:0]   header_timestamp,
  input  logic [2:0]                  header_link,
  input  logic                        header_priority,
  input  logic                        header_eligible,

  input  logic                        clear_valid,
  input  logic [SLOT_BITS-1:0]        clear_slot,

  input  logic [2:0]                  candidate_link,
  output logic                        candidate_valid,
  output logic [SLOT_BITS-1:0]        candidate_slot,
  output logic [TIMESTAMP_BITS-1:0]   candidate_timestamp,
  output logic                        candidate_priority,

  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out
);

  logic                      reset_n_q;
  logic [2:0]                bank_index_q;
  logic                      write_valid_q;
  logic [SLOT_BITS-1:0]      write_slot_q;
  logic [DATA_BITS-1:0]      write_data_q;
  logic                      read_valid_q;
  logic [SLOT_BITS-1:0]      read_slot_q;
  logic                      read_pending;
  logic [DATA_BITS-1:0]      sram_read_data;
  logic                      header_valid_q;
  logic [SLOT_BITS-1:0]      header_slot_q;
  logic [TIMESTAMP_BITS-1:0] header_timestamp_q;
  logic [2:0]                header_link_q;
  logic                      header_priority_q;
  logic                      header_eligible_q;
  logic                      clear_valid_q;
  logic [SLOT_BITS-1:0]      clear_slot_q;
  logic [2:0]                candidate_link_q;
  logic [LOCAL_BITS-1:0]     candidate_index;

  logic [SLOTS_PER_BANK-1:0]                     entry_eligible;
  logic [SLOTS_PER_BANK-1:0][TIMESTAMP_BITS-1:0] entry_timestamp;
  logic [SLOTS_PER_BANK-1:0][2:0]                entry_link;
  logic [SLOTS_PER_BANK-1:0]                     entry_priority;

  // The input registers have no reset. The top holds its own outputs low in
  // reset, and a reset from the registered copy would drop a transfer made
  // in the first cycle after the reset ends.
  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
    bank_index_q <= bank_index;
    write_valid_q <= write_valid;
    write_slot_q <= write_slot;
    write_data_q <= write_data;
    read_valid_q <= read_valid;
    read_slot_q <= read_slot;
    header_valid_q <= header_valid;
    header_slot_q <= header_slot;
    header_timestamp_q <= header_timestamp;
    header_link_q <= header_link;
    header_priority_q <= header_priority;
    header_eligible_q <= header_eligible;
    clear_valid_q <= clear_valid;
    clear_slot_q <= clear_slot;
    candidate_link_q <= candidate_link;
  end

  // Buffer the beats
  sbs_sram u_sram (
    .clk           (clk),
    .write_enable  (write_valid_q),
    .write_address (write_slot_q),
    .write_data    (write_data_q),
    .read_enable   (read_valid_q),
    .read_address  (read_slot_q),
    .read_data     (sram_read_data)
  );

  // Register the read data
  always_ff @(posedge clk) begin
    read_pending <= read_valid_q;
    if (read_pending) begin
      read_data <= sram_read_data;
    end
  end

  // Hold the slot headers
  sbs_bank_table u_table (
    .clk              (clk),
    .reset_n          (reset_n_q),
    .test_mode        (test_mode),
    .bank_index       (bank_index_q),
    .header_valid     (header_valid_q),
    .header_slot      (header_slot_q),
    .header_timestamp (header_timestamp_q),
    .header_link      (header_link_q),
    .header_priority  (header_priority_q),
    .header_eligible  (header_eligible_q),
    .clear_valid      (clear_valid_q),
    .clear_slot       (clear_slot_q),
    .entry_eligible   (entry_eligible),
    .entry_timestamp  (entry_timestamp),
    .entry_link       (entry_link),
    .entry_priority   (entry_priority)
  );

  // Select the oldest slot per link
  sbs_bank_tree u_tree (
    .clk                 (clk),
    .entry_eligible      (entry_eligible),
    .entry_timestamp     (entry_timestamp),
    .entry_link          (entry_link),
    .entry_priority      (entry_priority),
    .candidate_link      (candidate_link_q),
    .candidate_valid     (candidate_valid),
    .candidate_index     (candidate_index),
    .candidate_timestamp (candidate_timestamp),
    .candidate_priority  (candidate_priority)
  );

  assign candidate_slot = {candidate_index, bank_index_q};

  // Tie scan_out low until the chains are stitched after synthesis
  assign scan_out = '0;

endmodule
