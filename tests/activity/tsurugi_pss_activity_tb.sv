`timescale 1ns/1ps

// Memory activity and clock gate rules of the specification, checked around the main testbench
module tsurugi_pss_activity_tb;

  import activity_pkg::*;

  localparam logic [15:0] TYPE_CONFIG = 16'h0001;
  localparam logic [15:0] TYPE_ROOTS = 16'h0002;
  localparam int TRANSPOSE_LAG = 236;
  localparam int HISTORY = 512;
  localparam longint GATE_EDGES = 8;
  localparam int ROOT_WORDS = 256;

  tsurugi_pss_tb bench ();

  // Accesses and gated edges of the last edge, and totals up to it
  bit read_at [MACROS];
  bit write_at [MACROS];
  bit gate_at [GATES];
  longint reads [MACROS];
  longint writes [MACROS];

  // Port and reset at the last edge, and the testbench state before it
  bit sampled;
  longint edge_number;
  realtime edge_time;
  bit s_transfer;
  bit s_last;
  logic [63:0] s_data;
  bit m_transfer;
  bit m_last;
  bit expect_header_before;
  bit search_before;
  bit report_before;
  bit sync_first;
  bit sync_second;
  bit reset_at;
  bit reset_before;

  // Rule state
  bit armed;
  bit failed;
  bit transpose_written [LANES][HISTORY];
  bit window_on;
  int window_occasions;
  longint window_reads [MACROS];
  longint window_writes [MACROS];
  bit watch_on;
  longint watch_start;
  string watch_cause;
  bit roots_open;
  int roots_words;
  longint roots_expected;

  int searches_counted;
  int watches_checked;
  longint transpose_reads;

  initial begin
    sampled = 1'b0;
    edge_number = 0;
    sync_first = 1'b1;
    sync_second = 1'b1;
    reset_at = 1'b0;
    reset_before = 1'b0;
    armed = 1'b0;
    failed = 1'b0;
    window_on = 1'b0;
    watch_on = 1'b0;
    roots_open = 1'b0;
    roots_words = 0;
    roots_expected = 0;
    searches_counted = 0;
    watches_checked = 0;
    transpose_reads = 0;
    for (int i = 0; i < MACROS; i++) begin
      reads[i] = 0;
      writes[i] = 0;
    end
    clear_transpose();
  end

  task automatic breach(input string text);
    if (failed)
      return;
    failed = 1'b1;
    $display("BENCH FAIL activity at %0.3f ns: %s", edge_time, text);
    $finish;
  endtask

  task automatic clear_transpose();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < HISTORY; i++)
        transpose_written[lane][i] = 1'b0;
  endtask

  // Slots of a block, and the transforms that a lane runs in them: at three lanes lane 2 is idle in
  // slot 2. An occasion is four blocks, and each spectrum bank holds two of them.
  localparam int BLOCK_SLOTS = (LANES == 3) ? 15 : 22;

  function automatic longint lane_transforms(input int lane);
    return (LANES == 3 && lane == 2) ? BLOCK_SLOTS - 1 : BLOCK_SLOTS;
  endfunction

  function automatic longint expected_reads(input int macro, input int occasions);
    if (macro == RING)
      return 2048 * occasions;
    if (macro == BANK_0 || macro == BANK_1)
      return 2 * 256 * BLOCK_SLOTS * occasions;
    if (macro == ROOTS)
      return 4 * 256 * BLOCK_SLOTS * occasions;
    if (macro >= TRANSPOSE_0 && macro < SLICE_0)
      return 4 * 256 * lane_transforms(macro - TRANSPOSE_0) * occasions;
    return 3584 * occasions;
  endfunction

  function automatic longint expected_writes(input int macro, input int occasions);
    if (macro == RING)
      return 320 * occasions;
    if (macro == BANK_0 || macro == BANK_1)
      return 512 * occasions;
    if (macro == ROOTS)
      return 0;
    if (macro >= TRANSPOSE_0 && macro < SLICE_0)
      return 4 * 256 * lane_transforms(macro - TRANSPOSE_0) * occasions;
    return 3584 * occasions;
  endfunction

  task automatic check_places();
    for (int i = 0; i < MACROS; i++)
      if (macro_places[i] != 1)
        breach($sformatf("%0d probes on the %s", macro_places[i], macro_name[i]));
    for (int i = 0; i < GATES; i++)
      if (gate_places[i] != 1)
        breach($sformatf("%0d probes on the %s clock gate", gate_places[i], gate_name[i]));
    if (unplaced != "")
      breach($sformatf("a probe at %s matches no macro or gate", unplaced));
  endtask

  // Transpose buffer: a read in every cycle that follows a write by 236, and in no other
  task automatic check_transpose();
    int slot;
    int written_slot;
    slot = int'(edge_number % HISTORY);
    written_slot = int'((edge_number + HISTORY - TRANSPOSE_LAG) % HISTORY);
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_at[TRANSPOSE_0 + lane] && !transpose_written[lane][written_slot])
        breach($sformatf("the %s reads with no write 236 cycles before", macro_name[TRANSPOSE_0 + lane]));
      else if (!read_at[TRANSPOSE_0 + lane] && transpose_written[lane][written_slot])
        breach($sformatf("the %s does not read the write of 236 cycles before", macro_name[TRANSPOSE_0 + lane]));
      transpose_reads += longint'(read_at[TRANSPOSE_0 + lane]);
      transpose_written[lane][slot] = write_at[TRANSPOSE_0 + lane];
    end
  endtask

  // Access counts of a search, from its CONFIG header to its report's last beat
  task automatic open_window(input int occasions);
    window_on = 1'b1;
    window_occasions = occasions;
    for (int i = 0; i < MACROS; i++) begin
      window_reads[i] = reads[i];
      window_writes[i] = writes[i];
    end
  endtask

  task automatic close_window();
    longint read_count;
    longint write_count;
    window_on = 1'b0;
    for (int i = 0; i < MACROS; i++) begin
      read_count = reads[i] - window_reads[i];
      write_count = writes[i] - window_writes[i];
      // A ROOTS packet just ahead of the CONFIG header can still be writing, so the root buffer's
      // writes are checked against the ROOTS beats in the gate watches instead.
      if (i == ROOTS)
        write_count = 0;
      if (read_count != expected_reads(i, window_occasions) || write_count != expected_writes(i, window_occasions))
        breach($sformatf("a search of %0d occasions made %0d reads and %0d writes of the %s, instead of %0d and %0d",
                         window_occasions, read_count, write_count, macro_name[i], expected_reads(i, window_occasions),
                         expected_writes(i, window_occasions)));
    end
    searches_counted++;
  endtask

  // Root clock gates: at most eight edges after an idle event, then none up to the next accepted beat
  task automatic start_watch(input longint start, input string cause);
    if (watch_on)
      return;
    watch_on = 1'b1;
    watch_start = start;
    watch_cause = cause;
  endtask

  task automatic check_watch();
    if (!watch_on)
      return;
    if (edge_number > watch_start + GATE_EDGES)
      for (int i = 0; i < GATES; i++)
        if (gate_at[i])
          breach($sformatf("the %s clock gate passes an edge %0d cycles after %s", gate_name[i], edge_number - watch_start,
                           watch_cause));
    if (edge_number == watch_start + GATE_EDGES + 1) begin
      watches_checked++;
      if (writes[ROOTS] != roots_expected)
        breach($sformatf("the root buffer has %0d writes since reset, and the ROOTS packets since then carry %0d words",
                         writes[ROOTS], roots_expected));
    end
  endtask

  // Packets, as the testbench parses them
  task automatic track_packets();
    logic [15:0] code;
    bit header;
    if (s_transfer != bench.s_transfer || m_transfer != bench.m_transfer)
      breach("the ports sampled here disagree with the testbench");
    code = s_data[63:48];
    header = s_transfer && expect_header_before && code != 16'h0;

    if (s_transfer && !header && roots_open && roots_words < ROOT_WORDS) begin
      roots_words++;
      roots_expected++;
    end
    if (header) begin
      roots_open = code == TYPE_ROOTS;
      roots_words = 0;
      if ((code == TYPE_CONFIG || code == TYPE_ROOTS) && search_before)
        window_on = 1'b0;
      if (code == TYPE_CONFIG && !search_before && !report_before)
        open_window(int'(s_data[3:0]) + 1);
    end
    if (s_transfer && s_last)
      roots_open = 1'b0;

    if (m_transfer && m_last) begin
      if (window_on)
        close_window();
      start_watch(edge_number, "the report's last beat");
    end
    if (s_transfer && s_last && !bench.search_active && !bench.report_pending && !bench.drain_pending)
      start_watch(edge_number, "a packet that ends with the block idle");
  endtask

  // One edge, judged at the next, when the testbench has taken in its transfers
  task automatic judge_edge();
    if (reset_at) begin
      if (!armed)
        check_places();
      armed = 1'b1;
      window_on = 1'b0;
      watch_on = 1'b0;
      roots_open = 1'b0;
      roots_expected = writes[ROOTS];
      clear_transpose();
    end
    if (!armed)
      return;

    check_transpose();
    if (reset_at)
      return;
    check_watch();
    if (s_transfer)
      watch_on = 1'b0;
    track_packets();
    if (reset_before)
      start_watch(edge_number - 1, "the internal reset");
  endtask

  always @(posedge bench.clk) begin
    if (sampled)
      judge_edge();

    // Port values before this edge, and the testbench state up to the one before
    sampled = 1'b1;
    edge_number++;
    edge_time = $realtime;
    s_transfer = bench.s_axis_tvalid && bench.s_axis_tready;
    s_last = bench.s_axis_tlast;
    s_data = bench.s_axis_tdata;
    m_transfer = bench.m_axis_tvalid && bench.m_axis_tready;
    m_last = bench.m_axis_tlast;
    expect_header_before = bench.expect_header;
    search_before = bench.search_active;
    report_before = bench.report_pending;

    // Internal reset as the two-flop synchronizer gives it
    reset_before = reset_at;
    reset_at = !sync_second;
    sync_second = sync_first;
    sync_first = bench.rst_n;
  end

  // The probes fire on the rising edges, so their flags are taken half a cycle later
  always @(negedge bench.clk) begin
    for (int i = 0; i < MACROS; i++) begin
      read_at[i] = read_seen[i];
      write_at[i] = write_seen[i];
      reads[i] += longint'(read_seen[i]);
      writes[i] += longint'(write_seen[i]);
      read_seen[i] = 1'b0;
      write_seen[i] = 1'b0;
    end
    for (int i = 0; i < GATES; i++) begin
      gate_at[i] = gate_seen[i];
      gate_seen[i] = 1'b0;
    end
  end

  final
    if (!failed) begin
      $display("activity: %0d searches counted, %0d gate watches past eight edges, %0d transpose reads checked",
               searches_counted, watches_checked, transpose_reads);
      if (!armed)
        $display("BENCH FAIL activity: no internal reset was seen, so no rule was checked");
      else if (watches_checked == 0)
        $display("BENCH FAIL activity: no gate watch lasted past eight edges, so the clock gates were not checked");
    end

endmodule
