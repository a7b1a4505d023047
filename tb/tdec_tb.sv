`timescale 1ns/1ps

`ifndef TB_SUBBLOCKS
`define TB_SUBBLOCKS 1
`endif

module tdec_tb;

  // SIZES AND LIMITS
  localparam int P = `TB_SUBBLOCKS;
  localparam logic [3:0] CHANNEL = 4'd5;
  localparam int SYMBOLS = 1260;
  localparam int WORDS = 79;
  localparam int MAX_FRAMES = 64;
  localparam int HALF_MAX = P == 1 ? 1364 : 734;
  localparam int HALF_MIN = P == 1 ? 1324 : 694;
  localparam int OVERHEAD = 200;
  localparam int DRAIN_SLOTS = 400;        // idle outbound slots allowed between decode end and last word
  localparam logic [47:0] RESET_TABLE = {6'd28, 6'd24, 6'd20, 6'd16, 6'd12, 6'd8, 6'd4, 6'd0};
  localparam int RESET_ITERATIONS = 12;

  localparam logic [1:0] SYMBOL = 2'd0;
  localparam logic [1:0] FIRST = 2'd1;
  localparam logic [1:0] TABLE = 2'd2;
  localparam logic [1:0] CONTROL = 2'd3;

  // DESIGN
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [54:0] ib_w = '0;
  logic [37:0] ob_w = '0;
  logic [54:0] ib_e;
  logic [37:0] ob_e;
  logic [7:0] scan_out;

  tdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .id(CHANNEL),
    .ib_w(ib_w),
    .ib_e(ib_e),
    .ob_w(ob_w),
    .ob_e(ob_e),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CLOCK
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // TEST DATA
  logic [47:0] symbol_mem [MAX_FRAMES * SYMBOLS];
  logic [51:0] config_mem [MAX_FRAMES];
  logic [31:0] expect_mem [MAX_FRAMES * WORDS];
  logic [19:0] status_mem [MAX_FRAMES];      // frame in 19:12, word 78 bits 31:22 in 9:0
  int frame_count = 0;
  int status_count = 0;
  int status_next = 0;

  function automatic int iterations_of(int frame);
    int count = int'(config_mem[frame][51:48]);
    return count == 0 ? 1 : count;
  endfunction

  function automatic logic [47:0] table_of(int frame);
    return config_mem[frame][47:0];
  endfunction

  function automatic longint decode_max(int iterations);
    return longint'(2 * iterations * HALF_MAX + OVERHEAD);
  endfunction

  function automatic longint decode_min(int iterations);
    return longint'(2 * iterations * HALF_MIN);
  endfunction

  // RESULTS
  int errors = 0;
  longint edge_count = 0;
  longint watchdog = 50000;

  function automatic void finish();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL: cycle %0d: %s", edge_count, text);
    if (errors >= 8)
      finish();
  endfunction

  // INPUT HISTORY, sampled at the active edge
  logic [54:0] ib_seen [4];
  logic [37:0] ob_seen [4];
  logic rst_seen [4] = '{default: 1'b1};

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    ib_seen[edge_count % 4] = ib_w;
    ob_seen[edge_count % 4] = ob_w;
    rst_seen[edge_count % 4] = rst_n;
  end

  // SCOREBOARD
  typedef struct {
    int frame;
    longint complete;
    longint min_end;
    longint max_end;
    longint first_word;
    longint last_word;
    logic [9:0] status;
  } ticket_t;

  ticket_t tickets [$];
  int pending [$];                 // tickets in decode order
  int dropped [$];                 // discarded or abandoned frames, named in messages
  int word_index = 0;
  int late_slots = 0;
  longint chain_min = 0;
  longint chain_max = 0;
  bit armed = 1'b0;

  function automatic int expect_frame(int frame, longint complete);
    ticket_t ticket;
    int iterations = iterations_of(frame);
    ticket.frame = frame;
    ticket.complete = complete;
    ticket.min_end = (complete > chain_min ? complete : chain_min) + decode_min(iterations);
    ticket.max_end = (complete > chain_max ? complete : chain_max) + decode_max(iterations);
    ticket.first_word = 0;
    ticket.last_word = 0;
    ticket.status = '1;
    if (status_next >= status_count)
      fail($sformatf("frame %0d full, but the run's status list ends after %0d frames", frame, status_count));
    else if (int'(status_mem[status_next][19:12]) != frame)
      fail($sformatf("full frame %0d of the run is frame %0d, the status list expects frame %0d", status_next,
                     frame, status_mem[status_next][19:12]));
    else
      ticket.status = status_mem[status_next][9:0];
    status_next++;
    chain_min = ticket.min_end;
    chain_max = ticket.max_end;
    tickets.push_back(ticket);
    pending.push_back(tickets.size() - 1);
    return tickets.size() - 1;
  endfunction

  function automatic void abandon();
    foreach (pending[i])
      dropped.push_back(tickets[pending[i]].frame);
    pending.delete();
    word_index = 0;
    late_slots = 0;
    chain_min = 0;
    chain_max = 0;
  endfunction

  function automatic string dropped_match(int word, logic [31:0] data);
    foreach (dropped[i])
      if (expect_mem[dropped[i] * WORDS + word] == data)
        return $sformatf(", which is word %0d of dropped frame %0d", word, dropped[i]);
    return "";
  endfunction

  // A word of any dropped frame that equals an own word, the most recently dropped frame first. Word 78 is
  // compared in its decoded bits alone, since its status field is not in the case file.
  function automatic string dropped_any(logic [37:0] word);
    for (int i = dropped.size() - 1; i >= 0; i--)
      for (int w = 0; w < WORDS; w++)
        if (word[36] ? w == WORDS - 1 && expect_mem[dropped[i] * WORDS + w][21:0] == word[21:0]
                     : w < WORDS - 1 && expect_mem[dropped[i] * WORDS + w] == word[31:0])
          return $sformatf(", which is word %0d of dropped frame %0d", w, dropped[i]);
    return "";
  endfunction

  function automatic void own_word(logic [37:0] word);
    int index;
    int frame;
    logic [31:0] expected;
    logic [37:0] last;

    if (pending.size() == 0) begin
      fail($sformatf("own word %h with no frame due%s", word, dropped_any(word)));
      return;
    end

    index = pending[0];
    frame = tickets[index].frame;
    expected = expect_mem[frame * WORDS + word_index];

    if (word_index == 0) begin
      tickets[index].first_word = edge_count;
      if (edge_count <= tickets[index].min_end)
        fail($sformatf("frame %0d starts at cycle %0d, before its shortest decode ends at %0d",
                       frame, edge_count, tickets[index].min_end));
    end

    if (word_index < WORDS - 1) begin
      if (word[31:0] !== expected)
        fail($sformatf("frame %0d word %0d: expected %h, got %h%s", frame, word_index, expected, word[31:0],
                       dropped_match(word_index, word[31:0])));
      if (word[36] !== 1'b0)
        fail($sformatf("frame %0d word %0d: last bit %b", frame, word_index, word[36]));
    end
    else begin
      last = {1'b1, 1'b1, CHANNEL, tickets[index].status, expected[21:0]};
      if (expected[31:22] != 0)
        fail($sformatf("frame %0d word 78 of the case file has bits 31:22 set: %h", frame, expected));
      if (word !== last)
        fail($sformatf("frame %0d word 78: expected %h (iterations %0d, discarded %0d), got %h (iterations %0d, discarded %0d)%s",
                       frame, last, last[25:22], last[31:26], word, word[25:22], word[31:26],
                       dropped_match(word_index, {10'd0, word[21:0]})));
    end

    word_index++;
    if (word_index == WORDS) begin
      tickets[index].last_word = edge_count;
      $display("frame %0d out at cycle %0d", frame, edge_count);
      void'(pending.pop_front());
      word_index = 0;
      late_slots = 0;
    end
  endfunction

  // OUTPUT CHECKS, after the outputs have settled
  int resets_seen = 0;             // resets recognised, the power-up reset included

  always @(negedge clk) begin
    logic [37:0] slot;
    bit in_reset;

    if (edge_count >= 2) begin
      // The slot that arrived at the last edge, and the rst_n sampled at that edge. One low sample is a
      // reset: it abandons every frame before this slot is judged, and an idle slot of a reset cycle leaves
      // unchanged. Own words may fill slots of the cycles before the first low sample. The ob_e checks
      // start with the slot of the third edge, inside the power-up reset of every run.
      slot = ob_seen[(edge_count - 1) % 4];
      in_reset = edge_count >= 4 && !rst_seen[(edge_count - 1) % 4];

      if (ib_e !== ib_seen[(edge_count - 1) % 4])
        fail($sformatf("ib_e %h, expected %h", ib_e, ib_seen[(edge_count - 1) % 4]));

      if (in_reset) begin
        if (!armed || rst_seen[(edge_count - 2) % 4])
          resets_seen++;
        armed = 1'b1;
        abandon();
      end

      if (armed && slot[37]) begin
        if (ob_e !== slot)
          fail($sformatf("ob_e %h, expected west word %h", ob_e, slot));
      end
      else if (armed) begin
        if (ob_e !== slot) begin
          if (ob_e[37] !== 1'b1 || ob_e[35:32] !== CHANNEL)
            fail($sformatf("ob_e %h, expected idle word %h or an own word", ob_e, slot));
          else if (in_reset)
            fail($sformatf("own word %h in reset", ob_e));
          else
            own_word(ob_e);
        end
        else if (pending.size() > 0 && !in_reset && edge_count > tickets[pending[0]].max_end) begin
          late_slots++;
          if (late_slots == DRAIN_SLOTS)
            fail($sformatf("frame %0d late: decode due by cycle %0d, %0d idle slots since, %0d words out",
                           tickets[pending[0]].frame, tickets[pending[0]].max_end, late_slots, word_index));
        end
      end
    end

    if (edge_count >= watchdog) begin
      fail($sformatf("watchdog at cycle %0d", edge_count));
      finish();
    end
  end

  // OUTBOUND TRAFFIC FROM THE WEST
  int west_load = 0;               // percent of slots with a valid word
  bit quiet_idle = 1'b0;           // idle words all zero instead of random
  longint west_quiet_from = 0;     // slots sampled at edges from west_quiet_from to west_quiet_to - 1 are
  longint west_quiet_to = 0;       // idle, whatever west_load is

  function automatic logic [3:0] other_channel();
    logic [3:0] channel = 4'($urandom_range(0, 14));
    return channel >= CHANNEL ? channel + 4'd1 : channel;
  endfunction

  always @(negedge clk) begin
    int load;
    load = edge_count + 1 >= west_quiet_from && edge_count + 1 < west_quiet_to ? 0 : west_load;
    if ($urandom_range(0, 99) < load)
      ob_w = {1'b1, 1'($urandom_range(0, 1)), other_channel(), 32'($urandom)};
    else if (quiet_idle)
      ob_w = '0;
    else
      ob_w = {1'b0, 37'({$urandom, $urandom})};
  end

  // INBOUND BUS
  int reset_left = 0;
  longint sent_edge = 0;           // edge that samples the word last driven
  int busy_share = 70;             // percent of filler cycles with other channels' transfers

  function automatic logic [54:0] transfer(logic [1:0] kind, logic [3:0] channel, logic [47:0] payload);
    return {1'b1, kind, channel, payload};
  endfunction

  function automatic logic [47:0] random_payload();
    return 48'({$urandom, $urandom});
  endfunction

  function automatic logic [54:0] filler();
    logic [54:0] word;
    if ($urandom_range(0, 99) < busy_share)
      return transfer(2'($urandom_range(0, 3)), other_channel(), random_payload());
    if (quiet_idle)
      return '0;
    word = 55'({$urandom, $urandom});
    word[54] = 1'b0;
    return word;
  endfunction

  task automatic bus(logic [54:0] word);
    @(negedge clk);
    ib_w = word;
    rst_n = reset_left == 0;
    if (reset_left > 0)
      reset_left--;
    sent_edge = edge_count + 1;
  endtask

  task automatic idle(longint cycles);
    repeat (cycles) bus(filler());
  endtask

  task automatic idle_until(longint target);
    while (sent_edge < target)
      bus(filler());
  endtask

  task automatic wait_first_word(int ticket);
    while (tickets[ticket].first_word == 0)
      bus(filler());
  endtask

  task automatic wait_words(int ticket, int count);
    while (tickets[ticket].last_word == 0 && !(pending.size() > 0 && pending[0] == ticket && word_index >= count))
      bus(filler());
  endtask

  task automatic wait_all_out();
    while (pending.size() > 0)
      bus(filler());
  endtask

  task automatic send_table(logic [47:0] table_value);
    bus(transfer(TABLE, CHANNEL, table_value));
  endtask

  task automatic send_control(int iterations);
    bus(transfer(CONTROL, CHANNEL, {44'({$urandom, $urandom}), 4'(iterations)}));
  endtask

  task automatic send_config(int frame);
    send_table(table_of(frame));
    if ($urandom_range(0, 1))
      bus(filler());
    send_control(int'(config_mem[frame][51:48]));
  endtask

  // Symbols first to last of a frame, own symbols on share percent of cycles. A reset starts with
  // symbol reset_at when it is not negative, and the symbols go on through and after it.
  task automatic send_symbols(int frame, int first, int last, int share, int reset_at = -1, int reset_cycles = 6);
    for (int t = first; t <= last; t++) begin
      while ($urandom_range(0, 99) >= share)
        bus(filler());
      if (t == reset_at)
        reset_left = reset_cycles;
      bus(transfer(t == 0 ? FIRST : SYMBOL, CHANNEL, symbol_mem[frame * SYMBOLS + t]));
    end
  endtask

  // A frame of random symbols that the copy never completes: a first symbol and count - 1 symbols.
  task automatic send_partial(int count);
    bus(transfer(FIRST, CHANNEL, random_payload()));
    for (int t = 1; t < count; t++)
      bus(transfer(SYMBOL, CHANNEL, random_payload()));
  endtask

  task automatic send_frame(int frame, int share, output int ticket);
    send_symbols(frame, 0, SYMBOLS - 1, share);
    ticket = expect_frame(frame, sent_edge);
  endtask

  // Reset with the buses running. With own_junk set, this channel's packets and symbols come too. The
  // control word of 1 goes in the last reset cycle, where a capture stage that is one cycle off would
  // take it and shorten the next frame's decode.
  task automatic reset_with_traffic(int cycles, bit own_junk);
    reset_left = cycles;
    for (int i = 0; i < cycles; i++) begin
      if (!own_junk)
        bus(filler());
      else if (i == cycles - 1)
        send_control(1);
      else if (i == 0)
        send_table(~RESET_TABLE);
      else
        bus(transfer(i == 1 ? FIRST : SYMBOL, CHANNEL, random_payload()));
    end
  endtask

  // Keeps the decoder busy: the first two frames at once, each later one as soon as the frame two
  // places earlier has begun to leave, which frees its buffer.
  task automatic stream(int frames [], int first_share, int later_share, output int issued []);
    issued = new[frames.size()];
    foreach (frames[i]) begin
      if (i >= 2)
        wait_first_word(issued[i - 2]);
      send_config(frames[i]);
      send_frame(frames[i], i < 2 ? first_share : later_share, issued[i]);
    end
  endtask

  // DATA CHECKS
  function automatic void need(int frame, int min_iterations, int max_iterations);
    if (frame >= frame_count)
      fail($sformatf("test data has no frame %0d", frame));
    else if (iterations_of(frame) < min_iterations || iterations_of(frame) > max_iterations)
      fail($sformatf("frame %0d has %0d iterations, the run needs %0d to %0d",
                     frame, iterations_of(frame), min_iterations, max_iterations));
  endfunction

  function automatic void scenario(bit holds, string text);
    if (!holds)
      fail($sformatf("run does not set up its case: %s", text));
  endfunction

  function automatic int reset_config_frame();
    for (int f = 0; f < frame_count; f++)
      if (iterations_of(f) == RESET_ITERATIONS && table_of(f) == RESET_TABLE)
        return f;
    fail("test data has no frame at the configuration after reset");
    return 0;
  endfunction

  // FRAMES FOR EACH RUN
  int workload_frames [] = '{1, 3, 4, 16, 17};
  int short_frames [] = '{5, 13, 11, 9, 15, 8};
  int pair_frames [] = '{18, 19, 20, 21};
  int config_frames [] = '{6, 22, 9, 10};
  int reset_frames [] = '{7, 12, 23, 22, 9, 17};
  int framing_frames [] = '{12, 15, 23, 21};
  int overrun_frames [] = '{18, 7, 12, 23, 19};
  int drain_frames [] = '{5, 7, 9, 20, 22};
  int discard_frames [] = '{7, 20, 22, 5};
  int saturate_frames [] = '{17, 9};
  int restart_frames [] = '{7};
  int hold_frames [] = '{5, 13, 21};
  int short_reset_frames [] = '{7, 20, 17, 9, 22, 5, 20, 7, 9};   // reset cycles 1, 2, 3, each at 3 places
  int short_reset_after [] = '{5, 22};                            // after a control word, after a table

  // WORKLOAD
  task automatic run_workload();
    int issued [];
    longint interval = 0;

    // 12 iterations, then the second of a pair at 1 or 2
    foreach (workload_frames[i])
      need(workload_frames[i], i < 4 ? 12 : 1, i < 4 ? 12 : 2);
    watchdog = 8000 + 4 * decode_max(12) + decode_max(2);
    quiet_idle = 1'b1;
    busy_share = 50;
    west_load = 5;
    reset_with_traffic(8, 1'b0);
    stream(workload_frames, 100, 25, issued);
    wait_all_out();

    // The decoder is never idle between the 12-iteration frames, so first words are a frame time apart.
    for (int i = 1; i < 4; i++)
      if (tickets[issued[i]].first_word - tickets[issued[i - 1]].first_word > interval)
        interval = tickets[issued[i]].first_word - tickets[issued[i - 1]].first_word;
    $display("FIGURE frame_cycles %0d", interval);
  endtask

  // SHORT FRAMES
  task automatic run_short();
    int issued [];
    int first = short_frames[0];

    foreach (short_frames[i])
      need(short_frames[i], 1, 2);
    scenario(table_of(first) == RESET_TABLE, "first frame uses the table after reset");
    watchdog = 4000 + 6 * decode_max(2);
    west_load = 30;
    reset_with_traffic(8, 1'b0);

    // table after reset, so only the control word goes ahead of the first frame
    issued = new[short_frames.size()];
    send_control(iterations_of(first));
    send_frame(first, 100, issued[0]);
    for (int i = 1; i < short_frames.size(); i++) begin
      if (i >= 2)
        wait_first_word(issued[i - 2]);
      send_config(short_frames[i]);
      send_frame(short_frames[i], i < 2 ? 100 : 60, issued[i]);
    end
    wait_all_out();
  endtask

  // BACK TO BACK PAIRS
  task automatic run_backtoback();
    int issued [];

    foreach (pair_frames[i])
      need(pair_frames[i], 1, 2);
    watchdog = 4000 + 4 * decode_max(2);
    west_load = 20;
    reset_with_traffic(8, 1'b0);
    stream(pair_frames, 100, 100, issued);
    wait_all_out();
  endtask

  // CONFIGURATION TIMING
  task automatic run_config();
    int loading = config_frames[0];
    int next = config_frames[1];
    int single = config_frames[2];
    int last = config_frames[3];
    int issued [4];

    need(loading, 1, 2);
    need(next, 1, 2);
    need(single, 1, 1);
    need(last, 1, 2);
    scenario(iterations_of(loading) != iterations_of(next), "first two frames differ in iterations");
    scenario(table_of(loading) != table_of(next), "first two frames differ in table");
    scenario(table_of(last) != table_of(loading), "last frame differs in table from the first");
    watchdog = 4000 + 4 * decode_max(2);
    west_load = 20;
    reset_with_traffic(8, 1'b0);

    // packets for the next frame while the first one loads
    send_config(loading);
    send_symbols(loading, 0, 599, 100);
    send_config(next);
    send_symbols(loading, 600, SYMBOLS - 1, 100);
    issued[0] = expect_frame(loading, sent_edge);
    send_frame(next, 100, issued[1]);

    // packets while decoding, with a control word of 0 taken as 1
    idle(200);
    send_table(table_of(single));
    send_control(0);
    wait_first_word(issued[0]);
    send_frame(single, 70, issued[2]);

    // packets on the cycles either side of a first symbol
    wait_first_word(issued[1]);
    send_table(table_of(last));
    send_control(iterations_of(last));
    bus(transfer(FIRST, CHANNEL, symbol_mem[last * SYMBOLS]));
    send_table(table_of(loading));
    send_control(iterations_of(loading) == iterations_of(last) ? 15 - iterations_of(last) : iterations_of(loading));
    send_symbols(last, 1, SYMBOLS - 1, 100);
    issued[3] = expect_frame(last, sent_edge);
    wait_all_out();
  endtask

  // RESET
  task automatic run_reset();
    int in_load = reset_frames[0];
    int in_decode = reset_frames[1];
    int behind = reset_frames[2];
    int in_drain = reset_frames[3];
    int late_drain = reset_frames[4];
    int after_drain = reset_frames[5];
    int ticket;
    int found = reset_config_frame();

    need(in_load, 1, 2);
    need(in_decode, 1, 2);
    need(behind, 1, 2);
    need(in_drain, 1, 2);
    need(late_drain, 1, 1);
    need(after_drain, 1, 1);
    scenario(table_of(in_drain) != RESET_TABLE, "frame reset in its drain has another table");
    watchdog = 16000 + 2 * decode_max(2) + decode_max(12) + 2 * decode_max(1);
    west_load = 30;
    reset_with_traffic(8, 1'b1);

    // mid-load, symbols go on through and after the reset
    send_config(in_load);
    send_symbols(in_load, 0, SYMBOLS - 1, 80, 700);

    // mid-decode, with the next frame loading
    send_config(in_decode);
    send_frame(in_decode, 100, ticket);
    send_config(behind);
    send_symbols(behind, 0, 399, 100);
    idle_until(tickets[ticket].complete + decode_min(iterations_of(in_decode)) / 2);
    scenario(pending.size() == 1 && tickets[ticket].first_word == 0, "frame still decoding at reset");
    reset_with_traffic(6, 1'b1);

    // mid-drain, with the west slowing the drain down
    send_config(in_drain);
    send_frame(in_drain, 100, ticket);
    west_load = 90;
    wait_first_word(ticket);
    idle(20);
    scenario(tickets[ticket].last_word == 0, "frame still leaving at reset");
    reset_with_traffic(5, 1'b1);
    west_load = 30;

    // first symbol on the first cycle after reset, with the configuration after reset
    send_frame(found, 100, ticket);
    wait_all_out();

    // late in a drain. After 56 of 79 words the readback has passed the middle of the decision
    // words but has not yet made its last read.
    send_config(late_drain);
    send_frame(late_drain, 100, ticket);
    west_load = 90;
    wait_words(ticket, 56);
    scenario(tickets[ticket].last_word == 0, "frame still leaving at the late reset");
    reset_with_traffic(5, 1'b1);
    west_load = 30;
    send_config(after_drain);
    send_frame(after_drain, 100, ticket);
    wait_all_out();
  endtask

  // FRAMING
  task automatic run_framing();
    int cut = framing_frames[0];
    int kept = framing_frames[1];
    int short_one = framing_frames[2];
    int last = framing_frames[3];
    int issued [2];

    foreach (framing_frames[i])
      need(framing_frames[i], 1, 2);
    watchdog = 8000 + 2 * decode_max(2);
    west_load = 30;
    reset_with_traffic(8, 1'b0);

    // symbols with no frame loading
    send_symbols(kept, 1, 100, 50);

    // a frame cut short by the next first symbol
    send_config(cut);
    send_symbols(cut, 0, 499, 50);
    send_config(kept);
    send_frame(kept, 50, issued[0]);

    // symbols past the end of the frame
    for (int t = 0; t < 40; t++)
      bus(transfer(SYMBOL, CHANNEL, random_payload()));

    // one symbol short, then the next frame
    send_config(short_one);
    send_symbols(short_one, 0, SYMBOLS - 2, 100);
    send_config(last);
    send_frame(last, 50, issued[1]);
    dropped.push_back(cut);
    dropped.push_back(short_one);
    wait_all_out();
  endtask

  // OVERRUN
  task automatic run_overrun();
    int first = overrun_frames[0];
    int issued [3];
    longint free_at;

    need(first, 2, 2);
    for (int i = 1; i < 5; i++)
      need(overrun_frames[i], 1, 2);
    watchdog = 12000 + 3 * decode_max(2);
    west_load = 30;
    reset_with_traffic(8, 1'b0);

    send_config(first);
    send_frame(first, 100, issued[0]);
    send_config(overrun_frames[1]);
    send_frame(overrun_frames[1], 100, issued[1]);
    free_at = tickets[issued[0]].max_end;

    // two frames while one decodes and one is full, the second slow enough that a buffer frees
    // before its last symbol
    send_config(overrun_frames[2]);
    send_symbols(overrun_frames[2], 0, SYMBOLS - 1, 100);
    send_config(overrun_frames[3]);
    scenario(sent_edge + 1 < tickets[issued[0]].min_end, "fourth frame starts while the first decodes");
    send_symbols(overrun_frames[3], 0, SYMBOLS - 1, 30);
    scenario(sent_edge > free_at, "fourth frame still arriving when the first buffer is free");
    dropped.push_back(overrun_frames[2]);
    dropped.push_back(overrun_frames[3]);

    // a later frame once a buffer is surely free
    send_config(overrun_frames[4]);
    idle_until(free_at);
    send_frame(overrun_frames[4], 70, issued[2]);
    wait_all_out();
  endtask

  // DRAIN
  task automatic run_drain();
    int first = drain_frames[0];
    int second = drain_frames[1];
    int streamed = drain_frames[2];
    int collided = drain_frames[3];
    int last = drain_frames[4];
    int issued [4];

    foreach (drain_frames[i])
      need(drain_frames[i], 1, 1);
    watchdog = 8000 + 5 * decode_max(1);
    west_load = 10;
    reset_with_traffic(8, 1'b0);

    send_config(first);
    send_frame(first, 100, issued[0]);
    send_config(second);
    send_frame(second, 100, issued[1]);
    scenario(sent_edge < tickets[issued[0]].min_end, "second frame full before the first is decoded");

    // the first frame drains into a busy bus while the next one streams into its buffer
    west_load = 100;
    send_config(streamed);
    idle_until(tickets[issued[0]].max_end);
    scenario(tickets[issued[1]].min_end > sent_edge, "second frame decoding while the third loads");
    send_symbols(streamed, 0, 499, 100);
    west_load = 0;
    send_symbols(streamed, 500, 999, 100);
    west_load = 100;
    send_symbols(streamed, 1000, SYMBOLS - 1, 100);
    issued[2] = expect_frame(streamed, sent_edge);
    scenario(tickets[issued[0]].last_word > 0, "first frame out before the third is full");

    // the west holds the second frame's decisions until the next frame's loader reaches them
    send_config(collided);
    idle_until(tickets[issued[1]].max_end);
    scenario(tickets[issued[1]].first_word == 0, "second frame held by the west");
    scenario(tickets[issued[2]].min_end > sent_edge, "third frame decoding while the fourth loads");
    send_symbols(collided, 0, SYMBOLS - 1, 100);
    dropped.push_back(collided);
    idle(100);
    west_load = 10;

    send_config(last);
    idle_until(tickets[issued[2]].max_end);
    send_frame(last, 100, issued[3]);
    wait_all_out();
  endtask

  // ONE DISCARD OF EACH KIND
  task automatic run_discard();
    int restarted = discard_frames[0];
    int second = discard_frames[1];
    int after_blocked = discard_frames[2];
    int after_overrun = discard_frames[3];
    int issued [4];

    foreach (discard_frames[i])
      need(discard_frames[i], 1, 1);
    watchdog = 8000 + 5 * decode_max(1);
    west_load = 10;
    reset_with_traffic(8, 1'b0);

    // first symbol while a frame is loading
    send_config(restarted);
    send_partial(300);
    send_frame(restarted, 100, issued[0]);

    // first symbol with one frame decoding and the other full
    send_config(second);
    send_frame(second, 100, issued[1]);
    scenario(sent_edge + 1 < tickets[issued[0]].min_end, "first frame decoding at the blocked first symbol");
    send_partial(200);
    send_config(after_blocked);
    idle_until(tickets[issued[0]].max_end);
    send_symbols(after_blocked, 0, 499, 100);

    // the west holds the second frame's words while the next frame loads into its buffer
    scenario(tickets[issued[0]].last_word > 0, "first frame out before the west holds the bus");
    west_load = 100;
    send_symbols(after_blocked, 500, SYMBOLS - 1, 100);
    issued[2] = expect_frame(after_blocked, sent_edge);
    idle_until(tickets[issued[1]].max_end);
    scenario(tickets[issued[1]].first_word == 0, "second frame held by the west");
    send_partial(SYMBOLS);
    scenario(tickets[issued[1]].first_word == 0, "second frame held until the next frame has loaded");
    idle(100);
    west_load = 10;

    send_config(after_overrun);
    idle_until(tickets[issued[2]].max_end);
    send_frame(after_overrun, 100, issued[3]);
    wait_all_out();
  endtask

  // SATURATED DISCARD COUNT
  task automatic run_saturate();
    int first = saturate_frames[0];
    int second = saturate_frames[1];
    int issued [2];

    need(first, 1, 1);
    need(second, 1, 1);
    watchdog = 6000 + 2 * decode_max(1);
    west_load = 30;
    reset_with_traffic(8, 1'b0);

    // 70 first symbols on consecutive cycles, each but the first discarding the frame before
    send_config(first);
    repeat (70)
      send_partial(1);
    send_frame(first, 100, issued[0]);

    // the count starts again from 0
    send_config(second);
    send_partial(1);
    send_partial(1);
    send_frame(second, 100, issued[1]);
    wait_all_out();
  endtask

  // DISCARDS AROUND A RESET
  task automatic run_restart();
    int abandoned = restart_frames[0];
    int after = reset_config_frame();
    int ticket;

    need(abandoned, 1, 1);
    watchdog = 8000 + decode_max(1) + decode_max(RESET_ITERATIONS);
    west_load = 30;
    reset_with_traffic(8, 1'b0);

    // discards before and after a frame that a reset abandons in its decode
    send_config(abandoned);
    repeat (3)
      send_partial(50);
    send_frame(abandoned, 100, ticket);
    repeat (3)
      send_partial(50);
    idle_until(tickets[ticket].complete + decode_min(iterations_of(abandoned)) / 2);
    scenario(pending.size() == 1 && tickets[ticket].first_word == 0, "frame still decoding at reset");
    reset_with_traffic(6, 1'b1);

    // first symbols in the first two cycles after reset, at the configuration after reset
    send_partial(1);
    send_frame(after, 100, ticket);
    wait_all_out();
  endtask

  // WORD 78 HELD WHILE ITS BUFFER IS REFILLED
  task automatic run_hold();
    int first = hold_frames[0];
    int next = hold_frames[1];
    int refill = hold_frames[2];
    int issued [3];

    need(first, 1, 1);
    need(next, 2, 2);
    need(refill, 2, 2);
    watchdog = 8000 + decode_max(1) + 2 * decode_max(2);
    west_load = 10;
    reset_with_traffic(8, 1'b0);

    send_config(first);
    send_partial(100);
    send_frame(first, 100, issued[0]);
    send_config(next);
    send_frame(next, 100, issued[1]);

    // The hold starts three words before the end, so that no more than two of them slip through slots
    // already on their way, and after the last decision read of the first frame.
    send_config(refill);
    wait_words(issued[0], WORDS - 3);
    west_load = 100;
    send_partial(100);
    send_partial(100);
    send_frame(refill, 100, issued[2]);
    scenario(tickets[issued[0]].last_word == 0, "word 78 of the first frame waits until the refill is full");
    scenario(tickets[issued[1]].first_word == 0, "second frame still decoding when the refill is full");
    idle(50);
    west_load = 10;
    wait_all_out();
  endtask

  // SHORT RESETS
  localparam int QUIET_SLOTS = 40;         // idle west slots from the first reset cycle on
  localparam int MID_WORD = 40;

  // Lets the words of the frame out one idle slot at a time while the west holds the bus, until count of
  // them have left. The idle slot is that of the edge after sent_edge, which the west driver has not yet
  // drawn. It is judged at the third negative edge from now, so idle(4) returns after that.
  task automatic release_words(int ticket, int count);
    for (int tries = 0; tries < 100 && pending.size() > 0 && pending[0] == ticket && word_index < count;
         tries++) begin
      west_quiet_from = sent_edge + 1;
      west_quiet_to = sent_edge + 2;
      idle(4);
    end
  endtask

  // Brings the frame to count words out with the rest waiting for idle slots. For count 0 the west must
  // have held the bus since before the frame became full.
  task automatic words_waiting(int ticket, int count);
    if (count == 0)
      idle_until(tickets[ticket].max_end + 20);
    else begin
      wait_words(ticket, count - 4);
      west_load = 100;
      idle(8);
      release_words(ticket, count);
    end
    idle(16);
    scenario(pending.size() == 1 && pending[0] == ticket && word_index == count && tickets[ticket].last_word == 0,
             $sformatf("frame %0d has %0d words out and the rest waiting at the reset (%0d out, %0d due)",
                       tickets[ticket].frame, count, word_index, pending.size()));
  endtask

  // Arms a reset of the given length in the next cycles, with every west slot idle from the first reset
  // cycle to QUIET_SLOTS cycles after the last, and busy before it as west_load has it. The caller drives
  // the reset cycles.
  function automatic void quiet_reset(int cycles);
    west_quiet_from = sent_edge + 1;
    west_quiet_to = west_quiet_from + cycles + QUIET_SLOTS;
    reset_left = cycles;
  endfunction

  // Resets of 1, 2 and 3 cycles while a decoded frame's words wait for idle slots: before its first word,
  // after MID_WORD words and before word 78. Every reset cycle carries a packet or a first symbol of this
  // channel, which must not be taken. After each one-cycle reset comes, in its first cycle, a control word,
  // a table and a first symbol, each to take effect as if no reset had been short.
  task automatic run_short_reset();
    int places [3] = '{0, MID_WORD, WORDS - 1};
    int after_control = short_reset_after[0];
    int after_table = short_reset_after[1];
    int found = reset_config_frame();
    int frame;
    int ticket;
    int resets_before = resets_seen;

    foreach (short_reset_frames[i])
      need(short_reset_frames[i], 1, 1);
    need(after_control, 1, 1);
    need(after_table, 1, 1);
    scenario(table_of(after_control) == RESET_TABLE, "frame after the control word uses the table after reset");
    scenario(table_of(after_table) != RESET_TABLE, "frame after the table uses another table");
    watchdog = edge_count + 8000 + 12 * (2000 + decode_max(1)) + decode_max(RESET_ITERATIONS);
    west_load = 30;
    reset_with_traffic(8, 1'b0);

    for (int cycles = 1; cycles <= 3; cycles++)
      foreach (places[place]) begin
        frame = short_reset_frames[3 * (cycles - 1) + place];
        send_config(frame);
        west_load = places[place] == 0 ? 100 : 0;
        send_frame(frame, 100, ticket);
        words_waiting(ticket, places[place]);
        if (cycles == 1 && place == 2) begin
          // a frame loading, with one discard counted, is abandoned too
          send_partial(50);
          send_partial(50);
        end
        // The west load set after the reset cycles applies once the quiet slots have passed.
        quiet_reset(cycles);
        if (cycles > 1) begin
          reset_with_traffic(cycles, 1'b1);
          west_load = 10;
        end
        else if (place == 0) begin
          // a table in the reset cycle, and a control word in the first cycle after reset
          send_table(~RESET_TABLE);
          west_load = 10;
          send_control(iterations_of(after_control));
          send_frame(after_control, 100, ticket);
        end
        else if (place == 1) begin
          // a first symbol in the reset cycle, and a table in the first cycle after reset
          bus(transfer(FIRST, CHANNEL, random_payload()));
          west_load = 10;
          send_table(table_of(after_table));
          send_control(iterations_of(after_table));
          send_frame(after_table, 100, ticket);
        end
        else begin
          // a control word of 1 in the reset cycle, and a first symbol in the first cycle after reset
          send_control(1);
          west_load = 10;
          send_frame(found, 100, ticket);
        end
        wait_all_out();
      end
    scenario(resets_seen - resets_before == 10,
             $sformatf("%0d resets recognised, the sequence makes 10", resets_seen - resets_before));
    $display("short resets: %0d resets recognised by cycle %0d", resets_seen - resets_before, edge_count);
  endtask

  // MAIN
  initial begin
    string test;
    string cases;

    // The case folder moves with the copy that a run is made from.
    cases = "tests/cases";
    void'($value$plusargs("cases=%s", cases));
    foreach (config_mem[i])
      config_mem[i] = '1;
    $readmemh({cases, "/frames.hex"}, symbol_mem);
    $readmemh({cases, "/frame_cfg.hex"}, config_mem);
    if (P == 2)
      $readmemh({cases, "/expect_p2.hex"}, expect_mem);
    else
      $readmemh({cases, "/expect_p1.hex"}, expect_mem);
    while (frame_count < MAX_FRAMES && config_mem[frame_count] != '1)
      frame_count++;

    void'($value$plusargs("test=%s", test));
    foreach (status_mem[i])
      status_mem[i] = '1;
    $readmemh($sformatf("%s/status_%s.hex", cases, test), status_mem);
    while (status_count < MAX_FRAMES && status_mem[status_count] != '1)
      status_count++;
    $display("test %s, SUBBLOCKS %0d, period %.3f ns, %0d frames of data, %0d statuses", test, P, period_ns,
             frame_count, status_count);
    if (status_count == 0)
      fail($sformatf("no word 78 status list for run %s", test));

    case (test)
      "workload": run_workload();
      "short": run_short();
      "backtoback": run_backtoback();
      "config": run_config();
      "reset": begin
        run_reset();
        run_short_reset();
      end
      "framing": run_framing();
      "overrun": run_overrun();
      "drain": run_drain();
      "discard": run_discard();
      "saturate": run_saturate();
      "restart": run_restart();
      "hold": run_hold();
      default: fail($sformatf("unknown test '%s'", test));
    endcase

    // nothing more may leave
    idle(DRAIN_SLOTS);
    if (pending.size() > 0)
      fail($sformatf("%0d frames still due at the end", pending.size()));
    if (status_next < status_count)
      fail($sformatf("%0d frames of the status list never became full", status_count - status_next));
    finish();
  end

endmodule
