// Switching element top level

module sbs
  import sbs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LINKS-1:0]              ingress_valid,
  input  logic [LINKS*DATA_BITS-1:0]    ingress_data,
  output logic [LINKS*FILL_BITS-1:0]    ingress_fill,
  output logic [LINKS-1:0]              egress_valid,
  output logic [LINKS*DATA_BITS-1:0]    egress_data,
  input  logic [LINKS*FILL_BITS-1:0]    egress_fill,
  input  logic                          apb_clk,
  input  logic                          apb_rst_n,
  input  logic                          apb_psel,
  input  logic                          apb_penable,
  input  logic                          apb_pwrite,
  input  logic [11:0]                   apb_paddr,
  input  logic [31:0]                   apb_pwdata,
  output logic [31:0]                   apb_prdata,
  output logic                          apb_pready,
  output logic                          apb_pslverr,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0]    scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]    scan_out
);

  // Resets
  logic                                        reset;
  logic                                        reset_delayed;

  // Ingress
  logic [LINKS-1:0][DATA_BITS-1:0]             link_data;
  logic [LINKS-1:0]                            lookup;
  logic [LINKS-1:0]                            header_valid;
  logic [LINKS-1:0][TIMESTAMP_BITS-1:0]        header_timestamp;
  logic [LINKS-1:0][DESTINATION_BITS-1:0]      header_destination;
  logic [LINKS-1:0]                            header_priority;
  logic [LINKS-1:0][BEATS-1:0][DATA_BITS-1:0]  aligned_data;
  logic [LINKS-1:0]                            framing_cut;
  logic [LINKS-1:0]                            framing_early;

  // Route table, dispatch and free map
  logic [LINKS-1:0][DESTINATION_BITS-1:0]      route_index;
  logic [LINKS-1:0]                            route_mask;
  logic                                        route_write;
  logic [DESTINATION_BITS-1:0]                 route_write_index;
  logic [LINKS-1:0]                            route_write_mask;
  logic [LINKS-1:0]                            route_read_mask;
  logic [LINKS-1:0][FILL_BITS-1:0]             fill;
  logic [LINKS-1:0][FILL_BITS-1:0]             dispatch_fill;
  logic                                        slot_available;
  logic [SLOT_BITS-1:0]                        free_slot;
  logic                                        allocate;
  logic [COUNT_BITS-1:0]                       occupancy;
  logic [FILL_BITS-1:0]                        fill_level;
  logic                                        dispatch_valid;
  logic [SLOT_BITS-1:0]                        dispatch_slot;
  logic [2:0]                                  dispatch_link;
  logic [TIMESTAMP_BITS-1:0]                   dispatch_timestamp;
  logic                                        dispatch_priority;
  logic                                        dispatch_eligible;
  logic                                        drop_unroutable;
  logic                                        drop_no_slot;

  // Bank ports
  logic [BANKS-1:0]                            write_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]             write_slot;
  logic [BANKS-1:0][DATA_BITS-1:0]             write_data;
  logic [BANKS-1:0]                            read_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]             read_slot;
  logic [BANKS-1:0][DATA_BITS-1:0]             read_data;
  logic [BANKS-1:0]                            data_valid;
  logic [2:0]                                  candidate_link;
  logic [BANKS-1:0]                            candidate_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]             candidate_slot;
  logic [BANKS-1:0][TIMESTAMP_BITS-1:0]        candidate_timestamp;
  logic                                        bank_reset_n;
  logic [BANKS:0][BANK_SCAN_CHAINS-1:0]        bank_scan;

  // Merge and schedulers
  logic                                        winner_valid;
  logic [SLOT_BITS-1:0]                        winner_slot;
  logic [LINKS-1:0]                            request;
  logic [LINKS-1:0]                            holding;
  logic [LINKS-1:0][SLOT_BITS-1:0]             held_slot;
  logic [LINKS-1:0][DATA_BITS-1:0]             egress_beat;

  // Registers
  logic                                        register_request;
  logic [9:0]                                  register_address;
  logic                                        register_write;
  logic [LINKS-1:0]                            register_data;
  logic                                        register_acknowledge;
  logic [31:0]                                 register_read_data;

  // Reset the core
  sbs_core_reset u_core_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset         (reset),
    .reset_delayed (reset_delayed)
  );

  // Register the downstream fill levels
  always_ff @(posedge clk) begin
    fill <= egress_fill;
  end

  // Copy the fill levels for dispatch
  // The input register sits at the east edge and dispatch in the west, so
  // dispatch reads this second stage and sees each level one cycle later
  // than the schedulers do.
  always_ff @(posedge clk) begin
    dispatch_fill <= fill;
  end

  // Receive the links
  // The framers take the delayed reset, so they leave reset in the cycle in
  // which ingress_fill first drops below 15.
  assign link_data = ingress_data;

  for (genvar i = 0; i < LINKS; i++) begin : g_ingress
    sbs_ingress u_ingress (
      .clk                (clk),
      .reset              (reset_delayed),
      .test_mode          (test_mode),
      .link_valid         (ingress_valid[i]),
      .link_data          (link_data[i]),
      .lookup             (lookup[i]),
      .header_valid       (header_valid[i]),
      .header_timestamp   (header_timestamp[i]),
      .header_destination (header_destination[i]),
      .header_priority    (header_priority[i]),
      .aligned_data       (aligned_data[i]),
      .framing_cut        (framing_cut[i]),
      .framing_early      (framing_early[i])
    );
  end

  // Look up routes
  sbs_route_table u_route_table (
    .clk          (clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .write_enable (route_write),
    .write_index  (route_write_index),
    .write_mask   (route_write_mask),
    .lookup_index (route_index),
    .lookup_mask  (route_mask),
    .read_index   (route_write_index),
    .read_mask    (route_read_mask)
  );

  // Dispatch the headers
  sbs_dispatch u_dispatch (
    .clk                (clk),
    .reset              (reset),
    .lookup             (lookup),
    .header_valid       (header_valid),
    .header_timestamp   (header_timestamp),
    .header_destination (header_destination),
    .header_priority    (header_priority),
    .route_index        (route_index),
    .route_mask         (route_mask),
    .egress_fill        (dispatch_fill),
    .issue_valid        (read_valid[0]),
    .slot_available     (slot_available),
    .free_slot          (free_slot),
    .allocate           (allocate),
    .dispatch_valid     (dispatch_valid),
    .dispatch_slot      (dispatch_slot),
    .dispatch_link      (dispatch_link),
    .dispatch_timestamp (dispatch_timestamp),
    .dispatch_priority  (dispatch_priority),
    .dispatch_eligible  (dispatch_eligible),
    .drop_unroutable    (drop_unroutable),
    .drop_no_slot       (drop_no_slot)
  );

  // Allocate and free slots
  sbs_free_map u_free_map (
    .clk            (clk),
    .reset          (reset),
    .allocate       (allocate),
    .slot_available (slot_available),
    .free_slot      (free_slot),
    .release_valid  (read_valid[0]),
    .release_slot   (read_slot[0]),
    .occupancy      (occupancy),
    .fill_level     (fill_level)
  );

  assign ingress_fill = {LINKS{fill_level}};

  // Write the beats
  sbs_write_rotator u_write_rotator (
    .clk            (clk),
    .reset          (reset),
    .dispatch_valid (dispatch_valid),
    .dispatch_slot  (dispatch_slot),
    .aligned_data   (aligned_data),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_data     (write_data)
  );

  // Merge the bank candidates
  sbs_merge u_merge (
    .clk                 (clk),
    .reset               (reset),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid),
    .candidate_slot      (candidate_slot),
    .candidate_timestamp (candidate_timestamp),
    .request             (request),
    .winner_valid        (winner_valid),
    .winner_slot         (winner_slot)
  );

  // Schedule each egress link
  for (genvar j = 0; j < LINKS; j++) begin : g_scheduler
    sbs_scheduler #(
      .LINK (j)
    ) u_scheduler (
      .clk          (clk),
      .reset        (reset),
      .egress_fill  (fill[j]),
      .winner_valid (winner_valid),
      .winner_slot  (winner_slot),
      .bypass_valid (dispatch_valid && !dispatch_eligible),
      .bypass_link  (dispatch_link),
      .bypass_slot  (dispatch_slot),
      .request      (request[j]),
      .holding      (holding[j]),
      .held_slot    (held_slot[j])
    );
  end

  // Read the beats
  sbs_read_rotator u_read_rotator (
    .clk        (clk),
    .reset      (reset),
    .holding    (holding),
    .held_slot  (held_slot),
    .read_valid (read_valid),
    .read_slot  (read_slot),
    .data_valid (data_valid)
  );

  // Send the beats
  sbs_output_rotator u_output_rotator (
    .clk          (clk),
    .reset        (reset),
    .data_valid   (data_valid),
    .read_data    (read_data),
    .egress_valid (egress_valid),
    .egress_data  (egress_beat)
  );

  assign egress_data = egress_beat;

  // Check that the phase counters agree
  // Every unit that works by phase keeps its own counter, to avoid one
  // select net across the die. All are cleared by the core reset.
  always @(posedge clk) begin
    if (!reset) begin
      assert (u_write_rotator.phase == u_dispatch.phase);
      assert (u_merge.phase == u_dispatch.phase);
      assert (u_read_rotator.phase == u_dispatch.phase);
      assert (u_output_rotator.phase == u_dispatch.phase);
    end
  end

  for (genvar j = 0; j < LINKS; j++) begin : g_phase_check
    always @(posedge clk) begin
      if (!reset) begin
        assert (g_scheduler[j].u_scheduler.phase == u_dispatch.phase);
      end
    end
  end

  // Serve the APB
  sbs_apb_slave u_apb_slave (
    .apb_clk         (apb_clk),
    .apb_rst_n       (apb_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (register_request),
    .request_address (register_address),
    .request_write   (register_write),
    .request_data    (register_data),
    .acknowledge     (register_acknowledge),
    .core_read_data  (register_read_data),
    .core_reset      (reset_delayed)
  );

  sbs_core_registers u_core_registers (
    .clk             (clk),
    .reset           (reset),
    .request         (register_request),
    .request_address (register_address),
    .request_write   (register_write),
    .request_data    (register_data),
    .acknowledge     (register_acknowledge),
    .read_data       (register_read_data),
    .cell_received   (dispatch_valid),
    .cell_sent       (read_valid[0]),
    .drop_unroutable (drop_unroutable),
    .drop_no_slot    (drop_no_slot),
    .framing_cut     (framing_cut),
    .framing_early   (framing_early),
    .occupancy       (occupancy),
    .route_write     (route_write),
    .route_index     (route_write_index),
    .route_mask      (route_write_mask),
    .route_read_mask (route_read_mask)
  );

  // Store the cells in the banks
  // The banks take the delayed core reset, which comes from a register.
  // Scan chains 0 and 1 run through the banks, and chains 2 and 3 are
  // stitched at placement. The banks are chained from bank 0 along the south
  // row and back along the north row (0, 4, 5, 6, 7, 3, 2, 1), so that both
  // ends lie below the scan pins and no hop crosses the die.
  // candidate_priority stays open until the merge compares priority.
  assign bank_reset_n = !reset_delayed;
  assign bank_scan[0] = scan_in[BANK_SCAN_CHAINS-1:0];

  sbs_bank u_bank_0 (
    .clk                 (clk),
    .rst_n               (bank_reset_n),
    .bank_index          (3'd0),
    .write_valid         (write_valid[0]),
    .write_slot          (write_slot[0]),
    .write_data          (write_data[0]),
    .read_valid          (read_valid[0]),
    .read_slot           (read_slot[0]),
    .read_data           (read_data[0]),
    .header_valid        (dispatch_valid),
    .header_slot         (dispatch_slot),
    .header_timestamp    (dispatch_timestamp),
    .header_link         (dispatch_link),
    .header_priority     (dispatch_priority),
    .header_eligible     (dispatch_eligible),
    .clear_valid         (winner_valid),
    .clear_slot          (winner_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid[0]),
    .candidate_slot      (candidate_slot[0]),
    .candidate_timestamp (candidate_timestamp[0]),
    .candidate_priority  (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan[0]),
    .scan_out            (bank_scan[1])
  );

  sbs_bank u_bank_1 (
    .clk                 (clk),
    .rst_n               (bank_reset_n),
    .bank_index          (3'd1),
    .write_valid         (write_valid[1]),
    .write_slot          (write_slot[1]),
    .write_data          (write_data[1]),
    .read_valid          (read_valid[1]),
    .read_slot           (read_slot[1]),
    .read_data           (read_data[1]),
    .header_valid        (dispatch_valid),
    .header_slot         (dispatch_slot),
    .header_timestamp    (dispatch_timestamp),
    .header_link         (dispatch_link),
    .header_priority     (dispatch_priority),
    .header_eligible     (dispatch_eligible),
    .clear_valid         (winner_valid),
    .clear_slot          (winner_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid[1]),
    .candidate_slot      (candidate_slot[1]),
    .candidate_timestamp (candidate_timestamp[1]),
    .candidate_priority  (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan[7]),
    .scan_out            (bank_scan[8])
  );

  sbs_bank u_bank_2 (
    .clk                 (clk),
    .rst_n               (bank_reset_n),
    .bank_index          (3'd2),
    .write_valid         (write_valid[2]),
    .write_slot          (write_slot[2]),
    .write_data          (write_data[2]),
    .read_valid          (read_valid[2]),
    .read_slot           (read_slot[2]),
    .read_data           (read_data[2]),
    .header_valid        (dispatch_valid),
    .header_slot         (dispatch_slot),
    .header_timestamp    (dispatch_timestamp),
    .header_link         (dispatch_link),
    .header_priority     (dispatch_priority),
    .header_eligible     (dispatch_eligible),
    .clear_valid         (winner_valid),
    .clear_slot          (winner_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid[2]),
    .candidate_slot      (candidate_slot[2]),
    .candidate_timestamp (candidate_timestamp[2]),
    .candidate_priority  (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan[6]),
    .scan_out            (bank_scan[7])
  );

  sbs_bank u_bank_3 (
    .clk                 (clk),
    .rst_n               (bank_reset_n),
    .bank_index          (3'd3),
    .write_valid         (write_valid[3]),
    .write_slot          (write_slot[3]),
    .write_data          (write_data[3]),
    .read_valid          (read_valid[3]),
    .read_slot           (read_slot[3]),
    .read_data           (read_data[3]),
    .header_valid        (dispatch_valid),
    .header_slot         (dispatch_slot),
    .header_timestamp    (dispatch_timestamp),
    .header_link         (dispatch_link),
    .header_priority     (dispatch_priority),
    .header_eligible     (dispatch_eligible),
    .clear_valid         (winner_valid),
    .clear_slot          (winner_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid[3]),
    .candidate_slot      (candidate_slot[3]),
    .candidate_timestamp (candidate_timestamp[3]),
    .candidate_priority  (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan[5]),
    .scan_out            (bank_scan[6])
  );

  sbs_bank u_bank_4 (
    .clk                 (clk),
    .rst_n               (bank_reset_n),
    .bank_index          (3'd4),
    .write_valid         (write_valid[4]),
    .write_slot          (write_slot[4]),
    .write_data          (write_data[4]),
    .read_valid          (read_valid[4]),
    .read_slot           (read_slot[4]),
    .read_data           (read_data[4]),
    .header_valid        (dispatch_valid),
    .header_slot         (dispatch_slot),
    .header_timestamp    (dispatch_timestamp),
    .header_link         (dispatch_link),
    .header_priority     (dispatch_priority),
    .header_eligible     (dispatch_eligible),
    .clear_valid         (winner_valid),
    .clear_slot          (winner_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid[4]),
    .candidate_slot      (candidate_slot[4]),
    .candidate_timestamp (candidate_timestamp[4]),
    .candidate_priority  (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan[1]),
    .scan_out            (bank_scan[2])
  );

  sbs_bank u_bank_5 (
    .clk                 (clk),
    .rst_n               (bank_reset_n),
    .bank_index          (3'd5),
    .write_valid         (write_valid[5]),
    .write_slot          (write_slot[5]),
    .write_data          (write_data[5]),
    .read_valid          (read_valid[5]),
    .read_slot           (read_slot[5]),
    .read_data           (read_data[5]),
    .header_valid        (dispatch_valid),
    .header_slot         (dispatch_slot),
    .header_timestamp    (dispatch_timestamp),
    .header_link         (dispatch_link),
    .header_priority     (dispatch_priority),
    .header_eligible     (dispatch_eligible),
    .clear_valid         (winner_valid),
    .clear_slot          (winner_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid[5]),
    .candidate_slot      (candidate_slot[5]),
    .candidate_timestamp (candidate_timestamp[5]),
    .candidate_priority  (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan[2]),
    .scan_out            (bank_scan[3])
  );

  sbs_bank u_bank_6 (
    .clk                 (clk),
    .rst_n               (bank_reset_n),
    .bank_index          (3'd6),
    .write_valid         (write_valid[6]),
    .write_slot          (write_slot[6]),
    .write_data          (write_data[6]),
    .read_valid          (read_valid[6]),
    .read_slot           (read_slot[6]),
    .read_data           (read_data[6]),
    .header_valid        (dispatch_valid),
    .header_slot         (dispatch_slot),
    .header_timestamp    (dispatch_timestamp),
    .header_link         (dispatch_link),
    .header_priority     (dispatch_priority),
    .header_eligible     (dispatch_eligible),
    .clear_valid         (winner_valid),
    .clear_slot          (winner_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid[6]),
    .candidate_slot      (candidate_slot[6]),
    .candidate_timestamp (candidate_timestamp[6]),
    .candidate_priority  (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan[3]),
    .scan_out            (bank_scan[4])
  );

  sbs_bank u_bank_7 (
    .clk                 (clk),
    .rst_n               (bank_reset_n),
    .bank_index          (3'd7),
    .write_valid         (write_valid[7]),
    .write_slot          (write_slot[7]),
    .write_data          (write_data[7]),
    .read_valid          (read_valid[7]),
    .read_slot           (read_slot[7]),
    .read_data           (read_data[7]),
    .header_valid        (dispatch_valid),
    .header_slot         (dispatch_slot),
    .header_timestamp    (dispatch_timestamp),
    .header_link         (dispatch_link),
    .header_priority     (dispatch_priority),
    .header_eligible     (dispatch_eligible),
    .clear_valid         (winner_valid),
    .clear_slot          (winner_slot),
    .candidate_link      (candidate_link),
    .candidate_valid     (candidate_valid[7]),
    .candidate_slot      (candidate_slot[7]),
    .candidate_timestamp (candidate_timestamp[7]),
    .candidate_priority  (),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (bank_scan[4]),
    .scan_out            (bank_scan[5])
  );

  assign scan_out = {(TOP_SCAN_CHAINS - BANK_SCAN_CHAINS)'(0), bank_scan[BANKS]};

endmodule
