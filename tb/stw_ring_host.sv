`timescale 1ns/1ps

module stw_ring_host (
  input  logic       rclk,
  output logic [7:0] ring_in,
  output logic       ring_in_valid,
  input  logic [7:0] ring_out,
  input  logic       ring_out_valid
);

  localparam logic [7:0] NODE_ADDRESS = 8'h53;
  localparam logic [7:0] HOST_ADDRESS = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] NO_STATUS = 8'hFF;     // returned when no response came back

  localparam int PASS_LATENCY = 2;              // rclk cycles, ring_in to ring_out
  localparam int RESPONSE_TIMEOUT = 200;        // rclk cycles after the last request byte

  // STATE
  int unsigned cycle;                           // rclk cycles, counted at the falling edge
  int unsigned errors;
  int unsigned packet_start;                    // cycle of the first byte of the last packet sent
  int unsigned valid_dropped;                   // cycle in which ring_in_valid last fell
  int expected;                                 // packets still owed on ring_out
  bit response_due;
  realtime sample_time = -1.0;
  event sampled;

  // RING_OUT RECORD
  logic [7:0] current_bytes[$];
  int unsigned current_start;
  logic [7:0] seen_bytes[$];
  int unsigned seen_starts[$];
  int seen_lengths[$];

  initial begin
    ring_in = '0;
    ring_in_valid = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns ring host: %s", $realtime, message);
  endtask

  // Inputs are driven and outputs sampled at the falling edge, half a period away
  // from the edge on which the node samples and updates, so that no race depends
  // on the simulator's event order.
  always @(negedge rclk) begin
    cycle++;
    sample_time = $realtime;

    if ($isunknown(ring_out_valid))
      fail("ring_out_valid unknown");
    else if (ring_out_valid) begin
      if ($isunknown(ring_out))
        fail("ring_out unknown in a packet");
      if (current_bytes.size() == 0) begin
        current_start = cycle;
        if (expected <= 0)
          fail($sformatf("unexpected packet on ring_out, first byte 0x%02h", ring_out));
      end
      current_bytes.push_back(ring_out);
    end else begin
      if (ring_out !== 8'h00)
        fail($sformatf("ring_out is 0x%02h between packets", ring_out));
      if (current_bytes.size() != 0) begin
        seen_starts.push_back(current_start);
        seen_lengths.push_back(current_bytes.size());
        foreach (current_bytes[i])
          seen_bytes.push_back(current_bytes[i]);
        current_bytes.delete();
      end
    end

    -> sampled;
  end

  // TIMING
  task automatic step(input int count = 1);
    repeat (count) @(sampled);
  endtask

  task automatic align();
    if ($realtime != sample_time)
      @(sampled);
  endtask

  // SENDING
  task automatic send(input logic [7:0] bytes[$]);
    align();
    if (cycle == valid_dropped)
      step();
    if (response_due)
      fail("testbench sent a packet while a response was due");
    if (bytes.size() == 0)
      return;
    if (bytes[0] == NODE_ADDRESS)
      response_due = 1'b1;
    expected++;

    packet_start = cycle;
    foreach (bytes[i]) begin
      ring_in = bytes[i];
      ring_in_valid = 1'b1;
      step();
    end
    valid_dropped = cycle;
    ring_in = '0;
    ring_in_valid = 1'b0;
  endtask

  // A packet sent across a reset of the node can be ignored whole, so the host
  // owes nothing for it. The caller checks that nothing comes back.
  task automatic send_unanswered(input logic [7:0] bytes[$]);
    send(bytes);
    response_due = 1'b0;
    expected--;
  endtask

  task automatic idle(input int count);
    align();
    step(count);
  endtask

  // RECEIVING
  task automatic receive(output logic [7:0] bytes[$], output int unsigned start,
                         input int timeout, output bit found);
    int waited = 0;

    align();
    while (seen_lengths.size() == 0 && waited < timeout) begin
      step();
      waited++;
    end

    bytes.delete();
    found = seen_lengths.size() != 0;
    if (!found)
      return;
    start = seen_starts.pop_front();
    repeat (seen_lengths.pop_front())
      bytes.push_back(seen_bytes.pop_front());
    expected--;
  endtask

  task automatic get_response(output logic [7:0] bytes[$]);
    int unsigned start;
    bit found;

    receive(bytes, start, RESPONSE_TIMEOUT, found);
    response_due = 1'b0;
    if (!found) begin
      expected--;
      fail($sformatf("no response within %0d rclk cycles", RESPONSE_TIMEOUT));
      return;
    end
    if (bytes.size() < 3 || bytes[0] != HOST_ADDRESS || bytes[1] != NODE_ADDRESS)
      fail($sformatf("malformed response %p", bytes));
  endtask

  // Checks that nothing arrives on ring_out for the given number of cycles.
  task automatic expect_silence(input int count);
    align();
    repeat (count) begin
      step();
      if (current_bytes.size() != 0 || seen_lengths.size() != 0) begin
        fail("packet on ring_out where none is owed");
        discard();
        return;
      end
    end
  endtask

  // Drops whatever was recorded, after a ring reset cut a packet short.
  task automatic discard();
    seen_bytes.delete();
    seen_starts.delete();
    seen_lengths.delete();
    expected = 0;
    response_due = 1'b0;
  endtask

  // Hands over every packet recorded so far, joined, and forgets what is owed.
  task automatic collect(output logic [7:0] bytes[$], output int packets);
    bytes = seen_bytes;
    packets = seen_lengths.size();
    discard();
  endtask

  // REQUESTS
  task automatic request(input logic [7:0] bytes[$], output logic [7:0] response[$]);
    send(bytes);
    get_response(response);
  endtask

  task automatic write(input logic [15:0] address, input logic [63:0] words[$],
                       output logic [7:0] status);
    logic [7:0] bytes[$];
    logic [7:0] response[$];

    bytes = {NODE_ADDRESS, COMMAND_WRITE, address[15:8], address[7:0]};
    foreach (words[i])
      for (int b = 7; b >= 0; b--)
        bytes.push_back(words[i][8*b +: 8]);

    request(bytes, response);
    status = response.size() >= 3 ? response[2] : NO_STATUS;
    if (response.size() != 0 && response.size() != 3)
      fail($sformatf("write to 0x%04h answered with %0d bytes", address, response.size()));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [63:0] word,
                            output logic [7:0] status);
    logic [63:0] words[$];

    words.push_back(word);
    write(address, words, status);
  endtask

  // A read response carries its word when the status is done or refused. Other
  // codes may come with or without one, and any word with them must be zero.
  task automatic read(input logic [15:0] address, output logic [63:0] data,
                      output logic [7:0] status);
    logic [7:0] response[$];

    request({NODE_ADDRESS, COMMAND_READ, address[15:8], address[7:0]}, response);
    status = response.size() >= 3 ? response[2] : NO_STATUS;
    data = '0;
    if (response.size() == 11)
      for (int b = 0; b < 8; b++)
        data = {data[55:0], response[3 + b]};

    if (response.size() == 0)
      return;
    if (response.size() != 11 && (status == 8'h00 || status == 8'h01 || response.size() != 3))
      fail($sformatf("read of 0x%04h with status 0x%02h answered with %0d bytes",
                     address, status, response.size()));
    if (status != 8'h00 && status != 8'h02 && data != '0)
      fail($sformatf("read of 0x%04h with status 0x%02h returned data 0x%016h",
                     address, status, data));
  endtask

  // PASS-THROUGH
  task automatic check_passed(input logic [7:0] bytes[$], input int unsigned start);
    logic [7:0] seen[$];
    int unsigned seen_start;
    bit found;

    receive(seen, seen_start, PASS_LATENCY + bytes.size() + 2, found);
    if (!found)
      fail($sformatf("pass-through packet to 0x%02h lost", bytes[0]));
    else if (seen != bytes)
      fail($sformatf("pass-through packet changed: sent %p, seen %p", bytes, seen));
    else if (seen_start - start != PASS_LATENCY)
      fail($sformatf("pass-through latency %0d rclk cycles", seen_start - start));
  endtask

  task automatic pass_through(input logic [7:0] bytes[$]);
    int unsigned start;

    send(bytes);
    start = packet_start;
    check_passed(bytes, start);
  endtask

endmodule
