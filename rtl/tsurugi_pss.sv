// TSURUGI-PSS, PSS detector for two receive antennas with LANES correlation lanes

// The block has two lanes. The three-lane derivative sets TSURUGI_PSS_LANES to 3 in its design description.
`ifndef TSURUGI_PSS_LANES
`define TSURUGI_PSS_LANES 2
`endif

// CONFIG bits 3:0 hold the occasion count minus one (1 to 16 occasions). The revision tsurugi_pss_eco1
// sets TSURUGI_PSS_OCCASION_BITS to 5 in its design description, so that bits 4:0 hold it (1 to 32).
`ifndef TSURUGI_PSS_OCCASION_BITS
`define TSURUGI_PSS_OCCASION_BITS 4
`endif

module tsurugi_pss #(
  parameter int LANES = `TSURUGI_PSS_LANES,
  parameter int OCCASION_BITS = `TSURUGI_PSS_OCCASION_BITS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = 8'h00;

  // Reset
  logic reset_released;
  logic rst;

  pss_sync u_reset_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (reset_released)
  );

  assign rst = ~reset_released;

  // Clocks and busy flags
  logic             front_clk;
  logic [LANES-1:0] lane_clk;
  logic             accumulator_clk;
  logic             peak_clk;
  logic             sequencer_busy;
  logic             ring_busy;
  logic             roots_busy;
  logic [LANES-1:0] lane_busy;
  logic             accumulator_busy;
  logic             peak_busy;

  // Parser and search control
  logic        search_active;
  logic        search_start;
  logic        report_start;
  logic        report_done;
  logic        config_take;
  logic [OCCASION_BITS-1:0] occasion_last;
  logic [2:0]  product_shift;
  logic        abort_request;
  logic        final_received;

  // Memories
  logic         ring_room;
  logic         ring_window_ready;
  logic         ring_write;
  logic [95:0]  ring_write_pairs;
  logic         ring_clear;
  logic         ring_read;
  logic [7:0]   ring_read_index;
  logic         ring_release;
  logic         ring_release_two;
  logic [95:0]  ring_read_data;
  logic         root_write;
  logic [7:0]   root_write_address;
  logic [47:0]  root_write_data;
  logic         root_read;
  logic [7:0]   root_read_address;
  logic [47:0]  root_read_data;
  logic         spectrum_write;
  logic         spectrum_write_bank;
  logic [7:0]   spectrum_write_address;
  logic [47:0]  spectrum_write_data;
  logic         spectrum_read;
  logic         spectrum_read_bank;
  logic [7:0]   spectrum_read_address;
  logic [47:0]  spectrum_read_data;

  // Lanes
  logic [LANES-1:0]    lane_in_valid;
  logic [LANES-1:0]    lane_in_first;
  logic [LANES-1:0]    lane_in_forward;
  logic [24*LANES-1:0] lane_in_sample;
  logic [16*LANES-1:0] lane_in_root;
  logic [11*LANES-1:0] lane_in_tag;
  logic [LANES-1:0]    lane_out_valid;
  logic [LANES-1:0]    lane_out_forward;
  logic [4*LANES-1:0]  lane_out_group;
  logic [4*LANES-1:0]  lane_out_index;
  logic [24*LANES-1:0] lane_out_value;
  logic [13*LANES-1:0] lane_out_power;
  logic [11*LANES-1:0] lane_out_tag;
  logic [LANES-1:0]    lane_idle;

  // Accumulator and report
  logic        accumulator_idle;
  logic [4:0]  result_select;
  logic [17:0] result_value;
  logic [8:0]  result_delay;

  pss_stream_in #(
    .LANES         (LANES),
    .OCCASION_BITS (OCCASION_BITS)
  ) u_stream_in (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .front_clk        (front_clk),
    .lane_clk         (lane_clk),
    .accumulator_clk  (accumulator_clk),
    .peak_clk         (peak_clk),
    .front_busy       ({sequencer_busy, ring_busy, roots_busy}),
    .lane_busy        (lane_busy),
    .accumulator_busy (accumulator_busy),
    .peak_busy        (peak_busy),
    .search_active    (search_active),
    .report_done      (report_done),
    .ring_room        (ring_room),
    .ring_hold        (ring_read),
    .ring_write       (ring_write),
    .ring_write_pairs (ring_write_pairs),
    .root_write       (root_write),
    .root_address     (root_write_address),
    .root_data        (root_write_data),
    .config_take      (config_take),
    .occasion_last    (occasion_last),
    .product_shift    (product_shift),
    .abort_request    (abort_request),
    .final_received   (final_received)
  );

  pss_input_ring u_ring (
    .clk            (front_clk),
    .rst            (rst),
    .clear          (ring_clear),
    .write          (ring_write),
    .write_pairs    (ring_write_pairs),
    .room           (ring_room),
    .window_ready   (ring_window_ready),
    .read           (ring_read),
    .read_index     (ring_read_index),
    .release_window (ring_release),
    .release_two    (ring_release_two),
    .read_data      (ring_read_data),
    .busy           (ring_busy)
  );

  pss_spectrum_buffer u_spectrum (
    .clk           (front_clk),
    .rst           (rst),
    .write         (spectrum_write),
    .write_bank    (spectrum_write_bank),
    .write_address (spectrum_write_address),
    .write_data    (spectrum_write_data),
    .read          (spectrum_read),
    .read_bank     (spectrum_read_bank),
    .read_address  (spectrum_read_address),
    .read_data     (spectrum_read_data)
  );

  pss_root_buffer u_roots (
    .clk           (front_clk),
    .rst           (rst),
    .write         (root_write),
    .write_address (root_write_address),
    .write_data    (root_write_data),
    .read          (root_read),
    .read_address  (root_read_address),
    .read_data     (root_read_data),
    .busy          (roots_busy)
  );

  pss_sequencer #(
    .LANES         (LANES),
    .OCCASION_BITS (OCCASION_BITS)
  ) u_sequencer (
    .clk                    (front_clk),
    .rst                    (rst),
    .config_take            (config_take),
    .occasion_last          (occasion_last),
    .abort_request          (abort_request),
    .final_received         (final_received),
    .search_active          (search_active),
    .search_start           (search_start),
    .report_start           (report_start),
    .report_done            (report_done),
    .window_ready           (ring_window_ready),
    .ring_clear             (ring_clear),
    .ring_read              (ring_read),
    .ring_read_index        (ring_read_index),
    .ring_release           (ring_release),
    .ring_release_two       (ring_release_two),
    .ring_read_data         (ring_read_data),
    .spectrum_write         (spectrum_write),
    .spectrum_write_bank    (spectrum_write_bank),
    .spectrum_write_address (spectrum_write_address),
    .spectrum_write_data    (spectrum_write_data),
    .spectrum_read          (spectrum_read),
    .spectrum_read_bank     (spectrum_read_bank),
    .spectrum_read_address  (spectrum_read_address),
    .spectrum_read_data     (spectrum_read_data),
    .root_read              (root_read),
    .root_read_address      (root_read_address),
    .root_read_data         (root_read_data),
    .lane_in_valid          (lane_in_valid),
    .lane_in_first          (lane_in_first),
    .lane_in_forward        (lane_in_forward),
    .lane_in_sample         (lane_in_sample),
    .lane_in_root           (lane_in_root),
    .lane_in_tag            (lane_in_tag),
    .lane_out_valid         (lane_out_valid),
    .lane_idle              (lane_idle),
    .output_forward         (lane_out_forward[0]),
    .output_group           (lane_out_group[3:0]),
    .output_index           (lane_out_index[3:0]),
    .output_value           (lane_out_value[23:0]),
    .output_bank            (lane_out_tag[10]),
    .output_antenna         (lane_out_tag[9]),
    .accumulator_idle       (accumulator_idle),
    .lane_busy              (lane_busy),
    .accumulator_busy       (accumulator_busy),
    .peak_busy              (peak_busy),
    .busy                   (sequencer_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane

    pss_lane #(
      .TAG_WIDTH (11)
    ) u_lane (
      .clk         (lane_clk[lane]),
      .rst         (rst),
      .in_valid    (lane_in_valid[lane]),
      .in_first    (lane_in_first[lane]),
      .in_forward  (lane_in_forward[lane]),
      .in_shift    (product_shift),
      .in_sample   (lane_in_sample[24*lane +: 24]),
      .in_root     (lane_in_root[16*lane +: 16]),
      .in_tag      (lane_in_tag[11*lane +: 11]),
      .out_valid   (lane_out_valid[lane]),
      .out_forward (lane_out_forward[lane]),
      .out_group   (lane_out_group[4*lane +: 4]),
      .out_index   (lane_out_index[4*lane +: 4]),
      .out_value   (lane_out_value[24*lane +: 24]),
      .out_power   (lane_out_power[13*lane +: 13]),
      .out_tag     (lane_out_tag[11*lane +: 11]),
      .idle        (lane_idle[lane])
    );

  end

  pss_accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk           (accumulator_clk),
    .rst           (rst),
    .lane_valid    (lane_out_valid),
    .lane_forward  (lane_out_forward),
    .lane_group    (lane_out_group),
    .lane_index    (lane_out_index),
    .lane_power    (lane_out_power),
    .lane_tag      (lane_out_tag),
    .search_start  (search_start),
    .result_select (result_select),
    .result_value  (result_value),
    .result_delay  (result_delay),
    .idle          (accumulator_idle)
  );

  pss_peak u_peak (
    .clk           (peak_clk),
    .rst           (rst),
    .report_start  (report_start),
    .result_select (result_select),
    .result_value  (result_value),
    .result_delay  (result_delay),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .report_done   (report_done),
    .busy          ()
  );

endmodule
