// Fetch lane of one color. The rows and words that a subpixel needs are
// compared with the row cache tags one cycle before it reaches the request
// stage, which issues the missing reads to the even and odd row memories (one
// each a cycle) and updates the tags at once. The subpixel then runs down a
// delay line that matches the read latency and picks its 4 x V_TAPS pixels from
// the cache, which the read data loads directly. Reads land in the cache only
// after every earlier subpixel of the lane has been extracted, so a fill never
// overwrites a word still in use.
module spr_fetch_lane #(
    parameter int V_TAPS = 4,
    parameter int QUEUE_DEPTH = 4,
    parameter int LINE_SUBPIXELS = 256
) (
    input  logic                  clk,
    input  logic                  memory_rst_n,
    input  logic                  scan_en,
    input  logic                  flush,

    input  logic                  position_valid,
    output logic                  position_ready,
    input  logic [10:0]           position_row,
    input  logic [V_TAPS-2:0]     position_row_steps,
    input  logic [3:0]            position_slot,
    input  logic [9:0]            position_column,
    input  logic [2:0]            position_column_steps,
    input  logic [7:0]            position_phase_x,
    input  logic [7:0]            position_phase_y,
    input  logic                  position_row_clamp,
    input  logic                  position_col_clamp,

    output logic [1:0]            read_request,
    output logic [19:0]           read_address,
    input  logic [127:0]          read_data,
    input  logic [1:0]            write_waiting,
    input  logic [10:0]           rows_written,
    input  logic                  line_open,
    input  logic                  restart_open,
    output logic                  underrun,

    output logic                  tap_valid,
    output logic [32*V_TAPS-1:0]  taps,
    output logic [7:0]            tap_phase_x,
    output logic [7:0]            tap_phase_y,
    output logic                  tap_row_clamp,
    output logic                  tap_col_clamp,
    input  logic                  tap_commit
);

    localparam int ENTRIES = (V_TAPS <= 4) ? 4 : 8;
    localparam int ENTRY_BITS = $clog2(ENTRIES);
    localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);

    typedef struct packed {
        logic                 row_clamp;
        logic                 col_clamp;
        logic [7:0]           phase_y;
        logic [7:0]           phase_x;
        logic [2:0]           column_steps;
        logic [9:0]           column;
        logic [3:0]           slot;
        logic [V_TAPS-2:0]    row_steps;
        logic [10:0]          row;
    } position_t;

    typedef struct packed {
        logic                  row_clamp;
        logic                  col_clamp;
        logic [7:0]            phase_y;
        logic [7:0]            phase_x;
        logic [39:0]           columns;
        logic [10*V_TAPS-1:0]  bases;
        logic [V_TAPS-1:0]     duplicates;
        logic [11*V_TAPS-1:0]  rows;
    } request_t;

    typedef struct packed {
        logic                        row_clamp;
        logic                        col_clamp;
        logic [7:0]                  phase_y;
        logic [7:0]                  phase_x;
        logic [15:0]                 selects;
        logic [ENTRY_BITS*V_TAPS-1:0] entries;
    } extract_t;

    // Two-entry input buffer and request register. The buffer lets the
    // position generator go on while the lane is busy with a word change.
    // Its entries stay in place and a read pointer moves, so the advance
    // decision only drives a few flops here. Records are decoded on entry,
    // so the waiting ones can be compared with the tags a cycle ahead.
    position_t position_request;
    request_t  decoded;
    request_t  waiting [2];
    request_t  head;
    request_t  current;
    logic      write_index;
    logic      read_index;
    logic [1:0] waiting_count;
    logic      current_valid;
    logic      current_load;
    logic      take;
    logic      advance;
    logic      push;

    assign position_request = {position_row_clamp, position_col_clamp, position_phase_y, position_phase_x,
                               position_column_steps, position_column, position_slot, position_row_steps,
                               position_row};
    assign position_ready = waiting_count != 2'd2;
    assign push = position_valid && position_ready;
    assign current_load = !current_valid || advance;
    assign take = current_load && waiting_count != 2'd0;
    assign head = waiting[read_index];

    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush) begin
            write_index <= 1'b0;
            read_index <= 1'b0;
            waiting_count <= 2'd0;
            current_valid <= 1'b0;
        end else begin
            if (current_load) begin
                current_valid <= waiting_count != 2'd0;
            end
            if (push) begin
                write_index <= !write_index;
            end
            if (take) begin
                read_index <= !read_index;
            end
            waiting_count <= waiting_count + 2'(push) - 2'(take);
        end
    end

    // Position record decode. The slot base address of every tap row is
    // formed here, ahead of the request loop.
    logic [V_TAPS-1:0] row_steps;
    logic [3:0]        column_steps;
    logic [2:0]        row_count;
    logic [1:0]        slot_step;
    logic [4:0]        slot_sum;
    logic [3:0]        slot;
    logic [1:0]        column_count;

    assign row_steps = {position_request.row_steps, 1'b0};
    assign column_steps = {position_request.column_steps, 1'b0};

    always_comb begin
        decoded.row_clamp = position_request.row_clamp;
        decoded.col_clamp = position_request.col_clamp;
        decoded.phase_y = position_request.phase_y;
        decoded.phase_x = position_request.phase_x;
        column_count = 2'd0;
        for (int c = 0; c < 4; c++) begin
            column_count = column_count + 2'(column_steps[c]);
            decoded.columns[10*c +: 10] = position_request.column + 10'(column_count);
        end
        row_count = 3'd0;
        for (int t = 0; t < V_TAPS; t++) begin
            row_count = row_count + 3'(row_steps[t]);
            slot_step = 2'(({2'b0, position_request.row[0]} + row_count) >> 1);
            slot_sum = {1'b0, position_request.slot} + {3'b0, slot_step};
            slot = (slot_sum >= 5'd10) ? 4'(slot_sum - 5'd10) : slot_sum[3:0];
            decoded.rows[11*t +: 11] = position_request.row + 11'(row_count);
            decoded.duplicates[t] = (t != 0) && !row_steps[t];
            decoded.bases[10*t +: 10] = 10'(slot) * 10'd88;
        end
    end

    // The current record is loaded through a clock gate, because the advance
    // decision arrives late and would otherwise drive the enable of every bit.
    logic current_clock;

    spr_clock_gate u_current_gate (
        .clock_in    (clk),
        .enable      (current_load),
        .test_enable (scan_en),
        .clock_out   (current_clock)
    );

    always_ff @(posedge current_clock) begin
        current <= head;
    end

    // Each waiting record is clocked only when it takes a new one.
    for (genvar index = 0; index < 2; index++) begin : g_waiting
        logic waiting_clock;

        spr_clock_gate u_gate (
            .clock_in    (clk),
            .enable      (push && write_index == 1'(index)),
            .test_enable (scan_en),
            .clock_out   (waiting_clock)
        );

        request_t record;

        always_ff @(posedge waiting_clock) begin
            record <= decoded;
        end

        assign waiting[index] = record;
    end

    // Row cache tags. A word read before its row was written (tag_early)
    // still hits while the row is unwritten, so an underrun costs no extra
    // reads, and misses once the row is written, so it is read again. The
    // entry is the row's low bits, so a tag keeps only the row's upper bits.
    logic                  tag_valid [ENTRIES][2];
    logic [10:ENTRY_BITS]  tag_row [ENTRIES][2];
    logic [6:0]            tag_word [ENTRIES][2];
    logic                  tag_early [ENTRIES][2];

    // Needed rows and words of the held and the two waiting records
    logic [10:0]           rows [V_TAPS];
    logic [ENTRY_BITS-1:0] entries [V_TAPS];
    logic [6:0]            words [2];
    request_t              candidates [3];
    logic [10:0]           candidate_rows [3][V_TAPS];
    logic [6:0]            candidate_low [3];
    logic [6:0]            candidate_high [3];
    logic [6:0]            candidate_words [3][2];
    logic                  candidate_needed [3][2];
    logic                  candidate_written [3][V_TAPS];

    assign candidates = '{current, waiting[0], waiting[1]};

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            for (int t = 0; t < V_TAPS; t++) begin
                candidate_rows[c][t] = candidates[c].rows[11*t +: 11];
            end
            candidate_low[c] = candidates[c].columns[9:3];
            candidate_high[c] = candidates[c].columns[39:33];
        end
        for (int c = 0; c < 3; c++) begin
            for (int p = 0; p < 2; p++) begin
                candidate_needed[c][p] = (candidate_low[c][0] == 1'(p)) || (candidate_high[c][0] == 1'(p));
                candidate_words[c][p] = (candidate_low[c][0] == 1'(p)) ? candidate_low[c] : candidate_high[c];
            end
            for (int t = 0; t < V_TAPS; t++) begin
                candidate_written[c][t] = candidate_rows[c][t] < rows_written;
            end
        end
        for (int t = 0; t < V_TAPS; t++) begin
            rows[t] = candidate_rows[0][t];
            entries[t] = rows[t][ENTRY_BITS-1:0];
        end
        words = candidate_words[0];
    end

    // Written flags of the current rows, one cycle behind rows_written. A
    // late flag only holds a waiting subpixel a cycle longer or marks a word
    // early, which costs a repeated read at most.
    logic [V_TAPS-1:0] written;

    always_ff @(posedge clk) begin
        for (int t = 0; t < V_TAPS; t++) begin
            written[t] <= !current_load ? candidate_written[0][t] : candidate_written[1 + int'(read_index)][t];
        end
    end

    // Misses of the next cycle's record, compared a cycle ahead against the
    // tags as this cycle's issue leaves them. The advance decision then only
    // selects between the held record's misses and those of the head. Each
    // candidate is matched against every tap of the held record from registers
    // alone, so this cycle's pick only gates finished matches and never drives
    // a row compare.
    logic [ENTRY_BITS-1:0] candidate_entry;
    logic                  tag_hit;
    logic                  replaced;
    logic                  refilled;
    logic                  same_entry [3][V_TAPS][V_TAPS];
    logic                  same_word [3][V_TAPS][V_TAPS][2];
    logic                  next_miss [3][V_TAPS][2];
    logic                  miss_held [V_TAPS][2];
    logic                  miss [V_TAPS][2];
    logic                  issue [2];
    logic                  issued [V_TAPS][2];
    logic                  pick_parity [2];
    logic [10:0]           issue_row [2];
    logic                  issue_written [2];

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            for (int t = 0; t < V_TAPS; t++) begin
                for (int u = 0; u < V_TAPS; u++) begin
                    same_entry[c][t][u] = candidate_rows[c][t][ENTRY_BITS-1:0] == rows[u][ENTRY_BITS-1:0];
                    for (int p = 0; p < 2; p++) begin
                        same_word[c][t][u][p] = !(!written[u] && candidate_written[c][t])
                                             && candidate_rows[c][t] == rows[u]
                                             && words[p] == candidate_words[c][p];
                    end
                end
            end
        end
    end

    // Every tag is compared and the entry then picks its result, which keeps
    // the entry bits off the select lines of wide tag multiplexers.
    logic                  word_match [3][ENTRIES][2];
    logic                  tag_match [3][V_TAPS][ENTRIES][2];

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            for (int e = 0; e < ENTRIES; e++) begin
                for (int p = 0; p < 2; p++) begin
                    word_match[c][e][p] = tag_word[e][p] == candidate_words[c][p];
                    for (int t = 0; t < V_TAPS; t++) begin
                        tag_match[c][t][e][p] = tag_valid[e][p]
                                             && !(tag_early[e][p] && candidate_written[c][t])
                                             && tag_row[e][p] == candidate_rows[c][t][10:ENTRY_BITS]
                                             && word_match[c][e][p];
                    end
                end
            end
        end
    end

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            for (int t = 0; t < V_TAPS; t++) begin
                candidate_entry = candidate_rows[c][t][ENTRY_BITS-1:0];
                for (int p = 0; p < 2; p++) begin
                    tag_hit = 1'b0;
                    for (int e = 0; e < ENTRIES; e++) begin
                        tag_hit = tag_hit || (candidate_entry == ENTRY_BITS'(e) && tag_match[c][t][e][p]);
                    end
                    replaced = 1'b0;
                    refilled = 1'b0;
                    for (int u = 0; u < V_TAPS; u++) begin
                        replaced = replaced || (issued[u][p] && same_entry[c][t][u]);
                        refilled = refilled || (issued[u][p] && same_word[c][t][u][p]);
                    end
                    next_miss[c][t][p] = candidate_needed[c][p] && !candidates[c].duplicates[t]
                                      && !refilled && !(!replaced && tag_hit);
                end
            end
        end
    end

    // The selects are written as gates, not as multiplexers, to keep
    // synthesis from sharing one comparator behind the late selects.
    always_ff @(posedge clk) begin
        for (int t = 0; t < V_TAPS; t++) begin
            for (int p = 0; p < 2; p++) begin
                miss_held[t][p] <= (!current_load && next_miss[0][t][p])
                                || (current_load && !read_index && next_miss[1][t][p])
                                || (current_load && read_index && next_miss[2][t][p]);
            end
        end
    end

    always_comb begin
        for (int t = 0; t < V_TAPS; t++) begin
            for (int p = 0; p < 2; p++) begin
                miss[t][p] = current_valid && miss_held[t][p];
            end
        end
    end

    // One read a memory a cycle, lowest tap first. The subpixel is covered
    // when each memory has at most one miss and can take its read, which
    // keeps the pick itself off the advance path.
    logic                  pick [2][V_TAPS][2];
    logic                  pick_found [2];
    logic                  several [2];
    logic                  covered;
    logic [9:0]            issue_address [2];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            pick_found[b] = 1'b0;
            several[b] = 1'b0;
            for (int t = 0; t < V_TAPS; t++) begin
                for (int p = 0; p < 2; p++) begin
                    pick[b][t][p] = miss[t][p] && rows[t][0] == 1'(b) && !pick_found[b];
                    several[b] = several[b] || (miss[t][p] && rows[t][0] == 1'(b) && pick_found[b]);
                    pick_found[b] = pick_found[b] || (miss[t][p] && rows[t][0] == 1'(b));
                end
            end
            issue[b] = pick_found[b] && !write_waiting[b];
            pick_parity[b] = 1'b0;
            issue_row[b] = 11'd0;
            issue_written[b] = 1'b0;
            issue_address[b] = 10'd0;
            for (int t = 0; t < V_TAPS; t++) begin
                for (int p = 0; p < 2; p++) begin
                    if (pick[b][t][p]) begin
                        pick_parity[b] = 1'(p);
                        issue_row[b] = rows[t];
                        issue_written[b] = written[t];
                        issue_address[b] = current.bases[10*t +: 10] + 10'(words[p]);
                    end
                end
            end
        end
        for (int t = 0; t < V_TAPS; t++) begin
            for (int p = 0; p < 2; p++) begin
                issued[t][p] = (pick[0][t][p] && !write_waiting[0]) || (pick[1][t][p] && !write_waiting[1]);
            end
        end
        covered = !several[0] && !several[1] && !(pick_found[0] && write_waiting[0])
               && !(pick_found[1] && write_waiting[1]);
    end

    // Credits for the tap queue. A credit comes back at commit, before the
    // entry retires. A subpixel that advances after the commit is written to
    // the queue at the end of the cycle in which that entry retires at the
    // earliest, so the retire still reads the old entry.
    logic [CREDIT_BITS-1:0] outstanding;

    // Lines started and entered. lines_open counts the lines that the merge
    // has started minus the lines this lane has entered, so the current
    // subpixel's line has started when it is at least 1 for a line's first
    // subpixel and at least 0 inside a line.
    logic [8:0]        line_count;
    logic signed [2:0] lines_open;
    logic              entering;
    logic              line_started;

    assign entering = advance && line_count == 9'd0;
    assign line_started = (line_count == 9'd0) ? (lines_open >= 3'sd1) : (lines_open >= 3'sd0);

    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            line_count <= 9'd0;
            lines_open <= 3'sd0;
        end else if (flush) begin
            line_count <= 9'd0;
            lines_open <= restart_open ? 3'sd1 : 3'sd0;
        end else begin
            if (advance) begin
                line_count <= (line_count == 9'(LINE_SUBPIXELS - 1)) ? 9'd0 : line_count + 9'd1;
            end
            lines_open <= lines_open + (line_open ? 3'sd1 : 3'sd0) - (entering ? 3'sd1 : 3'sd0);
        end
    end

    // A subpixel whose rows are not written yet waits while its line has not
    // started, because the lanes run ahead into rows that the writer has
    // still to deliver. Once the line runs it goes on unwritten, as an
    // underrun, so that the output keeps its timing.
    assign advance = current_valid && covered && (outstanding < CREDIT_BITS'(QUEUE_DEPTH))
                  && (written[V_TAPS-1] || line_started);

    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush) begin
            outstanding <= '0;
        end else if (advance && !tap_commit) begin
            outstanding <= outstanding + 1'b1;
        end else if (!advance && tap_commit) begin
            outstanding <= outstanding - 1'b1;
        end
    end

    // Tag update at issue
    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush) begin
            for (int e = 0; e < ENTRIES; e++) begin
                tag_valid[e][0] <= 1'b0;
                tag_valid[e][1] <= 1'b0;
            end
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (issue[b]) begin
                    tag_valid[issue_row[b][ENTRY_BITS-1:0]][pick_parity[b]] <= 1'b1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (issue[b]) begin
                tag_row[issue_row[b][ENTRY_BITS-1:0]][pick_parity[b]] <= issue_row[b][10:ENTRY_BITS];
                tag_early[issue_row[b][ENTRY_BITS-1:0]][pick_parity[b]] <= !issue_written[b];
                tag_word[issue_row[b][ENTRY_BITS-1:0]][pick_parity[b]] <= words[pick_parity[b]];
            end
        end
    end

    // Read requests and fill pipeline
    logic                  fill_valid [3][2];
    logic [ENTRY_BITS-1:0] fill_entry [3][2];
    logic                  fill_parity [3][2];

    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush) begin
            underrun <= 1'b0;
            for (int s = 0; s < 3; s++) begin
                fill_valid[s][0] <= 1'b0;
                fill_valid[s][1] <= 1'b0;
            end
        end else begin
            underrun <= advance && !written[V_TAPS-1];
            for (int b = 0; b < 2; b++) begin
                fill_valid[0][b] <= issue[b];
                fill_valid[1][b] <= fill_valid[0][b];
                fill_valid[2][b] <= fill_valid[1][b];
            end
        end
    end

    assign read_request = {fill_valid[0][1], fill_valid[0][0]};

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            read_address[10*b +: 10] <= issue_address[b];
            fill_entry[0][b] <= issue_row[b][ENTRY_BITS-1:0];
            fill_parity[0][b] <= pick_parity[b];
            fill_entry[1][b] <= fill_entry[0][b];
            fill_parity[1][b] <= fill_parity[0][b];
            fill_entry[2][b] <= fill_entry[1][b];
            fill_parity[2][b] <= fill_parity[1][b];
        end
    end

    // Row cache words
    logic [63:0] cache [ENTRIES][2];

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
        for (genvar p = 0; p < 2; p++) begin : g_word
            logic        word_clock;
            logic        word_enable;
            logic [63:0] word;

            assign word_enable = fill_valid[2][e % 2]
                              && fill_entry[2][e % 2] == ENTRY_BITS'(e)
                              && fill_parity[2][e % 2] == 1'(p);

            spr_clock_gate u_gate (
                .clock_in    (clk),
                .enable      (word_enable),
                .test_enable (scan_en),
                .clock_out   (word_clock)
            );

            always_ff @(posedge word_clock) begin
                word <= read_data[64*(e % 2) +: 64];
            end

            assign cache[e][p] = word;
        end
    end

    // Delay line to extraction
    extract_t delay [4];
    logic     delay_valid [4];
    extract_t request_extract;

    always_comb begin
        request_extract.row_clamp = current.row_clamp;
        request_extract.col_clamp = current.col_clamp;
        request_extract.phase_y = current.phase_y;
        request_extract.phase_x = current.phase_x;
        for (int c = 0; c < 4; c++) begin
            request_extract.selects[4*c +: 4] = current.columns[10*c +: 4];
        end
        for (int t = 0; t < V_TAPS; t++) begin
            request_extract.entries[ENTRY_BITS*t +: ENTRY_BITS] = entries[t];
        end
    end

    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush) begin
            for (int s = 0; s < 4; s++) begin
                delay_valid[s] <= 1'b0;
            end
        end else begin
            delay_valid[0] <= advance;
            for (int s = 1; s < 4; s++) begin
                delay_valid[s] <= delay_valid[s-1];
            end
        end
    end

    // A delay stage is clocked only when it takes a valid record. Its value
    // is read only while its valid bit is set.
    for (genvar stage = 0; stage < 4; stage++) begin : g_delay
        logic     delay_enable;
        logic     delay_clock;
        extract_t delay_input;
        extract_t record;

        if (stage == 0) begin : g_first
            assign delay_enable = advance;
            assign delay_input = request_extract;
        end else begin : g_next
            assign delay_enable = delay_valid[stage-1];
            assign delay_input = delay[stage-1];
        end

        spr_clock_gate u_gate (
            .clock_in    (clk),
            .enable      (delay_enable),
            .test_enable (scan_en),
            .clock_out   (delay_clock)
        );

        always_ff @(posedge delay_clock) begin
            record <= delay_input;
        end

        assign delay[stage] = record;
    end

    // Extraction
    logic [ENTRY_BITS-1:0] extract_entries [V_TAPS];
    logic [3:0]            extract_selects [4];
    logic [7:0]            pixels [V_TAPS][4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            extract_selects[c] = delay[3].selects[4*c +: 4];
        end
        for (int t = 0; t < V_TAPS; t++) begin
            extract_entries[t] = delay[3].entries[ENTRY_BITS*t +: ENTRY_BITS];
            for (int c = 0; c < 4; c++) begin
                pixels[t][c] = cache[extract_entries[t]][extract_selects[c][3]][8*extract_selects[c][2:0] +: 8];
            end
        end
    end

    // The queue is written straight from the extraction, so this path also
    // carries the red and blue taps across the block to the filter.
    assign tap_valid = delay_valid[3];
    assign tap_phase_x = delay[3].phase_x;
    assign tap_phase_y = delay[3].phase_y;
    assign tap_row_clamp = delay[3].row_clamp;
    assign tap_col_clamp = delay[3].col_clamp;

    always_comb begin
        for (int t = 0; t < V_TAPS; t++) begin
            for (int c = 0; c < 4; c++) begin
                taps[8*(4*t + c) +: 8] = pixels[t][c];
            end
        end
    end

endmodule
