// Packet parser on the front-end clock. It takes beats from the head of the skid buffer,
// decodes each header, writes ROOTS bins to the root buffer and SAMPLES pairs to the input
// ring (two pairs a word), pads a short occasion with zero pairs and drops what the packet
// rules drop. A CONFIG or ROOTS header that meets a running search stays at the head until
// the sequencer has drained and ended that search.
module pss_parser #(
  parameter int OCCASION_BITS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  input  logic        head_last,
  input  logic [1:0]  head_pending,
  output logic        head_take,
  input  logic        search_active,
  input  logic        report_done,
  input  logic        ring_room,
  input  logic        ring_hold,
  output logic        ring_write,
  output logic [95:0] ring_write_pairs,
  output logic        root_write,
  output logic [7:0]  root_address,
  output logic [47:0] root_data,
  output logic        config_take,
  output logic [OCCASION_BITS-1:0] occasion_last,
  output logic [2:0]  product_shift,
  output logic        abort_request,
  output logic        final_received,
  output logic        input_closed,
  output logic        input_closing,
  output logic        busy
);

  typedef enum logic [2:0] {
    HEADER,
    SKIP,
    ROOTS,
    SAMPLES,
    PAD,
    FINAL
  } state_t;

  state_t state;

  // Header decode
  logic is_header;
  logic is_config;
  logic is_roots;
  logic is_samples;

  assign is_header = head_data[63:48] != 16'h0000;
  assign is_config = head_data[63:48] == 16'h0001;
  assign is_roots = head_data[63:48] == 16'h0002;
  assign is_samples = head_data[63:48] == 16'h0003;

  // Occasion progress
  logic [9:0] pair_count;
  logic       pairs_full;
  logic [OCCASION_BITS-1:0] occasion;
  logic       last_occasion;
  logic       last_pair;

  assign last_occasion = occasion == occasion_last;
  assign last_pair = pair_count == 10'd639;

  // Beat acceptance
  logic sample_ready;
  logic hold_header;

  assign sample_ready = ring_room & ~ring_hold;
  assign hold_header = search_active & (is_config | is_roots);

  always_comb begin
    case (state)
      HEADER:
        head_take = head_valid & ~(is_header & hold_header);
      SKIP,
      ROOTS:
        head_take = head_valid;
      SAMPLES:
        head_take = head_valid & (pairs_full | sample_ready);
      default:
        head_take = 1'b0;
    endcase
  end

  assign abort_request = (state == HEADER) & head_valid & is_header & hold_header;

  // Pair writes
  logic pair_write;
  logic occasion_end;

  assign pair_write = ((state == SAMPLES) & head_take & ~pairs_full) | ((state == PAD) & sample_ready);
  assign occasion_end = ((state == SAMPLES) & head_take & head_last & (pairs_full | last_pair)) | ((state == PAD) & sample_ready & last_pair);

  logic [47:0] pair;
  logic [47:0] even_pair;

  assign pair = (state == PAD) ? 48'h0 : head_data[47:0];

  always_ff @(posedge clk) begin
    if (pair_write && !pair_count[0])
      even_pair <= pair;
  end

  assign ring_write = pair_write & pair_count[0];
  assign ring_write_pairs = {pair, even_pair};

  // Root writes
  logic roots_full;

  assign root_write = (state == ROOTS) & head_take & ~roots_full;
  assign root_data = head_data[47:0];

  // Packet state
  logic header_taken;

  assign header_taken = (state == HEADER) & head_take & is_header;
  assign config_take = header_taken & is_config;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end
    else begin
      case (state)
        HEADER:
          if (header_taken) begin
            if (is_samples && search_active)
              state <= head_last ? PAD : SAMPLES;
            else if (is_roots && !head_last)
              state <= ROOTS;
            else if (!head_last)
              state <= SKIP;
          end
        SKIP,
        ROOTS:
          if (head_take && head_last)
            state <= HEADER;
        SAMPLES:
          if (occasion_end)
            state <= last_occasion ? FINAL : HEADER;
          else if (head_take && head_last)
            state <= PAD;
        PAD:
          if (occasion_end)
            state <= last_occasion ? FINAL : HEADER;
        FINAL:
          if (report_done)
            state <= HEADER;
        default:
          state <= HEADER;
      endcase
    end
  end

  // Pair and occasion counters
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= '0;
      pairs_full <= 1'b0;
    end
    else if (header_taken) begin
      pair_count <= '0;
      pairs_full <= 1'b0;
    end
    else if (pair_write) begin
      pair_count <= pair_count + 10'd1;
      pairs_full <= last_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      occasion <= '0;
    else if (config_take)
      occasion <= '0;
    else if (occasion_end)
      occasion <= occasion + OCCASION_BITS'(1);
  end

  // Root bin counter
  always_ff @(posedge clk) begin
    if (rst) begin
      root_address <= '0;
      roots_full <= 1'b0;
    end
    else if (header_taken) begin
      root_address <= '0;
      roots_full <= 1'b0;
    end
    else if (root_write) begin
      root_address <= root_address + 8'd1;
      roots_full <= root_address == 8'd255;
    end
  end

  // Search settings
  always_ff @(posedge clk) begin
    if (rst) begin
      occasion_last <= '0;
      product_shift <= '0;
    end
    else if (config_take) begin
      occasion_last <= head_data[OCCASION_BITS-1:0];
      product_shift <= head_data[10:8];
    end
  end

  assign final_received = state == FINAL;

  // Port closing
  // The parser takes no beat from the last occasion's tlast until the report has left. Any beat of
  // that packet from the 640th pair on can carry the tlast, so ready falls after each of them until
  // the parser has seen whether it did. An earlier tlast, or a header, that waits in the skid buffer
  // lets one more beat in, which the parser takes after the report or the drain. The accepted pairs
  // count the beats that still wait in the skid buffer and the input register.
  logic [10:0] pairs_accepted;

  assign pairs_accepted = {1'b0, pair_count} + {9'b0, head_pending};
  assign input_closed = (state == FINAL) | (last_occasion & (((state == SAMPLES) & head_take & head_last) | (state == PAD)));
  assign input_closing = last_occasion & (state == SAMPLES) & (pairs_full | (pairs_accepted >= 11'd639));
  assign busy = state != HEADER;

  // A pair write never meets a lane read of the ring
  always_ff @(posedge clk) begin
    if (!rst && pair_write) begin
      assert (!ring_hold && ring_room)
      else $error("pair write while the ring is busy or full");
    end
  end

endmodule
