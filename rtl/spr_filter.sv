// Separable polyphase filter with rounding and clamp
module spr_filter #(
    parameter int V_TAPS = 4
) (
    input  logic                  clk,
    input  logic                  rst_n,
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
    localparam int GROUPS = (V_TAPS + 1) / 2;
    localparam int SUM_BITS = (V_TAPS <= 4) ? 22 : 23;
    localparam int E_BITS = SUM_BITS - 6;
    localparam int PAIR_BITS = E_BITS + 13;
    localparam int TOTAL_BITS = PAIR_BITS + 1;
    localparam int ROUNDED_BITS = TOTAL_BITS - 12;

    logic vertical_valid;
    logic column_valid;
    logic product_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vertical_valid <= 1'b0;
            column_valid <= 1'b0;
            product_valid <= 1'b0;
            subpixel_valid <= 1'b0;
        end else begin
            vertical_valid <= tap_valid && !cancel;
            column_valid <= vertical_valid && !cancel;
            product_valid <= column_valid && !cancel;
            subpixel_valid <= product_valid && !cancel;
        end
    end

    // Vertical products in row pairs
    logic signed [19:0] vertical_products [V_TAPS][4];
    logic signed [20:0] group_sums [GROUPS][4];
    logic signed [20:0] group_sums_q [GROUPS][4];

    always_comb begin
        for (int t = 0; t < V_TAPS; t++) begin
            for (int c = 0; c < 4; c++) begin
                vertical_products[t][c] = $signed({1'b0, taps[8*(4*t + c) +: 8]}) * $signed(vertical[12*t +: 12]);
            end
        end
        for (int g = 0; g < GROUPS; g++) begin
            for (int c = 0; c < 4; c++) begin
                if (2*g + 1 < V_TAPS) begin
                    group_sums[g][c] = 21'(vertical_products[2*g][c]) + 21'(vertical_products[2*g + 1][c]);
                end else begin
                    group_sums[g][c] = 21'(vertical_products[2*g][c]);
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        group_sums_q <= group_sums;
    end

    // Column values E
    logic signed [SUM_BITS-1:0] column_sums [4];
    logic signed [E_BITS-1:0]   columns [4];
    logic signed [E_BITS-1:0]   columns_q [4];

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            column_sums[c] = SUM_BITS'(32);
            for (int g = 0; g < GROUPS; g++) begin
                column_sums[c] = column_sums[c] + SUM_BITS'(group_sums_q[g][c]);
            end
            columns[c] = E_BITS'(column_sums[c] >>> 6);
        end
    end

    always_ff @(posedge clk) begin
        columns_q <= columns;
    end

    // Horizontal products
    logic signed [PAIR_BITS-2:0] horizontal_products [4];

    always_ff @(posedge clk) begin
        for (int c = 0; c < 4; c++) begin
            horizontal_products[c] <= columns_q[c] * $signed(horizontal[12*c +: 12]);
        end
    end

    // Sum, rounding and clamp
    logic signed [ROUNDED_BITS-1:0] rounded;

    always_comb begin
        rounded = ROUNDED_BITS'((TOTAL_BITS'(horizontal_products[0]) + TOTAL_BITS'(horizontal_products[1])
                               + TOTAL_BITS'(horizontal_products[2]) + TOTAL_BITS'(horizontal_products[3])
                               + TOTAL_BITS'(2048)) >>> 12);
    end

    always_ff @(posedge clk) begin
        if (rounded < 0) begin
            subpixel_value <= 10'd0;
        end else if (rounded > 1023) begin
            subpixel_value <= 10'd1023;
        end else begin
            subpixel_value <= rounded[9:0];
        end
    end

endmodule
