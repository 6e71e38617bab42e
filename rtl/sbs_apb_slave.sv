// APB slave

module sbs_apb_slave
  import sbs_pkg::*;
(
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Handshake into the core domain
  output logic                    request,
  output logic [9:0]              request_address,
  output logic                    request_write,
  output logic [LINKS-1:0]        request_data,
  input  logic                    acknowledge,
  input  logic [31:0]             core_read_data,
  input  logic                    core_reset
);

  localparam logic [31:0] IDENTIFICATION = 32'h5342_5301;

  logic       apb_reset_n;
  logic       apb_reset;
  logic       acknowledge_synced;
  logic       core_in_reset;

  logic [9:0] word;
  logic       is_identification;
  logic       is_status;
  logic       is_core;
  logic       is_route;
  logic       access_error;
  logic       start;
  logic       access_phase;
  logic       busy;

  // Synchronize the reset and the core's signals
  sbs_reset_sync u_reset_sync (
    .clk         (apb_clk),
    .reset_n_in  (apb_rst_n),
    .reset_n_out (apb_reset_n)
  );

  assign apb_reset = !apb_reset_n;

  sbs_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  sbs_sync u_core_reset_sync (
    .clk      (apb_clk),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // Decode the address
  assign word              = apb_paddr[11:2];
  assign is_identification = word == 10'h000;
  assign is_status         = word == 10'h001;
  assign is_route          = word[9:6] == 4'b0001;
  assign is_core           = word == 10'h002 || (word >= 10'h004 && word <= 10'h009) || is_route;
  assign access_error      = !(is_identification || is_status || is_core) || (apb_pwrite && !is_route);

  // Start on a setup phase, or on an access phase held over a reset
  assign start = apb_psel && !(apb_penable && apb_pready) && !busy;

  // The core's answer completes only an access phase on the bus. A master
  // that ended its access at an APB reset may have begun the next one
  // before the reset reaches these registers; that access then waits and
  // gets a handshake of its own.
  assign access_phase = apb_psel && apb_penable;

  // Answer locally, or pass the access to the core
  // A new request waits for the acknowledge of the last one to fall, which
  // after an APB reset can take a few cycles.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      request     <= 1'b0;
      busy        <= 1'b0;
    end else if (busy) begin
      apb_pready  <= access_phase && (acknowledge_synced || core_in_reset);
      apb_pslverr <= access_phase && !acknowledge_synced && core_in_reset;
      request     <= !acknowledge_synced && !core_in_reset;
      busy        <= !acknowledge_synced && !core_in_reset;
    end else if (start && (access_error || !is_core || core_in_reset)) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= access_error || is_core;
    end else if (start && !acknowledge_synced) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      request     <= 1'b1;
      busy        <= 1'b1;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  // Hold the access for the core
  always_ff @(posedge apb_clk) begin
    if (start) begin
      request_address <= word;
      request_write   <= apb_pwrite;
      request_data    <= apb_pwdata[LINKS-1:0];
    end
  end

  // Return the read data with the response
  always_ff @(posedge apb_clk) begin
    if (busy) begin
      apb_prdata <= acknowledge_synced ? core_read_data : '0;
    end else if (access_error) begin
      apb_prdata <= '0;
    end else if (is_identification) begin
      apb_prdata <= IDENTIFICATION;
    end else if (is_status) begin
      apb_prdata <= {31'b0, !core_in_reset};
    end else begin
      apb_prdata <= '0;
    end
  end

endmodule
