// CIR readback stream
// One tap is read a cycle, in tap order, while the words issued and not yet
// taken fit in the seven word slots: a five-word queue, the output register
// under the pins and its skid word. Every word arrives in the queue, which is
// the register stage between the banks and the pins. Seven slots cover the
// loop from a read to the transfer that frees its slot, so the stream runs at
// one word a cycle while readback_ready stays high.
module krx_readback #(
  parameter int NUM_TAPS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [1:0]   segment,
  output logic [7:0]   read_valid,
  output logic [7:0]   read_address,
  input  logic [255:0] read_data,
  output logic [31:0]  readback_data,
  output logic         readback_valid,
  input  logic         readback_ready,
  output logic         busy
);

  localparam logic [7:0] LAST_TAP = 8'(NUM_TAPS - 1);
  localparam logic [2:0] SLOTS = 3'd7;
  localparam logic [2:0] LAST_ENTRY = 3'd4;

  logic issuing;
  logic [7:0] issue_tap;
  logic [1:0] read_segment;
  logic [2:0] outstanding;
  logic taken;
  logic [2:0] in_flight;
  logic [2:0] arrival_bank;

  logic [31:0] queue [5];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [2:0] queue_count;

  logic skid_valid;
  logic [31:0] skid_data;

  // Credits
  // A slot is held from the read's issue to its word's transfer. The transfer
  // is seen through a register, so that readback_ready reaches only the output
  // stage, and the count in use is the held count less that transfer.
  logic [2:0] in_use;
  logic issue;
  logic control_clk;

  // taken comes from under the pins, so it enters the issue as one term.
  assign in_use = outstanding - {2'd0, taken};
  assign issue = issuing && (outstanding != SLOTS || taken);

  krx_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n || start || busy),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      issuing <= 1'b0;
      outstanding <= 3'd0;
      taken <= 1'b0;
      in_flight <= 3'd0;
      read_valid <= 8'd0;
      read_address <= 8'd0;
    end else begin
      busy <= start || (busy && (issuing || in_use != 3'd0));
      issuing <= start || (issuing && !(issue && issue_tap == LAST_TAP));
      outstanding <= in_use + {2'd0, issue};
      taken <= readback_valid && readback_ready;
      in_flight <= {in_flight[1:0], |read_valid};
      read_valid <= issue ? 8'd1 << issue_tap[2:0] : 8'd0;
      read_address <= issue ? {read_segment, 1'b0, issue_tap[7:3]} : 8'd0;
    end
  end

  logic tap_clk;

  krx_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (start || issue),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (start) begin
      issue_tap <= 8'd0;
      read_segment <= segment;
    end else begin
      issue_tap <= issue_tap + 8'd1;
    end
  end

  // Arrivals
  logic arrival;
  logic [31:0] arrival_data;
  logic bank_clk;

  assign arrival = in_flight[2];
  assign arrival_data = read_data[32 * arrival_bank +: 32];

  krx_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (start || arrival),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    arrival_bank <= start ? 3'd0 : arrival_bank + 3'd1;
  end

  // Queue
  // Words leave the queue for the output stage while the skid word is free.
  // The queue never holds more than five, because it only grows while the
  // output register and the skid word hold two of the seven slots.
  logic queue_empty;
  logic push;
  logic [31:0] push_data;
  logic queue_pop;
  logic queue_push;
  logic pointer_clk;

  assign queue_empty = queue_count == 3'd0;
  assign push = !skid_valid && !queue_empty;
  assign queue_pop = push;
  assign queue_push = arrival;

  // Five entries leave three pointer codes unused, and they read entry 0.
  always_comb begin
    push_data = queue[0];
    for (int e = 1; e < 5; e++) begin
      if (queue_read == 3'(e)) begin
        push_data = queue[e];
      end
    end
  end

  krx_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (!rst_n || queue_push || queue_pop),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= (queue_write == LAST_ENTRY) ? 3'd0 : queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == LAST_ENTRY) ? 3'd0 : queue_read + 3'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  for (genvar e = 0; e < 5; e++) begin : g_entry
    logic entry_clk;
    logic [31:0] entry;

    krx_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_write == 3'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrival_data;
    end

    assign queue[e] = entry;
  end

  // Output register and skid word
  // readback_ready is the last select in front of the output register and
  // reaches no clock gate's enable, which is timed a clock tree earlier.
  logic output_free;
  logic [31:0] next_word;
  logic [31:0] held_word;
  logic output_clk;
  logic skid_clk;

  assign output_free = !readback_valid || readback_ready;

  // The valids share the control gate, since both are low whenever busy is.
  always_ff @(posedge control_clk) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      readback_valid <= skid_valid || push || !output_free;
      skid_valid <= !output_free && (skid_valid || push);
    end
  end

  krx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (skid_valid || push),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  assign next_word = skid_valid ? skid_data : push_data;
  assign held_word = readback_valid ? readback_data : next_word;

  always_ff @(posedge output_clk) begin
    readback_data <= readback_ready ? next_word : held_word;
  end

  krx_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
  end

endmodule
