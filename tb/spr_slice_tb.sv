// Self-checking top-level testbench of spr_slice
`timescale 1ns / 1ps

module spr_slice_tb;

  localparam int BEATS_PER_LINE = 256;
  localparam int BEATS_PER_ROW = 320;
  localparam int FRAME_ROWS = 1280;
  localparam int FIRST_BEAT_DELAY = 18;
  localparam int FIRST_BEAT_LIMIT = 24;
  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 24;
  localparam int RING_RESET_CYCLES = 4;
  localparam real SHIFT_PERIOD_NS = 40.0;

  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_COLLECT = 3'd3;
  localparam logic [2:0] OP_RESPONSE = 3'd4;

  localparam logic [15:0] ADDRESS_CONTROL = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_CLAMP_COUNT = 16'h0002;
  localparam logic [15:0] ADDRESS_POSITION = 16'h0003;
  localparam logic [15:0] ADDRESS_MESH = 16'h1000;

  localparam logic [4:0] STATUS_OVERRUN = 5'h02;
  localparam logic [4:0] STATUS_ROW_CLAMP = 5'h04;
  localparam logic [4:0] STATUS_REFUSED = 5'h10;

  // DUT ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [95:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic line_start = 1'b0;
  logic frame_start = 1'b0;
  logic div_sync = 1'b0;
  logic [39:0] out_data;
  logic out_valid;
  logic out_line;
  logic [7:0] ring_in = 8'h00;
  logic [7:0] ring_out;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  spr_slice dut (
    .clk_core(clk_core),
    .clk_ring(clk_ring),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .line_start(line_start),
    .frame_start(frame_start),
    .div_sync(div_sync),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_line(out_line),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run selection and case files
  string test_name;
  string case_folder;
  real period_ns = 9.259;
  real ring_period_ns = 20.0;
  int unsigned seed = 1;

  logic [31:0] params [0:15];
  logic [79:0] load_words [0:2047];
  logic [63:0] line_words [0:63];
  logic [39:0] expected_beats [0:16383];
  logic [143:0] readback_words [0:31];
  logic [15:0] row_needs [0:63];

  int slice_index;
  int load_count;
  int line_count;
  int pixel_seed;
  int first_load_count;
  int first_line_count;

  // Error reporting
  int error_count = 0;
  int error_limit = 25;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("ERROR at %.1f ns: %s", $realtime, message);
  endfunction

  // Chip dividers, following the realignment rule from the chip's div_sync.
  // Bench processes wait on these events rather than on clock edges, so that
  // every one of them sees cycle and divider state already updated.
  int cycle = 0;
  logic half_phase = 1'b0;
  logic [1:0] quarter_phase = 2'd0;
  bit sync_seen = 1'b0;
  int sync_edge = 0;
  bit half_edge_now = 1'b0;
  bit quarter_edge_now = 1'b0;
  int half_rise_cycle = 0;
  int quarter_rise_cycle = 0;
  real core_edge_ns = 0.0;
  bit frame_restart = 1'b0;
  bit run_expected = 1'b0;
  event core_tick;
  event half_tick;
  event quarter_tick;

  always @(posedge clk_core) begin
    logic half_next;
    logic [1:0] quarter_next;
    int offset;
    cycle = cycle + 1;
    core_edge_ns = $realtime;

    half_next = ~half_phase;
    quarter_next = quarter_phase + 2'd1;
    offset = cycle - sync_edge;
    if (sync_seen && half_phase && offset % 2 == 1)
      half_next = 1'b1;
    if (sync_seen && quarter_phase == 2'd3 && offset % 4 != 0)
      quarter_next = 2'd3;
    half_edge_now = !half_next;
    quarter_edge_now = quarter_next == 2'd0;
    half_phase = half_next;
    quarter_phase = quarter_next;
    if (half_edge_now)
      half_rise_cycle = cycle;
    if (quarter_edge_now)
      quarter_rise_cycle = cycle;
    if (div_sync) begin
      sync_seen = 1'b1;
      sync_edge = cycle;
    end
    if (frame_start && rst_n)
      frame_restart = 1'b1;

    -> core_tick;
    if (half_edge_now)
      -> half_tick;
    if (quarter_edge_now)
      -> quarter_tick;
  end

  // Output sampling ahead of each edge
  // DUT outputs change just after the edge of their own clock, so every one
  // is sampled on the falling edge of clk_core, half a cycle clear of them.
  logic ready_sample = 1'b0;
  logic [39:0] data_sample = '0;
  logic valid_sample = 1'b0;
  logic line_sample = 1'b0;
  bit phase_checks = 1'b0;
  bit core_reset_seen = 1'b0;
  bit quiet_expected = 1'b0;

  always @(negedge clk_core) begin
    if (phase_checks && !core_reset_seen) begin
      if (pix_ready !== ready_sample && !half_edge_now)
        fail($sformatf("pix_ready changed at cycle %0d, which is no clk_half edge", cycle));
      if ({out_data, out_valid, out_line} !== {data_sample, valid_sample, line_sample}
          && !quarter_edge_now)
        fail($sformatf("out_* changed at cycle %0d, which is no clk_quarter edge", cycle));
    end
    if (quiet_expected && (pix_ready !== 1'b0 || out_valid !== 1'b0 || out_line !== 1'b0
                           || out_data !== '0))
      fail($sformatf("outputs not quiet in reset at cycle %0d", cycle));
    if ($isunknown({pix_ready, out_valid}) && rst_n && phase_checks)
      fail($sformatf("pix_ready or out_valid unknown at cycle %0d", cycle));
    core_reset_seen = 1'b0;
    ready_sample = pix_ready;
    data_sample = out_data;
    valid_sample = out_valid;
    line_sample = out_line;
  end

  always @(negedge rst_n) core_reset_seen = 1'b1;

  // Test-mode edges of out_*
  // With scan_mode = 1 and scan_en = 0 the divided gates still follow the
  // divider, so out_* changes only just after a clk_quarter edge.
  bit shift_checks = 1'b0;
  int shift_beats = 0;
  int off_quarter_changes = 0;
  logic [41:0] shift_late = '0;

  always @(posedge clk_core) begin
    logic [41:0] early;
    if (shift_checks) begin
      #(period_ns / 4.0);
      early = {out_data, out_valid, out_line};
      if (early !== shift_late && !quarter_edge_now)
        off_quarter_changes++;
      if (out_valid === 1'b1)
        shift_beats++;
      #(period_ns / 2.0);
      shift_late = {out_data, out_valid, out_line};
      if (shift_checks && shift_late !== early)
        fail($sformatf("out_* changed after the rising edge of cycle %0d in test mode", cycle));
    end
  end

  // Synthetic frame, the same hash as the reference model
  function automatic logic [7:0] pixel(int frame, int row, int column, int color);
    int unsigned h;
    h = (row * 40503 + column * 34283 + color * 15471 + frame * 9541 + pixel_seed * 27011)
        & 32'hFFFF;
    h = h ^ (h >> 7);
    h = (h * 10007) & 32'hFFFF;
    h = h ^ (h >> 9);
    return h[7:0];
  endfunction

  function automatic logic [95:0] beat_data(int frame, int row, int beat);
    logic [95:0] data;
    for (int p = 0; p < 4; p++)
      data[24 * p +: 24] = {pixel(frame, row, 4 * beat + p, 0),
                            pixel(frame, row, 4 * beat + p, 1),
                            pixel(frame, row, 4 * beat + p, 2)};
    return data;
  endfunction

  // Receiver
  int rx_frame = 0;
  int rx_row = 0;
  int rx_beat = 0;
  bit rx_enable = 1'b0;
  int rx_stop_row = FRAME_ROWS;
  bit rx_paced = 1'b0;
  int rx_pace_start = -1;
  int rx_gap_percent = 0;
  int rows_accepted = 0;
  int row_end_cycle = -1;
  bit rx_abort = 1'b0;
  bit ready_low_expected = 1'b1;
  bit restart_pending = 1'b0;
  int restart_frame = 0;
  int restart_edges = 0;
  bit rx_scheduled = 1'b0;
  int row_release [0:63];

  function automatic bit row_allowed(int row);
    if (row >= rx_stop_row || row >= FRAME_ROWS)
      return 1'b0;
    if (rx_scheduled)
      return row < 64 && cycle >= row_release[row];
    if (!rx_paced || row < 12)
      return 1'b1;
    return rx_pace_start >= 0 && cycle >= rx_pace_start + (row - 12) * 880;
  endfunction

  always @(half_tick) begin
    bit offer;

    // Transfer on this edge
    if (ready_sample === 1'b1 && ready_low_expected)
      fail($sformatf("pix_ready high at cycle %0d while it must be low", cycle));
    if (pix_valid && ready_sample === 1'b1) begin
      if (restart_pending) begin
        if (restart_edges > 5)
          fail($sformatf("first beat after frame_start taken on clk_half edge %0d after it",
                         restart_edges));
        restart_pending = 1'b0;
      end
      rx_beat++;
      if (rx_beat == BEATS_PER_ROW) begin
        rx_beat = 0;
        rx_row++;
        rows_accepted = rx_row;
        row_end_cycle = cycle;
        if (rx_row == FRAME_ROWS)
          ready_low_expected = 1'b1;
      end
    end
    if (restart_pending && restart_edges == 2 && ready_sample !== 1'b1)
      fail($sformatf("pix_ready still low on the second clk_half edge after the restart, cycle %0d",
                     cycle));
    if (restart_pending)
      restart_edges++;

    // Frame change sampled on or before this edge
    if (frame_restart) begin
      frame_restart = 1'b0;
      rx_frame = restart_frame;
      rx_row = 0;
      rx_beat = 0;
      rows_accepted = 0;
      rx_enable = 1'b1;
      rx_abort = 1'b0;
      ready_low_expected = !run_expected;
      restart_pending = run_expected;
      restart_edges = 1;
    end

    // Next offer, held while it is refused
    offer = rx_enable && row_allowed(rx_row);
    if (pix_valid && ready_sample !== 1'b1 && rx_row < FRAME_ROWS)
      offer = 1'b1;
    else if (offer && rx_gap_percent > 0 && $urandom_range(99) < rx_gap_percent)
      offer = 1'b0;
    if (rx_abort || scan_mode)
      offer = 1'b0;
    #1;
    if (rx_row == FRAME_ROWS && rx_enable) begin
      pix_valid = 1'b1;
      pix_data = beat_data(rx_frame + 1, 0, 0);
    end else begin
      pix_valid = offer;
      pix_data = offer ? beat_data(rx_frame, rx_row, rx_beat) : '0;
    end
  end

  // The receiver withdraws its offer before a frame_start that cuts a row
  task automatic receiver_idle();
    rx_enable = 1'b0;
    rx_abort = 1'b1;
    while (pix_valid)
      @(half_tick);
  endtask

  // Column-data block and line checker
  typedef enum int { LINE_CHECKED, LINE_UNCHECKED, LINE_TIMING_ONLY } line_kind_e;

  int line_index = -1;
  line_kind_e line_kind = LINE_UNCHECKED;
  bit line_gaps = 1'b0;
  bit line_late = 1'b0;
  int line_e0 = 0;
  int line_first_edge = -1;
  bit line_pending = 1'b0;
  bit line_active = 1'b0;
  bit skip_old = 1'b0;
  bit cut_allowed = 1'b0;
  int line_beats = 0;
  int lines_checked = 0;
  int lines_repeated = 0;
  int worst_line_cycles = 0;
  int worst_first_beat = 0;
  int latency_seen [FIRST_BEAT_DELAY:FIRST_BEAT_DELAY + 3];
  int gap_beats = 0;
  int previous_quarter_edge = 0;
  bit report_latency = 1'b0;

  always @(quarter_tick) begin
    int launch;
    launch = previous_quarter_edge;
    previous_quarter_edge = cycle;

    // Beat launched on the previous edge, sampled just before this one
    if (phase_checks && rst_n)
      take_beat(launch, valid_sample, line_sample, data_sample);

    if (line_pending && line_first_edge < 0 && cycle >= line_e0 + FIRST_BEAT_DELAY)
      line_first_edge = cycle;
  end

  task automatic take_beat(int launch, logic valid, logic first, logic [39:0] data);
    if (valid !== 1'b1) begin
      if (valid !== 1'b0)
        fail($sformatf("out_valid unknown, beat of cycle %0d", launch));
      if (first !== 1'b0 || data !== '0)
        fail($sformatf("out_data or out_line not 0 with out_valid low, beat of cycle %0d",
                       launch));
      if (line_active) begin
        gap_beats++;
        if (!line_gaps)
          fail($sformatf("gap in line %0d after beat %0d, cycle %0d", line_index, line_beats,
                         launch));
      end
      if (line_pending && line_first_edge >= 0 && launch >= line_first_edge) begin
        if (!line_gaps && !line_late)
          fail($sformatf("first beat of line missing at cycle %0d (line_start at %0d)",
                         line_first_edge, line_e0));
        else if (line_late && !line_gaps && launch > line_first_edge + 48)
          fail($sformatf("first beat of a line after overrun later than 48 cycles (%0d)",
                         launch - line_first_edge));
      end
      return;
    end

    if (first === 1'b1) begin
      if (!line_pending) begin
        fail($sformatf("out_line with no line started, cycle %0d", launch));
        return;
      end
      if (line_first_edge < 0 || launch < line_first_edge)
        fail($sformatf("first beat at cycle %0d, before the first clk_quarter edge at or after e0 + %0d (e0 %0d)",
                       launch, FIRST_BEAT_DELAY, line_e0));
      else if (launch != line_first_edge && !line_gaps && !line_late)
        fail($sformatf("first beat at cycle %0d, expected %0d (e0 %0d)", launch,
                       line_first_edge, line_e0));
      if (report_latency)
        $display("DIV_SYNC line %0d e0 %0d first_beat %0d", line_index, line_e0, launch - line_e0);
      if (!line_late && !line_gaps) begin
        if (launch - line_e0 > worst_first_beat)
          worst_first_beat = launch - line_e0;
        if (launch - line_e0 > FIRST_BEAT_LIMIT)
          fail($sformatf("first beat of line %0d left %0d cycles after line_start (e0 %0d), limit %0d",
                         line_index, launch - line_e0, line_e0, FIRST_BEAT_LIMIT));
      end
      if (!line_late && !line_gaps && launch == line_first_edge
          && launch - line_e0 >= FIRST_BEAT_DELAY && launch - line_e0 <= FIRST_BEAT_DELAY + 3)
        latency_seen[launch - line_e0]++;
      line_pending = 1'b0;
      line_active = 1'b1;
      skip_old = 1'b0;
      line_beats = 0;
    end else if (skip_old) begin
      return;
    end else if (!line_active) begin
      fail($sformatf("beat outside a line at cycle %0d", launch));
      return;
    end

    if (line_kind == LINE_CHECKED && line_index >= 0) begin
      logic [39:0] expected;
      expected = expected_beats[line_index * BEATS_PER_LINE + line_beats];
      if (data !== expected)
        fail($sformatf("line %0d (frame %0d line %0d) beat %0d at cycle %0d: got %010h expected %010h",
                       line_index, line_words[line_index][31:24], line_words[line_index][15:0],
                       line_beats, launch, data, expected));
    end
    line_beats++;
    if (line_beats == BEATS_PER_LINE) begin
      line_active = 1'b0;
      if (line_kind == LINE_CHECKED)
        lines_checked++;
      if (!line_late && launch - line_e0 > worst_line_cycles)
        worst_line_cycles = launch - line_e0;
      if (launch - line_e0 > 1100 && !line_gaps)
        fail($sformatf("line ended %0d cycles after its line_start", launch - line_e0));
    end
  endtask

  // Strobes
  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  task automatic pulse_div_sync();
    @(core_tick);
    #1 div_sync = 1'b1;
    @(core_tick);
    #1 div_sync = 1'b0;
  endtask

  task automatic pulse_div_sync_at(int sampled);
    while (cycle < sampled - 1)
      @(core_tick);
    #1 div_sync = 1'b1;
    @(core_tick);
    #1 div_sync = 1'b0;
  endtask

  // Starts a line sampled on edge `at` (or on the next edge but one) and
  // hands its description to the checker on that edge
  task automatic start_line(int index, line_kind_e kind, bit gaps = 1'b0, bit late = 1'b0,
                            int at = -1);
    if (at < 0)
      @(core_tick);
    else
      while (cycle < at - 1)
        @(core_tick);
    #1 line_start = 1'b1;
    @(core_tick);
    if ((line_pending || line_active) && !cut_allowed)
      fail($sformatf("line_start at cycle %0d while line %0d still runs", cycle, line_index));
    skip_old = line_pending || line_active;
    line_index = index;
    line_kind = kind;
    line_gaps = gaps;
    line_late = late;
    line_e0 = cycle;
    line_first_edge = -1;
    line_pending = 1'b1;
    line_active = 1'b0;
    if (rx_paced && rx_pace_start < 0)
      rx_pace_start = cycle;
    #1 line_start = 1'b0;
  endtask

  task automatic start_frame(int frame, bit with_line_start = 1'b0);
    if (rx_row < FRAME_ROWS)
      receiver_idle();
    restart_frame = frame;
    @(core_tick);
    #1 frame_start = 1'b1;
    line_start = with_line_start;
    @(core_tick);
    #1 frame_start = 1'b0;
    line_start = 1'b0;
    while (frame_restart)
      @(half_tick);
    skip_old = line_pending || line_active;
    line_pending = 1'b0;
    line_active = 1'b0;
    rx_stop_row = FRAME_ROWS;
    rx_pace_start = -1;
  endtask

  // frame_start on the next `edges` edges while the receiver keeps streaming,
  // with div_sync on the first of them if asked. Called just after a
  // core_tick. Returns the first edge that samples frame_start.
  task automatic start_frame_streaming(int frame, int edges, bit with_div_sync, output int first);
    restart_frame = frame;
    #1 frame_start = 1'b1;
    div_sync = with_div_sync;
    first = cycle + 1;
    repeat (edges) begin
      @(core_tick);
      #1 div_sync = 1'b0;
    end
    frame_start = 1'b0;
    while (frame_restart)
      @(half_tick);
    skip_old = line_pending || line_active;
    line_pending = 1'b0;
    line_active = 1'b0;
    rx_stop_row = FRAME_ROWS;
    rx_pace_start = -1;
  endtask

  task automatic expect_rows_and_lines(int lines, string what);
    logic [63:0] position;
    ring_read(ADDRESS_POSITION, position);
    if (position != {37'h0, 11'(rows_accepted), 5'h0, 11'(lines)})
      fail($sformatf("%s: POSITION %016h, expected %0d lines and %0d rows", what, position, lines,
                     rows_accepted));
  endtask

  task automatic expect_no_underrun(string what);
    logic [63:0] status;
    ring_read(ADDRESS_STATUS, status);
    if (status[0])
      fail($sformatf("%s: STATUS.underrun set", what));
  endtask

  task automatic wait_rows(int rows, int margin = 64, int limit_cycles = 2000000);
    int limit;
    limit = cycle + limit_cycles;
    while (rows_accepted < rows && cycle < limit)
      @(core_tick);
    if (rows_accepted < rows)
      fail($sformatf("receiver stuck at row %0d of %0d", rows_accepted, rows));
    wait_cycles(margin);
  endtask

  task automatic wait_line_done(int limit_cycles = 3000);
    int limit;
    limit = cycle + limit_cycles;
    while ((line_pending || line_active) && cycle < limit)
      @(core_tick);
    if (line_pending || line_active)
      fail($sformatf("line %0d not finished by cycle %0d (%0d beats)", line_index, cycle,
                     line_beats));
  endtask

  task automatic stop_receiver_at_row_end();
    rx_stop_row = rx_beat == 0 ? rx_row : rx_row + 1;
    while (rx_row < rx_stop_row)
      @(half_tick);
    wait_cycles(200);
  endtask

  // Runs a list of checked lines at a fixed line period
  task automatic run_lines(int first, int count, int period, bit gaps = 1'b0, int at = -1);
    for (int n = 0; n < count; n++)
      start_line(first + n, LINE_CHECKED, gaps, 1'b0, n == 0 ? at : line_e0 + period);
    wait_line_done();
  endtask

  // Ring host. In test mode the ring node runs on clk_core, so the host
  // follows clk_core while clk_ring keeps its own period.
  logic ring_host_clock;
  assign ring_host_clock = scan_mode ? clk_core : clk_ring;

  function automatic real ring_host_period();
    return scan_mode ? period_ns : ring_period_ns;
  endfunction

  byte unsigned ring_queue [$];
  int ring_cycle = 0;
  int ring_sent_cycle [$];
  event ring_tick;

  typedef struct {
    byte unsigned bytes [11];
    int first_cycle;
  } ring_packet_t;

  ring_packet_t ring_received [$];
  ring_packet_t ring_partial;
  int ring_partial_count = 0;
  bit ring_checks = 1'b0;

  always @(posedge ring_host_clock) begin
    ring_cycle = ring_cycle + 1;
    -> ring_tick;
  end

  always @(ring_tick) begin
    byte unsigned value;
    #1;
    value = 8'h00;
    if (ring_queue.size() > 0) begin
      value = ring_queue.pop_front();
      ring_sent_cycle.push_back(ring_cycle);
    end
    ring_in = value;
  end

  always @(negedge ring_host_clock) begin
    if (!ring_rst_n) begin
      ring_partial_count = 0;
      if (ring_checks && ring_out[7] !== 1'b0)
        fail($sformatf("ring_out %02h in ring reset", ring_out));
    end else if (ring_checks && $isunknown(ring_out)) begin
      fail("ring_out unknown");
    end else if (ring_partial_count > 0) begin
      ring_partial.bytes[ring_partial_count] = ring_out;
      ring_partial_count++;
      if (ring_partial_count == 11) begin
        ring_received.push_back(ring_partial);
        ring_partial_count = 0;
      end
    end else if (ring_out[7] === 1'b1) begin
      ring_partial.bytes[0] = ring_out;
      ring_partial.first_cycle = ring_cycle;
      ring_partial_count = 1;
    end
  end

  // ring_out changes only just after a rising clk_ring edge, apart from an
  // asynchronous ring reset in between
  bit ring_reset_seen = 1'b0;

  always @(ring_rst_n) ring_reset_seen = 1'b1;

  always @(posedge clk_ring) begin
    logic [7:0] early;
    if (ring_checks && !scan_mode) begin
      #(ring_period_ns / 8.0);
      early = ring_out;
      ring_reset_seen = 1'b0;
      #(ring_period_ns * 0.75);
      if (ring_out !== early && !ring_reset_seen && !scan_mode)
        fail($sformatf("ring_out changed from %02h to %02h between clk_ring edges", early, ring_out));
    end
  end

  // The period changes late in a cycle, after the bench has sampled ring_out
  // for it, so that the next check already runs on the new period
  task automatic change_ring_period(real period);
    @(ring_tick);
    #(ring_period_ns * 0.9) ring_period_ns = period;
  endtask

  task automatic ring_send(logic [2:0] op, logic [3:0] hop, logic [15:0] address,
                           logic [63:0] data, int idle_after = 1);
    ring_queue.push_back({1'b1, op, hop});
    ring_queue.push_back(address[15:8]);
    ring_queue.push_back(address[7:0]);
    for (int n = 7; n >= 0; n--)
      ring_queue.push_back(data[8 * n +: 8]);
    repeat (idle_after)
      ring_queue.push_back(8'h00);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0)
      @(ring_tick);
    @(ring_tick);
  endtask

  task automatic ring_wait_packet(output ring_packet_t packet, input int limit_cycles = 100);
    int limit;
    limit = ring_cycle + limit_cycles;
    while (ring_received.size() == 0 && ring_cycle < limit)
      @(ring_tick);
    if (ring_received.size() == 0) begin
      fail($sformatf("no packet on ring_out by ring cycle %0d", ring_cycle));
      packet.bytes = '{default: 0};
      packet.first_cycle = -1;
    end else begin
      packet = ring_received.pop_front();
    end
  endtask

  // COLLECT until the node is idle, keeping the dropped flags seen on the way
  task automatic ring_collect(output ring_packet_t response, output bit dropped,
                              input int tries = 40);
    dropped = 1'b0;
    for (int n = 0; n < tries; n++) begin
      ring_send(OP_COLLECT, 4'd0, 16'h0000, 64'h0);
      ring_wait_packet(response);
      if (response.bytes[0][6:4] != OP_RESPONSE)
        fail($sformatf("COLLECT answered with op %0d", response.bytes[0][6:4]));
      dropped |= response.bytes[0][2];
      if (!response.bytes[0][3])
        return;
    end
    fail("ring node busy for good");
  endtask

  // One WRITE or READ, with performed low when the node dropped it
  task automatic ring_access(logic [2:0] op, logic [15:0] address, logic [63:0] data,
                             output logic [63:0] read_data, output bit performed);
    ring_packet_t response;
    bit dropped;
    ring_send(op, 4'd0, address, data);
    ring_collect(response, dropped);
    performed = !dropped;
    read_data = '0;
    for (int n = 0; n < 8; n++)
      read_data[8 * (7 - n) +: 8] = response.bytes[3 + n];
    if (performed && {response.bytes[1], response.bytes[2]} != address)
      fail($sformatf("COLLECT reports address %04h after an access to %04h",
                     {response.bytes[1], response.bytes[2]}, address));
  endtask

  task automatic ring_write(logic [15:0] address, logic [63:0] data);
    logic [63:0] unused;
    bit performed;
    for (int n = 0; n < 4; n++) begin
      ring_access(OP_WRITE, address, data, unused, performed);
      if (performed)
        return;
    end
    fail($sformatf("WRITE to %04h dropped four times", address));
  endtask

  task automatic ring_read(logic [15:0] address, output logic [63:0] data);
    bit performed;
    for (int n = 0; n < 4; n++) begin
      ring_access(OP_READ, address, 64'h0, data, performed);
      if (performed)
        return;
    end
    fail($sformatf("READ of %04h dropped four times", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [63:0] expected, string what);
    logic [63:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: address %04h reads %016h, expected %016h", what, address, value,
                     expected));
  endtask

  task automatic set_control(bit run, bit slice);
    ring_write(ADDRESS_CONTROL, {62'h0, slice, run});
    run_expected = run;
    if (!run)
      ready_low_expected = 1'b1;
  endtask

  task automatic load_memories(int first, int count);
    for (int n = first; n < first + count; n++)
      ring_write(load_words[n][79:64], load_words[n][63:0]);
  endtask

  // Expected status of a set of checked lines
  function automatic logic [63:0] expected_clamps(int first, int count);
    int total;
    total = 0;
    for (int n = first; n < first + count; n++)
      total += int'(line_words[n][63:48]);
    return total > 65535 ? 64'd65535 : 64'(total);
  endfunction

  function automatic logic [4:0] expected_flags(int first, int count);
    logic [4:0] flags;
    flags = '0;
    for (int n = first; n < first + count; n++)
      flags |= line_words[n][44:40];
    return flags;
  endfunction

  // Reset and power-up
  task automatic core_reset(int length);
    @(core_tick);
    #1 rst_n = 1'b0;
    quiet_expected = 1'b1;
    ready_low_expected = 1'b1;
    run_expected = 1'b0;
    line_pending = 1'b0;
    line_active = 1'b0;
    skip_old = 1'b0;
    rx_enable = 1'b0;
    rx_abort = 1'b1;
    wait_cycles(length);
    #1 rst_n = 1'b1;
    @(negedge clk_core);
    quiet_expected = 1'b0;
  endtask

  // Asserted and released a quarter period after a clk_ring edge, clear of
  // the bench's own sampling on the falling edge
  task automatic ring_reset(int length);
    @(ring_tick);
    #(ring_period_ns / 4.0) ring_rst_n = 1'b0;
    ring_queue.delete();
    repeat (length) @(ring_tick);
    #(ring_period_ns / 4.0) ring_rst_n = 1'b1;
  endtask

  // Both resets are held for exactly their minimum length from time 0, so
  // that every run starts from whatever state the simulator gives the design.
  // div_sync comes while rst_n is low, as the dividers are not reset.
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    quiet_expected = 1'b0;
    fork
      #(RING_RESET_CYCLES * ring_period_ns) ring_rst_n = 1'b1;
      begin
        wait_cycles(2);
        pulse_div_sync();
        wait_cycles(8);
        phase_checks = 1'b1;
        quiet_expected = 1'b1;
        #(CORE_RESET_CYCLES * period_ns - $realtime) rst_n = 1'b1;
      end
    join
    @(negedge clk_core);
    quiet_expected = 1'b0;
    ring_checks = 1'b1;
    repeat (8) @(ring_tick);
  endtask

  // Standard start of a frame with rows 0 to 11 delivered first
  task automatic begin_frame(int frame);
    start_frame(frame);
    wait_rows(12, 100);
  endtask

  task automatic expect_clean_status(string what);
    expect_register(ADDRESS_STATUS, 64'h0, what);
  endtask

  // Runs
  task automatic check_all_lines_checked();
    if (lines_checked != line_count + lines_repeated)
      fail($sformatf("%0d of %0d lines checked", lines_checked, line_count + lines_repeated));
  endtask

  task automatic run_workload();
    logic [63:0] position;
    rx_paced = 1'b1;
    set_control(1'b1, 1'(slice_index));
    expect_register(ADDRESS_CONTROL, 64'(2 * slice_index + 1), "CONTROL after write");
    begin_frame(0);
    run_lines(0, line_count, 1100);
    stop_receiver_at_row_end();
    $display("FIGURE line_cycles %0d", worst_line_cycles);
    $display("FIGURE first_beat_cycles %0d", worst_first_beat);
    expect_clean_status("STATUS after the workload");
    expect_register(ADDRESS_CLAMP_COUNT, 64'h0, "CLAMP_COUNT after the workload");
    ring_read(ADDRESS_POSITION, position);
    if (position != {37'h0, 11'(rows_accepted), 5'h0, 11'(line_count)})
      fail($sformatf("POSITION %016h, expected %0d lines and %0d rows", position, line_count,
                     rows_accepted));
    check_all_lines_checked();
  endtask

  // One div_sync pulse, with a record line: the cycles since each divided
  // clock last rose, on the edge n that samples the pulse and on edge n + 4,
  // the edges after n on which clk_half and clk_quarter next rise, the first
  // edge after n on which out_* changes, and how many cycles each divided
  // clock stays low around n. Unstretched, clk_half is low for 1 cycle and
  // clk_quarter for 2.
  task automatic pulse_with_record(int pulse);
    int sampled;
    int half_last;
    int quarter_last;
    int half_after;
    int quarter_after;
    int half_rise;
    int quarter_rise;
    int out_change;
    logic [41:0] outputs_before;
    logic [41:0] outputs_now;

    #1 div_sync = 1'b1;
    @(core_tick);
    sampled = cycle;
    half_last = half_rise_cycle;
    quarter_last = quarter_rise_cycle;
    #1 div_sync = 1'b0;
    #(period_ns / 2.0 - 1.0);
    outputs_before = {out_data, out_valid, out_line};
    half_rise = -1;
    quarter_rise = -1;
    out_change = -1;
    for (int edge_count = 1; edge_count <= 8; edge_count++) begin
      @(core_tick);
      if (half_edge_now && half_rise < 0)
        half_rise = edge_count;
      if (quarter_edge_now && quarter_rise < 0)
        quarter_rise = edge_count;
      if (edge_count == 4) begin
        half_after = cycle - half_rise_cycle;
        quarter_after = cycle - quarter_rise_cycle;
      end
      #(period_ns / 2.0);
      outputs_now = {out_data, out_valid, out_line};
      if (outputs_now !== outputs_before && out_change < 0)
        out_change = edge_count;
      outputs_before = outputs_now;
    end
    $display("DIV_SYNC pulse %0d edge %0d since_rise half %0d quarter %0d to half %0d quarter %0d rise half +%0d quarter +%0d out_change %s low half %0d quarter %0d",
             pulse, sampled, sampled - half_last, sampled - quarter_last, half_after, quarter_after,
             half_rise, quarter_rise, out_change < 0 ? "none" : $sformatf("+%0d", out_change),
             sampled + half_rise - half_last - 1, sampled + quarter_rise - quarter_last - 2);
    if (half_rise != 2 || quarter_rise != 4)
      fail($sformatf("div_sync pulse %0d: clk_half at +%0d and clk_quarter at +%0d", pulse,
                     half_rise, quarter_rise));
  endtask

  // div_sync from every offset to an aligned edge, mid-line, then between a
  // line_start and its first beat, on a frame_start, and on every edge up to
  // e0 + 23. Every line's first-beat latency is listed.
  task automatic run_div_sync();
    int first_edge;
    int limit;
    int at;
    int line;
    report_latency = 1'b1;

    // Mesh rows 2 to 4 repeat row 1, for the lines of the sweep below
    for (int n = 0; n < first_load_count; n++)
      if (load_words[n][79:64] >= ADDRESS_MESH + 16'd17 && load_words[n][79:64] < ADDRESS_MESH + 16'd34)
        for (int row = 1; row < 4; row++)
          ring_write(load_words[n][79:64] + 16'(17 * row), load_words[n][63:0]);

    set_control(1'b1, 1'(slice_index));
    begin_frame(0);
    for (int n = 0; n < line_count; n++) begin
      start_line(n, LINE_CHECKED, 1'b0, 1'b0, n == 0 ? -1 : line_e0 + 1100);
      if (n < 8) begin
        // Sampled n cycles after an aligned edge, mid-line
        wait_cycles(250 + 90 * n);
        @(quarter_tick);
        wait_cycles(3 + n);
        pulse_with_record(n);
      end else if (n < 10) begin
        // Between line_start and the first beat, twice in a row on line 9,
        // where the record is of the second pulse
        wait_cycles(2 * n - 13);
        if (n == 9)
          pulse_div_sync();
        @(core_tick);
        pulse_with_record(n);
      end
    end
    wait_line_done();
    expect_clean_status("STATUS after div_sync lines");

    // frame_start and div_sync on one edge n after which the offset is odd.
    // clk_half then skips n + 1, so the beat of the old frame taken on n + 2
    // still belongs to the dropped row and row 0 begins on n + 4.
    for (int offset = 1; offset <= 3; offset += 2) begin
      start_frame(5);
      limit = cycle + 20000;
      while (!(rx_row == 2 && rx_beat >= 100) && cycle < limit)
        @(core_tick);
      do
        @(core_tick);
      while (quarter_phase != 2'(offset - 1));
      start_frame_streaming(0, 1, 1'b1, first_edge);
      $display("FRAME_START with div_sync on edge %0d, offset %0d after it", first_edge, offset);
      run_lines(0, 4, 1100, 1'b0, first_edge + 7902);
      lines_repeated += 4;
      expect_no_underrun("after frame_start with div_sync");
    end

    // One div_sync on each edge from e0 to e0 + 23 of a line, from each
    // clk_quarter phase of e0, never two pulses within 1100 cycles
    line = 4;
    for (int phase = 0; phase < 4; phase++)
      for (int delay = 0; delay < 24; delay++) begin
        at = line_e0 + 1100;
        if (at < sync_edge + 1100 - delay)
          at = sync_edge + 1100 - delay;
        while ((at - sync_edge) % 4 != phase)
          at++;
        $display("DIV_SYNC line %0d phase %0d pulse at e0 + %0d", line, phase, delay);
        fork
          start_line(line, line < line_count ? LINE_CHECKED : LINE_UNCHECKED, 1'b0, 1'b0, at);
          pulse_div_sync_at(at + delay);
        join
        if (line < line_count)
          lines_repeated++;
        line++;
      end
    wait_line_done();
    $display("FIGURE first_beat_cycles %0d", worst_first_beat);
    expect_clean_status("STATUS after the div_sync sweep");
    check_all_lines_checked();
  endtask

  task automatic run_frame_edges();
    int base;
    int needed;
    logic [63:0] status;
    int first_edge;
    int limit;
    set_control(1'b1, 1'(slice_index));
    begin_frame(0);

    // Fast-forward to line 1013, each line as soon as its rows are in
    cut_allowed = 1'b1;
    line_e0 = -1000;
    for (int v = 0; v < 1014; v++) begin
      base = (5 * v) >> 2;
      needed = base + 10 < FRAME_ROWS ? base + 10 : FRAME_ROWS;
      while (rows_accepted < needed || cycle < line_e0 + 200)
        @(core_tick);
      start_line(-1, LINE_UNCHECKED, 1'b1, 1'b1);
    end
    start_line(-1, LINE_UNCHECKED, 1'b1, 1'b1, line_e0 + 1200);
    start_line(-1, LINE_UNCHECKED, 1'b1, 1'b1, line_e0 + 1100);
    cut_allowed = 1'b0;
    ring_write(ADDRESS_STATUS, 64'h1F);

    // Lines 1016 to 1023, then a line_start that must be ignored
    run_lines(0, 8, 1100, 1'b0, line_e0 + 1100);
    while (cycle < line_e0 + 1099)
      @(core_tick);
    #1 line_start = 1'b1;
    @(core_tick);
    #1 line_start = 1'b0;
    wait_cycles(1200);
    if (rx_row != FRAME_ROWS)
      fail($sformatf("receiver at row %0d at the end of the frame", rx_row));
    ring_read(ADDRESS_STATUS, status);
    if (status[0])
      fail("STATUS.underrun set on the last lines of a frame");

    // The receiver has offered row 0 of the next frame since row 1279
    begin_frame(1);
    run_lines(8, 4, 1100);
    ring_read(ADDRESS_STATUS, status);
    if (status[0])
      fail("STATUS.underrun set on the first lines of a frame");

    // frame_start on edges e and e + 1, where only e + 1 is a clk_half edge,
    // first with the receiver held at row 20, then with it in the middle of
    // row 3. The later frame_start governs, so the receiver restarts on e + 1
    // and row 0 begins on e + 3. The rows before are of another frame, so a
    // row kept across the restart shows in the values.
    for (int streaming = 0; streaming < 2; streaming++) begin
      start_frame(2);
      limit = cycle + 20000;
      if (streaming) begin
        do begin
          @(half_tick);
          #2;
        end while (!(pix_valid && rx_row == 3 && rx_beat == 184) && cycle < limit);
      end else begin
        wait_rows(20, 200, 20000);
        @(half_tick);
        #2;
        if (!(pix_valid && pix_ready === 1'b0 && rx_row == 20 && rx_beat == 0))
          fail($sformatf("receiver not held at row 20 (row %0d beat %0d, pix_ready %b)", rx_row,
                         rx_beat, pix_ready));
      end
      start_frame_streaming(1, 2, 1'b0, first_edge);
      $display("FRAME_START twice on edges %0d and %0d, receiver %s", first_edge, first_edge + 1,
               streaming ? "at row 3 beat 184" : "held at row 20");
      run_lines(8, 4, 1100, 1'b0, first_edge + 7901);
      lines_repeated += 4;
      rx_stop_row = 20;
      wait_rows(20, 200, 20000);
      expect_rows_and_lines(4, "after two frame_starts");
      expect_no_underrun("after two frame_starts");
    end
    check_all_lines_checked();
  endtask

  task automatic run_reset_core();
    logic [63:0] value;
    bit performed;
    ring_packet_t response;
    bit dropped;
    int released;
    set_control(1'b1, 1'(slice_index));
    begin_frame(0);
    run_lines(0, 2, 1100);

    // Sticky status ahead of the reset
    ring_write(ADDRESS_MESH + 16'd700, 64'h1);
    expect_register(ADDRESS_STATUS, 64'(STATUS_REFUSED), "STATUS after a refused write");

    // Minimum-length reset in the middle of line 2 and of a row
    start_line(-1, LINE_UNCHECKED, 1'b0, 1'b0, line_e0 + 1100);
    wait_cycles(500);
    core_reset(CORE_RESET_CYCLES);
    released = cycle;

    // Accesses on the fourth edge after the release, the first that the
    // core must take. A ring READ then is performed, or dropped and
    // reported. frame_start and line_start find run = 0 and are ignored.
    fork
      begin
        ring_access(OP_READ, ADDRESS_CONTROL, 64'h0, value, performed);
        if (performed && value != 0)
          fail($sformatf("CONTROL %016h after rst_n", value));
      end
      begin
        restart_frame = 1;
        while (cycle < released + 3)
          @(core_tick);
        #1 frame_start = 1'b1;
        @(core_tick);
        #1 frame_start = 1'b0;
        line_start = 1'b1;
        @(core_tick);
        #1 line_start = 1'b0;
      end
    join
    wait_cycles(200);
    receiver_idle();
    expect_register(ADDRESS_CONTROL, 64'h0, "CONTROL after rst_n");
    expect_clean_status("STATUS after rst_n");
    expect_register(ADDRESS_CLAMP_COUNT, 64'h0, "CLAMP_COUNT after rst_n");
    expect_register(ADDRESS_POSITION, 64'h0, "POSITION after rst_n");

    // Longer reset with a WRITE that must be dropped
    @(core_tick);
    #1 rst_n = 1'b0;
    quiet_expected = 1'b1;
    repeat (12) @(ring_tick);
    ring_send(OP_WRITE, 4'd0, ADDRESS_CONTROL, 64'h3);
    ring_collect(response, dropped);
    if (!dropped)
      fail("WRITE not reported as dropped while the core was in reset");
    if (!response.bytes[0][1])
      fail("COLLECT does not report the core in reset");
    @(core_tick);
    #1 rst_n = 1'b1;
    @(negedge clk_core);
    quiet_expected = 1'b0;
    expect_register(ADDRESS_CONTROL, 64'h0, "CONTROL after a WRITE dropped in reset");

    // Run again with the memories loaded before the resets
    set_control(1'b1, 1'(slice_index));
    begin_frame(1);
    run_lines(2, 4, 1100);
    expect_clean_status("STATUS after the lines following rst_n");
    check_all_lines_checked();
  endtask

  task automatic run_reset_ring();
    logic [63:0] value;
    ring_packet_t response;
    bit dropped;
    logic [15:0] address;
    logic [63:0] old_value;
    logic [63:0] new_value;
    logic [15:0] second_address;
    logic [63:0] second_value;
    logic [15:0] reported;
    int start;

    // slice = 1 with run = 0, so that a stray write of zeros would show
    set_control(1'b0, 1'b1);
    for (int k = 0; k < 24; k++) begin
      address = ADDRESS_MESH + 16'(600 + k);
      old_value = {32'hA5A5_0000 + 32'(k), 32'h0F0F_F0F0};
      new_value = {32'h5A5A_0000 + 32'(k), 32'hF0F0_0F0F};
      second_address = ADDRESS_MESH + 16'(640 + k);
      second_value = {32'h3C3C_0000 + 32'(k), 32'hC3C3_C3C3};
      ring_write(second_address, 64'h0);
      ring_write(address, old_value);

      // Reset while byte k is on ring_in; from k = 11 on, in the handshake
      ring_sent_cycle.delete();
      ring_send(OP_WRITE, 4'd0, address, new_value, 0);
      while (ring_sent_cycle.size() == 0)
        @(ring_tick);
      start = ring_sent_cycle[0];
      while (ring_cycle < start + k)
        @(ring_tick);
      #(ring_period_ns / 4.0) ring_rst_n = 1'b0;
      ring_queue.delete();
      repeat (RING_RESET_CYCLES) @(ring_tick);
      #(ring_period_ns / 4.0) ring_rst_n = 1'b1;
      ring_received.delete();

      // A second WRITE, its header on the fourth edge after the release, the
      // first that the node must take. The core may still be finishing the
      // cut command, so the node either drops it or performs it, and COLLECT
      // then names the address of the last command that finished.
      repeat (3) @(ring_tick);
      ring_send(OP_WRITE, 4'd0, second_address, second_value, 0);
      ring_collect(response, dropped);
      if (response.first_cycle < 0)
        fail($sformatf("no answer to the first COLLECT after ring_rst_n in cycle %0d", k));
      reported = {response.bytes[1], response.bytes[2]};
      ring_read(second_address, value);
      if (dropped ? (value !== 64'h0 || reported != address)
                  : (value !== second_value || reported != second_address))
        fail($sformatf("ring_rst_n in cycle %0d: second WRITE %s, word %016h, COLLECT names %04h",
                       k, dropped ? "dropped" : "performed", value, reported));
      ring_read(address, value);
      if (k <= 10 && value !== old_value)
        fail($sformatf("ring_rst_n in byte %0d: word %016h, packet was not complete", k, value));
      if (k > 10 && value !== old_value && value !== new_value)
        fail($sformatf("ring_rst_n in handshake cycle %0d: word %016h is neither value", k - 11,
                       value));
      expect_register(ADDRESS_CONTROL, 64'h2, "CONTROL after ring_rst_n");
      expect_clean_status("STATUS after ring_rst_n");
    end

    // A WRITE behind a READ of another word, cut by ring_rst_n around its
    // handshake, with the ring at 50 ns
    change_ring_period(50.0);
    for (int k = 9; k <= 16; k++) begin
      address = ADDRESS_MESH + 16'd700;
      second_address = ADDRESS_MESH + 16'd701;
      old_value = {32'h6B6B_0000 + 32'(k), 32'h1E1E_E1E1};
      new_value = {32'h9494_0000 + 32'(k), 32'hE1E1_1E1E};
      ring_write(address, old_value);
      ring_read(second_address, value);
      ring_collect(response, dropped);
      reported = {response.bytes[1], response.bytes[2]};
      if (reported != second_address)
        fail($sformatf("COLLECT names %04h after a READ of %04h", reported, second_address));

      ring_sent_cycle.delete();
      ring_send(OP_WRITE, 4'd0, address, new_value, 0);
      while (ring_sent_cycle.size() == 0)
        @(ring_tick);
      start = ring_sent_cycle[0];
      while (ring_cycle < start + k)
        @(ring_tick);
      #(ring_period_ns / 4.0) ring_rst_n = 1'b0;
      ring_queue.delete();
      repeat (RING_RESET_CYCLES) @(ring_tick);
      #(ring_period_ns / 4.0) ring_rst_n = 1'b1;
      ring_received.delete();

      repeat (3) @(ring_tick);
      ring_collect(response, dropped);
      reported = {response.bytes[1], response.bytes[2]};
      ring_read(address, value);
      $display("RING_RESET at c + %0d: word %016h, COLLECT names %04h", k, value, reported);
      if (value !== old_value && value !== new_value)
        fail($sformatf("ring_rst_n at c + %0d: word %016h is neither value", k, value));
      else if (k <= 10 && value !== old_value)
        fail($sformatf("ring_rst_n at c + %0d: WRITE performed from a cut packet", k));
      else if (reported != (value === new_value ? address : second_address))
        fail($sformatf("ring_rst_n at c + %0d: WRITE %s, yet COLLECT names %04h as last finished",
                       k, value === new_value ? "performed" : "lost", reported));
    end
    change_ring_period(20.0);

    // Normal operation afterwards
    set_control(1'b1, 1'(slice_index));
    begin_frame(0);
    run_lines(0, 2, 1100);
    expect_clean_status("STATUS after the lines following ring_rst_n");
    check_all_lines_checked();
  endtask

  // Minimum-length rst_n, then frame_start and line_start on the fourth edge
  // after the release, the first that the core must take. run is 0 by then,
  // so both must be ignored.
  task automatic core_reset_and_strobes();
    int released;
    core_reset(CORE_RESET_CYCLES);
    released = cycle;
    restart_frame = rx_frame + 1;
    while (cycle < released + 3)
      @(core_tick);
    #1 frame_start = 1'b1;
    line_start = 1'b1;
    @(core_tick);
    #1 frame_start = 1'b0;
    line_start = 1'b0;
  endtask

  // A COLLECT whose header is on ring_in for the fourth clk_ring edge after
  // the release of ring_rst_n, which the node must already take
  task automatic collect_on_first_edge();
    ring_packet_t response;
    repeat (3) @(ring_tick);
    ring_received.delete();
    ring_sent_cycle.delete();
    ring_send(OP_COLLECT, 4'd0, 16'h0, 64'h0);
    ring_wait_packet(response);
    if (response.bytes[0][6:4] != OP_RESPONSE || response.first_cycle != ring_sent_cycle[0] + 2)
      fail($sformatf("COLLECT on the first edge after ring_rst_n: header %02h after %0d ring cycles",
                     response.bytes[0], response.first_cycle - ring_sent_cycle[0]));
  endtask

  task automatic run_reset_both();
    int kind;
    for (int frame = 0; frame < line_count / 2; frame++) begin
      set_control(1'b1, 1'(slice_index));
      rx_gap_percent = $urandom_range(30);
      begin_frame(frame);
      run_lines(2 * frame, 2, 1100);

      // Random traffic, then a reset in one of the four cycles of a quarter
      // period, during a line, a row and a ring WRITE. Over twelve frames
      // each kind of reset meets each of the four cycles once.
      start_line(-1, LINE_UNCHECKED, 1'b0, 1'b0, line_e0 + 1100);
      wait_cycles($urandom_range(700, 100));
      @(quarter_tick);
      kind = frame % 3;
      ring_send(OP_WRITE, 4'd0, ADDRESS_CLAMP_COUNT, 64'h0, 0);
      wait_cycles(frame / 3);
      fork
        if (kind != 1)
          core_reset_and_strobes();
        if (kind != 0) begin
          repeat (frame % 12) @(ring_tick);
          ring_reset(RING_RESET_CYCLES);
          collect_on_first_edge();
        end
      join
      ring_received.delete();
      repeat (4) @(ring_tick);
      if (kind == 1) begin
        wait_line_done();
        expect_register(ADDRESS_CONTROL, 64'(2 * slice_index + 1), "CONTROL after ring_rst_n");
      end else begin
        expect_register(ADDRESS_CONTROL, 64'h0, "CONTROL after rst_n");
      end
      expect_clean_status("STATUS after the reset");
      if (kind != 1)
        expect_register(ADDRESS_POSITION, 64'h0, "POSITION after strobes on the first edge after rst_n");
    end
    check_all_lines_checked();
  endtask

  task automatic run_errors();
    logic [63:0] value;
    logic [63:0] clamps;
    logic [4:0] flags;
    set_control(1'b1, 1'(slice_index));

    // line_start before the first frame_start is ignored
    @(core_tick);
    #1 line_start = 1'b1;
    @(core_tick);
    #1 line_start = 1'b0;
    wait_cycles(100);

    // Clamping mesh: values, STATUS and CLAMP_COUNT
    begin_frame(0);
    run_lines(0, 4, 1500, 1'b1);
    flags = expected_flags(0, 4);
    expect_register(ADDRESS_STATUS, 64'(flags), "STATUS after clamped lines");
    expect_register(ADDRESS_CLAMP_COUNT, expected_clamps(0, 4), "CLAMP_COUNT after clamped lines");

    // Write 1 to clear
    ring_write(ADDRESS_STATUS, 64'(STATUS_ROW_CLAMP));
    expect_register(ADDRESS_STATUS, 64'(flags & 5'(~STATUS_ROW_CLAMP)), "STATUS after clearing row_clamp");
    ring_write(ADDRESS_STATUS, 64'h0);
    expect_register(ADDRESS_STATUS, 64'(flags & 5'(~STATUS_ROW_CLAMP)), "STATUS after writing 0");
    ring_write(ADDRESS_STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_clean_status("STATUS after clearing every bit");

    // Refused memory accesses with run = 1
    ring_write(load_words[3][79:64], ~load_words[3][63:0]);
    expect_register(ADDRESS_STATUS, 64'(STATUS_REFUSED), "STATUS after a refused write");
    ring_write(ADDRESS_STATUS, 64'(STATUS_REFUSED));
    expect_register(load_words[3][79:64], 64'h0, "memory read with run = 1");
    expect_register(ADDRESS_STATUS, 64'(STATUS_REFUSED), "STATUS after a refused read");
    expect_register(load_words[load_count - 1][79:64], 64'h0, "coefficient read with run = 1");
    ring_write(ADDRESS_CLAMP_COUNT, 64'h1234);
    expect_register(ADDRESS_CLAMP_COUNT, 64'h0, "CLAMP_COUNT after a write");
    set_control(1'b0, 1'(slice_index));
    expect_register(load_words[3][79:64], load_words[3][63:0], "memory after a refused write");
    expect_register(ADDRESS_STATUS, 64'(STATUS_REFUSED), "STATUS.refused kept with run = 0");
    ring_write(ADDRESS_STATUS, 64'h1F);

    // Overrun: line 1 cuts line 0 and then runs complete. row_clamp is
    // cleared in the middle of line 0, and its later events set it again.
    set_control(1'b1, 1'(slice_index));
    begin_frame(1);
    cut_allowed = 1'b1;
    start_line(-1, LINE_UNCHECKED, 1'b1);
    wait_cycles(300);
    ring_write(ADDRESS_STATUS, 64'(STATUS_ROW_CLAMP));
    start_line(4, LINE_CHECKED, 1'b1, 1'b1, line_e0 + 700);
    cut_allowed = 1'b0;
    wait_line_done();
    ring_read(ADDRESS_STATUS, value);
    if (value != 64'(STATUS_OVERRUN | expected_flags(4, 1)))
      fail($sformatf("STATUS %016h after an overrun, expected %016h", value,
                     64'(STATUS_OVERRUN | expected_flags(4, 1))));
    ring_read(ADDRESS_CLAMP_COUNT, clamps);
    if (clamps < expected_clamps(4, 1))
      fail($sformatf("CLAMP_COUNT %0d after an overrun, below the %0d of the full line",
                     clamps, expected_clamps(4, 1)));
    ring_write(ADDRESS_STATUS, 64'h1F);

    // Underrun: four rows only, then lines whose values are not checked. The
    // frame starts with a line_start on the same edge, which is ignored.
    start_frame(2, 1'b1);
    rx_stop_row = 4;
    wait_cycles(8000);
    for (int n = 0; n < 3; n++)
      start_line(-1, LINE_TIMING_ONLY, 1'b1, 1'b0, n == 0 ? -1 : line_e0 + 1100);
    wait_line_done();
    ring_read(ADDRESS_STATUS, value);
    if (!value[0])
      fail($sformatf("STATUS %016h: underrun not set with starved input", value));

    // Clearing run in the middle of a line ends it at once
    start_line(-1, LINE_TIMING_ONLY, 1'b1, 1'b0, line_e0 + 1100);
    wait_cycles(400);
    set_control(1'b0, 1'(slice_index));
    line_active = 1'b0;
    line_pending = 1'b0;
    wait_cycles(8);
    quiet_expected = 1'b1;
    wait_cycles(400);
    quiet_expected = 1'b0;
    check_all_lines_checked();
  endtask

  task automatic run_phases();
    set_control(1'b1, 1'(slice_index));
    begin_frame(0);
    for (int n = 0; n < line_count; n++)
      start_line(n, LINE_CHECKED, 1'b0, 1'b0, n == 0 ? -1 : line_e0 + 1101);
    wait_line_done();
    for (int latency = FIRST_BEAT_DELAY; latency <= FIRST_BEAT_DELAY + 3; latency++)
      if (latency_seen[latency] == 0)
        fail($sformatf("no line with first-beat latency %0d", latency));
    expect_clean_status("STATUS after the phase lines");
    check_all_lines_checked();
  endtask

  task automatic run_ring();
    real ring_periods [2] = '{20.0, 50.0};
    ring_packet_t packet;
    ring_packet_t response;
    bit dropped;
    int sent;

    // Known contents for the words that the packets below name
    for (int n = 0; n < 8; n++)
      ring_write(16'h1000 + 16'(n), 64'h0);
    ring_write(16'h1010, 64'h0);

    // Forwarding with hop - 1, two ring cycles per node
    for (int op = 0; op < 8; op++) begin
      ring_sent_cycle.delete();
      ring_send(3'(op), 4'd3, 16'h1000 + 16'(op), 64'h8001_0203_0405_0607 + 64'(op));
      ring_wait_packet(packet);
      sent = ring_sent_cycle.size() > 0 ? ring_sent_cycle[0] : -1;
      if (packet.first_cycle != sent + 2)
        fail($sformatf("op %0d forwarded after %0d ring cycles", op, packet.first_cycle - sent));
      if (packet.bytes[0] != {1'b1, 3'(op), op == int'(OP_RESPONSE) ? 4'd3 : 4'd2})
        fail($sformatf("op %0d forwarded with header %02h", op, packet.bytes[0]));
      if ({packet.bytes[1], packet.bytes[2]} != 16'h1000 + 16'(op)
          || packet.bytes[10] != 8'h07 + 8'(op) || packet.bytes[3] != 8'h80)
        fail($sformatf("op %0d forwarded with changed bytes", op));
    end
    ring_send(OP_RESPONSE, 4'd0, 16'hBEEF, 64'h1122_3344_5566_7788);
    ring_wait_packet(packet);
    if (packet.bytes[0] != 8'hC0 || packet.bytes[1] != 8'hBE || packet.bytes[10] != 8'h88)
      fail("RESPONSE with hop 0 not passed unchanged");
    ring_drain();
    repeat (20) @(ring_tick);
    ring_received.delete();
    expect_register(16'h1001, 64'h0, "mesh word after a WRITE for another node");

    // Reserved ops for this node are consumed and ignored
    for (int op = 0; op < 8; op++)
      if (op == 0 || op > 4)
        ring_send(3'(op), 4'd0, ADDRESS_CONTROL, 64'h3);
    ring_drain();
    repeat (20) @(ring_tick);
    if (ring_received.size() != 0)
      fail("a reserved op produced a packet");
    ring_received.delete();
    expect_register(ADDRESS_CONTROL, 64'h0, "CONTROL after reserved ops");

    // A COLLECT right behind a WRITE sees busy; a WRITE while busy is dropped
    ring_send(OP_WRITE, 4'd0, 16'h1001, 64'h0123_4567_89AB_CDEF, 0);
    ring_send(OP_COLLECT, 4'd0, 16'h0, 64'h0);
    ring_wait_packet(response);
    if (response.bytes[0] != {1'b1, OP_RESPONSE, 4'b1000})
      fail($sformatf("COLLECT behind a WRITE: status %01h, expected busy",
                     response.bytes[0][3:0]));
    ring_collect(response, dropped);

    // The ring runs at 2 ns for two back-to-back WRITEs, so that the second
    // surely arrives before the first one's handshake can have finished
    ring_period_ns = 2.0;
    repeat (4) @(ring_tick);
    ring_send(OP_WRITE, 4'd0, 16'h1002, 64'h1111_2222_3333_4444, 0);
    ring_send(OP_WRITE, 4'd0, 16'h1003, 64'h5555_6666_7777_8888);
    ring_drain();
    ring_period_ns = 20.0;
    ring_collect(response, dropped);
    if (!dropped)
      fail("WRITE while busy not reported as dropped");
    ring_collect(response, dropped);
    if (dropped || response.bytes[0][3:0] != 4'b0000)
      fail($sformatf("COLLECT did not clear dropped (status %01h)", response.bytes[0][3:0]));
    expect_register(16'h1001, 64'h0123_4567_89AB_CDEF, "mesh word of the first WRITE");
    expect_register(16'h1002, 64'h1111_2222_3333_4444, "mesh word of the second WRITE");
    expect_register(16'h1003, 64'h0, "mesh word of the dropped WRITE");

    // Address map, unused bits and unlisted addresses
    for (int n = 0; n < 15; n++) begin
      ring_write(readback_words[n][143:128], readback_words[n][127:64]);
      expect_register(readback_words[n][143:128], readback_words[n][63:0], "read back");
    end
    ring_write(ADDRESS_CONTROL, 64'hFFFF_FFFF_FFFF_FFFE);
    expect_register(ADDRESS_CONTROL, 64'h2, "CONTROL unused bits");
    ring_write(ADDRESS_POSITION, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_register(ADDRESS_POSITION, 64'h0, "POSITION after a write");
    expect_register(ADDRESS_CLAMP_COUNT, 64'h0, "CLAMP_COUNT at rest");
    expect_clean_status("STATUS at rest");

    // Commands in arrival order, and the last one's address in COLLECT
    ring_send(OP_WRITE, 4'd0, 16'h1010, 64'hAAAA, 0);
    ring_collect(response, dropped);
    ring_send(OP_READ, 4'd0, 16'h1010, 64'h0, 0);
    ring_collect(response, dropped);
    if (dropped || {response.bytes[9], response.bytes[10]} != 16'hAAAA
        || {response.bytes[1], response.bytes[2]} != 16'h1010)
      fail("READ behind a WRITE did not return the written word");

    // A READ that finishes while the RESPONSE to the COLLECT behind it goes
    // out. Address and read data must both be of the READ before, or both of
    // this one, and an idle status names this one.
    ring_write(16'h2043, 64'h0000_EDE3_6FD9_9D75);
    foreach (ring_periods[p]) begin
      change_ring_period(ring_periods[p]);
      for (int trial = 0; trial < 16; trial++) begin
        logic [63:0] data;
        logic [15:0] address;
        real phase;
        ring_write(16'h1187, 64'h8D72_FDC6_38B0_0030);
        expect_register(16'h1187, 64'h8D72_FDC6_38B0_0030, "mesh word before the mixed COLLECT");
        @(ring_tick);
        phase = $realtime - core_edge_ns;
        ring_send(OP_READ, 4'd0, 16'h2043, 64'h0, trial / 2);
        ring_send(OP_COLLECT, 4'd0, 16'h0, 64'h0);
        ring_wait_packet(response);
        address = {response.bytes[1], response.bytes[2]};
        for (int n = 0; n < 8; n++)
          data[8 * (7 - n) +: 8] = response.bytes[3 + n];
        $display("COLLECT %0d idle bytes behind a READ, ring %.0f ns, phase %.2f ns: status %01h address %04h data %016h",
                 trial / 2, ring_period_ns, phase, response.bytes[0][3:0], address, data);
        if (!(address == 16'h1187 && data == 64'h8D72_FDC6_38B0_0030)
            && !(address == 16'h2043 && data == 64'h0000_EDE3_6FD9_9D75))
          fail($sformatf("COLLECT %0d idle bytes behind a READ mixes two commands: address %04h data %016h",
                         trial / 2, address, data));
        else if (!response.bytes[0][3] && address != 16'h2043)
          fail($sformatf("COLLECT %0d idle bytes behind a READ: idle, yet address %04h",
                         trial / 2, address));
        ring_collect(response, dropped);
        address = {response.bytes[1], response.bytes[2]};
        for (int n = 0; n < 8; n++)
          data[8 * (7 - n) +: 8] = response.bytes[3 + n];
        if (dropped || address != 16'h2043 || data != 64'h0000_EDE3_6FD9_9D75)
          fail($sformatf("COLLECT after the READ: address %04h data %016h%s", address, data,
                         dropped ? ", dropped" : ""));
      end
    end
    change_ring_period(20.0);
  endtask

  // Rows arrive just in time. Each row from 12 on is offered so that it is
  // written 10 to 40 cycles before the line_start of the first line that
  // reads it, while the lanes already run ahead into that line, so they wait
  // for it. Every value is checked and the first beats may leave with gaps.
  // The last beat of a row is taken 640 cycles after its offer starts, and
  // the writer takes about 20 more to finish its fill words.
  task automatic hold_late_rows();
    for (int row = 0; row < 64; row++)
      row_release[row] = row < 12 ? 0 : 32'h7FFF_FFFF;
    rx_scheduled = 1'b1;
  endtask

  task automatic run_late_lines(string what);
    localparam int ROW_CYCLES = 660;
    int first_e0;
    int line;
    int offer_cycle;

    // Offer cycles, from the last row down, each row at least 700 cycles
    // ahead of the next
    first_e0 = cycle + 100;
    line = line_count - 1;
    for (int row = int'(row_needs[line_count - 1]); row >= 12; row--) begin
      while (line > 0 && int'(row_needs[line - 1]) >= row)
        line--;
      offer_cycle = first_e0 + 1100 * line - ROW_CYCLES - 16 - 4 * (line % 8);
      if (row < 63 && row_release[row + 1] - 700 < offer_cycle)
        offer_cycle = row_release[row + 1] - 700;
      row_release[row] = offer_cycle;
    end

    // Lines and status
    run_lines(0, line_count, 1100, 1'b1, first_e0);
    expect_register(ADDRESS_STATUS, 64'(expected_flags(0, line_count)), {"STATUS after ", what});
    expect_register(ADDRESS_CLAMP_COUNT, expected_clamps(0, line_count), {"CLAMP_COUNT after ", what});
    check_all_lines_checked();
  endtask

  task automatic run_late_rows();
    hold_late_rows();
    set_control(1'b1, 1'(slice_index));
    begin_frame(0);
    run_late_lines("late rows");
  endtask

  // Ends the frame with the receiver's next row and samples frame_start
  // `offset` clk_core edges after that row's last beat. The receiver then
  // sends rows up to next_stop of the new frame.
  task automatic cut_at_row_end(int frame, int offset, int next_stop);
    int last_edge;
    rx_stop_row = rx_row + 1;
    do begin
      @(half_tick);
      #2;
    end while (!(pix_valid && rx_row == rx_stop_row - 1 && rx_beat == BEATS_PER_ROW - 1));
    last_edge = cycle + 2;
    restart_frame = frame;
    while (cycle < last_edge + offset - 1)
      @(core_tick);
    #1 frame_start = 1'b1;
    rx_stop_row = next_stop;
    @(core_tick);
    #1 frame_start = 1'b0;
    if (row_end_cycle != last_edge)
      fail($sformatf("last beat of the cut row taken at cycle %0d, not %0d", row_end_cycle,
                     last_edge));
    while (frame_restart)
      @(half_tick);
    rx_pace_start = -1;
  endtask

  // Slice 1 writes its edge-fill words after the last beat of a row, so a
  // frame_start at a row boundary meets them in flight. Every offset up to
  // 23 edges is cut once, and each new frame must count exactly its own
  // first row as written. The checked frame is then cut 18 edges after the
  // boundary, the edge that registers the last fill word, and its rows
  // arrive just in time, so a row counted early is read before it is there.
  task automatic run_frame_cut();
    localparam int CHECKED_OFFSET = 18;
    logic [63:0] position;
    hold_late_rows();
    set_control(1'b1, 1'(slice_index));
    start_frame(0);
    rx_stop_row = 1;
    wait_rows(1);

    for (int offset = 0; offset < 24; offset++) begin
      cut_at_row_end(offset + 1, offset, 1);
      wait_rows(1);
      ring_read(ADDRESS_POSITION, position);
      $display("frame_cut offset %0d rows_written %0d", offset, position[26:16]);
      if (position != 64'h1_0000)
        fail($sformatf("frame_start %0d edges after a row end: POSITION %016h, expected 1 row and 0 lines",
                       offset, position));
    end
    expect_clean_status("STATUS after the cut frames");

    cut_at_row_end(int'(line_words[0][31:24]), CHECKED_OFFSET, FRAME_ROWS);
    wait_rows(12, 100);
    run_late_lines("the frame after the cut");
  endtask

  // Folded mesh: samples of one lane step back by more than a word, so a
  // subpixel needs a word that the one ahead of it is replacing. The second
  // mesh peaks sharply, so that the green subpixel after a peak needs a row
  // whose cache entry the peak's own read is taking over.
  task automatic run_folded();
    set_control(1'b1, 1'(slice_index));
    begin_frame(0);
    run_lines(0, first_line_count, 1500, 1'b1);
    expect_register(ADDRESS_STATUS, 64'(expected_flags(0, first_line_count)), "STATUS after folded lines");
    expect_register(ADDRESS_CLAMP_COUNT, expected_clamps(0, first_line_count),
                    "CLAMP_COUNT after folded lines");

    // Second mesh
    set_control(1'b0, 1'(slice_index));
    load_memories(first_load_count, load_count - first_load_count);
    ring_write(ADDRESS_STATUS, 64'h1F);
    ring_write(ADDRESS_CLAMP_COUNT, 64'h0);
    set_control(1'b1, 1'(slice_index));
    begin_frame(1);
    run_lines(first_line_count, line_count - first_line_count, 1500, 1'b1);
    expect_register(ADDRESS_STATUS, 64'(expected_flags(first_line_count, line_count - first_line_count)),
                    "STATUS after peaked lines");
    expect_register(ADDRESS_CLAMP_COUNT, expected_clamps(first_line_count, line_count - first_line_count),
                    "CLAMP_COUNT after peaked lines");
    check_all_lines_checked();
  endtask

  // Test mode with scan_en = 0, in which the ring runs on clk_core, the
  // divided clocks keep dividing and every reset follows its pin
  task automatic run_scan();
    logic [63:0] value;
    ring_packet_t packet;
    byte unsigned idle_bytes [4] = '{8'h35, 8'h7F, 8'h01, 8'h6C};
    int limit;

    // The divided-edge checks of functional mode do not apply here
    phase_checks = 1'b0;

    // Idle bytes and a packet, each forwarded two clk_core edges after arrival
    ring_sent_cycle.delete();
    foreach (idle_bytes[n])
      ring_queue.push_back(idle_bytes[n]);
    for (int n = 0; n < 4; n++) begin
      while (ring_sent_cycle.size() <= n || ring_cycle < ring_sent_cycle[n] + 2)
        @(ring_tick);
      @(negedge ring_host_clock);
      if (ring_out !== idle_bytes[n])
        fail($sformatf("idle byte %02h forwarded as %02h in test mode", idle_bytes[n], ring_out));
    end
    ring_received.delete();
    ring_sent_cycle.delete();
    ring_send(OP_WRITE, 4'd3, 16'h1234, 64'h0102_0304_0506_0708);
    ring_wait_packet(packet);
    if (packet.first_cycle != ring_sent_cycle[0] + 2)
      fail($sformatf("packet forwarded after %0d clk_core edges in test mode",
                     packet.first_cycle - ring_sent_cycle[0]));
    if (packet.bytes[0] != {1'b1, OP_WRITE, 4'd2} || packet.bytes[2] != 8'h34
        || packet.bytes[10] != 8'h08)
      fail("packet forwarded with changed bytes in test mode");

    // Commands through the handshake, then a frame without rows
    set_control(1'b1, 1'(slice_index));
    expect_register(ADDRESS_CONTROL, 64'(2 * slice_index + 1), "CONTROL in test mode");
    @(core_tick);
    #1 frame_start = 1'b1;
    @(core_tick);
    #1 frame_start = 1'b0;
    wait_cycles(50);
    if (pix_ready !== 1'b1)
      fail("pix_ready low after frame_start in test mode");

    // A line on underrun, whose beats must reach out_* on clk_quarter edges
    shift_checks = 1'b1;
    @(core_tick);
    #1 line_start = 1'b1;
    @(core_tick);
    #1 line_start = 1'b0;
    wait_cycles(1200);
    shift_checks = 1'b0;
    if (shift_beats == 0)
      fail("no beat on out_* in test mode");
    if (off_quarter_changes != 0)
      fail($sformatf("out_* changed on %0d clk_core edges that are no clk_quarter edges in test mode",
                     off_quarter_changes));
    ring_read(ADDRESS_STATUS, value);
    if (!value[0])
      fail($sformatf("STATUS %016h: underrun not set by a line without rows", value));

    // rst_n during a beat clears pix_ready and out_* before the next edge
    @(core_tick);
    #1 line_start = 1'b1;
    @(core_tick);
    #1 line_start = 1'b0;
    limit = cycle + 400;
    do begin
      @(core_tick);
      #(period_ns / 4.0);
    end while (!(out_valid === 1'b1 && pix_ready === 1'b1) && cycle < limit);
    if (out_valid !== 1'b1 || pix_ready !== 1'b1)
      fail("no beat with pix_ready high to cut with rst_n in test mode");
    rst_n = 1'b0;
    quiet_expected = 1'b1;
    ready_low_expected = 1'b1;
    run_expected = 1'b0;
    #(period_ns / 8.0);
    if ({pix_ready, out_valid, out_line, out_data} !== '0)
      fail($sformatf("pix_ready %b, out_valid %b, out_data %010h right after rst_n fell in test mode",
                     pix_ready, out_valid, out_data));
    wait_cycles(CORE_RESET_CYCLES);
    #1 rst_n = 1'b1;
    @(negedge clk_core);
    quiet_expected = 1'b0;
    expect_register(ADDRESS_CONTROL, 64'h0, "CONTROL after rst_n in test mode");
    expect_clean_status("STATUS after rst_n in test mode");

    // ring_rst_n in the middle of a forwarded packet. The next header is on
    // ring_in for the first edge after the release, which must already take it.
    ring_received.delete();
    ring_sent_cycle.delete();
    ring_send(OP_WRITE, 4'd1, 16'h0F0F, 64'hFFFF_FFFF_FFFF_FFFF, 0);
    while (ring_sent_cycle.size() < 6)
      @(ring_tick);
    #(ring_host_period() / 4.0);
    if (ring_out === 8'h00)
      fail("no packet byte on ring_out to cut with ring_rst_n in test mode");
    ring_rst_n = 1'b0;
    ring_queue.delete();
    #(ring_host_period() / 8.0);
    if (ring_out !== 8'h00)
      fail($sformatf("ring_out %02h right after ring_rst_n fell in test mode", ring_out));
    repeat (RING_RESET_CYCLES) @(ring_tick);
    ring_received.delete();
    ring_sent_cycle.delete();
    ring_send(OP_READ, 4'd2, 16'h2345, 64'h1122_3344_5566_7700);
    #(ring_host_period() / 4.0) ring_rst_n = 1'b1;
    ring_wait_packet(packet);
    if (packet.first_cycle != ring_sent_cycle[0] + 2 || packet.bytes[0] != {1'b1, OP_READ, 4'd1})
      fail($sformatf("first packet after ring_rst_n in test mode: header %02h after %0d edges",
                     packet.bytes[0], packet.first_cycle - ring_sent_cycle[0]));
    expect_register(ADDRESS_CONTROL, 64'h0, "CONTROL after ring_rst_n in test mode");
  endtask

  // Top-level sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("errors=%d", error_limit));
    ring_period_ns = test_name == "workload" ? 50.0 : 20.0;
    if (test_name == "scan") begin
      scan_mode = 1'b1;
      period_ns = SHIFT_PERIOD_NS;
    end
    void'($urandom(seed));
    case_folder = {"tests/cases/", test_name, "/"};
    $readmemh({case_folder, "params.hex"}, params);
    $readmemh({case_folder, "load.hex"}, load_words);
    $readmemh({case_folder, "lines.hex"}, line_words);
    $readmemh({case_folder, "expected.hex"}, expected_beats);
    if (test_name == "errors")
      $readmemh({case_folder, "readback.hex"}, readback_words);
    if (test_name == "late_rows" || test_name == "frame_cut")
      $readmemh({case_folder, "rows.hex"}, row_needs);
    slice_index = params[0];
    load_count = params[1];
    line_count = params[2];
    pixel_seed = params[3];
    first_load_count = params[4];
    first_line_count = params[5];
    for (int n = FIRST_BEAT_DELAY; n <= FIRST_BEAT_DELAY + 3; n++)
      latency_seen[n] = 0;

    // Chip phases start anywhere until the first div_sync
    half_phase = 1'($urandom_range(1));
    quarter_phase = 2'($urandom_range(3));
    fork
      forever #(period_ns / 2.0) clk_core = ~clk_core;
      forever #(ring_period_ns / 2.0) clk_ring = ~clk_ring;
    join_none
    $display("run %s: period %.3f ns, ring %.1f ns, slice %0d, %0d writes, %0d lines",
             test_name, period_ns, ring_period_ns, slice_index, load_count, line_count);

    watchdog_us = test_name == "frame_edges" ? 14000 : 4000;
    started = 1'b1;

    power_up();

    // The ring checks come first in the errors run, ahead of the memory
    // load that their own writes would otherwise overwrite
    if (test_name == "errors")
      run_ring();
    load_memories(0, first_load_count);
    case (test_name)
      "workload": run_workload();
      "div_sync": run_div_sync();
      "frame_edges": run_frame_edges();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "errors": run_errors();
      "phases": run_phases();
      "scan": run_scan();
      "late_rows": run_late_rows();
      "frame_cut": run_frame_cut();
      "folded": run_folded();
      default: fail({"unknown run ", test_name});
    endcase
    wait_cycles(20);
    finish_run();
  end

  // Watchdog
  bit started = 1'b0;
  int watchdog_us = 4000;

  initial begin
    wait (started);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog at %0d us", watchdog_us));
    finish_run();
  end

  task automatic finish_run();
    $display("run %s: %0d lines checked, %0d gap beats, worst first beat %0d, worst line %0d, %0d cycles",
             test_name, lines_checked, gap_beats, worst_first_beat, worst_line_cycles, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

endmodule
