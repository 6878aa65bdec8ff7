// Separable polyphase filter with rounding and clamp. Every multiply is split
// into 4-bit slices of its pixel or column operand, and the slice products are
// registered before they are summed, because a whole 8 x 12 or 16 x 12 product
// and its sum do not fit in one cycle. Each sum is reduced in carry-save form,
// and the final 33-bit add is cut into segments of at most 12 bits, so a stage
// holds at most one short carry chain. The six stages are vertical slices,
// column values E, horizontal slices, the carry-save total, the segment sums
// and the rounded result.
module spr_filter #(
    parameter int V_TAPS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  cancel,

    input  logic                  tap_valid,
    input  logic [32*V_TAPS-1:0]  taps,
    input  logic [12*V_TAPS-1:0]  vertical,
    input  logic [47:0]           horizontal,

    output logic                  subpixel_valid,
    output logic [9:0]            subpixel_value
);

    // With five taps the column sums reach 2^22 and E reaches 2^15, so both
    // get one bit more than four taps need.
    localparam int SUM_BITS = (V_TAPS <= 4) ? 22 : 23;
    localparam int E_BITS = SUM_BITS - 6;
    localparam int TOTAL_BITS = 33;
    localparam int ROUNDED_BITS = TOTAL_BITS - 12;
    localparam int COLUMN_TERMS = 2 * V_TAPS + 1;
    localparam int TOTAL_TERMS = 17;

    // Carry-save reduction of the first count terms to two, by rows of full
    // adders. The terms are two's complement and every carry out of the top
    // bit is dropped, which leaves the sum exact modulo 2^TOTAL_BITS.
    typedef logic [TOTAL_BITS-1:0] term_t;

    function automatic logic [2*TOTAL_BITS-1:0] carry_save(input term_t terms [TOTAL_TERMS], input int count);
        term_t rows [TOTAL_TERMS];
        term_t next [TOTAL_TERMS];
        int    left;
        int    used;

        rows = terms;
        left = count;
        while (left > 2) begin
            next = rows;
            used = 0;
            for (int i = 0; i + 2 < left; i += 3) begin
                next[used] = rows[i] ^ rows[i + 1] ^ rows[i + 2];
                next[used + 1] = ((rows[i] & rows[i + 1]) | (rows[i] & rows[i + 2]) | (rows[i + 1] & rows[i + 2])) << 1;
                used += 2;
            end
            for (int i = left - left % 3; i < left; i++) begin
                next[used] = rows[i];
                used++;
            end
            rows = next;
            left = used;
        end
        return {rows[1], rows[0]};
    endfunction

    logic vertical_valid;
    logic column_valid;
    logic slice_valid;
    logic total_valid;
    logic segment_valid;
    logic result_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vertical_valid <= 1'b0;
            column_valid <= 1'b0;
            slice_valid <= 1'b0;
            total_valid <= 1'b0;
            segment_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            vertical_valid <= tap_valid && !cancel;
            column_valid <= vertical_valid && !cancel;
            slice_valid <= column_valid && !cancel;
            total_valid <= slice_valid && !cancel;
            segment_valid <= total_valid && !cancel;
            result_valid <= segment_valid && !cancel;
        end
    end

    // The fetch registers cancel one cycle after the packer has started the
    // new line, so the result of the old line that is leaving is held back here.
    assign subpixel_valid = result_valid && !cancel;

    // Stage clocks. A data stage is clocked only when the stage before it
    // holds a valid subpixel, and it is read only with its own valid bit.
    logic [5:0] stage_enable;
    logic [5:0] stage_clock;

    assign stage_enable = {segment_valid, total_valid, slice_valid, column_valid, vertical_valid, tap_valid};

    for (genvar stage = 0; stage < 6; stage++) begin : g_stage
        spr_clock_gate u_gate (
            .clock_in    (clk),
            .enable      (stage_enable[stage]),
            .test_enable (scan_en),
            .clock_out   (stage_clock[stage])
        );
    end

    // Vertical slice products
    logic signed [15:0] vertical_low [V_TAPS][4];
    logic signed [15:0] vertical_high [V_TAPS][4];

    always_ff @(posedge stage_clock[0]) begin
        for (int t = 0; t < V_TAPS; t++) begin
            for (int c = 0; c < 4; c++) begin
                vertical_low[t][c] <= $signed({1'b0, taps[8*(4*t + c) +: 4]}) * $signed(vertical[12*t +: 12]);
                vertical_high[t][c] <= $signed({1'b0, taps[8*(4*t + c) + 4 +: 4]}) * $signed(vertical[12*t +: 12]);
            end
        end
    end

    // Column values E
    term_t                      column_terms [4][TOTAL_TERMS];
    logic [2*TOTAL_BITS-1:0]    column_pairs [4];
    logic [SUM_BITS-1:0]        column_sums [4];
    logic signed [E_BITS-1:0]   columns [4];
    logic signed [E_BITS-1:0]   columns_q [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < TOTAL_TERMS; i++) begin
                column_terms[c][i] = '0;
            end
            for (int t = 0; t < V_TAPS; t++) begin
                column_terms[c][2*t] = TOTAL_BITS'(vertical_low[t][c]);
                column_terms[c][2*t + 1] = TOTAL_BITS'(vertical_high[t][c]) << 4;
            end
            column_terms[c][2*V_TAPS] = TOTAL_BITS'(32);
            column_pairs[c] = carry_save(column_terms[c], COLUMN_TERMS);
            column_sums[c] = SUM_BITS'(column_pairs[c][TOTAL_BITS +: TOTAL_BITS] + column_pairs[c][0 +: TOTAL_BITS]);
            columns[c] = E_BITS'($signed(column_sums[c]) >>> 6);
        end
    end

    always_ff @(posedge stage_clock[1]) begin
        columns_q <= columns;
    end

    // Horizontal slice products, three unsigned slices and a signed top one
    logic signed [16:0] horizontal_slices [4][4];

    always_ff @(posedge stage_clock[2]) begin
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 3; k++) begin
                horizontal_slices[c][k] <= $signed({1'b0, columns_q[c][4*k +: 4]}) * $signed(horizontal[12*c +: 12]);
            end
            horizontal_slices[c][3] <= $signed(columns_q[c][E_BITS-1:12]) * $signed(horizontal[12*c +: 12]);
        end
    end

    // Carry-save total of the 16 slices and the rounding constant
    term_t                   total_terms [TOTAL_TERMS];
    logic [2*TOTAL_BITS-1:0] total_pair;
    term_t                   total_sum;
    term_t                   total_carry;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            for (int k = 0; k < 4; k++) begin
                total_terms[4*c + k] = TOTAL_BITS'(horizontal_slices[c][k]) << (4*k);
            end
        end
        total_terms[16] = TOTAL_BITS'(2048);
        total_pair = carry_save(total_terms, TOTAL_TERMS);
    end

    always_ff @(posedge stage_clock[3]) begin
        total_sum <= total_pair[0 +: TOTAL_BITS];
        total_carry <= total_pair[TOTAL_BITS +: TOTAL_BITS];
    end

    // Segment sums. The low 12 bits only give the carry into the rounded
    // value, and the middle and high segments are summed for both carry-ins,
    // so the 33-bit carry chain is cut into three parallel ones of 12, 11 and
    // 10 bits and the next stage only selects. The carry-in enters as a pair
    // of equal bits below each segment, which keeps every sum one adder.
    localparam int LOW_BITS = 12;
    localparam int MIDDLE_BITS = 11;
    localparam int HIGH_BITS = TOTAL_BITS - LOW_BITS - MIDDLE_BITS;
    localparam int HIGH_LSB = LOW_BITS + MIDDLE_BITS;

    logic [LOW_BITS:0]           low_sum;
    logic [1:0][MIDDLE_BITS+1:0] middle_with_carry;
    logic [1:0][HIGH_BITS:0]     high_with_carry;
    logic                        low_carry;
    logic [1:0][MIDDLE_BITS:0]   middle_sums;
    logic [1:0][HIGH_BITS-1:0]   high_sums;

    always_comb begin
        low_sum = {1'b0, total_sum[LOW_BITS-1:0]} + {1'b0, total_carry[LOW_BITS-1:0]};
        for (int c = 0; c < 2; c++) begin
            middle_with_carry[c] = {1'b0, total_sum[LOW_BITS +: MIDDLE_BITS], 1'(c)}
                                 + {1'b0, total_carry[LOW_BITS +: MIDDLE_BITS], 1'(c)};
            high_with_carry[c] = {total_sum[HIGH_LSB +: HIGH_BITS], 1'(c)}
                               + {total_carry[HIGH_LSB +: HIGH_BITS], 1'(c)};
        end
    end

    always_ff @(posedge stage_clock[4]) begin
        low_carry <= low_sum[LOW_BITS];
        for (int c = 0; c < 2; c++) begin
            middle_sums[c] <= middle_with_carry[c][MIDDLE_BITS+1:1];
            high_sums[c] <= high_with_carry[c][HIGH_BITS:1];
        end
    end

    // Carry select, rounding and clamp
    logic [MIDDLE_BITS:0]           middle;
    logic [HIGH_BITS-1:0]           high;
    logic signed [ROUNDED_BITS-1:0] rounded;

    assign middle = middle_sums[low_carry];
    assign high = high_sums[middle[MIDDLE_BITS]];
    assign rounded = {high, middle[MIDDLE_BITS-1:0]};

    always_ff @(posedge stage_clock[5]) begin
        if (rounded < 0) begin
            subpixel_value <= 10'd0;
        end else if (rounded > 1023) begin
            subpixel_value <= 10'd1023;
        end else begin
            subpixel_value <= rounded[9:0];
        end
    end

endmodule
