// Bank SRAM wrapper

module sbs_sram
  import sbs_pkg::*;
(
  input  logic                 clk,
  input  logic                 write_enable,
  input  logic [SLOT_BITS-1:0] write_address,
  input  logic [DATA_BITS-1:0] write_data,
  input  logic                 read_enable,
  input  logic [SLOT_BITS-1:0] read_address,
  output logic [DATA_BITS-1:0] read_data
);

  localparam int WORD_BITS = $clog2(SRAM_WORDS);
  localparam int MACRO_BITS = SLOT_BITS - WORD_BITS;

  logic [SRAMS_PER_BANK-1:0][DATA_BITS-1:0] macro_data;
  logic [MACRO_BITS-1:0]                    read_macro;

  // Place word slot mod 128 in macro slot / 128
  for (genvar macro = 0; macro < SRAMS_PER_BANK; macro++) begin : bank_macro
    logic write_hit;
    logic read_hit;

    assign write_hit = write_enable && (write_address[SLOT_BITS-1:WORD_BITS] == MACRO_BITS'(macro));
    assign read_hit = read_enable && (read_address[SLOT_BITS-1:WORD_BITS] == MACRO_BITS'(macro));

    fakeregfile_128x64 u_macro (
      .rdata_out (macro_data[macro]),
      .wdata_in  (write_data),
      .raddr_in  (read_address[WORD_BITS-1:0]),
      .waddr_in  (write_address[WORD_BITS-1:0]),
      .wmask_in  ({DATA_BITS{1'b1}}),
      .wen_in    (write_hit),
      .ren_in    (read_hit),
      .wclk      (clk),
      .rclk      (clk)
    );
  end

  // Remember the macro last read
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_macro <= read_address[SLOT_BITS-1:WORD_BITS];
    end
  end

  assign read_data = macro_data[read_macro];

  // Check for a read and write of one word on one edge
  always @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_address != read_address);
    end
  end

endmodule
