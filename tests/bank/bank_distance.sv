// Shortest same-address distances at the eight CIR banks of the testbench
module bank_distance;

  localparam int BANKS = 8;
  localparam int ADDRESSES = 256;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  longint shortest_write_read [BANKS];
  longint shortest_read_write [BANKS];
  longint reads [BANKS];
  longint writes [BANKS];

  // The banks are watched at their own ports. An access counts at the clock
  // edge that samples its enable, and a read and a write of one address at
  // the same edge are 0 cycles apart in both directions.
  for (genvar phase = 0; phase < BANKS; phase++) begin : g_bank
    wire       clk = korcula_rrx_tb.dut.gen_phase[phase].u_slice.u_bank.clk;
    wire       read_enable = korcula_rrx_tb.dut.gen_phase[phase].u_slice.u_bank.read_enable;
    wire [7:0] read_address = korcula_rrx_tb.dut.gen_phase[phase].u_slice.u_bank.read_address;
    wire       write_enable = korcula_rrx_tb.dut.gen_phase[phase].u_slice.u_bank.write_enable;
    wire [7:0] write_address = korcula_rrx_tb.dut.gen_phase[phase].u_slice.u_bank.write_address;

    longint cycle = 0;
    longint last_read [ADDRESSES];
    longint last_write [ADDRESSES];

    initial begin
      shortest_write_read[phase] = NEVER;
      shortest_read_write[phase] = NEVER;
      reads[phase] = 0;
      writes[phase] = 0;
      for (int address = 0; address < ADDRESSES; address++) begin
        last_read[address] = -1;
        last_write[address] = -1;
      end
    end

    always @(posedge clk) begin
      bit read;
      bit write;
      read  = read_enable === 1'b1;
      write = write_enable === 1'b1;

      if (read && last_write[read_address] >= 0 && cycle - last_write[read_address] < shortest_write_read[phase])
        shortest_write_read[phase] = cycle - last_write[read_address];
      if (write && last_read[write_address] >= 0 && cycle - last_read[write_address] < shortest_read_write[phase])
        shortest_read_write[phase] = cycle - last_read[write_address];
      if (read && write && read_address == write_address) begin
        shortest_write_read[phase] = 0;
        shortest_read_write[phase] = 0;
      end

      if (read) begin
        last_read[read_address] = cycle;
        reads[phase]++;
      end
      if (write) begin
        last_write[write_address] = cycle;
        writes[phase]++;
      end
      cycle++;
    end
  end

  function automatic string cycles(longint distance);
    return distance == NEVER ? "none" : $sformatf("%0d", distance);
  endfunction

  // Summary
  final begin
    longint write_read;
    longint read_write;
    write_read = NEVER;
    read_write = NEVER;
    for (int phase = 0; phase < BANKS; phase++) begin
      $display("bank %0d: %0d reads, %0d writes, shortest write to read %s, read to write %s cycles",
               phase, reads[phase], writes[phase], cycles(shortest_write_read[phase]), cycles(shortest_read_write[phase]));
      if (shortest_write_read[phase] < write_read) write_read = shortest_write_read[phase];
      if (shortest_read_write[phase] < read_write) read_write = shortest_read_write[phase];
    end
    $display("BANK DISTANCE write_to_read %s read_to_write %s", cycles(write_read), cycles(read_write));
  end

endmodule
