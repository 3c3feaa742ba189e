// Accumulator slice of one root. Each pair of lane outputs (q = 2j and 2j + 1 of group p) reads
// its profile word once, adds or replaces both magnitudes in the two accumulators of its offset
// with saturation and writes the word back, so the single port alternates read and write. The
// final updates of a search also update the running peak of their offset.
module pss_accumulator_slice (
  input  logic            clk,
  input  logic            rst,
  input  logic            update_valid,
  input  logic [3:0]      update_group,
  input  logic [2:0]      update_index,
  input  logic [12:0]     update_power,
  input  logic [1:0]      update_block,
  input  logic [2:0]      update_offset,
  input  logic            update_replace,
  input  logic            update_final,
  input  logic            search_start,
  output logic [7*18-1:0] peak_value,
  output logic [7*9-1:0]  peak_delay,
  output logic            idle
);

  localparam int OFFSETS = 7;
  localparam int WORD_BITS = 36 * OFFSETS;
  localparam logic [17:0] FULL_SCALE = 18'h3ffff;

  // Input register
  logic        input_valid;
  logic        input_odd;
  logic [7:0]  input_address;
  logic [2:0]  input_offset;
  logic        input_replace;
  logic        input_final;
  logic [12:0] input_power;

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= update_valid;
  end

  always_ff @(posedge clk) begin
    input_odd <= update_index[0];
    input_address <= {update_block, update_index[2:1], update_group};
    input_offset <= update_offset;
    input_replace <= update_replace;
    input_final <= update_final;
    input_power <= update_power;
  end

  // Read of the pair's word
  logic read_request;

  assign read_request = input_valid & ~input_odd;

  logic        read_valid;
  logic [7:0]  read_address;
  logic [2:0]  read_offset;
  logic [6:0]  read_select;
  logic        read_replace;
  logic        read_final;
  logic [12:0] read_power;

  always_ff @(posedge clk) begin
    if (rst)
      read_valid <= 1'b0;
    else
      read_valid <= read_request;
  end

  always_ff @(posedge clk) begin
    read_address <= input_address;
    read_offset <= input_offset;
    read_replace <= input_replace;
    // The offset's field select, decoded one stage ahead of the sum, so that the add and the
    // word update behind it start from registers and not from a decode tree.
    for (int k = 0; k < OFFSETS; k++)
      read_select[k] <= input_offset == k[2:0];
    read_final <= input_final;
    read_power <= input_power;
  end

  // Read register and sum stage
  logic [255:0] memory_read_data;

  logic                 sum_valid;
  logic [WORD_BITS-1:0] sum_word;
  logic [7:0]           sum_address;
  logic [2:0]           sum_offset;
  logic [6:0]           sum_select;
  logic                 sum_replace;
  logic                 sum_final;
  logic [12:0]          sum_power_low;
  logic [12:0]          sum_power_high;

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= read_valid;
  end

  // The macro output goes straight into this register, and the odd output of the pair is in
  // the input register at the same time.
  always_ff @(posedge clk) begin
    sum_word <= memory_read_data[WORD_BITS-1:0];
    sum_address <= read_address;
    sum_offset <= read_offset;
    sum_select <= read_select;
    sum_replace <= read_replace;
    sum_final <= read_final;
    sum_power_low <= read_power;
    sum_power_high <= input_power;
  end

  // Old accumulators of the offset
  logic [17:0] old_low;
  logic [17:0] old_high;

  always_comb begin
    old_low = '0;
    old_high = '0;
    for (int k = 0; k < OFFSETS; k++) begin
      old_low = old_low | (sum_word[36*k +: 18] & {18{sum_select[k]}});
      old_high = old_high | (sum_word[36*k+18 +: 18] & {18{sum_select[k]}});
    end
  end

  // Saturating add or replace
  logic [18:0] total_low;
  logic [18:0] total_high;
  logic [17:0] new_low;
  logic [17:0] new_high;

  assign total_low = {1'b0, old_low} + {6'b0, sum_power_low};
  assign total_high = {1'b0, old_high} + {6'b0, sum_power_high};

  always_comb begin
    if (sum_replace) begin
      new_low = {5'b0, sum_power_low};
      new_high = {5'b0, sum_power_high};
    end
    else begin
      new_low = total_low[18] ? FULL_SCALE : total_low[17:0];
      new_high = total_high[18] ? FULL_SCALE : total_high[17:0];
    end
  end

  // Updated word
  logic [WORD_BITS-1:0] next_word;

  always_comb begin
    next_word = sum_word;
    for (int k = 0; k < OFFSETS; k++) begin
      if (sum_select[k]) begin
        next_word[36*k +: 18] = new_low;
        next_word[36*k+18 +: 18] = new_high;
      end
    end
  end

  // Write register
  logic                 write_valid;
  logic [WORD_BITS-1:0] write_word;
  logic [7:0]           write_address;
  logic [2:0]           write_offset;
  logic                 write_final;
  logic [17:0]          write_low;
  logic [17:0]          write_high;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    write_word <= next_word;
    write_address <= sum_address;
    write_offset <= sum_offset;
    write_final <= sum_final;
    write_low <= new_low;
    write_high <= new_high;
  end

  // Memory port
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [255:0] memory_write_data;

  assign memory_enable = read_request | write_valid;
  assign memory_address = write_valid ? write_address : input_address;
  assign memory_write_data = {4'b0, write_word};

  pss_sram_256x256 u_memory (
    .clk        (clk),
    .rst        (rst),
    .enable     (memory_enable),
    .write      (write_valid),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Word hazard checks
  always_ff @(posedge clk) begin
    if (!rst && read_request) begin
      assert (!write_valid)
      else $error("accumulator read and write meet at the port");
      assert (!(read_valid && read_address == input_address))
      else $error("accumulator read meets an update of word %0d in flight", input_address);
      assert (!(sum_valid && sum_address == input_address))
      else $error("accumulator read meets an update of word %0d in flight", input_address);
      assert (!(write_valid && write_address == input_address))
      else $error("accumulator read meets an update of word %0d in flight", input_address);
    end
    if (!rst && read_valid) begin
      assert (input_valid && input_odd && input_address == read_address)
      else $error("accumulator pair of word %0d is incomplete", read_address);
    end
  end

  // Candidate of the word
  logic        candidate_valid;
  logic [2:0]  candidate_offset;
  logic [17:0] candidate_value;
  logic [8:0]  candidate_delay;

  always_ff @(posedge clk) begin
    if (rst)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= write_valid & write_final;
  end

  // Delay d of the low half beats d + 16 on equal values
  always_ff @(posedge clk) begin
    candidate_offset <= write_offset;
    if (write_low >= write_high) begin
      candidate_value <= write_low;
      candidate_delay <= {write_address[7:4], 1'b0, write_address[3:0]};
    end
    else begin
      candidate_value <= write_high;
      candidate_delay <= {write_address[7:4], 1'b1, write_address[3:0]};
    end
  end

  // Running peaks
  logic [17:0] peak_values [OFFSETS];
  logic [8:0]  peak_delays [OFFSETS];
  logic [17:0] current_value;
  logic [8:0]  current_delay;
  logic        candidate_larger;
  logic        candidate_earlier;
  logic        candidate_wins;

  always_comb begin
    current_value = '0;
    current_delay = '0;
    for (int k = 0; k < OFFSETS; k++) begin
      if (candidate_offset == k[2:0]) begin
        current_value = peak_values[k];
        current_delay = peak_delays[k];
      end
    end
  end

  assign candidate_larger = candidate_value > current_value;
  assign candidate_earlier = candidate_value == current_value && candidate_delay < current_delay;
  assign candidate_wins = candidate_larger | candidate_earlier;

  always_ff @(posedge clk) begin
    for (int k = 0; k < OFFSETS; k++) begin
      if (search_start) begin
        peak_values[k] <= '0;
        peak_delays[k] <= '0;
      end
      else if (candidate_valid && candidate_offset == k[2:0] && candidate_wins) begin
        peak_values[k] <= candidate_value;
        peak_delays[k] <= candidate_delay;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < OFFSETS; k++) begin
      peak_value[18*k +: 18] = peak_values[k];
      peak_delay[9*k +: 9] = peak_delays[k];
    end
  end

  assign idle = ~(input_valid | read_valid | sum_valid | write_valid | candidate_valid);

endmodule
