`timescale 1ns/1ps

// Plays one case into tsurugi_pss_eco1 and compares every result beat with the model's
module tb_eco1;

  localparam int BEAT_LIMIT = 65536;
  localparam int RESULT_LIMIT = 8192;
  localparam int CONTROL_WORDS = 12;
  localparam logic [64:0] EMPTY = '1;
  localparam int RESET_CYCLES = 8;
  localparam longint STALL_CYCLES = 60000;
  localparam int SETTLE_CYCLES = 2000;
  localparam int REPORTED_MISMATCHES = 8;

  logic        clk;
  logic        rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [7:0]  scan_out;

  tsurugi_pss dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #0.4715 clk = ~clk;
  end

  // Case files
  logic [64:0] beats [BEAT_LIMIT];
  logic [64:0] results [RESULT_LIMIT];
  logic [31:0] control [CONTROL_WORDS + 1];
  string       case_dir;
  string       results_file;
  int          beat_total;
  int          result_total;
  int          gap_beat;
  int          gap_cycles;

  // The simulation goes on to the end of the time step after $finish, so every stop is followed by a return.
  function automatic void stop(input string verdict);
    $display("%s", verdict);
    $finish;
  endfunction

  function automatic bit load_case();
    if (!$value$plusargs("case=%s", case_dir)) begin
      stop("FAIL no +case=DIR given");
      return 1'b0;
    end
    if (!$value$plusargs("results=%s", results_file))
      results_file = {case_dir, "/results.hex"};

    foreach (beats[index])
      beats[index] = EMPTY;
    foreach (results[index])
      results[index] = EMPTY;
    foreach (control[index])
      control[index] = '1;
    $readmemh({case_dir, "/beats.hex"}, beats);
    $readmemh(results_file, results);
    $readmemh({case_dir, "/control.hex"}, control);

    beat_total = int'(control[0]);
    result_total = int'(control[1]);
    if (beat_total < 1 || beat_total >= BEAT_LIMIT || beats[beat_total - 1] === EMPTY || beats[beat_total] !== EMPTY) begin
      stop($sformatf("FAIL %s/beats.hex does not hold the %0d beats of control.hex", case_dir, beat_total));
      return 1'b0;
    end
    if (result_total >= RESULT_LIMIT || (result_total > 0 && results[result_total - 1] === EMPTY)
        || results[result_total] !== EMPTY) begin
      stop($sformatf("FAIL %s does not hold the %0d result beats of control.hex", results_file, result_total));
      return 1'b0;
    end

    // This bench drives one gap (words 10 and 11) but no resets or slow sources, so a case that asks for them can't run here.
    for (int word = 2; word <= CONTROL_WORDS; word++) begin
      if (word != 10 && word != 11 && control[word] !== '1) begin
        stop($sformatf("FAIL control word %0d of %s asks for a reset or a slow source", word, case_dir));
        return 1'b0;
      end
    end
    gap_beat = control[10] === '1 ? -1 : int'(control[10]);
    gap_cycles = control[10] === '1 ? 0 : int'(control[11]);
    return 1'b1;
  endfunction

  // Source, one beat per cycle while ready
  int source_index;
  int gap_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_index <= 0;
      gap_left <= gap_cycles;
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
      s_axis_tdata <= '0;
    end
    else begin
      int next_index;
      next_index = source_index + int'(s_axis_tvalid && s_axis_tready);
      source_index <= next_index;
      if (next_index == gap_beat && gap_left > 0) begin
        gap_left <= gap_left - 1;
        s_axis_tvalid <= 1'b0;
      end
      else begin
        s_axis_tvalid <= next_index < beat_total;
        {s_axis_tlast, s_axis_tdata} <= next_index < beat_total ? beats[next_index] : '0;
      end
    end
  end

  // Sink, always ready
  longint cycle;
  longint last_transfer;
  int     result_count;
  int     mismatches;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    m_axis_tready <= rst_n;
    if (rst_n && s_axis_tvalid && s_axis_tready)
      last_transfer <= cycle;
    if (rst_n && m_axis_tvalid && m_axis_tready) begin
      last_transfer <= cycle;
      if (result_count >= result_total) begin
        $display("FAIL extra result beat %0d at cycle %0d: %01h_%016h", result_count, cycle, m_axis_tlast, m_axis_tdata);
        mismatches++;
      end
      else if ({m_axis_tlast, m_axis_tdata} !== results[result_count]) begin
        if (mismatches < REPORTED_MISMATCHES)
          $display("FAIL result beat %0d at cycle %0d: expected %01h_%016h, got %01h_%016h", result_count, cycle,
                   results[result_count][64], results[result_count][63:0], m_axis_tlast, m_axis_tdata);
        mismatches++;
      end
      result_count <= result_count + 1;
    end
  end

  // Run and verdict
  task automatic run_case();
    longint done_cycle;
    if (!load_case())
      return;

    // Released between edges, so no register sees it change on the edge that samples it
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (!(source_index >= beat_total && result_count >= result_total) && cycle - last_transfer < STALL_CYCLES)
      @(posedge clk);
    if (cycle - last_transfer >= STALL_CYCLES) begin
      stop($sformatf("FAIL no transfer for %0d cycles: %0d of %0d beats sent, %0d of %0d result beats received",
                     STALL_CYCLES, source_index, beat_total, result_count, result_total));
      return;
    end

    done_cycle = cycle;
    repeat (SETTLE_CYCLES) @(posedge clk);
    if (mismatches > 0)
      stop($sformatf("FAIL %0d of %0d result beats differ", mismatches, result_count));
    else
      stop($sformatf("PASS %0d beats, %0d result beats, last one at cycle %0d", beat_total, result_total, done_cycle));
  endtask

  initial begin
    rst_n = 1'b0;
    m_axis_tready = 1'b0;
    cycle = 0;
    last_transfer = 0;
    result_count = 0;
    mismatches = 0;
    gap_beat = -1;
    gap_cycles = 0;
    run_case();
  end

endmodule
