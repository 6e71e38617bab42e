// Bank partition testbench

`timescale 1ns/1ps

module sbs_bank_tb;

  import sbs_pkg::*;

  localparam int MAX_VECTORS = 16384;
  localparam int RESET_CYCLES = 8;
  localparam int ERROR_LIMIT = 20;
  localparam logic [15:0] BANK_MAGIC = 16'h5B4C;

  // Read the run options
  logic clk = 1'b0;
  real period_ns = 0.941;
  string test = "workload";
  int seed = 1;
  string case_file;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  initial begin
    realtime high_ns;
    #0;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  // Instantiate the partition
  logic                      rst_n = 1'b0;
  logic [2:0]                bank_index = 3'd0;
  logic                      write_valid = 1'b0;
  logic [SLOT_BITS-1:0]      write_slot = '0;
  logic [DATA_BITS-1:0]      write_data = '0;
  logic                      read_valid = 1'b0;
  logic [SLOT_BITS-1:0]      read_slot = '0;
  logic [DATA_BITS-1:0]      read_data;
  logic                      header_valid = 1'b0;
  logic [SLOT_BITS-1:0]      header_slot = '0;
  logic [TIMESTAMP_BITS-1:0] header_timestamp = '0;
  logic [2:0]                header_link = '0;
  logic                      header_priority = 1'b0;
  logic                      header_eligible = 1'b0;
  logic                      clear_valid = 1'b0;
  logic [SLOT_BITS-1:0]      clear_slot = '0;
  logic [2:0]                candidate_link = '0;
  logic                      candidate_valid;
  logic [SLOT_BITS-1:0]      candidate_slot;
  logic [TIMESTAMP_BITS-1:0] candidate_timestamp;
  logic                      candidate_priority;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  sbs_bank dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .bank_index          (bank_index),
    .write_valid         (write_valid),
    .write_slot          (write_slot),
    .write_data          (write_data),
    .read_valid          (read_valid),
    .read_slot           (read_slot),
    .read_data           (read_data),
    .header_valid        (header_valid),
    .header_slot         (header_slot),
    .header_timestamp    (header_timestamp),
    .header_link         (header_link),
    .header_priority     (header_priority),
    .header_eligible     (header_eligible),
    .clear_valid         (clear_valid),
    .clear_slot          (clear_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid),
    .candidate_slot      (candidate_slot),
    .candidate_timestamp (candidate_timestamp),
    .candidate_priority  (candidate_priority),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  // Hold the generated vectors
  logic [127:0] vectors [0:MAX_VECTORS];
  int vector_count = 0;
  int errors = 0;
  int candidate_checks = 0;
  int candidate_hits = 0;
  int read_checks = 0;

  function automatic logic [63:0] data_word(int cycle);
    logic [63:0] value;
    value = (64'(cycle) + 64'd1) * 64'h9E3779B97F4A7C15;
    return value ^ (value >> 29);
  endfunction

  function automatic string slot_text(logic valid, logic [SLOT_BITS-1:0] slot,
                                      logic [TIMESTAMP_BITS-1:0] timestamp, logic priority_bit);
    if (!valid) begin
      return "none";
    end
    return $sformatf("slot %0d ts %0d pri %0d", slot, timestamp, priority_bit);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR %s", message);
    end
  endtask

  task automatic finish_run();
    $display("candidate checks %0d (%0d with a candidate), read checks %0d", candidate_checks,
             candidate_hits, read_checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // Compare outputs, then drive inputs
  task automatic apply_vector(int cycle, logic [127:0] vector);
    logic [SLOT_BITS-1:0] expected_slot;
    logic [63:0] expected_word;

    if (vector[64]) begin
      candidate_checks++;
      expected_slot = SLOT_BITS'(vector[74:66]);
      if (vector[65]) begin
        candidate_hits++;
      end
      if (candidate_valid !== vector[65]
          || (vector[65] && (candidate_slot !== expected_slot || candidate_timestamp !== vector[86:75]
                             || candidate_priority !== vector[87]))) begin
        fail($sformatf("cycle %0d candidate for link %0d: got %s, expected %s", cycle,
                       vectors[cycle - 1][60:58], slot_text(candidate_valid, candidate_slot,
                       candidate_timestamp, candidate_priority), slot_text(vector[65], expected_slot,
                       vector[86:75], vector[87])));
      end
    end

    if (vector[88]) begin
      read_checks++;
      expected_word = data_word(int'(vector[104:89]));
      if (read_data !== expected_word) begin
        fail($sformatf("cycle %0d read_data %h, expected %h (written in cycle %0d)", cycle, read_data,
                       expected_word, vector[104:89]));
      end
    end

    rst_n <= !vector[0];
    write_valid <= vector[1];
    write_slot <= SLOT_BITS'(vector[10:2]);
    write_data <= vector[1] ? data_word(cycle) : '0;
    read_valid <= vector[11];
    read_slot <= SLOT_BITS'(vector[20:12]);
    header_valid <= vector[21];
    header_slot <= SLOT_BITS'(vector[30:22]);
    header_timestamp <= vector[42:31];
    header_link <= vector[45:43];
    header_priority <= vector[46];
    header_eligible <= vector[47];
    clear_valid <= vector[48];
    clear_slot <= SLOT_BITS'(vector[57:49]);
    candidate_link <= vector[60:58];
  endtask

  // Load the case
  initial begin
    logic [127:0] header;

    foreach (vectors[index]) begin
      vectors[index] = '0;
    end
    if (test == "workload" || test == "ties") begin
      case_file = {"tests/cases/bank_", test, ".hex"};
    end else if (test == "random") begin
      case_file = $sformatf("tests/cases/bank_random_%0d.hex", seed);
    end else begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
    $readmemh(case_file, vectors);
    header = vectors[0];
    vector_count = int'(header[31:16]);
    if (header[15:0] != BANK_MAGIC || vector_count == 0 || vector_count > MAX_VECTORS) begin
      $display("BENCH FAIL %s is missing or not a bank case", case_file);
      $finish;
    end
    if (int'(header[39:32]) != SLOTS_PER_BANK) begin
      $display("BENCH FAIL %s was generated for %0d slots per bank, the design has %0d", case_file,
               header[39:32], SLOTS_PER_BANK);
      $finish;
    end
    bank_index = header[42:40];
    $display("test %s: %0d cycles from %s, bank_index %0d", test, vector_count, case_file, bank_index);
  end

  // Run the vectors
  initial begin
    #1;
    repeat (RESET_CYCLES) @(negedge clk);
    for (int cycle = 0; cycle < vector_count; cycle++) begin
      @(negedge clk);
      apply_vector(cycle, vectors[cycle + 1]);
      if (cycle % 500 == 0) begin
        $display("cycle %0d of %0d, %0d errors", cycle, vector_count, errors);
      end
      if (errors > ERROR_LIMIT) begin
        finish_run();
      end
    end
    @(negedge clk);
    finish_run();
  end

  // Stop a hung run
  initial begin
    #1;
    #((RESET_CYCLES + MAX_VECTORS + 100) * period_ns);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
