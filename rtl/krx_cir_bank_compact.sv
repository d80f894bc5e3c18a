// CIR bank of the compact derivative: two-port 64x32 SRAM, port A reads, port B writes
module krx_cir_bank #(
  parameter int TAPS = 12
) (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  if (TAPS > 16) begin : g_too_many_taps
    $error("krx_cir_bank: %0d taps a segment need more than the compact bank's 16 words a segment (at most 128 taps)", TAPS);
  end

  // SRAM address 16s + q
  // The slice addresses tap 8q + j of segment s as {s, 1'b0, q[4:0]}, as with
  // the 256-word bank. Bit 5 is always zero and bit 4 is zero with at most 16
  // taps a segment, so both are dropped. The derivative keeps the module name,
  // and its file list takes this file in place of krx_cir_bank.sv.
  logic [5:0] sram_read_address;
  logic [5:0] sram_write_address;

  assign sram_read_address  = {read_address[7:6], read_address[3:0]};
  assign sram_write_address = {write_address[7:6], write_address[3:0]};

  // No bit masks and no BIST port on this macro; DLY tied high as the
  // datasheet asks
  RM_IHPSG13_2P_64x32_c2 u_sram (
    .A_CLK  (clk),
    .A_MEN  (read_enable),
    .A_WEN  (1'b0),
    .A_REN  (read_enable),
    .A_ADDR (sram_read_address),
    .A_DIN  (32'd0),
    .A_DLY  (1'b1),
    .A_DOUT (read_data),
    .B_CLK  (clk),
    .B_MEN  (write_enable),
    .B_WEN  (write_enable),
    .B_REN  (1'b0),
    .B_ADDR (sram_write_address),
    .B_DIN  (write_data),
    .B_DLY  (1'b1),
    .B_DOUT ()
  );

  // Address map check
  // An access whose address bits 5:4 are not zero would land on another
  // segment's words, since the SRAM drops them.
  always @(posedge clk) begin
    if (read_enable) begin
      assert (read_address[5:4] == 2'b00)
        else $error("cir_bank: read address %h lies outside the 16 words of its segment", read_address);
    end
    if (write_enable) begin
      assert (write_address[5:4] == 2'b00)
        else $error("cir_bank: write address %h lies outside the 16 words of its segment", write_address);
    end
  end

  // Collision check, on the SRAM's own addresses
  // The two clock pins get their own taps up to 0.4 ns apart, and the SRAM
  // resolves no collision between its ports, so no address may be written and
  // read in one cycle or in two cycles in a row. The check also runs through
  // a reset, because the SRAM takes an access at a reset edge like any other,
  // and it waits for a known enable, which the first reset gives. Only the
  // checks read the last cycle's access, so synthesis drops their registers.
  logic       last_read;
  logic [5:0] last_read_address;
  logic       last_write;
  logic [5:0] last_write_address;

  always @(posedge clk) begin
    if (read_enable || write_enable) begin
      assert (!(read_enable && write_enable && sram_read_address == sram_write_address)
              && !(read_enable && last_write && sram_read_address == last_write_address)
              && !(write_enable && last_read && sram_write_address == last_read_address))
        else $error("cir_bank: an address is written and read less than two cycles apart");
    end
    last_read          <= read_enable;
    last_read_address  <= sram_read_address;
    last_write         <= write_enable;
    last_write_address <= sram_write_address;
  end

endmodule
