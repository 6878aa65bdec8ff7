// Subpixel rendering slice: top level
module spr_slice #(
    parameter int V_TAPS = 3
) (
    input  logic        clk_core,
    input  logic        clk_ring,
    input  logic        rst_n,
    input  logic        ring_rst_n,

    input  logic [95:0] pix_data,
    input  logic        pix_valid,
    output logic        pix_ready,

    input  logic        line_start,
    input  logic        frame_start,
    input  logic        div_sync,

    output logic [39:0] out_data,
    output logic        out_valid,
    output logic        out_line,

    input  logic [7:0]  ring_in,
    output logic [7:0]  ring_out,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic         clk_core_int;
    logic         clk_half_int;
    logic         clk_quarter_int;
    logic         clk_ring_int;
    logic         core_rst_n;
    logic         half_rst_n;
    logic         quarter_rst_n;
    logic         ring_rst_n_int;
    logic         memory_root_rst_n;
    logic         window_memory_rst_n;
    logic         registers_memory_rst_n;
    logic         position_memory_rst_n;
    logic         coefficients_memory_rst_n;

    logic         run;
    logic         slice;
    logic         frame_go;
    logic         frame_flip;
    logic         line_go;
    logic [9:0]   line_number;
    logic         line_abort;
    logic         event_overrun;
    logic [10:0]  lines_started;
    logic [10:0]  release_bound;
    logic         half_edge_next;
    logic         quarter_edge_next;
    logic         writer_run;
    logic         writer_slice;
    logic         writer_frame;
    logic         line_active;

    logic [10:0]  row_limit;
    logic         word_valid;
    logic         word_parity;
    logic         word_last;
    logic         word_frame;
    logic [9:0]   word_address;
    logic [63:0]  word_red;
    logic [63:0]  word_green;
    logic [63:0]  word_blue;

    // window read ports, memory m = 2 x color + parity (red 0, green 1, blue 2)
    logic [5:0]   read_request;
    logic [59:0]  read_address;
    logic [383:0] read_data;
    logic [5:0]   write_waiting;
    logic [10:0]  rows_written;

    // filter to packer
    logic         subpixel_valid;
    logic [9:0]   subpixel_value;

    logic         command_request;
    logic         command_write;
    logic [15:0]  command_address;
    logic [63:0]  command_data;
    logic         command_acknowledge;
    logic         command_done;
    logic [15:0]  finished_address;
    logic [63:0]  response_data;
    logic         control_run;
    logic         control_slice;

    // datapath status events and ring memory port
    logic         event_underrun;
    logic         event_row_clamp;
    logic         event_col_clamp;
    logic         event_clamp_count;
    logic         memory_request;
    logic         memory_write;
    logic [1:0]   memory_select;
    logic [9:0]   memory_address;
    logic [63:0]  memory_write_data;
    logic         memory_done;
    logic [63:0]  memory_read_data;

    spr_clock_reset u_clock (
        .clk_core(clk_core),
        .clk_ring(clk_ring),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .div_sync(div_sync),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .clk_core_int(clk_core_int),
        .clk_half_int(clk_half_int),
        .clk_quarter_int(clk_quarter_int),
        .clk_ring_int(clk_ring_int),
        .core_rst_n(core_rst_n),
        .half_rst_n(half_rst_n),
        .quarter_rst_n(quarter_rst_n),
        .ring_rst_n_int(ring_rst_n_int),
        .memory_root_rst_n(memory_root_rst_n)
    );

    // Memory-logic reset leaves, one beside each unit
    spr_reset_stage u_window_reset (
        .clk(clk_core_int),
        .scan_mode(scan_mode),
        .test_rst_n(rst_n),
        .rst_n_in(memory_root_rst_n),
        .rst_n_out(window_memory_rst_n)
    );

    spr_reset_stage u_registers_reset (
        .clk(clk_core_int),
        .scan_mode(scan_mode),
        .test_rst_n(rst_n),
        .rst_n_in(memory_root_rst_n),
        .rst_n_out(registers_memory_rst_n)
    );

    spr_reset_stage u_position_reset (
        .clk(clk_core_int),
        .scan_mode(scan_mode),
        .test_rst_n(rst_n),
        .rst_n_in(memory_root_rst_n),
        .rst_n_out(position_memory_rst_n)
    );

    spr_reset_stage u_coefficients_reset (
        .clk(clk_core_int),
        .scan_mode(scan_mode),
        .test_rst_n(rst_n),
        .rst_n_in(memory_root_rst_n),
        .rst_n_out(coefficients_memory_rst_n)
    );

    spr_line_control u_control (
        .clk(clk_core_int),
        .rst_n(core_rst_n),
        .line_start(line_start),
        .frame_start(frame_start),
        .div_sync(div_sync),
        .control_run(control_run),
        .control_slice(control_slice),
        .line_active(line_active),
        .run(run),
        .slice(slice),
        .frame_go(frame_go),
        .frame_flip(frame_flip),
        .line_go(line_go),
        .line_number(line_number),
        .line_abort(line_abort),
        .event_overrun(event_overrun),
        .lines_started(lines_started),
        .release_bound(release_bound),
        .half_edge_next(half_edge_next),
        .quarter_edge_next(quarter_edge_next),
        .writer_run(writer_run),
        .writer_slice(writer_slice),
        .writer_frame(writer_frame)
    );

    spr_line_writer u_writer (
        .clk(clk_half_int),
        .rst_n(half_rst_n),
        .pix_data(pix_data),
        .pix_valid(pix_valid),
        .pix_ready(pix_ready),
        .writer_run(writer_run),
        .writer_slice(writer_slice),
        .writer_frame(writer_frame),
        .row_limit(row_limit),
        .word_valid(word_valid),
        .word_parity(word_parity),
        .word_last(word_last),
        .word_frame(word_frame),
        .word_address(word_address),
        .word_red(word_red),
        .word_green(word_green),
        .word_blue(word_blue)
    );

    spr_line_window u_window (
        .clk(clk_core_int),
        .rst_n(core_rst_n),
        .memory_rst_n(window_memory_rst_n),
        .scan_en(scan_en),
        .half_edge_next(half_edge_next),
        .frame_go(frame_go),
        .frame_flip(frame_flip),
        .release_bound(release_bound),
        .word_valid(word_valid),
        .word_parity(word_parity),
        .word_last(word_last),
        .word_frame(word_frame),
        .word_address(word_address),
        .word_red(word_red),
        .word_green(word_green),
        .word_blue(word_blue),
        .row_limit(row_limit),
        .read_request(read_request),
        .read_address(read_address),
        .read_data(read_data),
        .write_waiting(write_waiting),
        .rows_written(rows_written)
    );

    spr_packer u_packer (
        .clk(clk_core_int),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .clk_quarter(clk_quarter_int),
        .quarter_rst_n(quarter_rst_n),
        .quarter_edge_next(quarter_edge_next),
        .run(run),
        .line_go(line_go),
        .line_abort(line_abort),
        .subpixel_valid(subpixel_valid),
        .subpixel_value(subpixel_value),
        .line_active(line_active),
        .out_data(out_data),
        .out_valid(out_valid),
        .out_line(out_line)
    );

    spr_ring_node u_ring (
        .clk(clk_ring_int),
        .rst_n(ring_rst_n_int),
        .scan_en(scan_en),
        .ring_in(ring_in),
        .ring_out(ring_out),
        .core_rst_n(core_rst_n),
        .command_request(command_request),
        .command_write(command_write),
        .command_address(command_address),
        .command_data(command_data),
        .command_acknowledge(command_acknowledge),
        .command_done(command_done),
        .finished_address(finished_address),
        .response_data(response_data)
    );

    spr_registers #(
        .V_TAPS(V_TAPS)
    ) u_registers (
        .clk(clk_core_int),
        .rst_n(core_rst_n),
        .memory_rst_n(registers_memory_rst_n),
        .scan_en(scan_en),
        .command_request(command_request),
        .command_write(command_write),
        .command_address(command_address),
        .command_data(command_data),
        .command_acknowledge(command_acknowledge),
        .command_done(command_done),
        .finished_address(finished_address),
        .response_data(response_data),
        .control_run(control_run),
        .control_slice(control_slice),
        .event_underrun(event_underrun),
        .event_overrun(event_overrun),
        .event_row_clamp(event_row_clamp),
        .event_col_clamp(event_col_clamp),
        .event_clamp_count(event_clamp_count),
        .lines_started(lines_started),
        .rows_written(rows_written),
        .memory_request(memory_request),
        .memory_write(memory_write),
        .memory_select(memory_select),
        .memory_address(memory_address),
        .memory_write_data(memory_write_data),
        .memory_done(memory_done),
        .memory_read_data(memory_read_data)
    );

    // Ring memory port split
    logic         mesh_request;
    logic         mesh_write;
    logic [9:0]   mesh_address;
    logic [63:0]  mesh_write_data;
    logic         mesh_done;
    logic [63:0]  mesh_read_data;
    logic         coefficient_request;
    logic         coefficient_write;
    logic         coefficient_vertical;
    logic [7:0]   coefficient_address;
    logic [63:0]  coefficient_write_data;
    logic         coefficient_done;
    logic [63:0]  coefficient_read_data;

    assign mesh_request = memory_request & (memory_select == 2'd0);
    assign mesh_write = memory_write;
    assign mesh_address = memory_address;
    assign mesh_write_data = memory_write_data;

    assign coefficient_request = memory_request & (memory_select != 2'd0);
    assign coefficient_write = memory_write;
    assign coefficient_vertical = memory_select[1];
    assign coefficient_address = memory_address[7:0];
    assign coefficient_write_data = memory_write_data;

    assign memory_done = mesh_done | coefficient_done;
    assign memory_read_data = mesh_done ? mesh_read_data : coefficient_read_data;

    logic                  flush;
    logic                  restart;
    logic [9:0]            restart_line;
    logic                  position_valid;
    logic [2:0]            lane_ready;
    logic [1:0]            position_color;
    logic [10:0]           position_row;
    logic [V_TAPS-2:0]     position_row_steps;
    logic [3:0]            position_slot;
    logic [9:0]            position_column;
    logic [2:0]            position_column_steps;
    logic [7:0]            position_phase_x;
    logic [7:0]            position_phase_y;
    logic                  position_row_clamp;
    logic                  position_col_clamp;
    logic                  coefficient_read;
    logic [7:0]            coefficient_phase_x;
    logic [7:0]            coefficient_phase_y;
    logic                  cancel;
    logic                  tap_valid;
    logic [32*V_TAPS-1:0]  taps;
    logic [47:0]           horizontal_coefficients;
    logic [12*V_TAPS-1:0]  vertical_coefficients;

    spr_position_generator #(
        .V_TAPS (V_TAPS)
    ) u_position (
        .clk                (clk_core_int),
        .memory_rst_n       (position_memory_rst_n),
        .scan_en            (scan_en),
        .slice              (slice),
        .flush              (flush),
        .restart            (restart),
        .restart_line       (restart_line),
        .mesh_request       (mesh_request),
        .mesh_write         (mesh_write),
        .mesh_address       (mesh_address),
        .mesh_write_data    (mesh_write_data),
        .mesh_done          (mesh_done),
        .mesh_read_data     (mesh_read_data),
        .position_valid     (position_valid),
        .lane_ready         (lane_ready),
        .position_color     (position_color),
        .position_row          (position_row),
        .position_row_steps    (position_row_steps),
        .position_slot         (position_slot),
        .position_column       (position_column),
        .position_column_steps (position_column_steps),
        .position_phase_x   (position_phase_x),
        .position_phase_y   (position_phase_y),
        .position_row_clamp (position_row_clamp),
        .position_col_clamp (position_col_clamp)
    );

    spr_fetch #(
        .V_TAPS            (V_TAPS),
        .QUEUE_DEPTH       (2),
        .GREEN_QUEUE_DEPTH (8)
    ) u_fetch (
        .clk                 (clk_core_int),
        .rst_n               (core_rst_n),
        .memory_root_rst_n   (memory_root_rst_n),
        .test_rst_n          (rst_n),
        .scan_mode           (scan_mode),
        .scan_en             (scan_en),
        .run                 (run),
        .frame_go            (frame_go),
        .line_go             (line_go),
        .line_number         (line_number),
        .line_abort          (line_abort),
        .flush               (flush),
        .restart             (restart),
        .restart_line        (restart_line),
        .position_valid      (position_valid),
        .lane_ready          (lane_ready),
        .position_color      (position_color),
        .position_row          (position_row),
        .position_row_steps    (position_row_steps),
        .position_slot         (position_slot),
        .position_column       (position_column),
        .position_column_steps (position_column_steps),
        .position_phase_x    (position_phase_x),
        .position_phase_y    (position_phase_y),
        .position_row_clamp  (position_row_clamp),
        .position_col_clamp  (position_col_clamp),
        .read_request        (read_request),
        .read_address        (read_address),
        .read_data           (read_data),
        .write_waiting       (write_waiting),
        .rows_written        (rows_written),
        .coefficient_read    (coefficient_read),
        .coefficient_phase_x (coefficient_phase_x),
        .coefficient_phase_y (coefficient_phase_y),
        .cancel              (cancel),
        .tap_valid           (tap_valid),
        .taps                (taps),
        .event_underrun      (event_underrun),
        .event_row_clamp     (event_row_clamp),
        .event_col_clamp     (event_col_clamp),
        .event_clamp_count   (event_clamp_count)
    );

    spr_coefficient_store #(
        .V_TAPS (V_TAPS)
    ) u_coefficients (
        .clk                    (clk_core_int),
        .memory_rst_n           (coefficients_memory_rst_n),
        .scan_en                (scan_en),
        .coefficient_request    (coefficient_request),
        .coefficient_write      (coefficient_write),
        .coefficient_vertical   (coefficient_vertical),
        .coefficient_address    (coefficient_address),
        .coefficient_write_data (coefficient_write_data),
        .coefficient_done       (coefficient_done),
        .coefficient_read_data  (coefficient_read_data),
        .read                   (coefficient_read),
        .phase_x                (coefficient_phase_x),
        .phase_y                (coefficient_phase_y),
        .horizontal             (horizontal_coefficients),
        .vertical               (vertical_coefficients)
    );

    spr_filter #(
        .V_TAPS (V_TAPS)
    ) u_filter (
        .clk            (clk_core_int),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .cancel         (cancel),
        .tap_valid      (tap_valid),
        .taps           (taps),
        .vertical       (vertical_coefficients),
        .horizontal     (horizontal_coefficients),
        .subpixel_valid (subpixel_valid),
        .subpixel_value (subpixel_value)
    );

    // Chains are stitched after placement.
    assign scan_out = 8'd0;

endmodule
