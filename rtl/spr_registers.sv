// Control and status registers and the ring's memory load port on clk_core.
// A ring command is taken when the synchronized request is seen high in the
// idle state, then performed, and the acknowledge stays high until the request
// falls, so a command whose requester was reset still finishes its handshake.
// Each finished command also flips command_done and holds its address, which
// the ring node records even when the acknowledge came during a ring reset.
// Memory accesses go to the datapath only while CONTROL.run is 0.
module spr_registers #(
    parameter int V_TAPS = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        memory_rst_n,
    input  logic        scan_en,
    input  logic        command_request,
    input  logic        command_write,
    input  logic [15:0] command_address,
    input  logic [63:0] command_data,
    output logic        command_acknowledge,
    output logic        command_done,
    output logic [15:0] finished_address,
    output logic [63:0] response_data,
    output logic        control_run,
    output logic        control_slice,
    input  logic        event_underrun,
    input  logic        event_overrun,
    input  logic        event_row_clamp,
    input  logic        event_col_clamp,
    input  logic        event_clamp_count,
    input  logic [10:0] lines_started,
    input  logic [10:0] rows_written,
    output logic        memory_request,
    output logic        memory_write,
    output logic [1:0]  memory_select,
    output logic [9:0]  memory_address,
    output logic [63:0] memory_write_data,
    input  logic        memory_done,
    input  logic [63:0] memory_read_data
);

    typedef enum logic [1:0] {
        IDLE,
        DECODE,
        MEMORY,
        ACKNOWLEDGE
    } state_t;

    localparam int VERTICAL_BITS = 12 * V_TAPS;

    state_t      state;
    logic        request_synchronized;
    logic        start;
    logic        take_clock;
    logic        taken_write;
    logic [15:0] taken_address;
    logic        is_control;
    logic        is_status;
    logic        is_count;
    logic        is_position;
    logic        is_memory;
    logic        refused;
    logic        memory_go;
    logic        finishing;
    logic        register_write;
    logic [4:0]  status;
    logic [4:0]  status_events;
    logic [4:0]  status_clear;
    logic [15:0] clamp_count;
    logic [63:0] register_value;
    logic [63:0] memory_mask;
    logic        result_load;
    logic [63:0] result_value;
    logic        result_clock;

    // Request from clk_ring
    spr_synchronizer u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .data_in(command_request),
        .data_out(request_synchronized)
    );

    assign start = (state == IDLE) & request_synchronized;

    // Held command, taken once the request is seen
    spr_clock_gate u_take_gate (
        .clock_in(clk),
        .enable(start),
        .test_enable(scan_en),
        .clock_out(take_clock)
    );

    always_ff @(posedge take_clock) begin
        taken_write <= command_write;
        taken_address <= command_address;
        memory_write_data <= command_data;
    end

    // Address decode
    assign is_control = taken_address == 16'h0000;
    assign is_status = taken_address == 16'h0001;
    assign is_count = taken_address == 16'h0002;
    assign is_position = taken_address == 16'h0003;
    assign is_memory = ((taken_address[15:12] == 4'h1) & (taken_address[11:10] == 2'd0))
                     | ((taken_address[15:12] == 4'h2) & (taken_address[11:8] == 4'h0))
                     | ((taken_address[15:12] == 4'h3) & (taken_address[11:8] == 4'h0));
    assign refused = (state == DECODE) & is_memory & control_run;
    assign memory_go = (state == DECODE) & is_memory & ~control_run;
    assign register_write = (state == DECODE) & taken_write;
    assign finishing = ((state == DECODE) & ~memory_go) | ((state == MEMORY) & memory_done);

    assign memory_select = taken_address[13:12] - 2'd1;
    assign memory_address = taken_address[9:0];

    // Command sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            command_acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= DECODE;
                    end
                end
                DECODE: begin
                    if (memory_go) begin
                        state <= MEMORY;
                    end else begin
                        state <= ACKNOWLEDGE;
                        command_acknowledge <= 1'b1;
                    end
                end
                MEMORY: begin
                    if (memory_done) begin
                        state <= ACKNOWLEDGE;
                        command_acknowledge <= 1'b1;
                    end
                end
                default: begin
                    if (!request_synchronized) begin
                        state <= IDLE;
                        command_acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Completion
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_done <= 1'b0;
        end else if (finishing) begin
            command_done <= ~command_done;
        end
    end

    always_ff @(posedge clk) begin
        if (finishing) begin
            finished_address <= taken_address;
        end
    end

    // Memory load port
    always_ff @(posedge clk) begin
        if (!memory_rst_n) begin
            memory_request <= 1'b0;
            memory_write <= 1'b0;
        end else begin
            memory_request <= memory_go;
            memory_write <= memory_go & taken_write;
        end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_run <= 1'b0;
            control_slice <= 1'b0;
        end else if (register_write && is_control) begin
            control_run <= memory_write_data[0];
            control_slice <= memory_write_data[1];
        end
    end

    // STATUS, an event in the cycle of a clearing write keeps its bit
    assign status_events = {refused, event_col_clamp, event_row_clamp, event_overrun, event_underrun};
    assign status_clear = (register_write && is_status) ? memory_write_data[4:0] : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status <= 5'd0;
        end else begin
            status <= (status & ~status_clear) | status_events;
        end
    end

    // CLAMP_COUNT, a write in the cycle of an increment wins
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamp_count <= 16'd0;
        end else if (register_write && is_count) begin
            clamp_count <= 16'd0;
        end else if (event_clamp_count && clamp_count != 16'hffff) begin
            clamp_count <= clamp_count + 16'd1;
        end
    end

    // Read result
    always_comb begin
        register_value = 64'd0;
        if (is_control) begin
            register_value[1:0] = {control_slice, control_run};
        end else if (is_status) begin
            register_value[4:0] = status;
        end else if (is_count) begin
            register_value[15:0] = clamp_count;
        end else if (is_position) begin
            register_value[26:16] = rows_written;
            register_value[10:0] = lines_started;
        end
    end

    always_comb begin
        case (taken_address[13:12])
            2'd2:    memory_mask = {16'd0, {48{1'b1}}};
            2'd3:    memory_mask = {{(64 - VERTICAL_BITS){1'b0}}, {VERTICAL_BITS{1'b1}}};
            default: memory_mask = {64{1'b1}};
        endcase
    end

    assign result_load = ~taken_write & finishing;
    assign result_value = (state == MEMORY) ? memory_read_data & memory_mask : register_value;

    spr_clock_gate u_result_gate (
        .clock_in(clk),
        .enable(result_load),
        .test_enable(scan_en),
        .clock_out(result_clock)
    );

    always_ff @(posedge result_clock) begin
        response_data <= result_value;
    end

endmodule
