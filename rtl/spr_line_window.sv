// The line window keeps 20 input rows in six memories, one for each color and row parity.
// A writer word waits in the holding register of its memory until a cycle without
// a lane read. A word that loses to a read raises write_waiting, and the lane then
// leaves the next cycle free, so the word is written within three cycles. The writer
// hands over at most one word per memory every four cycles, which keeps the holding
// register free for the next word without any backpressure on pix_ready.
// frame_go empties the window at once, while the writer restarts a few cycles
// later, so a word is taken only if it was made in the current frame.
module spr_line_window (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          memory_rst_n,
    input  logic          scan_en,
    input  logic          half_edge_next,
    input  logic          frame_go,
    input  logic          frame_flip,
    input  logic [10:0]   release_bound,
    input  logic          word_valid,
    input  logic          word_parity,
    input  logic          word_last,
    input  logic          word_frame,
    input  logic [9:0]    word_address,
    input  logic [63:0]   word_red,
    input  logic [63:0]   word_green,
    input  logic [63:0]   word_blue,
    output logic [10:0]   row_limit,
    input  logic [5:0]    read_request,
    input  logic [59:0]   read_address,
    output logic [383:0]  read_data,
    output logic [5:0]    write_waiting,
    output logic [10:0]   rows_written
);

    localparam logic [10:0] WINDOW_ROWS = 11'd20;

    logic        frame_current;
    logic        word_take;
    logic [5:0]  hold_load;
    logic [5:0]  pending;
    logic [5:0]  write_go;
    logic [5:0]  row_pending;
    logic        row_closing;
    logic        closing_parity;
    logic [63:0] word_color [3];
    logic [63:0] hold_data [6];
    logic [5:0]  ram_request;
    logic [9:0]  ram_address [6];

    // Frame bit, flipped with the writer's frame target. It has a synchronous
    // reset because it gates the memory requests.
    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            frame_current <= 1'b0;
        end else if (frame_flip) begin
            frame_current <= ~frame_current;
        end
    end

    // Writer words are sampled on the clk_half edge that ends their cycle.
    // Words the writer made before its restart reach us after frame_go, such
    // as the last fill words of a cut row on slice 1, and are dropped.
    assign word_take = half_edge_next & word_valid & (word_frame == frame_current);
    assign word_color[0] = word_red;
    assign word_color[1] = word_green;
    assign word_color[2] = word_blue;

    for (genvar memory = 0; memory < 6; memory++) begin : g_memory
        logic        hold_clock;
        logic [9:0]  hold_address;
        logic [63:0] hold_word;

        assign hold_load[memory] = word_take & (word_parity == 1'(memory % 2));

        spr_clock_gate u_hold_gate (
            .clock_in(clk),
            .enable(hold_load[memory]),
            .test_enable(scan_en),
            .clock_out(hold_clock)
        );

        always_ff @(posedge hold_clock) begin
            hold_address <= word_address;
            hold_word <= word_color[memory / 2];
        end

        assign hold_data[memory] = hold_word;

        // Read first
        assign write_go[memory] = pending[memory] & ~read_request[memory];
        assign ram_request[memory] = read_request[memory] | pending[memory];
        assign ram_address[memory] = read_request[memory] ? read_address[10 * memory + 9 : 10 * memory] : hold_address;

        always_ff @(posedge clk) begin
            if (!memory_rst_n) begin
                pending[memory] <= 1'b0;
                write_waiting[memory] <= 1'b0;
            end else begin
                pending[memory] <= hold_load[memory] | (pending[memory] & ~write_go[memory]);
                write_waiting[memory] <= pending[memory] & read_request[memory];
            end
        end
    end

    // Memories, m = 2 x color + parity
    spr_sram_1024x64 u_ram_red_even (
        .clk(clk),
        .scan_en(scan_en),
        .request(ram_request[0]),
        .write(write_go[0]),
        .address(ram_address[0]),
        .write_data(hold_data[0]),
        .read_data(read_data[63:0])
    );

    spr_sram_1024x64 u_ram_red_odd (
        .clk(clk),
        .scan_en(scan_en),
        .request(ram_request[1]),
        .write(write_go[1]),
        .address(ram_address[1]),
        .write_data(hold_data[1]),
        .read_data(read_data[127:64])
    );

    spr_sram_1024x64 u_ram_green_even (
        .clk(clk),
        .scan_en(scan_en),
        .request(ram_request[2]),
        .write(write_go[2]),
        .address(ram_address[2]),
        .write_data(hold_data[2]),
        .read_data(read_data[191:128])
    );

    spr_sram_1024x64 u_ram_green_odd (
        .clk(clk),
        .scan_en(scan_en),
        .request(ram_request[3]),
        .write(write_go[3]),
        .address(ram_address[3]),
        .write_data(hold_data[3]),
        .read_data(read_data[255:192])
    );

    spr_sram_1024x64 u_ram_blue_even (
        .clk(clk),
        .scan_en(scan_en),
        .request(ram_request[4]),
        .write(write_go[4]),
        .address(ram_address[4]),
        .write_data(hold_data[4]),
        .read_data(read_data[319:256])
    );

    spr_sram_1024x64 u_ram_blue_odd (
        .clk(clk),
        .scan_en(scan_en),
        .request(ram_request[5]),
        .write(write_go[5]),
        .address(ram_address[5]),
        .write_data(hold_data[5]),
        .read_data(read_data[383:320])
    );

    // Row completion, once the three words of the row's last group are written
    assign row_pending = pending & (closing_parity ? 6'b101010 : 6'b010101);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_closing <= 1'b0;
            closing_parity <= 1'b0;
            rows_written <= 11'd0;
        end else if (frame_go) begin
            row_closing <= 1'b0;
            rows_written <= 11'd0;
        end else if (word_take && word_last) begin
            row_closing <= 1'b1;
            closing_parity <= word_parity;
        end else if (row_closing && row_pending == 6'd0) begin
            row_closing <= 1'b0;
            rows_written <= rows_written + 11'd1;
        end
    end

    // Slot bound for the writer, loaded away from clk_half edges
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_limit <= WINDOW_ROWS;
        end else if (!half_edge_next) begin
            row_limit <= release_bound + WINDOW_ROWS;
        end
    end

endmodule
