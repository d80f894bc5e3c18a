// Ring node 5'h0B with the register file and the ring side of the crossings.
// Every ring byte runs through a four-stage shift register and leaves four
// cycles after it arrived. When a packet's data byte has just entered, its
// address and header sit in the next two stages, so we execute it there and
// patch the header and the data byte as they move on.
module krx_ring_if #(
  parameter int NUM_TAPS = 128
) (
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         scan_en,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         command_request,
  output logic [1:0]   command_code,
  input  logic         command_acknowledge,
  input  logic         core_ready,
  input  logic         status_request,
  input  logic [6:0]   status_word,
  output logic         status_acknowledge,
  output logic [127:0] key,
  output logic [95:0]  seed,
  output logic [31:0]  counter,
  output logic [2:0]   seg_count,
  output logic [5:0]   seg_len,
  output logic [1:0]   noise_taps,
  output logic [7:0]   peak_frac,
  output logic [7:0]   noise_mult,
  output logic [7:0]   index_tol,
  output logic [7:0]   amp_ratio,
  output logic [1:0]   readback_seg,
  output logic [9:0]   win_start,
  output logic [5:0]   amp_shift
);

  localparam logic [4:0] NODE = 5'h0B;
  localparam int REGISTERS = 43;
  localparam logic [7:0] TAP_GROUPS = 8'(NUM_TAPS / 8);

  localparam logic [7:0] ADDRESS_SEED = 8'h10;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h30;
  localparam logic [7:0] ADDRESS_STATUS = 8'h31;
  localparam logic [7:0] ADDRESS_TAP_GROUPS = 8'h32;

  // Synchronizers
  logic ready_seen;
  logic acknowledge_seen;
  logic status_request_seen;

  krx_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk      (clk_ring),
    .rst_n    (rst_ring_n),
    .async_in ({core_ready, command_acknowledge, status_request}),
    .sync_out ({ready_seen, acknowledge_seen, status_request_seen})
  );

  // Byte pipeline framing
  logic [3:0] stage_valid;
  logic [1:0] position;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      stage_valid <= '0;
      position    <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], ring_in_valid};
      if (ring_in_valid && stage_valid[0] && position != 2'd2) begin
        position <= position + 2'd1;
      end else begin
        position <= 2'd0;
      end
    end
  end

  // Byte pipeline data
  logic [7:0] stage0_byte;
  logic [7:0] stage1_byte;
  logic [7:0] stage2_byte;
  logic [7:0] data_next;
  logic [7:0] header_next;
  logic       clk_stage0;
  logic       clk_stage1;
  logic       clk_stage2;
  logic       clk_stage3;

  krx_clock_gate u_gate_stage0 (
    .clk         (clk_ring),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_stage0)
  );

  krx_clock_gate u_gate_stage1 (
    .clk         (clk_ring),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_stage1)
  );

  krx_clock_gate u_gate_stage2 (
    .clk         (clk_ring),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_stage2)
  );

  // The output byte is reset because the ring must read zero until the
  // first byte after a reset comes out.
  krx_clock_gate u_gate_stage3 (
    .clk         (clk_ring),
    .enable      (stage_valid[2] || !rst_ring_n),
    .test_enable (scan_en),
    .gated_clk   (clk_stage3)
  );

  always_ff @(posedge clk_stage0) begin
    stage0_byte <= ring_in_data;
  end

  always_ff @(posedge clk_stage1) begin
    stage1_byte <= data_next;
  end

  always_ff @(posedge clk_stage2) begin
    stage2_byte <= stage1_byte;
  end

  always_ff @(posedge clk_stage3) begin
    if (!rst_ring_n) begin
      ring_out_data <= '0;
    end else begin
      ring_out_data <= header_next;
    end
  end

  assign ring_out_valid = stage_valid[3];

  // Packet decode
  // Stage 0 holds the data byte, stage 1 the address and stage 2 the header.
  logic [7:0] packet_data;
  logic [7:0] packet_address;
  logic [7:0] packet_header;
  logic       execute;
  logic       is_read;

  assign packet_data = stage0_byte;
  assign packet_address = stage1_byte;
  assign packet_header = stage2_byte;
  assign execute = stage_valid[0] && position == 2'd2 && packet_header[4:0] == NODE && !packet_header[6];
  assign is_read = packet_header[7];

  logic measurement_address;
  logic command_address;
  logic known_address;

  assign measurement_address = packet_address < 8'(REGISTERS);
  assign command_address = packet_address == ADDRESS_COMMAND;
  assign known_address = measurement_address || command_address || packet_address == ADDRESS_STATUS || packet_address == ADDRESS_TAP_GROUPS;

  // Command check
  logic [7:0] registers [REGISTERS];
  logic       command_valid;
  logic       start_unusable;
  logic       command_blocked;
  logic [1:0] command_next;

  assign command_valid = packet_data == 8'h01 || packet_data == 8'h02 || packet_data == 8'h04;
  assign start_unusable = packet_data == 8'h01 && (registers[6'h20][2:0] == 3'd0 || registers[6'h20][2:0] > 3'd4 || registers[6'h21][5:0] == 6'd0);
  assign command_blocked = !ready_seen || command_request || acknowledge_seen || start_unusable;
  assign command_next = packet_data[2] ? 2'd3 : packet_data[1:0];

  logic refused;
  logic register_write;
  logic command_issue;
  logic command_refuse;

  always_comb begin
    if (is_read) begin
      refused = !known_address;
    end else if (measurement_address) begin
      refused = command_request;
    end else if (command_address) begin
      refused = !command_valid || command_blocked;
    end else begin
      refused = 1'b1;
    end
  end

  // A packet whose data byte meets the first reset edge writes nothing.
  assign register_write = rst_ring_n && execute && !is_read && measurement_address && !command_request;
  assign command_issue = execute && !is_read && command_address && command_valid && !command_blocked;
  assign command_refuse = execute && !is_read && command_address && command_valid && command_blocked;

  // Read data
  logic [6:0] status_copy;
  logic       refused_flag;
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'h00;
    for (int index = int'(ADDRESS_SEED); index < REGISTERS; index++) begin
      if (packet_address == 8'(index)) begin
        read_value = registers[index];
      end
    end
    if (packet_address == ADDRESS_STATUS) begin
      read_value = {ready_seen, refused_flag || status_copy[6], status_copy[5:0]};
    end
    if (packet_address == ADDRESS_TAP_GROUPS) begin
      read_value = TAP_GROUPS;
    end
  end

  // Patching in flight
  assign data_next = (execute && is_read) ? read_value : packet_data;
  assign header_next = execute ? {packet_header[7], 1'b1, refused, packet_header[4:0]} : packet_header;

  // Register file
  // Measurement registers keep their values through a ring reset, so that a
  // reset never changes a value that the core may be copying. Their gates
  // hang below one branch gate, enabled by the OR of their enables.
  logic [REGISTERS-1:0] register_enable;
  logic                 register_branch_enable;
  logic                 clk_registers;

  assign register_branch_enable = |register_enable;

  krx_clock_gate u_branch_gate (
    .clk         (clk_ring),
    .enable      (register_branch_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_registers)
  );

  for (genvar index = 0; index < REGISTERS; index++) begin : g_register
    logic clk_register;

    assign register_enable[index] = register_write && packet_address == 8'(index);

    krx_clock_gate u_gate (
      .clk         (clk_registers),
      .enable      (register_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (clk_register)
    );

    logic [7:0] value;

    always_ff @(posedge clk_register) begin
      value <= packet_data;
    end

    assign registers[index] = value;
  end

  // Register branch checks
  always @(posedge clk_ring) begin
    if (rst_ring_n && !scan_en) begin
      assert (register_branch_enable || register_enable == '0)
        else $error("ring_if: a register gate opens while the register branch is shut");
      assert (!register_branch_enable || register_enable != '0)
        else $error("ring_if: the register branch opens with no register gate open");
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_key
    assign key[127 - 8 * index -: 8] = registers[index];
  end

  for (genvar index = 0; index < 12; index++) begin : g_seed
    assign seed[95 - 8 * index -: 8] = registers[16 + index];
  end

  for (genvar index = 0; index < 4; index++) begin : g_counter
    assign counter[31 - 8 * index -: 8] = registers[28 + index];
  end

  assign seg_count = registers[6'h20][2:0];
  assign seg_len = registers[6'h21][5:0];
  assign noise_taps = registers[6'h22][1:0];
  assign peak_frac = registers[6'h23];
  assign noise_mult = registers[6'h24];
  assign index_tol = registers[6'h25];
  assign amp_ratio = registers[6'h26];
  assign readback_seg = registers[6'h27][1:0];
  assign win_start = {registers[6'h29][1:0], registers[6'h28]};
  assign amp_shift = registers[6'h2A][5:0];

  // Command request
  // The request doubles as the register lock. It falls when the core's
  // acknowledge is seen, or without one when ready falls under it.
  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      command_request <= 1'b0;
      refused_flag    <= 1'b0;
    end else begin
      if (command_issue) begin
        command_request <= 1'b1;
      end else if (acknowledge_seen || !ready_seen) begin
        command_request <= 1'b0;
      end
      if (command_issue) begin
        refused_flag <= 1'b0;
      end else if (command_refuse || (command_request && !acknowledge_seen && !ready_seen)) begin
        refused_flag <= 1'b1;
      end
    end
  end

  // Command code
  logic clk_code;

  krx_clock_gate u_gate_code (
    .clk         (clk_ring),
    .enable      (command_issue),
    .test_enable (scan_en),
    .gated_clk   (clk_code)
  );

  always_ff @(posedge clk_code) begin
    command_code <= command_next;
  end

  // Status handshake
  logic status_load;
  logic clk_status;

  assign status_load = status_request_seen && !status_acknowledge;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      status_acknowledge <= 1'b0;
    end else if (status_load) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  // The core sends no word in its reset, so we clear the copy while its
  // ready level is seen low.
  krx_clock_gate u_gate_status (
    .clk         (clk_ring),
    .enable      (status_load || !ready_seen || !rst_ring_n),
    .test_enable (scan_en),
    .gated_clk   (clk_status)
  );

  always_ff @(posedge clk_status) begin
    if (!rst_ring_n || !ready_seen) begin
      status_copy <= '0;
    end else begin
      status_copy <= status_word;
    end
  end

endmodule
