// Sample port, wake-up and root clock gates. The input register, the two-entry skid buffer and
// the header decode run on the free clock. A header in the input register opens the front-end
// gate for the next edge, so the parser takes it one cycle after it arrives, and a payload beat
// that finds the front end asleep is dropped here. The other gates follow the registered busy
// flags of their units, and every gate is open while reset is asserted.
module pss_stream_in #(
  parameter int LANES = 3,
  parameter int OCCASION_BITS = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  output logic             s_axis_tready,
  output logic             front_clk,
  output logic [LANES-1:0] lane_clk,
  output logic             accumulator_clk,
  output logic             peak_clk,
  input  logic [2:0]       front_busy,
  input  logic [LANES-1:0] lane_busy,
  input  logic             accumulator_busy,
  input  logic             peak_busy,
  input  logic             search_active,
  input  logic             report_done,
  input  logic             ring_room,
  input  logic             ring_hold,
  output logic             ring_write,
  output logic [95:0]      ring_write_pairs,
  output logic             root_write,
  output logic [7:0]       root_address,
  output logic [47:0]      root_data,
  output logic             config_take,
  output logic [OCCASION_BITS-1:0] occasion_last,
  output logic [2:0]       product_shift,
  output logic             abort_request,
  output logic             final_received
);

  // Input register
  logic [63:0] input_data;
  logic        input_last;
  logic        input_offered;
  logic        input_accepted;
  logic        input_valid;

  always_ff @(posedge clk) begin
    input_data <= s_axis_tdata;
    input_last <= s_axis_tlast;
    input_offered <= s_axis_tvalid;
    input_accepted <= s_axis_tready;
  end

  assign input_valid = input_offered & input_accepted;

  // Wake-up
  logic input_header;
  logic parser_busy;
  logic front_enable;
  logic [1:0] skid_count;

  assign input_header = input_valid & (input_data[63:48] != 16'h0000);
  assign front_enable = rst | input_header | (skid_count != 2'd0) | parser_busy | (|front_busy);

  // Skid buffer
  logic [63:0] skid_data [2];
  logic        skid_last [2];
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        parser_take;
  logic        input_closed;
  logic        input_closing;
  logic [1:0]  head_pending;
  logic        last_pending;
  logic        take;
  logic        take_input;
  logic        take_skid;
  logic        push;
  logic [1:0]  skid_count_next;

  assign head_valid = (skid_count != 2'd0) | input_valid;
  assign head_data = (skid_count != 2'd0) ? skid_data[0] : input_data;
  assign head_last = (skid_count != 2'd0) ? skid_last[0] : input_last;

  assign head_pending = skid_count + {1'b0, input_valid};
  assign last_pending = (input_valid & input_last) | ((skid_count != 2'd0) & skid_last[0]) | ((skid_count == 2'd2) & skid_last[1]);

  assign take = parser_take & front_enable;
  assign take_input = take & (skid_count == 2'd0);
  assign take_skid = take & (skid_count != 2'd0);
  assign push = input_valid & front_enable & ~take_input;

  always_comb begin
    skid_count_next = skid_count;
    if (push && !take_skid)
      skid_count_next = skid_count + 2'd1;
    else if (take_skid && !push)
      skid_count_next = skid_count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst)
      skid_count <= '0;
    else
      skid_count <= skid_count_next;
  end

  always_ff @(posedge clk) begin
    if (skid_count == 2'd2 && take_skid) begin
      skid_data[0] <= skid_data[1];
      skid_last[0] <= skid_last[1];
    end
    else if (push && (skid_count == 2'd0 || take_skid)) begin
      skid_data[0] <= input_data;
      skid_last[0] <= input_last;
    end
  end

  always_ff @(posedge clk) begin
    if (push && ((skid_count == 2'd1 && !take_skid) || skid_count == 2'd2)) begin
      skid_data[1] <= input_data;
      skid_last[1] <= input_last;
    end
  end

  // Registered ready
  // Ready stays high only while the skid buffer can take the beat in the input register and one
  // more accepted beat with no beat taken by the parser in between. A header or tlast that waits
  // alone in the skid buffer leaves room for one beat, so ready then rises every other cycle until
  // a beat arrives. Near the end of the last occasion ready also falls after every beat that may be
  // that occasion's tlast.
  logic ready;
  logic skid_space;
  logic closing_hold;

  assign skid_space = (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~s_axis_tready);
  assign closing_hold = input_closing & (s_axis_tready | last_pending);

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b1;
    else
      ready <= skid_space & ~input_closed & ~closing_hold;
  end

  assign s_axis_tready = ready & ~rst;

  always_ff @(posedge clk) begin
    if (!rst && push) begin
      assert (skid_count != 2'd2 || take_skid)
      else $error("skid buffer overflow");
    end
  end

  // Root clock gates
  logic [LANES-1:0] lane_enable;

  assign lane_enable = lane_busy | {LANES{rst}};

  pss_clock_gate u_gate_front (
    .clk         (clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  pss_clock_gate u_gate_lane [LANES-1:0] (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  pss_clock_gate u_gate_accumulator (
    .clk         (clk),
    .enable      (accumulator_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  pss_clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  // Packet parser
  pss_parser #(
    .OCCASION_BITS (OCCASION_BITS)
  ) u_parser (
    .clk              (front_clk),
    .rst              (rst),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_last        (head_last),
    .head_pending     (head_pending),
    .head_take        (parser_take),
    .search_active    (search_active),
    .report_done      (report_done),
    .ring_room        (ring_room),
    .ring_hold        (ring_hold),
    .ring_write       (ring_write),
    .ring_write_pairs (ring_write_pairs),
    .root_write       (root_write),
    .root_address     (root_address),
    .root_data        (root_data),
    .config_take      (config_take),
    .occasion_last    (occasion_last),
    .product_shift    (product_shift),
    .abort_request    (abort_request),
    .final_received   (final_received),
    .input_closed     (input_closed),
    .input_closing    (input_closing),
    .busy             (parser_busy)
  );

endmodule
