// Position generator. It walks the 1024 subpixels of each line in output
// order and hands each one to the fetch lane of its color, with its tap rows,
// window slot, tap columns and phases. The offset mesh is interpolated
// vertically once per node column, one column ahead of the walk, and
// horizontally for each subpixel. The next line starts as soon as the last
// subpixel of a line is issued, with its own set of window bounds.
module spr_position_generator #(
    parameter int V_TAPS = 4
) (
    input  logic                  clk,
    input  logic                  memory_rst_n,
    input  logic                  scan_en,
    input  logic                  slice,
    input  logic                  flush,
    input  logic                  restart,
    input  logic [9:0]            restart_line,

    input  logic                  mesh_request,
    input  logic                  mesh_write,
    input  logic [9:0]            mesh_address,
    input  logic [63:0]           mesh_write_data,
    output logic                  mesh_done,
    output logic [63:0]           mesh_read_data,

    output logic                  position_valid,
    input  logic [2:0]            lane_ready,
    output logic [1:0]            position_color,
    output logic [10:0]           position_row,
    output logic [V_TAPS-2:0]     position_row_steps,
    output logic [3:0]            position_slot,
    output logic [9:0]            position_column,
    output logic [2:0]            position_column_steps,
    output logic [7:0]            position_phase_x,
    output logic [7:0]            position_phase_y,
    output logic                  position_row_clamp,
    output logic                  position_col_clamp
);

    localparam int TAP_OFFSET = (V_TAPS - 1) / 2;

    typedef enum logic [1:0] {
        IDLE,
        SETUP_LEFT,
        SETUP_RIGHT,
        WALK
    } state_t;

    state_t      state;
    logic [9:0]  line;
    logic [9:0]  count;
    logic        pipe_advance;
    logic        issue;
    logic        shift;
    logic        final_line;
    logic        line_change;

    // Window bounds are kept per line parity, so the next line can start while
    // the previous one is still in the pipeline.
    logic [10:0] base;
    logic [10:0] row_low [2];
    logic [10:0] row_high [2];
    logic        low_clamps [2];
    logic        high_clamps [2];

    assign base = {1'b0, line} + {3'b0, line[9:2]};

    always_ff @(posedge clk) begin
        low_clamps[line[0]] <= base > 11'd8;
        high_clamps[line[0]] <= base < 11'd1270;
        row_low[line[0]] <= (base > 11'd8) ? base - 11'd8 : 11'd0;
        row_high[line[0]] <= (base < 11'd1270) ? base + 11'd9 : 11'd1279;
    end

    // Slot of the lowest window row, by restoring division. The bounds settle
    // one cycle after the line changes, so the division starts at step 2.
    logic [3:0]  slot_step;
    logic [9:0]  slot_remainder [2];
    logic        slot_ready;
    logic [9:0]  slot_trial;

    assign slot_trial = 10'd10 << (4'd8 - slot_step);

    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush || restart || line_change) begin
            slot_step <= 4'd0;
            slot_ready <= 1'b0;
        end else if ((state == SETUP_LEFT || state == SETUP_RIGHT) && !slot_ready) begin
            slot_step <= slot_step + 4'd1;
            slot_ready <= slot_step == 4'd8;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_step == 4'd2) begin
            slot_remainder[line[0]] <= row_low[line[0]][10:1];
        end else if (slot_step >= 4'd3 && slot_remainder[line[0]] >= slot_trial) begin
            slot_remainder[line[0]] <= slot_remainder[line[0]] - slot_trial;
        end
    end

    // Column loader. After column 16 of a line it goes on with column 0 of
    // the next line, which waits in the next register until the line ends.
    logic [3:0]  load_step;
    logic        load_busy;
    logic [9:0]  load_line;
    logic [4:0]  load_column;
    logic        next_ready;
    logic        load_start;

    assign load_start = (state != IDLE) && !load_busy && !next_ready && (load_column <= 5'd16);

    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush || restart) begin
            load_step <= 4'd0;
            load_busy <= 1'b0;
            load_column <= 5'd0;
            next_ready <= 1'b0;
            load_line <= restart_line;
        end else begin
            if (load_start) begin
                load_busy <= 1'b1;
                load_step <= 4'd1;
            end else if (load_busy) begin
                load_step <= load_step + 4'd1;
            end

            if (load_busy && load_step == 4'd11) begin
                load_busy <= 1'b0;
                next_ready <= 1'b1;
                if (load_column == 5'd16 && load_line != 10'd1023) begin
                    load_line <= load_line + 10'd1;
                    load_column <= 5'd0;
                end else begin
                    load_column <= load_column + 5'd1;
                end
            end else if (shift) begin
                next_ready <= 1'b0;
            end
        end
    end

    // Mesh memory port
    logic        mesh_request_q;
    logic        mesh_write_q;
    logic [9:0]  mesh_address_q;
    logic [63:0] mesh_write_data_q;
    logic [63:0] mesh_ram_data;
    logic [63:0] mesh_data_q;
    logic [3:0]  ring_pending;
    logic        load_read;
    logic [9:0]  load_address;

    assign load_read = load_start || (load_busy && load_step == 4'd1);
    assign load_address = {1'b0, load_line[9:5], 4'b0} + {5'b0, load_line[9:5]} + {5'd0, load_column}
                        + (load_busy ? 10'd17 : 10'd0);

    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            mesh_request_q <= 1'b0;
            mesh_write_q <= 1'b0;
            ring_pending <= 4'd0;
        end else begin
            mesh_request_q <= load_read || mesh_request;
            mesh_write_q <= mesh_request && mesh_write;
            ring_pending <= {ring_pending[2:0], mesh_request};
        end
    end

    always_ff @(posedge clk) begin
        mesh_address_q <= load_read ? load_address : mesh_address;
    end

    always_ff @(posedge clk) begin
        mesh_write_data_q <= mesh_write_data;
    end

    // The read data copy is clocked only when it takes a new word, two
    // cycles after a read request.
    logic       mesh_data_clock;
    logic [1:0] mesh_read_stage;

    always_ff @(posedge clk) begin
        mesh_read_stage <= {mesh_read_stage[0], mesh_request_q && !mesh_write_q};
    end

    spr_clock_gate u_mesh_data_gate (
        .clock_in    (clk),
        .enable      (mesh_read_stage[1]),
        .test_enable (scan_en),
        .clock_out   (mesh_data_clock)
    );

    always_ff @(posedge mesh_data_clock) begin
        mesh_data_q <= mesh_ram_data;
    end

    spr_sram_1024x64 u_mesh_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .request    (mesh_request_q),
        .write      (mesh_write_q),
        .address    (mesh_address_q),
        .write_data (mesh_write_data_q),
        .read_data  (mesh_ram_data)
    );

    assign mesh_done = ring_pending[3];
    assign mesh_read_data = mesh_data_q;

    // Vertical interpolation of one node column
    logic [63:0]        upper_node;
    logic               upper_clock;
    logic               blend_valid;
    logic [2:0]         blend_component;
    logic signed [16:0] blend_upper;
    logic signed [17:0] blend_difference;
    logic [6:0]         blend_fraction;
    logic [2:0]         component;
    logic signed [16:0] upper_offset;
    logic signed [16:0] lower_offset;

    function automatic logic signed [16:0] node_offset(input logic [63:0] node, input logic [2:0] index);
        logic signed [15:0] green;
        logic signed [7:0]  chroma;
        green = index[0] ? node[47:32] : node[63:48];
        case (index[2:1])
            2'd0:    chroma = index[0] ? node[23:16] : node[31:24];
            2'd2:    chroma = index[0] ? node[7:0] : node[15:8];
            default: chroma = 8'sd0;
        endcase
        return 17'(green) + (17'(chroma) <<< 4);
    endfunction

    assign component = 3'(load_step - 4'd5);
    assign upper_offset = node_offset(upper_node, component);
    assign lower_offset = node_offset(mesh_data_q, component);

    spr_clock_gate u_upper_gate (
        .clock_in    (clk),
        .enable      (load_busy && load_step == 4'd4),
        .test_enable (scan_en),
        .clock_out   (upper_clock)
    );

    always_ff @(posedge upper_clock) begin
        upper_node <= mesh_data_q;
    end

    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            blend_valid <= 1'b0;
        end else begin
            blend_valid <= load_busy && load_step >= 4'd5 && load_step <= 4'd10;
        end
    end

    // Green samples three quarters down the pixel, red and blue one quarter.
    always_ff @(posedge clk) begin
        blend_component <= component;
        blend_upper <= upper_offset;
        blend_difference <= 18'(lower_offset) - 18'(upper_offset);
        blend_fraction <= {load_line[4:0], component[2:1] == 2'd1, 1'b1};
    end

    // The blend product is formed as two slices of the fraction, each a sum
    // of shifted copies of the difference, because the whole product does not
    // fit in the cycle once placed.
    logic signed [21:0] blend_low;
    logic signed [20:0] blend_high;

    always_comb begin
        blend_low = 22'sd0;
        for (int b = 0; b < 4; b++) begin
            blend_low = blend_low + (blend_fraction[b] ? (22'(blend_difference) <<< b) : 22'sd0);
        end
        blend_high = 21'sd0;
        for (int b = 0; b < 3; b++) begin
            blend_high = blend_high + (blend_fraction[4 + b] ? (21'(blend_difference) <<< b) : 21'sd0);
        end
    end

    // Column registers. The blend keeps its slices and upper offset apart,
    // and they are added only at the shift, which keeps the multiplier and the
    // adder in separate cycles without delaying the column. The slope of each
    // component is formed at the shift as well, so the walk only selects it.
    logic signed [24:0] next_sum [6];
    logic signed [23:0] column_next [6];
    logic signed [23:0] column_left [6];
    logic signed [23:0] column_right [6];
    logic signed [24:0] column_slope [6];
    logic               shift_clock;

    for (genvar index = 0; index < 6; index++) begin : g_next
        logic               next_clock;
        logic signed [16:0] upper;
        logic signed [21:0] low;
        logic signed [20:0] high;

        spr_clock_gate u_gate (
            .clock_in    (clk),
            .enable      (blend_valid && blend_component == 3'(index)),
            .test_enable (scan_en),
            .clock_out   (next_clock)
        );

        always_ff @(posedge next_clock) begin
            upper <= blend_upper;
            low <= blend_low;
            high <= blend_high;
        end

        assign next_sum[index] = (25'(upper) <<< 7) + 25'(low) + (25'(high) <<< 4);
        assign column_next[index] = 24'(next_sum[index]);
    end

    spr_clock_gate u_shift_gate (
        .clock_in    (clk),
        .enable      (shift),
        .test_enable (scan_en),
        .clock_out   (shift_clock)
    );

    always_ff @(posedge shift_clock) begin
        column_left <= column_right;
        column_right <= column_next;
        for (int index = 0; index < 6; index++) begin
            column_slope[index] <= next_sum[index] - 25'(column_right[index]);
        end
    end

    // Walk
    logic       boundary;
    logic       last;
    logic [8:0] pixel;
    logic       green;
    logic [1:0] color;

    assign pixel = count[9:1];
    assign green = count[0];
    assign color = green ? 2'd1 : ((pixel[0] ^ line[0]) ? 2'd2 : 2'd0);
    assign boundary = count[5:0] == 6'h3f;
    assign last = count == 10'h3ff;
    assign final_line = line == 10'd1023;
    assign issue = (state == WALK) && pipe_advance && (!boundary || next_ready || (last && final_line));
    assign line_change = issue && last && !final_line;
    assign shift = ((state == SETUP_LEFT) && next_ready)
                || ((state == SETUP_RIGHT) && next_ready && slot_ready)
                || (issue && boundary && !(last && final_line));

    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            state <= IDLE;
        end else if (restart) begin
            state <= SETUP_LEFT;
            line <= restart_line;
        end else if (flush) begin
            state <= IDLE;
        end else begin
            case (state)
                SETUP_LEFT: begin
                    if (shift) begin
                        state <= SETUP_RIGHT;
                    end
                end
                SETUP_RIGHT: begin
                    if (shift) begin
                        state <= WALK;
                        count <= 10'd0;
                    end
                end
                WALK: begin
                    if (issue) begin
                        count <= count + 10'd1;
                        if (last && final_line) begin
                            state <= IDLE;
                        end else if (last) begin
                            state <= SETUP_RIGHT;
                            line <= line + 10'd1;
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    end

    // Pipeline valids and clock
    logic slope_valid;
    logic product_valid;
    logic sum_valid;
    logic sample_valid;
    logic tap_valid;
    logic pipe_clock;

    assign pipe_advance = !position_valid || lane_ready[position_color];

    always_ff @(posedge clk) begin
        if (!memory_rst_n || flush || restart) begin
            slope_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            sample_valid <= 1'b0;
            tap_valid <= 1'b0;
            position_valid <= 1'b0;
        end else if (pipe_advance) begin
            slope_valid <= issue;
            product_valid <= slope_valid;
            sum_valid <= product_valid;
            sample_valid <= sum_valid;
            tap_valid <= sample_valid;
            position_valid <= tap_valid;
        end
    end

    spr_clock_gate u_pipe_gate (
        .clock_in    (clk),
        .enable      (pipe_advance),
        .test_enable (scan_en),
        .clock_out   (pipe_clock)
    );

    // Slope and nominal position
    logic [1:0]         slope_color;
    logic               slope_odd;
    logic [6:0]         slope_fraction;
    logic signed [23:0] slope_left_x;
    logic signed [23:0] slope_left_y;
    logic signed [24:0] slope_x;
    logic signed [24:0] slope_y;
    logic signed [19:0] slope_nominal_x;
    logic signed [19:0] slope_nominal_y;
    logic [11:0]        panel_x;
    logic [11:0]        panel_y;

    assign panel_x = {slice, pixel, green, 1'b1};
    assign panel_y = {line, green, 1'b1};

    always_ff @(posedge pipe_clock) begin
        slope_color <= color;
        slope_odd <= line[0];
        slope_fraction <= {pixel[4:0], green, 1'b1};
        slope_left_x <= column_left[{color, 1'b0}];
        slope_left_y <= column_left[{color, 1'b1}];
        slope_x <= column_slope[{color, 1'b0}];
        slope_y <= column_slope[{color, 1'b1}];
        slope_nominal_x <= 20'(panel_x) * 20'sd80 - 20'sd128;
        slope_nominal_y <= 20'(panel_y) * 20'sd80 - 20'sd128;
    end

    // Horizontal products, in three slices of the fraction (bits 2:0, 4:3 and
    // 6:5), each a sum of shifted copies of the slope
    logic [1:0]         product_color;
    logic               product_odd;
    logic signed [23:0] product_left_x;
    logic signed [23:0] product_left_y;
    logic signed [27:0] product_low_x;
    logic signed [27:0] product_low_y;
    logic signed [26:0] product_middle_x;
    logic signed [26:0] product_middle_y;
    logic signed [26:0] product_high_x;
    logic signed [26:0] product_high_y;
    logic signed [19:0] product_nominal_x;
    logic signed [19:0] product_nominal_y;
    logic signed [27:0] low_x;
    logic signed [27:0] low_y;
    logic signed [26:0] middle_x;
    logic signed [26:0] middle_y;
    logic signed [26:0] high_x;
    logic signed [26:0] high_y;

    always_comb begin
        low_x = 28'sd0;
        low_y = 28'sd0;
        for (int b = 0; b < 3; b++) begin
            low_x = low_x + (slope_fraction[b] ? (28'(slope_x) <<< b) : 28'sd0);
            low_y = low_y + (slope_fraction[b] ? (28'(slope_y) <<< b) : 28'sd0);
        end
        middle_x = 27'sd0;
        middle_y = 27'sd0;
        high_x = 27'sd0;
        high_y = 27'sd0;
        for (int b = 0; b < 2; b++) begin
            middle_x = middle_x + (slope_fraction[3 + b] ? (27'(slope_x) <<< b) : 27'sd0);
            middle_y = middle_y + (slope_fraction[3 + b] ? (27'(slope_y) <<< b) : 27'sd0);
            high_x = high_x + (slope_fraction[5 + b] ? (27'(slope_x) <<< b) : 27'sd0);
            high_y = high_y + (slope_fraction[5 + b] ? (27'(slope_y) <<< b) : 27'sd0);
        end
    end

    always_ff @(posedge pipe_clock) begin
        product_color <= slope_color;
        product_odd <= slope_odd;
        product_left_x <= slope_left_x;
        product_left_y <= slope_left_y;
        product_low_x <= low_x;
        product_low_y <= low_y;
        product_middle_x <= middle_x;
        product_middle_y <= middle_y;
        product_high_x <= high_x;
        product_high_y <= high_y;
        product_nominal_x <= slope_nominal_x;
        product_nominal_y <= slope_nominal_y;
    end

    // Bilinear sum above bit 12
    logic [1:0]         sum_color;
    logic               sum_odd;
    logic signed [18:0] sum_x;
    logic signed [18:0] sum_y;
    logic signed [19:0] sum_nominal_x;
    logic signed [19:0] sum_nominal_y;

    always_ff @(posedge pipe_clock) begin
        sum_color <= product_color;
        sum_odd <= product_odd;
        sum_x <= 19'(((32'(product_left_x) <<< 7) + (32'(product_high_x) <<< 5) + (32'(product_middle_x) <<< 3)
                      + 32'(product_low_x)) >>> 13);
        sum_y <= 19'(((32'(product_left_y) <<< 7) + (32'(product_high_y) <<< 5) + (32'(product_middle_y) <<< 3)
                      + 32'(product_low_y)) >>> 13);
        sum_nominal_x <= product_nominal_x;
        sum_nominal_y <= product_nominal_y;
    end

    // Sample position
    logic signed [20:0] sample_sum_x;
    logic signed [20:0] sample_sum_y;
    logic [1:0]         sample_color;
    logic               sample_odd;
    logic signed [12:0] sample_pixel_x;
    logic signed [12:0] sample_pixel_y;
    logic [7:0]         sample_phase_x;
    logic [7:0]         sample_phase_y;

    assign sample_sum_x = 21'($signed(sum_x[18:1])) + 21'(sum_nominal_x) + 21'(sum_x[0]);
    assign sample_sum_y = 21'($signed(sum_y[18:1])) + 21'(sum_nominal_y) + 21'(sum_y[0]);

    always_ff @(posedge pipe_clock) begin
        sample_color <= sum_color;
        sample_odd <= sum_odd;
        sample_pixel_x <= sample_sum_x[20:8];
        sample_pixel_y <= sample_sum_y[20:8];
        sample_phase_x <= sample_sum_x[7:0];
        sample_phase_y <= sample_sum_y[7:0];
    end

    // Raw tap rows and columns
    logic [1:0]         tap_color;
    logic               tap_odd;
    logic signed [12:0] tap_rows [V_TAPS];
    logic signed [12:0] tap_columns [4];
    logic [7:0]         tap_phase_x;
    logic [7:0]         tap_phase_y;
    logic signed [12:0] column_base;

    assign column_base = sample_pixel_x + (slice ? -13'sd609 : 13'sd31);

    always_ff @(posedge pipe_clock) begin
        tap_color <= sample_color;
        tap_odd <= sample_odd;
        tap_phase_x <= sample_phase_x;
        tap_phase_y <= sample_phase_y;
        for (int t = 0; t < V_TAPS; t++) begin
            tap_rows[t] <= sample_pixel_y + 13'(t - TAP_OFFSET);
        end
        for (int c = 0; c < 4; c++) begin
            tap_columns[c] <= column_base + 13'(c);
        end
    end

    // Clamps. The record keeps the first row and column, a step bit for each
    // further tap, and the window slot of the first row.
    logic [10:0] clamped_rows [V_TAPS];
    logic [9:0]  clamped_columns [4];
    logic [10:0] low;
    logic [10:0] high;
    logic [3:0]  slot_offset;
    logic [4:0]  slot_sum;

    assign low = row_low[tap_odd];
    assign high = row_high[tap_odd];

    always_comb begin
        for (int t = 0; t < V_TAPS; t++) begin
            if (tap_rows[t] < $signed({2'b0, low})) begin
                clamped_rows[t] = low;
            end else if (tap_rows[t] > $signed({2'b0, high})) begin
                clamped_rows[t] = high;
            end else begin
                clamped_rows[t] = tap_rows[t][10:0];
            end
        end
        for (int c = 0; c < 4; c++) begin
            if (tap_columns[c] < 13'sd0) begin
                clamped_columns[c] = 10'd0;
            end else if (tap_columns[c] > 13'sd703) begin
                clamped_columns[c] = 10'd703;
            end else begin
                clamped_columns[c] = tap_columns[c][9:0];
            end
        end
        slot_offset = clamped_rows[0][4:1] - low[4:1];
        slot_sum = {1'b0, slot_remainder[tap_odd][3:0]} + {1'b0, slot_offset};
    end

    always_ff @(posedge pipe_clock) begin
        position_color <= tap_color;
        position_phase_x <= tap_phase_x;
        position_phase_y <= tap_phase_y;
        position_row <= clamped_rows[0];
        position_slot <= (slot_sum >= 5'd10) ? 4'(slot_sum - 5'd10) : slot_sum[3:0];
        position_column <= clamped_columns[0];
        for (int t = 1; t < V_TAPS; t++) begin
            position_row_steps[t-1] <= clamped_rows[t] != clamped_rows[t-1];
        end
        for (int c = 1; c < 4; c++) begin
            position_column_steps[c-1] <= clamped_columns[c] != clamped_columns[c-1];
        end
        position_row_clamp <= (low_clamps[tap_odd] && tap_rows[0] < $signed({2'b0, low}))
                           || (high_clamps[tap_odd] && tap_rows[V_TAPS-1] > $signed({2'b0, high}));
        position_col_clamp <= (tap_columns[0] < 13'sd0) || (tap_columns[3] > 13'sd703);
    end

endmodule
