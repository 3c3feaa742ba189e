// Slot sequencer of one search. Each block period runs the slot table of the specification: lane
// 0 transforms the next window from the ring in slots 0 and 1 while the lanes correlate the
// current block against the roots, one offset a slot pair or triple. A single counter issues the
// reads of every slot, and fixed pipeline stages align the ring, spectrum and root data so that
// every lane gets its 256 inputs on consecutive cycles. The spectrum stream reads the antennas'
// words on alternate cycles, two words ahead, and holds one row for columns whose offset wraps.
module pss_sequencer #(
  parameter int LANES = 3,
  parameter int OCCASION_BITS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                config_take,
  input  logic [OCCASION_BITS-1:0] occasion_last,
  input  logic                abort_request,
  input  logic                final_received,
  output logic                search_active,
  output logic                search_start,
  output logic                report_start,
  input  logic                report_done,
  input  logic                window_ready,
  output logic                ring_clear,
  output logic                ring_read,
  output logic [7:0]          ring_read_index,
  output logic                ring_release,
  output logic                ring_release_two,
  input  logic [95:0]         ring_read_data,
  output logic                spectrum_write,
  output logic                spectrum_write_bank,
  output logic [7:0]          spectrum_write_address,
  output logic [47:0]         spectrum_write_data,
  output logic                spectrum_read,
  output logic                spectrum_read_bank,
  output logic [7:0]          spectrum_read_address,
  input  logic [47:0]         spectrum_read_data,
  output logic                root_read,
  output logic [7:0]          root_read_address,
  input  logic [47:0]         root_read_data,
  output logic [LANES-1:0]    lane_in_valid,
  output logic [LANES-1:0]    lane_in_first,
  output logic [LANES-1:0]    lane_in_forward,
  output logic [24*LANES-1:0] lane_in_sample,
  output logic [16*LANES-1:0] lane_in_root,
  output logic [11*LANES-1:0] lane_in_tag,
  input  logic [LANES-1:0]    lane_out_valid,
  input  logic [LANES-1:0]    lane_idle,
  input  logic                output_forward,
  input  logic [3:0]          output_group,
  input  logic [3:0]          output_index,
  input  logic [23:0]         output_value,
  input  logic                output_bank,
  input  logic                output_antenna,
  input  logic                accumulator_idle,
  output logic [LANES-1:0]    lane_busy,
  output logic                accumulator_busy,
  output logic                peak_busy,
  output logic                busy
);

  localparam logic [4:0] LAST_SLOT = (LANES == 3) ? 5'd14 : 5'd21;

  typedef enum logic [1:0] {
    SPECTRUM_NONE,
    SPECTRUM_WRITING,
    SPECTRUM_READY
  } spectrum_state_t;

  // Slot table
  // Each entry holds the offset index and, for lanes 0 to 2, whether the lane correlates, its root
  // and its antenna. Lane 0's forward transforms in slots 0 and 1 are added by the period.
  localparam logic [3:0] IDLE = 4'b0000;

  function automatic logic [3:0] job(input logic [1:0] root, input logic antenna);
    return {1'b1, root, antenna};
  endfunction

  logic [4:0]  table_slot;
  logic [14:0] schedule;

  if (LANES == 3) begin : gen_schedule_3
    always_comb begin
      case (table_slot)
        5'd0:  schedule = {3'd0, IDLE, job(2'd1, 1'b0), job(2'd2, 1'b0)};
        5'd1:  schedule = {3'd0, IDLE, job(2'd0, 1'b0), job(2'd2, 1'b1)};
        5'd2:  schedule = {3'd0, job(2'd0, 1'b1), job(2'd1, 1'b1), IDLE};
        5'd3:  schedule = {3'd1, job(2'd0, 1'b0), job(2'd1, 1'b0), job(2'd2, 1'b0)};
        5'd4:  schedule = {3'd1, job(2'd0, 1'b1), job(2'd1, 1'b1), job(2'd2, 1'b1)};
        5'd5:  schedule = {3'd2, job(2'd0, 1'b0), job(2'd1, 1'b0), job(2'd2, 1'b0)};
        5'd6:  schedule = {3'd2, job(2'd0, 1'b1), job(2'd1, 1'b1), job(2'd2, 1'b1)};
        5'd7:  schedule = {3'd3, job(2'd0, 1'b0), job(2'd1, 1'b0), job(2'd2, 1'b0)};
        5'd8:  schedule = {3'd3, job(2'd0, 1'b1), job(2'd1, 1'b1), job(2'd2, 1'b1)};
        5'd9:  schedule = {3'd4, job(2'd0, 1'b0), job(2'd1, 1'b0), job(2'd2, 1'b0)};
        5'd10: schedule = {3'd4, job(2'd0, 1'b1), job(2'd1, 1'b1), job(2'd2, 1'b1)};
        5'd11: schedule = {3'd5, job(2'd0, 1'b0), job(2'd1, 1'b0), job(2'd2, 1'b0)};
        5'd12: schedule = {3'd5, job(2'd0, 1'b1), job(2'd1, 1'b1), job(2'd2, 1'b1)};
        5'd13: schedule = {3'd6, job(2'd0, 1'b0), job(2'd1, 1'b0), job(2'd2, 1'b0)};
        5'd14: schedule = {3'd6, job(2'd0, 1'b1), job(2'd1, 1'b1), job(2'd2, 1'b1)};
        default: schedule = {3'd0, IDLE, IDLE, IDLE};
      endcase
    end
  end
  else begin : gen_schedule_2
    always_comb begin
      case (table_slot)
        5'd0:  schedule = {3'd0, IDLE, job(2'd0, 1'b0), IDLE};
        5'd1:  schedule = {3'd0, IDLE, job(2'd1, 1'b0), IDLE};
        5'd2:  schedule = {3'd0, job(2'd2, 1'b0), job(2'd0, 1'b1), IDLE};
        5'd3:  schedule = {3'd0, job(2'd1, 1'b1), job(2'd2, 1'b1), IDLE};
        5'd4:  schedule = {3'd1, job(2'd0, 1'b0), job(2'd1, 1'b0), IDLE};
        5'd5:  schedule = {3'd1, job(2'd2, 1'b0), job(2'd0, 1'b1), IDLE};
        5'd6:  schedule = {3'd1, job(2'd1, 1'b1), job(2'd2, 1'b1), IDLE};
        5'd7:  schedule = {3'd2, job(2'd0, 1'b0), job(2'd1, 1'b0), IDLE};
        5'd8:  schedule = {3'd2, job(2'd2, 1'b0), job(2'd0, 1'b1), IDLE};
        5'd9:  schedule = {3'd2, job(2'd1, 1'b1), job(2'd2, 1'b1), IDLE};
        5'd10: schedule = {3'd3, job(2'd0, 1'b0), job(2'd1, 1'b0), IDLE};
        5'd11: schedule = {3'd3, job(2'd2, 1'b0), job(2'd0, 1'b1), IDLE};
        5'd12: schedule = {3'd3, job(2'd1, 1'b1), job(2'd2, 1'b1), IDLE};
        5'd13: schedule = {3'd4, job(2'd0, 1'b0), job(2'd1, 1'b0), IDLE};
        5'd14: schedule = {3'd4, job(2'd2, 1'b0), job(2'd0, 1'b1), IDLE};
        5'd15: schedule = {3'd4, job(2'd1, 1'b1), job(2'd2, 1'b1), IDLE};
        5'd16: schedule = {3'd5, job(2'd0, 1'b0), job(2'd1, 1'b0), IDLE};
        5'd17: schedule = {3'd5, job(2'd2, 1'b0), job(2'd0, 1'b1), IDLE};
        5'd18: schedule = {3'd5, job(2'd1, 1'b1), job(2'd2, 1'b1), IDLE};
        5'd19: schedule = {3'd6, job(2'd0, 1'b0), job(2'd1, 1'b0), IDLE};
        5'd20: schedule = {3'd6, job(2'd2, 1'b0), job(2'd0, 1'b1), IDLE};
        5'd21: schedule = {3'd6, job(2'd1, 1'b1), job(2'd2, 1'b1), IDLE};
        default: schedule = {3'd0, IDLE, IDLE, IDLE};
      endcase
    end
  end

  // Search bookkeeping
  spectrum_state_t spectrum_state;

  logic       running;
  logic       period_correlate;
  logic       period_forward;
  logic [1:0] period_block;
  logic       period_first_occasion;
  logic       period_last_occasion;
  logic [1:0] period_forward_block;
  logic [4:0] slot;
  logic [7:0] count;

  logic [1:0] forward_block;
  logic [OCCASION_BITS-1:0] forward_occasion;
  logic       forwards_done;
  logic [1:0] correlation_block;
  logic [OCCASION_BITS-1:0] correlation_occasion;
  logic       correlations_done;
  logic       spectrum_complete;
  logic       drained;

  // Period start
  // A period correlates the block whose spectrum is ready and, if the next window is in the
  // ring, transforms that window on lane 0. With no spectrum ready it only transforms.
  logic start_allowed;
  logic forward_possible;
  logic start_correlate;
  logic start_forward_only;
  logic period_start;
  logic start_forward;

  assign start_allowed = ~running & search_active & ~abort_request;
  assign forward_possible = window_ready & ~forwards_done;
  assign start_correlate = start_allowed & (spectrum_state == SPECTRUM_READY);
  assign start_forward_only = start_allowed & (spectrum_state == SPECTRUM_NONE) & forward_possible;
  assign period_start = start_correlate | start_forward_only;
  assign start_forward = period_start & forward_possible;

  // Slot and cycle counters
  logic slot_end;
  logic last_slot;
  logic period_end;

  assign slot_end = running & (count == 8'd255);
  assign last_slot = period_correlate ? (slot == LAST_SLOT) : (slot == 5'd1);
  assign period_end = slot_end & (last_slot | abort_request);

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      slot <= '0;
      count <= '0;
    end
    else if (period_start) begin
      running <= 1'b1;
      slot <= '0;
      count <= '0;
    end
    else if (running) begin
      count <= count + 8'd1;
      if (period_end)
        running <= 1'b0;
      else if (slot_end)
        slot <= slot + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (period_start) begin
      period_correlate <= start_correlate;
      period_forward <= start_forward;
      period_block <= correlation_block;
      period_first_occasion <= correlation_occasion == OCCASION_BITS'(0);
      period_last_occasion <= correlation_occasion == occasion_last;
      period_forward_block <= forward_block;
    end
  end

  // Block counters
  always_ff @(posedge clk) begin
    if (rst || config_take) begin
      forward_block <= '0;
      forward_occasion <= '0;
      forwards_done <= 1'b0;
    end
    else if (start_forward) begin
      forward_block <= forward_block + 2'd1;
      if (forward_block == 2'd3)
        forward_occasion <= forward_occasion + OCCASION_BITS'(1);
      forwards_done <= (forward_block == 2'd3) & (forward_occasion == occasion_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || config_take) begin
      correlation_block <= '0;
      correlation_occasion <= '0;
      correlations_done <= 1'b0;
    end
    else if (start_correlate) begin
      correlation_block <= correlation_block + 2'd1;
      if (correlation_block == 2'd3)
        correlation_occasion <= correlation_occasion + OCCASION_BITS'(1);
      correlations_done <= (correlation_block == 2'd3) & (correlation_occasion == occasion_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || config_take)
      spectrum_state <= SPECTRUM_NONE;
    else if (period_start)
      spectrum_state <= start_forward ? SPECTRUM_WRITING : SPECTRUM_NONE;
    else if (spectrum_complete)
      spectrum_state <= SPECTRUM_READY;
  end

  // Slot attributes
  logic                   slot_forward;
  logic                   slot_forward_antenna;
  logic [2:0]             slot_offset;
  logic [LANES-1:0]       slot_correlate;
  logic [1:0]             slot_root [LANES];
  logic [LANES-1:0]       slot_antenna;
  logic                   slot_load;

  assign table_slot = running ? slot + 5'd1 : 5'd0;
  assign slot_load = period_start | (slot_end & ~period_end);

  always_ff @(posedge clk) begin
    if (slot_load) begin
      slot_forward <= period_start ? start_forward : (period_forward & (table_slot == 5'd1));
      slot_forward_antenna <= table_slot[0];
      slot_offset <= schedule[14:12];
      for (int lane = 0; lane < LANES; lane++) begin
        slot_correlate[lane] <= schedule[11-4*lane] & (period_start ? start_correlate : period_correlate);
        slot_root[lane] <= schedule[10-4*lane -: 2];
        slot_antenna[lane] <= schedule[8-4*lane];
      end
    end
  end

  // Issue stage
  logic       issue_correlate;
  logic       issue_forward;
  logic       issue_release;
  logic [5:0] column_sum;
  logic       wrap_low;
  logic       issue_shifted;
  logic [2:0] word_row;

  assign issue_correlate = running & period_correlate;
  assign issue_forward = running & slot_forward;
  assign issue_release = issue_forward & slot_forward_antenna & (count == 8'd255);

  // Spectrum read address
  // Column c of a correlation at offset m needs column c + m. Where c + m leaves 0 to 15 the
  // rows move by one, and for a negative wrap the column's words are read from row pair 7.
  assign column_sum = {2'b00, count[7:4]} + {3'b000, slot_offset} - 6'd3;
  assign wrap_low = column_sum[5];
  assign issue_shifted = column_sum[5] | column_sum[4];
  assign word_row = wrap_low ? count[3:1] + 3'd7 : count[3:1];

  assign spectrum_read = issue_correlate;
  assign spectrum_read_bank = period_block[0];
  assign spectrum_read_address = {count[0], word_row, column_sum[3:0]};

  // Alignment stages
  logic [6:1] stage_correlate;
  logic [6:1] stage_forward;
  logic [3:1] stage_release;
  logic [5:1] stage_shifted;
  logic [7:0] stage_index [1:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_correlate <= '0;
      stage_forward <= '0;
      stage_release <= '0;
    end
    else begin
      stage_correlate <= {stage_correlate[5:1], issue_correlate};
      stage_forward <= {stage_forward[5:1], issue_forward};
      stage_release <= {stage_release[2:1], issue_release};
    end
  end

  always_ff @(posedge clk) begin
    stage_shifted <= {stage_shifted[4:1], issue_shifted};
    stage_index[1] <= count;
    for (int stage = 2; stage <= 6; stage++) begin
      stage_index[stage] <= stage_index[stage-1];
    end
  end

  // Root and ring reads
  // Both macros answer in two cycles, so their reads leave at stage 3 to meet the spectrum
  // stream at the lane inputs.
  assign root_read = stage_correlate[3];
  assign root_read_address = {stage_index[3][3:0], stage_index[3][7:4]};

  assign ring_read = stage_forward[3];
  assign ring_read_index = stage_index[3];
  assign ring_release = stage_release[3];
  assign ring_release_two = period_forward_block == 2'd3;
  assign ring_clear = config_take;

  // Spectrum stream
  // Spectrum read data of input i is in the read register at stage 3 and moves through three
  // word registers. Antenna 0's words are one register further on than antenna 1's.
  logic [47:0] word_1;
  logic [47:0] word_2;
  logic [23:0] word_3;
  logic [23:0] held [2];
  logic [23:0] bin [2];
  logic        bin_odd;
  logic        bin_row_last;

  always_ff @(posedge clk) begin
    if (stage_correlate[3])
      word_1 <= spectrum_read_data;
    if (stage_correlate[4])
      word_2 <= word_1;
    if (stage_correlate[5])
      word_3 <= word_2[47:24];
  end

  // The first word of each column holds the row that a wrapping column needs last.
  always_ff @(posedge clk) begin
    if (stage_correlate[4] && stage_index[4][3:0] == 4'd0) begin
      held[0] <= word_1[23:0];
      held[1] <= spectrum_read_data[23:0];
    end
  end

  assign bin_odd = stage_index[5][0];
  assign bin_row_last = stage_index[5][3:0] == 4'd15;

  always_ff @(posedge clk) begin
    if (stage_correlate[5]) begin
      if (!stage_shifted[5]) begin
        bin[0] <= bin_odd ? word_3 : word_2[23:0];
        bin[1] <= bin_odd ? word_2[47:24] : word_1[23:0];
      end
      else if (bin_row_last) begin
        bin[0] <= held[0];
        bin[1] <= held[1];
      end
      else begin
        bin[0] <= bin_odd ? word_1[23:0] : word_2[47:24];
        bin[1] <= bin_odd ? spectrum_read_data[23:0] : word_1[47:24];
      end
    end
  end

  // Lane input attributes
  // The slot attributes move to the lane input side when the slot's first input reaches stage 5,
  // so the issue side can already run the next slot.
  logic             input_load;
  logic             input_forward_antenna;
  logic [2:0]       input_offset;
  logic [LANES-1:0] input_correlate;
  logic [1:0]       input_root [LANES];
  logic [LANES-1:0] input_antenna;
  logic [1:0]       input_block;
  logic             input_first_occasion;
  logic             input_last_occasion;
  logic [1:0]       input_forward_block;

  assign input_load = (stage_correlate[5] | stage_forward[5]) & (stage_index[5] == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      input_first_occasion <= 1'b0;
      input_last_occasion <= 1'b0;
    end
    else if (input_load) begin
      input_first_occasion <= period_first_occasion;
      input_last_occasion <= period_last_occasion;
    end
  end

  always_ff @(posedge clk) begin
    if (input_load) begin
      input_forward_antenna <= slot_forward_antenna;
      input_offset <= slot_offset;
      input_correlate <= slot_correlate;
      input_root <= slot_root;
      input_antenna <= slot_antenna;
      input_block <= period_block;
      input_forward_block <= period_forward_block;
    end
  end

  // Lane inputs
  logic [47:0] ring_pair;
  logic [23:0] ring_sample;
  logic        input_first;

  assign ring_pair = stage_index[6][4] ? ring_read_data[95:48] : ring_read_data[47:0];
  assign ring_sample = input_forward_antenna ? ring_pair[47:24] : ring_pair[23:0];
  assign input_first = stage_index[6] == 8'd0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_input

    logic        lane_forward;
    logic        lane_valid;
    logic [10:0] lane_tag;

    assign lane_forward = (lane == 0) & stage_forward[6];
    assign lane_valid = (stage_correlate[6] & input_correlate[lane]) | lane_forward;

    always_comb begin
      if (lane_forward)
        lane_tag = {input_forward_block[0], input_forward_antenna, 2'b00, input_forward_block, 5'b00000};
      else
        lane_tag = {1'b0, input_antenna[lane], input_last_occasion & input_antenna[lane], input_first_occasion & ~input_antenna[lane], input_block, input_offset, input_root[lane]};
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_in_valid[lane] <= 1'b0;
        lane_in_first[lane] <= 1'b0;
      end
      else begin
        lane_in_valid[lane] <= lane_valid;
        lane_in_first[lane] <= lane_valid & input_first;
      end
    end

    always_ff @(posedge clk) begin
      if (lane_valid) begin
        lane_in_forward[lane] <= lane_forward;
        lane_in_sample[24*lane +: 24] <= lane_forward ? ring_sample : bin[input_antenna[lane]];
        lane_in_root[16*lane +: 16] <= root_read_data[16*input_root[lane] +: 16];
      end
    end

    always_ff @(posedge clk) begin
      if (lane_valid && input_first)
        lane_in_tag[11*lane +: 11] <= lane_tag;
    end

  end

  // Spectrum writes
  // Lane 0's forward outputs come back registered and leave as one word per output pair.
  logic        output_valid;
  logic [3:0]  output_group_stage;
  logic [3:0]  output_index_stage;
  logic [23:0] output_value_stage;
  logic        output_bank_stage;
  logic        output_antenna_stage;
  logic [23:0] even_value;

  always_ff @(posedge clk) begin
    if (rst)
      output_valid <= 1'b0;
    else
      output_valid <= lane_out_valid[0] & output_forward;
  end

  always_ff @(posedge clk) begin
    if (lane_out_valid[0] && output_forward) begin
      output_group_stage <= output_group;
      output_index_stage <= output_index;
      output_value_stage <= output_value;
      output_bank_stage <= output_bank;
      output_antenna_stage <= output_antenna;
    end
  end

  always_ff @(posedge clk) begin
    if (output_valid && !output_index_stage[0])
      even_value <= output_value_stage;
  end

  assign spectrum_write = output_valid & output_index_stage[0];
  assign spectrum_write_bank = output_bank_stage;
  assign spectrum_write_address = {output_antenna_stage, output_index_stage[3:1], output_group_stage};
  assign spectrum_write_data = {output_value_stage, even_value};
  assign spectrum_complete = spectrum_write & output_antenna_stage & (output_group_stage == 4'd15) & (output_index_stage == 4'd15);

  // Drain
  // The lanes and the accumulator report idle a few cycles after their last input, so the
  // pipeline counts as drained only after three quiet cycles.
  logic       activity;
  logic [1:0] quiet_count;

  assign activity = running | (|stage_correlate) | (|stage_forward) | (|lane_in_valid) | output_valid | ~(&lane_idle) | (|lane_out_valid) | ~accumulator_idle;

  always_ff @(posedge clk) begin
    if (rst || activity)
      quiet_count <= '0;
    else if (!drained)
      quiet_count <= quiet_count + 2'd1;
  end

  assign drained = quiet_count == 2'd3;

  // Search control
  logic search_complete;
  logic abort_done;
  logic report_pending;

  assign search_complete = search_active & correlations_done & ~running & drained & final_received;
  assign abort_done = search_active & abort_request & ~running & drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      search_active <= 1'b0;
      search_start <= 1'b0;
      report_start <= 1'b0;
      report_pending <= 1'b0;
    end
    else begin
      if (config_take)
        search_active <= 1'b1;
      else if (search_complete || abort_done)
        search_active <= 1'b0;
      search_start <= config_take;
      report_start <= search_complete;
      if (search_complete)
        report_pending <= 1'b1;
      else if (report_done)
        report_pending <= 1'b0;
    end
  end

  // Clock gate enables
  logic [LANES-1:0] lane_busy_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_busy_next[lane] = (period_start & (start_correlate | (lane == 0))) | (lane_busy[lane] & ~(drained & ~running));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_busy <= '0;
      accumulator_busy <= 1'b0;
    end
    else begin
      lane_busy <= lane_busy_next;
      accumulator_busy <= config_take | (|lane_busy_next);
    end
  end

  assign peak_busy = report_pending;
  assign busy = search_active | report_pending | search_start | accumulator_busy | (|lane_busy);

endmodule
