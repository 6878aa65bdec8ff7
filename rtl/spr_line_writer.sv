// Line writer on clk_half.
// Beats are counted from frame_start, and the beats of this slice's 704 columns
// are packed two at a time into one 64-bit word per color. The four edge words
// are filled with the frame's edge pixel after the row's last kept beat, where
// the receiver is sending columns of the other slice. pix_ready is registered and
// drops before the first beat of a row whose slot is still held by the window.
// Every word carries the frame it was made in, because the window restarts on
// frame_start a few clk_core edges before the writer does.
module spr_line_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [95:0] pix_data,
    input  logic        pix_valid,
    output logic        pix_ready,
    input  logic        writer_run,
    input  logic        writer_slice,
    input  logic        writer_frame,
    input  logic [10:0] row_limit,
    output logic        word_valid,
    output logic        word_parity,
    output logic        word_last,
    output logic        word_frame,
    output logic [9:0]  word_address,
    output logic [63:0] word_red,
    output logic [63:0] word_green,
    output logic [63:0] word_blue
);

    localparam logic [8:0]  LAST_BEAT = 9'd319;
    localparam logic [10:0] LAST_ROW = 11'd1279;
    localparam logic [9:0]  SLOT_WORDS = 10'd88;
    localparam logic [9:0]  LAST_SLOT_BASE = 10'd792;

    logic        frame_seen;
    logic        restart;
    logic        active;
    logic [8:0]  beat;
    logic [10:0] row;
    logic [9:0]  slot_base;
    logic        accept;
    logic        row_end;
    logic        frame_end;
    logic        row_free;
    logic        next_row_free;
    logic        stay_allowed;
    logic        advance_allowed;

    logic [95:0] beat_data;
    logic        beat_taken;
    logic [8:0]  beat_index;
    logic        beat_parity;
    logic [9:0]  beat_base;
    logic [95:0] first_half;
    logic        kept;
    logic        last_kept;
    logic        fill_source;
    logic        pair_done;
    logic [6:0]  pair_index;

    logic [23:0] fill_pixel;
    logic        fill_active;
    logic        fill_wait;
    logic [1:0]  fill_count;
    logic [9:0]  fill_base;
    logic        fill_parity;
    logic        fill_emit;
    logic [6:0]  fill_index;

    logic [6:0]  word_index;
    logic [9:0]  word_base;
    logic [63:0] pair_red;
    logic [63:0] pair_green;
    logic [63:0] pair_blue;

    // Local slice copy
    // The slice index is static while run is 1. A copy in this domain keeps
    // its fanout tree off the clk_core to clk_half path.
    logic        slice;

    always_ff @(posedge clk) begin
        slice <= writer_slice;
    end

    // Beat position
    assign restart = writer_frame ^ frame_seen;
    assign accept = pix_valid & pix_ready;
    assign row_end = beat == LAST_BEAT;
    assign frame_end = row_end & (row == LAST_ROW);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen <= 1'b0;
            active <= 1'b0;
            beat <= 9'd0;
            row <= 11'd0;
            slot_base <= 10'd0;
        end else begin
            frame_seen <= writer_frame;
            if (restart) begin
                active <= writer_run;
                beat <= {8'd0, accept};
                row <= 11'd0;
                slot_base <= 10'd0;
            end else if (!writer_run) begin
                active <= 1'b0;
            end else if (accept && row_end) begin
                beat <= 9'd0;
                row <= row + 11'd1;
                active <= ~frame_end;
                if (row[0]) begin
                    slot_base <= (slot_base == LAST_SLOT_BASE) ? 10'd0 : slot_base + SLOT_WORDS;
                end
            end else if (accept) begin
                beat <= beat + 9'd1;
            end
        end
    end

    // Ready for the beat after this edge
    assign row_free = row < row_limit;
    assign next_row_free = (row + 11'd1) < row_limit;
    assign stay_allowed = (beat != 9'd0) | row_free;
    assign advance_allowed = ~row_end | (next_row_free & ~frame_end);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_ready <= 1'b0;
        end else if (restart) begin
            pix_ready <= writer_run;
        end else begin
            pix_ready <= writer_run & active & (accept ? advance_allowed : stay_allowed);
        end
    end

    // Input registers
    always_ff @(posedge clk) begin
        beat_data <= pix_data;
        beat_index <= restart ? 9'd0 : beat;
        beat_parity <= row[0] & ~restart;
        beat_base <= restart ? 10'd0 : slot_base;
    end

    // The writer restarts on the clk_half edge after the first one at or after
    // the edge that samples frame_start, the first on which the receiver can
    // offer row 0, so a beat taken on the restart edge is beat 0 of row 0.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_taken <= 1'b0;
        end else begin
            beat_taken <= accept;
        end
    end

    // Column crop
    assign kept = slice ? (beat_index >= 9'd152) : (beat_index <= 9'd167);
    assign last_kept = slice ? (beat_index == LAST_BEAT) : (beat_index == 9'd167);
    assign fill_source = slice ? (beat_index == LAST_BEAT) : (beat_index == 9'd0);
    assign pair_done = beat_taken & kept & beat_index[0];
    assign pair_index = slice ? beat_index[7:1] - 7'd76 : beat_index[7:1] + 7'd4;

    always_ff @(posedge clk) begin
        if (beat_taken && kept && !beat_index[0]) begin
            first_half <= beat_data;
        end
        if (beat_taken && fill_source) begin
            fill_pixel <= slice ? beat_data[95:72] : beat_data[23:0];
        end
    end

    // Edge fill, one word every second edge to keep the window's pace
    assign fill_emit = fill_active & ~fill_wait;
    assign fill_index = slice ? 7'd84 + {5'd0, fill_count} : {5'd0, fill_count};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_active <= 1'b0;
            fill_wait <= 1'b0;
            fill_count <= 2'd0;
        end else if (restart) begin
            fill_active <= 1'b0;
        end else if (pair_done && last_kept) begin
            fill_active <= 1'b1;
            fill_wait <= 1'b1;
            fill_count <= 2'd0;
        end else if (fill_active) begin
            fill_wait <= ~fill_wait;
            if (fill_emit) begin
                fill_count <= fill_count + 2'd1;
                fill_active <= fill_count != 2'd3;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (pair_done && last_kept) begin
            fill_base <= beat_base;
            fill_parity <= beat_parity;
        end
    end

    // Word packing, pixel p of the second beat in byte p + 4
    for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
        assign pair_red[8 * pixel + 7 : 8 * pixel] = first_half[24 * pixel + 23 : 24 * pixel + 16];
        assign pair_green[8 * pixel + 7 : 8 * pixel] = first_half[24 * pixel + 15 : 24 * pixel + 8];
        assign pair_blue[8 * pixel + 7 : 8 * pixel] = first_half[24 * pixel + 7 : 24 * pixel];
        assign pair_red[8 * pixel + 39 : 8 * pixel + 32] = beat_data[24 * pixel + 23 : 24 * pixel + 16];
        assign pair_green[8 * pixel + 39 : 8 * pixel + 32] = beat_data[24 * pixel + 15 : 24 * pixel + 8];
        assign pair_blue[8 * pixel + 39 : 8 * pixel + 32] = beat_data[24 * pixel + 7 : 24 * pixel];
    end

    assign word_index = pair_done ? pair_index : fill_index;
    assign word_base = pair_done ? beat_base : fill_base;

    // Word to the window, valid for one clk_half cycle. It feeds the window's
    // memory request registers, so it is cleared on the next clk_half edge
    // rather than at once, to keep a falling reset from making them metastable.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
        end else begin
            word_valid <= (pair_done | fill_emit) & ~restart;
        end
    end

    always_ff @(posedge clk) begin
        word_parity <= pair_done ? beat_parity : fill_parity;
        word_frame <= frame_seen;
        word_last <= ~pair_done & (fill_count == 2'd3);
        word_address <= word_base + {3'd0, word_index};
        word_red <= pair_done ? pair_red : {8{fill_pixel[23:16]}};
        word_green <= pair_done ? pair_green : {8{fill_pixel[15:8]}};
        word_blue <= pair_done ? pair_blue : {8{fill_pixel[7:0]}};
    end

endmodule
