// Core registers

module sbs_core_registers
  import sbs_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Handshake from the APB domain
  input  logic                        request,
  input  logic [9:0]                  request_address,
  input  logic                        request_write,
  input  logic [LINKS-1:0]            request_data,
  output logic                        acknowledge,
  output logic [31:0]                 read_data,

  // Events and status
  input  logic                        cell_received,
  input  logic                        cell_sent,
  input  logic                        drop_unroutable,
  input  logic                        drop_no_slot,
  input  logic [LINKS-1:0]            framing_cut,
  input  logic [LINKS-1:0]            framing_early,
  input  logic [COUNT_BITS-1:0]       occupancy,

  // Route table
  output logic                        route_write,
  output logic [DESTINATION_BITS-1:0] route_index,
  output logic [LINKS-1:0]            route_mask,
  input  logic [LINKS-1:0]            route_read_mask
);

  logic        request_synced;
  logic        access;
  logic        is_route;
  logic [31:0] register_value;

  logic [31:0] received_count;
  logic [31:0] sent_count;
  logic [31:0] unroutable_count;
  logic [31:0] no_slot_count;
  logic [31:0] cut_count;
  logic [31:0] early_count;

  logic [3:0]  cut_sum;
  logic [3:0]  early_sum;
  logic [3:0]  cuts;
  logic [3:0]  early_starts;

  // Synchronize the request
  sbs_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Serve a new request once, then follow it down
  assign access = request_synced && !acknowledge;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // Write a route entry
  assign is_route    = request_address[9:6] == 4'b0001;
  assign route_write = access && request_write && is_route;
  assign route_index = request_address[DESTINATION_BITS-1:0];
  assign route_mask  = request_data;

  // Read the addressed register
  always_comb begin
    register_value = '0;
    if (is_route) begin
      register_value[LINKS-1:0] = route_read_mask;
    end else begin
      case (request_address)
        10'h002: register_value[COUNT_BITS-1:0] = occupancy;
        10'h004: register_value = received_count;
        10'h005: register_value = sent_count;
        10'h006: register_value = unroutable_count;
        10'h007: register_value = no_slot_count;
        10'h008: register_value = cut_count;
        10'h009: register_value = early_count;
        default: register_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= register_value;
    end
  end

  // Add up the framing errors of all links
  // The sums are registered to keep the adders out of the counter paths.
  always_comb begin
    cut_sum   = '0;
    early_sum = '0;
    for (int i = 0; i < LINKS; i++) begin
      cut_sum   = cut_sum + 4'(framing_cut[i]);
      early_sum = early_sum + 4'(framing_early[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cuts         <= '0;
      early_starts <= '0;
    end else begin
      cuts         <= cut_sum;
      early_starts <= early_sum;
    end
  end

  // Count events
  always_ff @(posedge clk) begin
    if (reset) begin
      received_count   <= '0;
      sent_count       <= '0;
      unroutable_count <= '0;
      no_slot_count    <= '0;
      cut_count        <= '0;
      early_count      <= '0;
    end else begin
      received_count   <= received_count + 32'(cell_received);
      sent_count       <= sent_count + 32'(cell_sent);
      unroutable_count <= unroutable_count + 32'(drop_unroutable);
      no_slot_count    <= no_slot_count + 32'(drop_no_slot);
      cut_count        <= cut_count + 32'(cuts);
      early_count      <= early_count + 32'(early_starts);
    end
  end

endmodule
