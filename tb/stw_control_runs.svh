  // CONTROL RUNS

  typedef logic [7:0] byte_queue [$];
  typedef logic [63:0] word_queue [$];

  localparam logic [63:0] MAP_MASK = 64'h0000_FFFF_FFFF_FFFF;

  // REGISTER VALUES
  function automatic logic [63:0] seam_value(input int start, input int width, input int step);
    return {23'd0, 9'(step), 9'd0, 7'(width), 4'd0, 12'(start)};
  endfunction

  function automatic logic [63:0] reset_value(input logic [15:0] address);
    if (address == STATUS)
      return 64'h1;
    if (address == STAGGER)
      return 64'h5;
    if (address == SEAM0)
      return seam_value(960, 64, 4);
    if (address == SEAM0 + 16'd1)
      return seam_value(1920, 64, 4);
    if (address == SEAM0 + 16'd2)
      return seam_value(2880, 64, 4);
    if (address >= MAP && address < MAP + 16'd16 && address[1:0] == 2'd1)
      return 64'h1 << 36;
    return '0;
  endfunction

  // Bit 0 is set, so the value never equals a MAP reset value.
  function automatic logic [63:0] random_map();
    return {16'd0, 16'($urandom), $urandom | 32'd1};
  endfunction

  function automatic word_queue random_words(input int count);
    word_queue words;

    repeat (count)
      words.push_back({$urandom, $urandom});
    return words;
  endfunction

  // PACKETS
  function automatic byte_queue write_packet(input logic [15:0] address, input word_queue words);
    byte_queue bytes;

    bytes = {host.NODE_ADDRESS, host.COMMAND_WRITE, address[15:8], address[7:0]};
    foreach (words[i])
      for (int b = 7; b >= 0; b--)
        bytes.push_back(words[i][8*b +: 8]);
    return bytes;
  endfunction

  function automatic byte_queue read_packet(input logic [15:0] address);
    return {host.NODE_ADDRESS, host.COMMAND_READ, address[15:8], address[7:0]};
  endfunction

  function automatic byte_queue random_bytes(input int count);
    byte_queue bytes;

    repeat (count)
      bytes.push_back(8'($urandom));
    return bytes;
  endfunction

  function automatic logic [63:0] response_word(input byte_queue response);
    logic [63:0] word = '0;

    for (int b = 3; b < 11 && b < response.size(); b++)
      word = {word[55:0], response[b]};
    return word;
  endfunction

  // CHECKED ACCESS
  task automatic check_write(input string label, input logic [15:0] address,
                             input logic [63:0] word, input logic [7:0] expected);
    logic [7:0] status;

    host.write_word(address, word, status);
    if (status !== expected)
      fail($sformatf("%s: write of 0x%016h to 0x%04h gave status 0x%02h, expected 0x%02h",
                     label, word, address, status, expected));
  endtask

  task automatic check_burst(input string label, input logic [15:0] address,
                             input word_queue words, input logic [7:0] expected);
    logic [7:0] status;

    host.write(address, words, status);
    if (status !== expected)
      fail($sformatf("%s: %0d-word burst to 0x%04h gave status 0x%02h, expected 0x%02h",
                     label, words.size(), address, status, expected));
  endtask

  task automatic check_read(input string label, input logic [15:0] address,
                            input logic [63:0] expected);
    logic [63:0] data;
    logic [7:0] status;

    host.read(address, data, status);
    if (status !== DONE)
      fail($sformatf("%s: read of 0x%04h gave status 0x%02h", label, address, status));
    else if (data !== expected)
      fail($sformatf("%s: read of 0x%04h gave 0x%016h, expected 0x%016h",
                     label, address, data, expected));
  endtask

  task automatic check_refused_read(input string label, input logic [15:0] address);
    logic [63:0] data;
    logic [7:0] status;

    host.read(address, data, status);
    if (status !== REFUSED)
      fail($sformatf("%s: read of 0x%04h gave status 0x%02h, expected refused",
                     label, address, status));
  endtask

  // Sends a packet for this node and checks the status of its one response. A
  // write is answered with three bytes. Anything else may carry a word, which
  // must then be zero.
  task automatic check_packet(input string label, input byte_queue bytes,
                              input logic [7:0] expected);
    byte_queue response;

    host.request(bytes, response);
    if (response.size() < 3)
      return;
    if (response[2] !== expected)
      fail($sformatf("%s: status 0x%02h, expected 0x%02h", label, response[2], expected));
    if (bytes.size() > 1 && bytes[1] == host.COMMAND_WRITE && response.size() != 3)
      fail($sformatf("%s: %0d response bytes to a write", label, response.size()));
    if (response.size() != 3 && response.size() != 11)
      fail($sformatf("%s: %0d response bytes", label, response.size()));
    if (response_word(response) !== '0)
      fail($sformatf("%s: response carries 0x%016h", label, response_word(response)));
  endtask

  task automatic check_reset_state(input string label, input logic [63:0] flags,
                                   input bit every_map);
    logic [15:0] addresses[$];

    addresses = {CONTROL, STATUS, STAGGER, SEAM0, SEAM0 + 16'd1, SEAM0 + 16'd2,
                 BIST_CONTROL, BIST_STATUS, LINE_COUNT, OFFSET};
    for (int i = 0; i < 16; i++)
      if (every_map || i % 5 == 0)
        addresses.push_back(MAP + 16'(i));
    foreach (addresses[i])
      check_read(label, addresses[i], reset_value(addresses[i]));
    check_read(label, FLAGS, flags);
  endtask

  // RESET PULSES
  int unsigned ring_open_cycle;                 // first host cycle that the node must answer

  // Asserts rrst_n 10 ns after the given number of rising rclk edges and holds it
  // for exactly the minimum 160 ns. The node leaves reset on the second rising
  // edge after the release, sees ring_in_valid low on the third and takes a first
  // byte on the fourth, which the host drives from its fourth falling edge.
  task automatic pulse_rrst(input int edges);
    repeat (edges) @(posedge rclk);
    #10ns;
    rrst_n = 1'b0;
    #1ns;
    if (ring_out_valid !== 1'b0 || ring_out !== 8'h00)
      fail("ring_out not idle 1 ns after rrst_n fell");
    #159ns;
    rrst_n = 1'b1;
    ring_open_cycle = host.cycle + 4;
  endtask

  task automatic wait_ring_open();
    host.align();
    while (host.cycle < ring_open_cycle)
      host.step();
  endtask

  // Asserts prst_n one nanosecond after the first rising pclk edge past the given
  // time, for exactly 160 ns.
  task automatic pulse_prst(input realtime after);
    if (after > $realtime)
      #(after - $realtime);
    @(posedge pclk);
    #1ns;
    prst_n = 1'b0;
    #1ns;
    if ({out_valid, out_sol, out_eol, out_pixel} !== '0)
      fail("pixel outputs not idle 1 ns after prst_n fell");
    #159ns;
    prst_n = 1'b1;
  endtask

  // RING
  task automatic run_ring();
    word_queue words;
    word_queue table0;
    word_queue table1;
    byte_queue packet;
    byte_queue first;
    byte_queue second;
    byte_queue third;
    byte_queue response;
    int unsigned first_start;
    int unsigned second_start;
    int unsigned third_start;
    logic [15:0] unmapped[$];
    int widths[$];

    unmapped = {16'h0007, 16'h000C, 16'h000F, 16'h0020, 16'h00FF, 16'h0140, 16'h01FF,
                16'h0240, 16'h0300, 16'h8000, 16'hFFFF};
    widths = {0, 1, 63, 65, 66, 127};
    host.idle(4);

    // RESET VALUES
    check_reset_state("reset", 64'h0, 1'b1);

    // READ AND WRITE
    check_write("stagger", STAGGER, 64'hFFFF_FFFF_FFFF_FFFA, DONE);
    check_read("stagger", STAGGER, 64'hA);
    check_write("seam 1", SEAM0 + 16'd1, seam_value(1000, 2, 100) | 64'hFFFF_FE00_FF80_F000, DONE);
    check_read("seam 1", SEAM0 + 16'd1, seam_value(1000, 2, 100));
    words = random_words(16);
    check_burst("map", MAP, words, DONE);
    for (int i = 0; i < 16; i += 3)
      check_read("map", MAP + 16'(i), words[i] & MAP_MASK);
    check_write("bist control", BIST_CONTROL, 64'hFFFF_FFFF_FFFF_FFFE, DONE);
    check_read("bist control", BIST_CONTROL, 64'h0);
    check_read("bist control", BIST_STATUS, 64'h0);

    // NO REGISTER
    foreach (unmapped[i])
      check_packet($sformatf("read of 0x%04h", unmapped[i]), read_packet(unmapped[i]), NO_REGISTER);
    check_write("read-only status", STATUS, 64'hFFFF_FFFF_FFFF_FFFF, NO_REGISTER);
    check_read("read-only status", STATUS, 64'h1);
    check_write("read-only bist status", BIST_STATUS, 64'hFFFF_FFFF_FFFF_FFFF, NO_REGISTER);
    check_read("read-only bist status", BIST_STATUS, 64'h0);
    check_write("read-only line count", LINE_COUNT, 64'hFFFF, NO_REGISTER);
    check_read("read-only line count", LINE_COUNT, 64'h0);
    check_write("no register", 16'h0007, 64'h1, NO_REGISTER);
    check_burst("burst past seam 2", SEAM0 + 16'd2, {seam_value(2800, 8, 32), 64'h1}, NO_REGISTER);
    check_read("burst past seam 2", SEAM0 + 16'd2, seam_value(2800, 8, 32));
    check_read("no register leaves flags", FLAGS, 64'h0);

    // BAD PACKETS
    check_packet("command 0x00", {8'h53, 8'h00, 8'h00, 8'h03}, BAD_PACKET);
    check_packet("command 0x03", {8'h53, 8'h03, 8'h00, 8'h03}, BAD_PACKET);
    check_packet("command 0x81", {8'h53, 8'h81, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00,
                                  8'h00, 8'h00, 8'h00, 8'h07}, BAD_PACKET);
    check_packet("write without a word", {8'h53, 8'h01, 8'h00, 8'h03}, BAD_PACKET);
    check_packet("write of 7 bytes", {8'h53, 8'h01, 8'h00, 8'h03, 8'h00, 8'h00, 8'h00,
                                      8'h00, 8'h00, 8'h00, 8'h07}, BAD_PACKET);
    check_read("write without a whole word", STAGGER, 64'hA);
    packet = write_packet(STAGGER, {64'hC});
    packet = {packet, 8'h00, 8'h00, 8'h00};
    check_packet("partial last word", packet, BAD_PACKET);
    check_read("partial last word", STAGGER, 64'hC);
    check_packet("read with one data byte", {read_packet(STAGGER), 8'h00}, BAD_PACKET);
    check_packet("read with a data word", {read_packet(STAGGER), random_bytes(8)}, BAD_PACKET);
    check_read("read with a data word", STAGGER, 64'hC);
    check_packet("node address alone", {8'h53}, BAD_PACKET);
    check_packet("read without address", {8'h53, 8'h02}, BAD_PACKET);
    check_packet("read with half an address", {8'h53, 8'h02, 8'h00}, BAD_PACKET);
    check_packet("write with half an address", {8'h53, 8'h01, 8'h00}, BAD_PACKET);
    check_read("bad packets leave flags", FLAGS, 64'h0);

    // BAD VALUES
    check_write("odd seam start", SEAM0, seam_value(961, 64, 4), BAD_VALUE);
    foreach (widths[i])
      check_write("bad seam width", SEAM0, seam_value(960, widths[i], 4), BAD_VALUE);
    check_read("bad value leaves the seam", SEAM0, reset_value(SEAM0));
    check_read("bad value sets refused", FLAGS, 64'h1);
    check_write("flags write of 0", FLAGS, 64'h0, DONE);
    check_read("flags write of 0", FLAGS, 64'h1);
    check_write("flags clear", FLAGS, 64'h1, DONE);
    check_read("flags clear", FLAGS, 64'h0);
    check_write("seam width 2", SEAM0, seam_value(960, 2, 4), DONE);
    check_read("seam width 2", SEAM0, seam_value(960, 2, 4));
    check_write("seam width 64", SEAM0, seam_value(960, 64, 4), DONE);
    check_burst("first code wins", SEAM0 + 16'd1,
                {seam_value(1100, 4, 8), seam_value(2881, 64, 4), 64'h0}, BAD_VALUE);
    check_read("first code wins", SEAM0 + 16'd1, seam_value(1100, 4, 8));
    check_read("first code wins", SEAM0 + 16'd2, seam_value(2800, 8, 32));
    packet = write_packet(SEAM0 + 16'd2, {seam_value(2800, 0, 4)});
    packet = {packet, 8'h00, 8'h00, 8'h00};
    check_packet("bad value before a partial word", packet, BAD_VALUE);
    check_write("feather step 511", SEAM0 + 16'd2, seam_value(2800, 8, 511), DONE);
    check_read("feather step 511", SEAM0 + 16'd2, seam_value(2800, 8, 511));
    check_write("flags clear", FLAGS, 64'h1, DONE);

    // ENABLE WITHOUT TABLES
    check_write("enable without tables", CONTROL, 64'h1, REFUSED);
    check_read("enable without tables", CONTROL, 64'h0);
    check_read("enable without tables", FLAGS, 64'h1);
    check_write("flags clear", FLAGS, 64'h1, DONE);

    // PCLK IN RESET
    prst_n = 1'b0;
    host.idle(6);
    check_packet("read in pclk reset", read_packet(STAGGER), IN_RESET);
    check_write("write in pclk reset", STAGGER, 64'h3, IN_RESET);
    host.pass_through({8'h52, 8'h01, 8'h00, 8'h03});
    @(negedge pclk);
    prst_n = 1'b1;
    host.idle(6);
    check_reset_state("after prst_n", 64'h0, 1'b0);

    // PASS-THROUGH
    host.pass_through({8'h52});
    host.pass_through({8'h54, 8'h01});
    host.pass_through({8'h00, 8'h53, 8'h00});
    host.pass_through({8'hD3, write_packet(CONTROL, {64'h1})});
    host.pass_through({8'h13, read_packet(STATUS)});
    host.pass_through({8'hFF, random_bytes(40), 8'h53, 8'h02, 8'h00, 8'h01, random_bytes(40)});
    check_read("pass-through decoded", CONTROL, 64'h0);

    // One idle cycle between packets, the least that the host rule allows.
    first = {8'h52, random_bytes(5)};
    second = {8'h01};
    third = {8'hAC, write_packet(STAGGER, {64'h9})};
    host.send(first);
    first_start = host.packet_start;
    host.send(second);
    second_start = host.packet_start;
    host.send(third);
    third_start = host.packet_start;
    host.check_passed(first, first_start);
    host.check_passed(second, second_start);
    host.check_passed(third, third_start);

    // A request right behind a passing packet must not be answered into it.
    first = {8'h52, random_bytes(11)};
    host.send(first);
    first_start = host.packet_start;
    host.send(read_packet(STAGGER));
    host.check_passed(first, first_start);
    host.get_response(response);
    if (response.size() != 11 || response[2] !== DONE || response_word(response) !== 64'h5)
      fail($sformatf("read behind a passing packet: response %p", response));
    host.pass_through({8'h54, random_bytes(3)});

    // BACK TO BACK
    words = random_words(8);
    for (int i = 0; i < 8; i++) begin
      check_write("back to back", MAP + 16'(i), words[i], DONE);
      check_read("back to back", MAP + 16'(i), words[i] & MAP_MASK);
    end

    // PHASE TABLES
    table0 = random_words(64);
    table1 = random_words(64);
    check_burst("phase table 0", PHASE0, table0, DONE);
    check_read("phase table 0 loaded", STATUS, 64'h5);
    check_write("enable with one table", CONTROL, 64'h1, REFUSED);
    check_burst("burst past phase table 1", PHASE1 + 16'd60, random_words(6), NO_REGISTER);
    check_read("phase table 1 loaded", STATUS, 64'hD);
    check_burst("phase table 1", PHASE1, table1, DONE);
    for (int p = 0; p < 64; p++)
      check_read("phase table 0", PHASE0 + 16'(p), table0[p]);
    for (int p = 0; p < 64; p += 7)
      check_read("phase table 1", PHASE1 + 16'(p), table1[p]);
    check_read("phase table 1", PHASE1 + 16'd63, table1[63]);
    check_write("flags clear", FLAGS, 64'h1, DONE);

    // ENGINE ENABLED
    check_write("enable", CONTROL, 64'h1, DONE);
    check_read("enable", STATUS, 64'hC);
    check_write("stagger while enabled", STAGGER, 64'h3, REFUSED);
    check_write("seam while enabled", SEAM0, seam_value(800, 32, 8), REFUSED);
    check_write("map while enabled", MAP + 16'd5, 64'h7, REFUSED);
    check_write("phase write while enabled", PHASE0 + 16'd9, 64'h0, REFUSED);
    check_refused_read("phase read while enabled", PHASE1 + 16'd9);
    check_write("bist start while enabled", BIST_CONTROL, 64'h1, REFUSED);
    check_read("enable", CONTROL, 64'h1);
    check_read("refusals while enabled", FLAGS, 64'h1);
    check_write("disable", CONTROL, 64'h0, DONE);
    check_read("disable between lines", STATUS, 64'hD);
    check_read("refused stagger", STAGGER, 64'h5);
    check_read("refused seam", SEAM0, reset_value(SEAM0));
    check_read("refused map", MAP + 16'd5, words[5] & MAP_MASK);
    check_read("refused phase write", PHASE0 + 16'd9, table0[9]);
    check_write("flags clear", FLAGS, 64'h1, DONE);

    // BIST BUSY
    check_write("bist start", BIST_CONTROL, 64'h1, DONE);
    check_read("bist start", STATUS, 64'h11);
    check_read("bist start", BIST_STATUS, 64'h1);
    check_write("enable during bist", CONTROL, 64'h1, REFUSED);
    check_write("seam during bist", SEAM0, seam_value(800, 32, 8), REFUSED);
    check_write("map during bist", MAP, 64'h7, REFUSED);
    check_refused_read("phase read during bist", PHASE0);
    check_write("phase write during bist", PHASE1 + 16'd63, 64'h0, REFUSED);
    check_write("bist start during bist", BIST_CONTROL, 64'h1, REFUSED);
    check_write("disable during bist", CONTROL, 64'h0, DONE);
    check_read("refusals during bist", FLAGS, 64'h1);
    check_read("refusals during bist", STATUS, 64'h11);
  endtask

  // RING RESET
  // Measures the span of one transaction, in host cycles from its first request
  // byte to the one after its last response byte.
  task automatic measure_span(input byte_queue bytes, output int span, output int reply);
    byte_queue response;
    int unsigned start;
    bit found;

    host.idle(1);
    host.send(bytes);
    host.receive(response, start, host.RESPONSE_TIMEOUT, found);
    host.response_due = 1'b0;
    if (!found) begin
      fail("no response to the timing request");
      span = 40;
      reply = 20;
      return;
    end
    span = int'(start - host.packet_start) + response.size();
    reply = int'(start - host.packet_start);
  endtask

  // One transaction with rrst_n asserted after the given number of edges.
  task automatic rreset_case(input bit is_write, input int edges, input int index);
    logic [15:0] target;
    logic [63:0] old_value;
    logic [63:0] word;
    logic [63:0] data;
    logic [7:0] status;
    byte_queue bytes;
    byte_queue legal;
    byte_queue seen;
    int packets;
    string label;

    // Data bytes shaped like headers catch a node that decodes the tail of a cut
    // packet, and bit 0 is set in both words.
    target = MAP + 16'(index % 16);
    old_value = random_map();
    word = index % 2 ? 64'h5302_5302_5302_5303 : 64'h5201_5201_5201_5201;
    label = $sformatf("rrst_n %0d edges into a %s", edges, is_write ? "write" : "read");
    check_write(label, target, old_value, DONE);

    bytes = is_write ? write_packet(target, {word}) : read_packet(target);
    legal = {host.HOST_ADDRESS, host.NODE_ADDRESS, DONE};
    if (!is_write)
      for (int b = 7; b >= 0; b--)
        legal.push_back(old_value[8*b +: 8]);

    host.idle(1);
    fork
      host.send(bytes);
      pulse_rrst(edges);
    join

    // A response cut by the reset is a prefix of the right one.
    host.collect(seen, packets);
    if (packets > 1 || seen.size() > legal.size())
      fail($sformatf("%s: %0d packets, %p, after the reset", label, packets, seen));
    else
      foreach (seen[i])
        if (seen[i] !== legal[i])
          fail($sformatf("%s: response %p, expected a prefix of %p", label, seen, legal));

    wait_ring_open();
    host.read(target, data, status);
    if (status !== DONE)
      fail($sformatf("%s: read in the first open cycle gave status 0x%02h", label, status));
    else if (data !== old_value && !(is_write && edges >= bytes.size() && data === (word & MAP_MASK)))
      fail($sformatf("%s: register holds 0x%016h, written 0x%016h over 0x%016h",
                     label, data, word & MAP_MASK, old_value));

    // A word carried out twice or to a stale address shows as a refused enable.
    check_read(label, CONTROL, 64'h0);
    check_read(label, FLAGS, 64'h0);
  endtask

  task automatic run_rreset();
    word_queue old_words;
    word_queue new_words;
    byte_queue response;
    logic [63:0] data;
    logic [7:0] status;
    int write_span;
    int read_span;
    int reply;
    int unsigned start;
    bit found;
    int cut;
    int index = 0;

    host.idle(4);
    measure_span(write_packet(MAP, {64'h0}), write_span, reply);
    measure_span(read_packet(MAP), read_span, reply);

    // EVERY EDGE OF A WRITE AND A READ
    for (int edges = 1; edges <= write_span + 1; edges++)
      rreset_case(1'b1, edges, index++);
    for (int edges = 1; edges <= read_span + 1; edges++)
      rreset_case(1'b0, edges, index++);
    $display("rrst_n sweep: write edges 1 to %0d, read edges 1 to %0d", write_span + 1,
             read_span + 1);

    // FIRST BYTE ON THE EDGE THAT LEAVES RESET
    host.idle(1);
    pulse_rrst(1);
    host.idle(1);
    host.send_unanswered(read_packet(STATUS));
    host.expect_silence(host.RESPONSE_TIMEOUT);
    wait_ring_open();
    check_read("after a packet ignored whole", STAGGER, 64'h5);

    // FIRST BYTE ONE EDGE LATER
    // The node may or may not have seen ring_in_valid low by then.
    host.idle(1);
    pulse_rrst(1);
    host.idle(2);
    host.send(read_packet(STAGGER));
    host.receive(response, start, host.RESPONSE_TIMEOUT, found);
    host.discard();
    if (found && (response.size() != 11 || response[2] !== DONE || response_word(response) !== 64'h5))
      fail($sformatf("read on the edge after leaving reset: response %p", response));
    wait_ring_open();
    check_read("after the edge case", STAGGER, 64'h5);

    // PACKET INSIDE THE RESET
    host.idle(1);
    fork
      pulse_rrst(1);
      begin
        host.idle(2);
        host.send_unanswered(read_packet(STATUS));
      end
    join
    host.expect_silence(40);
    wait_ring_open();
    check_read("packet inside the reset", STAGGER, 64'h5);

    // MIDDLE OF A 64-WORD BURST
    // Word 30 is being gathered when the reset falls, so words up to 28 are
    // carried out, word 29 may be, and the rest of the packet is ignored.
    old_words = random_words(7);
    new_words = random_words(64);
    for (int p = 31; p < 64; p += 2)
      new_words[p] = 64'h5302_0001_5302_0001;
    check_burst("burst reset set-up", PHASE1 + 16'd27, old_words, DONE);
    cut = 4 + 8 * 30 + 4;
    host.idle(1);
    fork
      host.send(write_packet(PHASE1, new_words));
      pulse_rrst(cut);
    join
    host.discard();
    host.expect_silence(20);
    wait_ring_open();
    for (int p = 27; p <= 33; p++) begin
      host.read(PHASE1 + 16'(p), data, status);
      if (status !== DONE)
        fail($sformatf("burst cut at word 30: read of word %0d gave status 0x%02h", p, status));
      else if (p <= 28 && data !== new_words[p])
        fail($sformatf("burst cut at word 30: word %0d is 0x%016h, expected 0x%016h",
                       p, data, new_words[p]));
      else if (p == 29 && data !== new_words[p] && data !== old_words[p - 27])
        fail($sformatf("burst cut at word 30: word 29 is 0x%016h", data));
      else if (p >= 30 && data !== old_words[p - 27])
        fail($sformatf("burst cut at word 30: word %0d is 0x%016h, expected 0x%016h",
                       p, data, old_words[p - 27]));
    end
    check_read("burst cut at word 30", STATUS, 64'h1);
    check_read("burst cut at word 30", CONTROL, 64'h0);
  endtask

  // PCLK RESET
  // One transaction with prst_n asserted the given number of pclk cycles after
  // the rclk edge that samples its last request byte.
  int preset_outcomes [2][2];                   // [write][in reset], answers seen in the sweep

  task automatic preset_case(input bit is_write, input int offset, input int index);
    logic [15:0] target;
    logic [63:0] old_value;
    logic [63:0] word;
    logic [63:0] data;
    logic [63:0] final_value;
    logic [7:0] status;
    logic [7:0] tested;
    byte_queue bytes;
    byte_queue response;
    realtime last_edge;
    string label;

    target = MAP + 16'(index % 16);
    old_value = random_map();
    word = random_map();
    label = $sformatf("prst_n %0d pclk cycles after the last byte of a %s", offset,
                      is_write ? "write" : "read");
    check_write(label, target, old_value, DONE);
    bytes = is_write ? write_packet(target, {word}) : read_packet(target);

    host.idle(1);
    last_edge = $realtime + rclk_period / 2.0 + (bytes.size() - 1) * rclk_period;
    fork
      begin
        host.send(bytes);
        host.get_response(response);
      end
      pulse_prst(last_edge + (offset - 1) * pclk_period);
    join

    // Access in the first cycle after the reset, then the value it leaves.
    host.read(target, data, status);
    if (status === IN_RESET) begin
      host.idle(4);
      host.read(target, data, status);
    end
    if (status !== DONE) begin
      fail($sformatf("%s: read after the reset gave status 0x%02h", label, status));
      return;
    end
    final_value = data;

    tested = response.size() >= 3 ? response[2] : host.NO_STATUS;
    if (tested === DONE || tested === IN_RESET)
      preset_outcomes[is_write][tested === IN_RESET]++;
    if (tested === IN_RESET) begin
      if (final_value !== reset_value(target))
        fail($sformatf("%s: status 0x02 but the register holds 0x%016h", label, final_value));
    end else if (tested !== DONE)
      fail($sformatf("%s: status 0x%02h", label, tested));
    else if (is_write) begin
      if (final_value !== word && (offset < 0 || final_value !== reset_value(target)))
        fail($sformatf("%s: done, but the register holds 0x%016h (written 0x%016h)",
                       label, final_value, word));
    end else begin
      if (response_word(response) !== reset_value(target) &&
          (offset < 0 || response_word(response) !== old_value))
        fail($sformatf("%s: done with 0x%016h, held 0x%016h before", label,
                       response_word(response), old_value));
      if (final_value !== reset_value(target))
        fail($sformatf("%s: the register holds 0x%016h after the reset", label, final_value));
    end

    if (index % 4 == 0)
      check_read(label, STATUS, 64'h1);
  endtask

  // LINES FROM THE NORMAL CASE
  // Segment 0 of the normal case has rows in five periods. Its first line is
  // built from periods 0 and 1, so it starts 2,080 cycles after period 0 ends.
  bit traffic = 1'b0;

  task automatic keep_playing();
    while (traffic)
      play(0);
  endtask

  task automatic start_play();
    fork
      play(0);
    join_none
    wait (playing_segment == 0);
  endtask

  task automatic end_play();
    traffic = 1'b0;
    stop_sensors();
    wait (playing_segment < 0);
  endtask

  task automatic wait_until(input int target);
    while (cycle < target)
      @(negedge pclk);
  endtask

  // Cycle in which a line of segment 0 starts, the one after its last row ends.
  function automatic int line_start(input int line);
    return segment_base[0] + int'(case_lines[line][31:0]) + 1;
  endfunction

  function automatic logic [63:0] case_word(input logic [15:0] address);
    int index = 0;
    logic [63:0] header;
    logic [63:0] word = '0;

    while (index < CONFIG_MAX) begin
      header = case_config[index];
      if (header[59:56] == 4'hF)
        break;
      if (address >= header[31:16] && address < header[31:16] + header[15:0])
        word = case_config[index + 1 + int'(address - header[31:16])];
      index += 1 + int'(header[15:0]);
    end
    return word;
  endfunction

  function automatic logic [63:0] status_word(input bit idle, input bit tables);
    return {60'd0, tables, tables, 1'b0, idle};
  endfunction

  // AIMED WRITES
  // A single-word write shows in its register CARRY_STAGES pclk cycles after the
  // first pclk edge that follows its request, which rises two rclk cycles after
  // the edge that samples the last byte. The grid of rclk edges lands a write
  // only every 5.3 pclk cycles, so a line is started at a chosen phase to hit its
  // cycle.
  localparam int CARRY_STAGES = 2;

  // An aimed request keeps this far from every rising pclk edge. Nearer, the
  // cycle that carries it out depends on which clock the simulator takes first,
  // as at 6.667 ns, where the two clocks' edges pass each other slowly.
  localparam realtime EDGE_CLEARANCE = 0.1;

  function automatic realtime request_time(input realtime start);
    return start + rclk_period / 2.0 + 13 * rclk_period;
  endfunction

  function automatic int carry_cycle(input realtime start);
    return int'($floor(request_time(start) / pclk_period + 0.5)) + 1 + CARRY_STAGES;
  endfunction

  // Time from the nearest rising pclk edge, at (k + 0.5) periods, to the request.
  function automatic realtime edge_offset(input realtime start);
    real phase;

    phase = request_time(start) / pclk_period - 0.5;
    return (phase - $floor(phase + 0.5)) * pclk_period;
  endfunction

  function automatic bit clear_of_edges(input realtime start);
    return edge_offset(start) >= EDGE_CLEARANCE || edge_offset(start) <= -EDGE_CLEARANCE;
  endfunction

  // Latest falling rclk edge from which a write shows in or after the target cycle.
  function automatic realtime aim(input int target);
    realtime start;

    start = host.sample_time + rclk_period * $floor(((target - 0.5) * pclk_period
            - host.sample_time - 14 * rclk_period) / rclk_period);
    while (carry_cycle(start) < target)
      start += rclk_period;
    while (carry_cycle(start - rclk_period) >= target)
      start -= rclk_period;
    return start;
  endfunction

  // The write is carried out in cycle landing. A request just ahead of a pclk
  // edge may miss it, so landing_late is one cycle later there.
  task automatic write_at(input int target, input logic [15:0] address, input logic [63:0] word,
                          output logic [7:0] status, output int landing, output int landing_late);
    realtime start;

    start = aim(target);
    landing = carry_cycle(start);
    landing_late = landing + (edge_offset(start) < 0.0 && !clear_of_edges(start));
    host.align();
    while (host.sample_time < start - 1.0)
      host.step();
    host.write_word(address, word, status);
  endtask

  // Starts segment 0 at a phase that lets a write land exactly on the given
  // cycle of its first line, with its request clear of pclk edges. While the
  // clocks' edges pass each other that takes a later start.
  localparam int AIM_DELAY_MAX = 4000;

  task automatic start_play_aimed(input int line_cycle);
    int base;
    int target;
    int delay = -1;

    @(negedge pclk);
    for (int k = 0; k < AIM_DELAY_MAX; k++) begin
      base = cycle + k + 5;
      target = base + int'(case_lines[0][31:0]) + 1 + line_cycle;
      if (carry_cycle(aim(target)) == target && clear_of_edges(aim(target))) begin
        delay = k;
        break;
      end
    end
    if (delay < 0) begin
      fail($sformatf("line cycle %0d: no write lands on it clear of pclk edges within %0d cycles",
                     line_cycle, AIM_DELAY_MAX));
      delay = 0;
    end
    repeat (delay)
      @(negedge pclk);
    start_play();
  endtask

  // LINE ENDS
  int last_sol;
  int last_eol;

  always @(negedge pclk) begin
    if (out_sol === 1'b1)
      last_sol = cycle;
    if (out_eol === 1'b1)
      last_eol = cycle;
  end

  // DISABLE
  // One disable aimed at a cycle counted from the start of the first line,
  // followed at once by a phase-table write, a phase-table read and, unless
  // skipped, a BIST start. Each is expected to be refused, done, or either
  // (ANY_STATUS), in which case the state after it must agree with its status.
  localparam logic [7:0] ANY_STATUS = 8'hFF;

  task automatic disable_case(input int line_cycle, input int previous_count,
                              input logic [7:0] expected, input bit with_bist);
    logic [15:0] write_address;
    logic [15:0] read_address;
    logic [63:0] table_word;
    logic [63:0] data;
    logic [7:0] status;
    logic [7:0] write_status;
    logic [7:0] read_status;
    logic [7:0] bist_status;
    logic [7:0] drain_status;
    int start;
    int landing;
    int landing_late;
    string label;

    label = $sformatf("disable at line cycle %0d", line_cycle);
    write_address = PHASE0 + 16'(line_cycle % 64);
    read_address = PHASE1 + 16'((line_cycle + 7) % 64);
    table_word = case_word(write_address);

    start_play_aimed(line_cycle);
    wait_until(segment_base[0] + 2200);
    check_write(label, CONTROL, 64'h1, DONE);
    line_queue.push_back(0);

    start = line_start(0);
    write_at(start + line_cycle, CONTROL, 64'h0, status, landing, landing_late);
    $display("%s: line starts in cycle %0d, the write is timed to clear enable from line cycle %0d",
             label, start, landing - start);
    $display("%s: its request comes %0.3f ns from a pclk edge", label,
             edge_offset(aim(start + line_cycle)));
    if (landing != start + line_cycle || landing_late != landing)
      fail($sformatf("%s: the write lands in line cycle %0d to %0d", label, landing - start,
                     landing_late - start));
    if (status !== DONE)
      fail($sformatf("%s: status 0x%02h", label, status));

    host.write_word(write_address, ~table_word, write_status);
    host.read(read_address, data, read_status);
    bist_status = DONE;
    if (with_bist)
      host.write_word(BIST_CONTROL, 64'h1, bist_status);
    if (with_bist)
      $display("%s: table write, table read and BIST start answered 0x%02h 0x%02h 0x%02h",
               label, write_status, read_status, bist_status);
    else
      $display("%s: table write and table read answered 0x%02h 0x%02h", label, write_status,
               read_status);
    if (expected !== ANY_STATUS &&
        (write_status !== expected || read_status !== expected || bist_status !== expected))
      fail($sformatf("%s: statuses 0x%02h 0x%02h 0x%02h, expected 0x%02h", label,
                     write_status, read_status, bist_status, expected));

    // Once one access is accepted the engine is idle, and stays idle.
    if (write_status !== DONE && write_status !== REFUSED ||
        read_status !== DONE && read_status !== REFUSED ||
        bist_status !== DONE && bist_status !== REFUSED)
      fail($sformatf("%s: statuses 0x%02h 0x%02h 0x%02h", label, write_status, read_status,
                     bist_status));
    if (write_status === DONE && (read_status !== DONE || bist_status !== DONE) ||
        read_status === DONE && bist_status !== DONE)
      fail($sformatf("%s: accepted then refused on an idle engine", label));
    if (read_status === DONE && data !== case_word(read_address))
      fail($sformatf("%s: table read gave 0x%016h, expected 0x%016h", label, data,
                     case_word(read_address)));

    // The engine stays busy until the line's last beat has left. A table write
    // timed to be carried out a few cycles before out_eol is refused, and the
    // next one, after it, is done. At the case's seams out_eol follows out_sol
    // by (3904 + 3 * 64) / 2 - 1 cycles.
    if (expected === REFUSED) begin
      write_at(last_sol + 2047 - 6 + 1, write_address, ~table_word, drain_status, landing,
               landing_late);
      host.write_word(write_address, table_word, status);
      wait_until(last_sol + 2048);
      $display("%s: table write timed for cycle %0d to %0d, out_eol in cycle %0d", label,
               landing - 1, landing_late - 1, last_eol);
      if (landing_late - 1 >= last_eol)
        fail($sformatf("%s: the write meant for the drain was carried out by cycle %0d, out_eol in %0d",
                       label, landing_late - 1, last_eol));
      if (drain_status !== REFUSED || status !== DONE)
        fail($sformatf("%s: table writes before and after out_eol answered 0x%02h and 0x%02h",
                       label, drain_status, status));
    end

    // The line runs to its end and no other line starts.
    wait_lines(2200);
    wait_until(line_start(1) + 200);
    end_play();
    check_read(label, LINE_COUNT, 64'(previous_count + 1));

    if (bist_status === DONE && with_bist) begin
      check_read(label, STATUS, 64'h11);
      return;
    end
    check_read(label, STATUS, status_word(1'b1, 1'b1));
    check_read(label, write_address, write_status === DONE ? ~table_word : table_word);
    if (write_status === DONE)
      check_write(label, write_address, table_word, DONE);
    check_write(label, FLAGS, 64'hFFFFF, DONE);
  endtask

  task automatic run_disable();
    int gap;

    host.idle(4);
    load_case("normal");
    configure(0);

    // ENABLE PENDING
    // No rows are coming, so the engine is enabled but no line can start.
    check_write("enable pending", CONTROL, 64'h1, DONE);
    check_read("enable pending", STATUS, status_word(1'b0, 1'b1));
    check_write("enable pending", BIST_CONTROL, 64'h1, REFUSED);
    check_write("enable pending", PHASE0 + 16'd3, ~case_word(PHASE0 + 16'd3), REFUSED);
    check_burst("enable pending", PHASE1, random_words(64), REFUSED);
    check_refused_read("enable pending", PHASE1 + 16'd3);
    check_read("enable pending", STATUS, status_word(1'b0, 1'b1));

    // DISABLE BETWEEN LINES
    check_write("disable between lines", CONTROL, 64'h0, DONE);
    check_read("disable between lines", STATUS, status_word(1'b1, 1'b1));
    check_read("disable between lines", PHASE1 + 16'd3, case_word(PHASE1 + 16'd3));
    check_read("disable between lines", PHASE0 + 16'd3, case_word(PHASE0 + 16'd3));
    check_write("disable between lines", FLAGS, 64'hFFFFF, DONE);

    // DISABLE IN A LINE AND BETWEEN LINES
    // The gap case lands 6 cycles before the second line would start, after the
    // first line's out_eol, so the engine must be idle at once.
    gap = int'(case_lines[1][31:0] - case_lines[0][31:0]) - 6;
    disable_case(1, 0, REFUSED, 1'b1);
    disable_case(1000, 1, REFUSED, 1'b1);
    disable_case(gap, 2, DONE, 1'b0);
    if (last_eol >= line_start(0) + gap - 1)
      fail($sformatf("disable between lines: out_eol in cycle %0d, not before the disable",
                     last_eol));
    disable_case(2047, 3, ANY_STATUS, 1'b1);
  endtask

  // PCLK RESET IN A LINE
  // prst_n falls in the middle of the first line, while every sensor is in the
  // middle of a row. The rest of those rows is dropped and flagged long, and no
  // row from before the reset may enter a later line.
  task automatic preset_line();
    int reset_cycle;

    configure(0);
    start_play();
    wait_until(segment_base[0] + 2200);
    check_write("prst_n in a line", CONTROL, 64'h1, DONE);
    line_queue.push_back(0);

    reset_cycle = line_start(0) + 16 + 500;
    wait_until(reset_cycle);
    pulse_prst($realtime);
    flush_lines();
    wait_until(segment_base[0] + 2 * 2080 + 2046 + 10);
    end_play();

    if (lines_aborted != 1)
      fail($sformatf("prst_n in a line: %0d lines cut, expected 1", lines_aborted));
    check_read("prst_n in a line", FLAGS, 64'hF000);
    check_read("prst_n in a line", STATUS, 64'h1);
    check_read("prst_n in a line", CONTROL, 64'h0);
    check_read("prst_n in a line", LINE_COUNT, 64'h0);
    check_write("prst_n in a line", FLAGS, 64'hFFFFF, DONE);

    // The case's four lines, none of them built from a row sent before the reset.
    configure(0);
    check_write("after prst_n", CONTROL, 64'h1, DONE);
    expect_lines(0);
    fork
      play(0);
    join_none
    wait (playing_segment == 0);
    wait_lines(5 * 2080 + 2100);
    wait (playing_segment < 0);
    check_segment(0);
  endtask

  task automatic run_preset();
    int write_span;
    int read_span;
    int write_reply;
    int read_reply;
    int last;
    int index = 0;

    host.idle(4);
    load_case("normal");
    measure_span(write_packet(MAP, {64'h0}), write_span, write_reply);
    measure_span(read_packet(MAP), read_span, read_reply);

    // Sensor rows keep coming through the sweep, with the engine disabled.
    traffic = 1'b1;
    fork
      keep_playing();
    join_none

    // EVERY PCLK CYCLE OF THE CROSSING
    // The sweep runs from a little before the word is complete to the first
    // response byte. The earliest offsets let the node see the reset first.
    last = int'(((write_reply - 12) * rclk_period + rclk_period / 2.0) / pclk_period) + 2;
    preset_case(1'b1, -24, index++);
    preset_case(1'b1, -16, index++);
    for (int offset = -6; offset <= last; offset++)
      preset_case(1'b1, offset, index++);
    last = int'(((read_reply - 4) * rclk_period + rclk_period / 2.0) / pclk_period) + 2;
    preset_case(1'b0, -18, index++);
    preset_case(1'b0, -12, index++);
    for (int offset = -6; offset <= last; offset++)
      preset_case(1'b0, offset, index++);
    $display("prst_n sweep: %0d cases, write answered done %0d and 0x02 %0d times, read %0d and %0d",
             index, preset_outcomes[1][0], preset_outcomes[1][1], preset_outcomes[0][0],
             preset_outcomes[0][1]);

    end_play();
    check_write("after the sweep", FLAGS, 64'hFFFFF, DONE);
    preset_line();
  endtask

  // BOTH RESETS
  task automatic random_seams(output logic [63:0] words[3], output logic [56:0] seams);
    int start = 2 * $urandom_range(1, 400);
    int width;

    for (int k = 0; k < 3; k++) begin
      width = 2 * $urandom_range(1, 32);
      words[k] = seam_value(start, width, $urandom_range(1, 256));
      seams[56 - 19 * k -: 19] = {12'(start), 7'(width)};
      start += width + 2 * $urandom_range(1, 300);
    end
  endtask

  task automatic run_resets();
    logic [63:0] seam_words[3];
    logic [56:0] seams;
    byte_queue seen;
    byte_queue legal;
    int packets;
    int reset_cycle;
    int edges;

    host.idle(4);
    load_case("normal");

    // RANDOM START STATE
    configure(0);
    random_seams(seam_words, seams);
    check_burst("random set-up", STAGGER, {64'($urandom_range(0, 15)), seam_words[0],
                                           seam_words[1], seam_words[2]}, DONE);
    check_burst("random set-up", MAP, random_words(16), DONE);
    check_write("random set-up", SEAM0, seam_value(961, 64, 4), BAD_VALUE);
    free_seams = seams;
    free_lines = 1'b1;
    check_write("random set-up", CONTROL, 64'h1, DONE);
    start_play();

    reset_cycle = segment_base[0] + $urandom_range(4200, 9000);
    while (cycle < reset_cycle - 400) begin
      case ($urandom_range(0, 3))
        0: check_write("random traffic", STAGGER, 64'($urandom), REFUSED);
        1: check_packet("random traffic", {8'h53, 8'h07, random_bytes(3)}, BAD_PACKET);
        2: host.pass_through({8'h50, random_bytes($urandom_range(0, 20))});
        3: check_read("random traffic", CONTROL, 64'h1);
      endcase
    end

    // Both resets fall together while a write is on the ring.
    edges = $urandom_range(1, 14);
    wait_until(reset_cycle);
    host.idle(1);
    fork
      host.send(write_packet(MAP + 16'd2, {random_map()}));
      begin
        repeat (edges) @(posedge rclk);
        #($urandom_range(1, 39) * 1ns);
        prst_n = 1'b0;
        rrst_n = 1'b0;
        stop_sensors();
        #160ns;
        prst_n = 1'b1;
        rrst_n = 1'b1;
        ring_open_cycle = host.cycle + 4;
      end
    join
    free_lines = 1'b0;
    flush_lines();
    host.collect(seen, packets);
    legal = {host.HOST_ADDRESS, host.NODE_ADDRESS, REFUSED};
    if (packets > 1 || seen.size() > legal.size())
      fail($sformatf("both resets: %0d packets, %p, around the reset", packets, seen));
    else
      foreach (seen[i])
        if (seen[i] !== legal[i])
          fail($sformatf("both resets: response %p, expected a prefix of %p", seen, legal));
    host.expect_silence(30);
    wait (playing_segment < 0);

    // RESET STATE
    wait_ring_open();
    check_reset_state("both resets", 64'h0, 1'b1);

    // NORMAL ACCESS AND LINES
    configure(0);
    check_write("after both resets", CONTROL, 64'h1, DONE);
    check_read("after both resets", STATUS, status_word(1'b0, 1'b1));
    expect_lines(0);
    fork
      play(0);
    join_none
    wait (playing_segment == 0);
    wait_lines(5 * 2080 + 2100);
    wait (playing_segment < 0);
    check_segment(0);
  endtask

  // TEST MODE
  // The release probe starts rows on the first four pclk edges after prst_n
  // rises. Only edge 3 on is sampled in functional use, so sensors 0 and 1 lose
  // their starts of line and their later pixels are long. Test mode samples
  // from edge 1.
  localparam logic [63:0] PROBE_FLAGS = 64'h33C00;       // short 2, 3, long and missing 0, 1
  localparam logic [63:0] PROBE_FLAGS_TEST = 64'h00F00;  // short 0 to 3

  // prst_n falls in a beat of the first line and stays low through two requests
  // and a passing packet.
  task automatic bypass_prst(input bit test);
    string label;
    int cut;

    label = test ? "prst_n in test mode" : "prst_n in functional mode";
    cut = lines_aborted;
    configure(0);
    start_play();
    wait_until(segment_base[0] + 2200);
    check_write(label, CONTROL, 64'h1, DONE);
    line_queue.push_back(0);
    wait_until(line_start(0) + 200);

    @(posedge pclk);
    #1ns;
    if (out_valid !== 1'b1)
      fail($sformatf("%s: out_valid %b as prst_n falls, the run needs a beat", label, out_valid));
    prst_n = 1'b0;
    stop_sensors();
    flush_lines();
    check_packet(label, read_packet(STAGGER), IN_RESET);
    check_write(label, STAGGER, 64'h3, IN_RESET);
    host.pass_through({8'h52, random_bytes(6)});

    @(negedge pclk);
    probe_first = cycle + 2;
    wait_until(probe_first - 1);
    prst_n = 1'b1;
    wait_until(probe_first + 2046 + 20);
    probe_first = -1;
    if (lines_aborted != cut + 1)
      fail($sformatf("%s: %0d lines cut by the reset", label, lines_aborted - cut));
    check_reset_state(label, test ? PROBE_FLAGS_TEST : PROBE_FLAGS, 1'b0);
    check_write(label, FLAGS, 64'hFFFFF, DONE);
  endtask

  // A read whose first byte is sampled on the given rclk edge after rrst_n rises
  task automatic ring_release_case(input bit test, input int edge_number, input bit answered);
    string label;

    label = $sformatf("rrst_n in functional mode, first byte on edge %0d", edge_number);
    if (test)
      label = $sformatf("rrst_n in test mode, first byte on edge %0d", edge_number);
    host.idle(1);
    pulse_rrst(1);
    host.idle(edge_number - 1);
    if (answered)
      check_read(label, STAGGER, reset_value(STAGGER));
    else begin
      host.send_unanswered(read_packet(STATUS));
      host.expect_silence(40);
    end
    wait_ring_open();
  endtask

  // rrst_n in a read response while a line runs, then under a passing packet
  task automatic bypass_rrst(input int reply);
    byte_queue seen;
    byte_queue legal;
    logic [63:0] stagger;
    int packets;
    string label;

    label = "rrst_n in test mode in a response";
    stagger = reset_value(STAGGER);
    legal = {host.HOST_ADDRESS, host.NODE_ADDRESS, DONE};
    for (int b = 7; b >= 0; b--)
      legal.push_back(stagger[8*b +: 8]);
    host.idle(1);
    fork
      host.send(read_packet(STAGGER));
      pulse_rrst(reply + 4);
    join
    host.collect(seen, packets);
    $display("%s: %0d of %0d response bytes before the reset", label, seen.size(), legal.size());
    if (packets != 1 || seen.size() == 0 || seen.size() >= legal.size())
      fail($sformatf("%s: %0d packets, %p, expected one cut response", label, packets, seen));
    else
      foreach (seen[i])
        if (seen[i] !== legal[i])
          fail($sformatf("%s: response %p, expected a prefix of %p", label, seen, legal));
    wait_ring_open();
    check_read(label, CONTROL, 64'h1);

    label = "rrst_n in test mode under a passing packet";
    host.idle(1);
    fork
      pulse_rrst(1);
      begin
        host.idle(2);
        host.send_unanswered({8'h52, random_bytes(7)});
      end
    join
    host.expect_silence(40);
    wait_ring_open();
    host.pass_through({8'h52, random_bytes(5)});
    check_read(label, STATUS, status_word(1'b0, 1'b1) | 64'h2);
  endtask

  task automatic run_bypass();
    int span;
    int reply;

    host.idle(4);
    load_case("normal");
    measure_span(read_packet(STAGGER), span, reply);

    // FUNCTIONAL MODE
    bypass_prst(1'b0);
    ring_release_case(1'b0, 2, 1'b0);
    ring_release_case(1'b0, 4, 1'b1);

    // TEST MODE
    test_mode = 1'b1;
    bypass_prst(1'b1);
    ring_release_case(1'b1, 1, 1'b0);
    ring_release_case(1'b1, 2, 1'b1);

    // LINES AND RING RESETS IN TEST MODE
    // The probe rows are valid in test mode and would pair with the case's
    // first rows into a line of their own, so a bare prst_n pulse drops them.
    prst_n = 1'b0;
    #160ns;
    @(negedge pclk);
    prst_n = 1'b1;
    repeat (10) @(negedge rclk);
    configure(0);
    check_write("lines in test mode", CONTROL, 64'h1, DONE);
    expect_lines(0);
    fork
      play(0);
    join_none
    wait (in_line);
    bypass_rrst(reply);
    wait_lines(5 * 2080 + 2100);
    wait (playing_segment < 0);
    check_segment(0);
  endtask
